// -----------------------------------------------------------------------------
// rrs_ent_bridge.v  Entropy pull crossing into the core clock
// -----------------------------------------------------------------------------

module rrs_ent_bridge (
    input             clk_reg,
    input             rst_reg,
    input             rst_reg_async_n,
    output            reg_ent_req,
    input             reg_ent_ack,
    input      [63:0] reg_ent_data,
    input             clk,
    input             rst,
    input             ent_pull,
    output reg        ent_valid,
    output reg [63:0] ent_data
);

    // -------------------------------------------------------------------------
    // Register clock side
    // -------------------------------------------------------------------------

    reg        pull;
    reg        source_request;
    reg        offered;
    reg        withdrawn;
    reg [63:0] captured;

    wire pull_seen;

    rrs_sync #(.WIDTH(1)) u_sync_pull (
        .clk (clk_reg),
        .rst (1'b0),
        .d   (pull),
        .q   (pull_seen)
    );

    wire launch;
    wire answered;
    wire retire;

    assign launch = pull_seen & ~source_request & ~offered & ~reg_ent_ack;
    assign answered = source_request & reg_ent_ack;
    assign retire = offered & ~pull_seen;

    // Four-phase pull from the source
    always @(posedge clk_reg) begin
        if (rst_reg) begin
            source_request <= 1'b0;
        end else if (launch) begin
            source_request <= 1'b1;
        end else if (answered) begin
            source_request <= 1'b0;
        end
    end

    assign reg_ent_req = source_request & rst_reg_async_n;

    always @(posedge clk_reg) begin
        if (answered) begin
            captured <= reg_ent_data;
        end
    end

    // A pull that the core dropped while the source was busy (a core reset)
    // is completed at the port but never offered, so the core never takes a
    // value that it asked for before its reset.
    always @(posedge clk_reg) begin
        if (rst_reg) begin
            withdrawn <= 1'b0;
        end else if (launch) begin
            withdrawn <= 1'b0;
        end else if (source_request && !pull_seen) begin
            withdrawn <= 1'b1;
        end
    end

    always @(posedge clk_reg) begin
        if (rst_reg) begin
            offered <= 1'b0;
        end else if (answered) begin
            offered <= pull_seen & ~withdrawn;
        end else if (retire) begin
            offered <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Core clock side
    // -------------------------------------------------------------------------

    wire offered_seen;
    wire take;

    rrs_sync #(.WIDTH(1)) u_sync_offered (
        .clk (clk),
        .rst (1'b0),
        .d   (offered),
        .q   (offered_seen)
    );

    assign take = pull & offered_seen;

    // A new pull waits until the previous value is withdrawn
    always @(posedge clk) begin
        if (rst) begin
            pull <= 1'b0;
        end else if (take) begin
            pull <= 1'b0;
        end else if (ent_pull && !offered_seen) begin
            pull <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ent_valid <= 1'b0;
        end else begin
            ent_valid <= take;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            ent_data <= captured;
        end
    end

endmodule
