// ============================================================================
// rrs_epoch.v
// Refresh epoch counter, entropy pull and rekey
// ============================================================================

module rrs_epoch (
    input  wire        clk,
    input  wire        rst,
    input  wire        ref_seen,
    input  wire [15:0] cfg_epoch_refs,
    input  wire [15:0] cfg_unswap_margin,
    input  wire        walker_done,
    output reg         ent_pull,
    input  wire        ent_valid,
    input  wire [63:0] ent_data,
    output reg         epoch_bit,
    output reg  [63:0] epoch_key,
    output reg         key_valid,
    output reg         seed_load,
    output reg  [63:0] seed,
    output reg         flip,
    output reg         epoch_flip,
    output reg  [15:0] refs_left,
    output reg         walker_urgent,
    output reg  [31:0] epoch_count
);

    reg        held_valid;
    reg [63:0] held_key;
    reg [15:0] ref_count;

    // ------------------------------------------------------------------------
    // Flip decision
    // ------------------------------------------------------------------------

    // EPOCH_REFS 0 acts as 1
    wire [15:0] epoch_refs = (cfg_epoch_refs == 16'd0) ? 16'd1 : cfg_epoch_refs;
    wire        first_key;
    wire        refs_reached;
    wire        flip_now;
    wire        rekey;

    assign first_key = ent_valid & ent_pull & ~key_valid;
    assign refs_reached = (ref_count >= epoch_refs);
    assign flip_now = key_valid & held_valid & walker_done & refs_reached;
    assign rekey = first_key | flip_now;

    // ------------------------------------------------------------------------
    // Entropy pull
    // ------------------------------------------------------------------------

    // The pull level drops for at least one cycle after each value, so
    // the bridge sees every request as a new one.
    always @(posedge clk) begin
        if (rst) begin
            ent_pull <= 1'b0;
        end else if (ent_valid) begin
            ent_pull <= 1'b0;
        end else begin
            ent_pull <= ~key_valid | ~held_valid;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            held_valid <= 1'b0;
        end else if (ent_valid && ent_pull && key_valid) begin
            held_valid <= 1'b1;
        end else if (flip_now) begin
            held_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (ent_valid && ent_pull && key_valid) begin
            held_key <= ent_data;
        end
    end

    // ------------------------------------------------------------------------
    // Key, seed and epoch bit
    // ------------------------------------------------------------------------

    // The first value opens epoch 1 at once, so counts taken under the
    // zero key are swept like those of any old epoch. It rekeys like a
    // flip, but epoch_flip marks only the flips that EPOCHS counts.
    always @(posedge clk) begin
        if (rst) begin
            key_valid <= 1'b0;
            epoch_bit <= 1'b0;
            epoch_key <= 64'd0;
            epoch_count <= 32'd0;
            flip <= 1'b0;
            epoch_flip <= 1'b0;
            seed_load <= 1'b0;
        end else begin
            flip <= rekey;
            epoch_flip <= flip_now;
            seed_load <= rekey;
            if (first_key) begin
                key_valid <= 1'b1;
                epoch_key <= ent_data;
            end else if (flip_now) begin
                epoch_key <= held_key;
            end
            if (rekey) begin
                epoch_bit <= ~epoch_bit;
            end
            if (flip) begin
                epoch_count <= epoch_count + 32'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (first_key) begin
            seed <= {ent_data[31:0], ent_data[63:32]};
        end else if (flip_now) begin
            seed <= {held_key[31:0], held_key[63:32]};
        end
    end

    // ------------------------------------------------------------------------
    // Refresh count
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            ref_count <= 16'd0;
        end else if (rekey) begin
            ref_count <= {15'd0, ref_seen};
        end else if (ref_seen && ref_count != 16'hffff) begin
            ref_count <= ref_count + 16'd1;
        end
    end

    wire [15:0] refs_remaining;

    assign refs_remaining = refs_reached ? 16'd0 : epoch_refs - ref_count;

    always @(posedge clk) begin
        if (rst) begin
            refs_left <= 16'd0;
            walker_urgent <= 1'b0;
        end else begin
            refs_left <= refs_remaining;
            walker_urgent <= (refs_left < cfg_unswap_margin);
        end
    end

endmodule
