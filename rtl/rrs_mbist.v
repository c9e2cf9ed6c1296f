// -----------------------------------------------------------------------------
// rrs_mbist.v  March C- memory BIST for all macros
// -----------------------------------------------------------------------------

module rrs_mbist (
    input               clk,
    input               rst,
    input               test_se,
    input               start_reg,
    input               start_pin,
    input               allowed,
    output reg          active,
    output reg          bist_ce,
    output reg          bist_we,
    output reg [7:0]    bist_addr,
    output reg          bist_wdata,
    input      [1023:0] trk_rdata,
    input      [1023:0] rit_rdata,
    input      [319:0]  buf_rdata,
    output reg          done,
    output reg          fail,
    output     [12:0]   fail_map,
    output     [415:0]  misr,
    output reg          rejected,
    output reg          finished
);

    localparam MACROS      = 13;
    localparam WIDE_MACROS = 8;
    localparam MISR_TAPS   = 32'h0040_0007;
    localparam MISR_SEED   = 32'hFFFF_FFFF;

    // Elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
    localparam LAST_ELEMENT = 3'd5;

    // -------------------------------------------------------------------------
    // Start and result
    // -------------------------------------------------------------------------

    reg       pin_last;
    reg       running;
    reg [2:0] element;
    reg       check_read;
    reg       check_expect;
    reg       compare_read;
    reg       seeding;

    wire start_request;
    wire start;
    wire finishing;

    // The pin history is not cleared, so a pin held high through a reset
    // does not start a test at release.
    always @(posedge clk) begin
        pin_last <= start_pin;
    end

    assign start_request = start_reg | (start_pin & ~pin_last);
    assign start = start_request & ~active & allowed;

    // Active lasts until the last read has been compared
    assign finishing = active & ~running & ~check_read & ~compare_read;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (finishing) begin
            active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            rejected <= 1'b0;
            finished <= 1'b0;
        end else begin
            rejected <= start_request & ~active & ~allowed;
            finished <= finishing;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
            fail <= 1'b0;
        end else if (start) begin
            done <= 1'b0;
            fail <= 1'b0;
        end else if (finishing) begin
            done <= 1'b1;
            fail <= |fail_map;
        end
    end

    // -------------------------------------------------------------------------
    // March sequence
    // -------------------------------------------------------------------------

    wire paired;
    wire descending;
    wire element_last_address;
    wire step_address;
    wire [2:0] next_element;
    wire next_descending;
    wire next_write;

    assign paired = (element != 3'd0) & (element != LAST_ELEMENT);
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign element_last_address = descending ? (bist_addr == 8'h00) : (bist_addr == 8'hFF);
    assign step_address = ~paired | bist_we;
    assign next_element = element + 3'd1;
    assign next_descending = (next_element == 3'd3) | (next_element == 3'd4);
    assign next_write = (element == 3'd0);

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            bist_ce <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            bist_ce <= 1'b1;
        end else if (running && step_address && element_last_address && element == LAST_ELEMENT) begin
            running <= 1'b0;
            bist_ce <= 1'b0;
        end
    end

    // Signature seeding through the first element, from a register because
    // it reaches every signature flop
    always @(posedge clk) begin
        if (rst) begin
            seeding <= 1'b0;
        end else if (start) begin
            seeding <= 1'b1;
        end else if (running && step_address && element_last_address) begin
            seeding <= 1'b0;
        end
    end

    // Each element starts with its read, except the first, which only writes.
    // The data bit of a read is the expected value.
    always @(posedge clk) begin
        if (start) begin
            element <= 3'd0;
            bist_addr <= 8'h00;
            bist_we <= 1'b1;
            bist_wdata <= 1'b0;
        end else if (running) begin
            if (!step_address) begin
                bist_we <= 1'b1;
                bist_wdata <= element[0];
            end else if (element_last_address) begin
                element <= next_element;
                bist_addr <= next_descending ? 8'hFF : 8'h00;
                bist_we <= 1'b0;
                bist_wdata <= ~next_element[0];
            end else begin
                bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
                bist_we <= next_write;
                bist_wdata <= next_write ? element[0] : ~element[0];
            end
        end
    end

    // Read check pipeline: macro output, then registered word
    always @(posedge clk) begin
        if (rst) begin
            check_read <= 1'b0;
            compare_read <= 1'b0;
        end else begin
            check_read <= bist_ce & ~bist_we;
            compare_read <= check_read;
        end
    end

    always @(posedge clk) begin
        check_expect <= bist_wdata;
    end

    // -------------------------------------------------------------------------
    // Compare and signature, one gated group per macro
    // -------------------------------------------------------------------------

    wire [2367:0] read_data;
    wire          gate_enable;

    assign read_data = {buf_rdata, rit_rdata, trk_rdata};

    // The gated groups also run during reset so that the results clear
    assign gate_enable = active | rst;

    genvar m;
    generate
        for (m = 0; m < MACROS; m = m + 1) begin : g_macro
            localparam WIDTH = (m < WIDE_MACROS) ? 256 : 64;
            localparam BASE = (m < WIDE_MACROS) ? 256 * m : 2048 + 64 * (m - WIDE_MACROS);

            wire             group_clock;
            reg  [WIDTH-1:0] read_word;
            reg              compare_valid;
            reg              compare_expect;
            reg              fail_flag;
            reg  [31:0]      signature;
            reg  [31:0]      fold;
            wire             mismatch;
            wire [31:0]      shifted;
            integer          slice;

            rrs_clock_gate u_gate (
                .clk         (clk),
                .enable      (gate_enable),
                .test_enable (test_se),
                .gclk        (group_clock)
            );

            // Registered macro output and local copies of the check flags
            always @(posedge group_clock) begin
                read_word <= read_data[BASE +: WIDTH];
                compare_valid <= check_read;
                compare_expect <= check_expect;
            end

            assign mismatch = |(read_word ^ {WIDTH{compare_expect}});

            // Space compaction to 32 bits
            always @(*) begin
                fold = 32'd0;
                for (slice = 0; slice < WIDTH / 32; slice = slice + 1) begin
                    fold = fold ^ read_word[32 * slice +: 32];
                end
            end

            assign shifted = {signature[30:0], 1'b0} ^ ({32{signature[31]}} & MISR_TAPS);

            always @(posedge group_clock) begin
                if (rst) begin
                    fail_flag <= 1'b0;
                    signature <= 32'd0;
                end else if (seeding) begin
                    fail_flag <= 1'b0;
                    signature <= MISR_SEED;
                end else if (compare_valid) begin
                    fail_flag <= fail_flag | mismatch;
                    signature <= shifted ^ fold;
                end
            end

            assign fail_map[m] = fail_flag;
            assign misr[32 * m +: 32] = signature;
        end
    endgenerate

endmodule
