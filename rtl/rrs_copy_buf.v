// ============================================================================
// rrs_copy_buf.v
// Copy buffer between PHY read and write data
// ============================================================================

module rrs_copy_buf (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_se,
    input  wire [7:0]   cfg_wr_lat,
    input  wire         phy_rd_valid,
    input  wire [319:0] phy_rd_data,
    input  wire         cap_base_load,
    input  wire [7:0]   cap_base,
    output reg  [8:0]   beats_captured,
    input  wire         wr_issue,
    input  wire         wr_base_load,
    input  wire [7:0]   wr_base,
    output reg          phy_wr_valid,
    output reg  [319:0] phy_wr_data,
    input  wire         bist_active,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_wdata,
    output wire [319:0] bist_rdata
);

    // -- Read capture --------------------------------------------------------

    wire         capture_clk;
    reg          capture_valid;
    reg  [319:0] capture_data;
    reg  [7:0]   capture_ptr;

    rrs_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (phy_rd_valid),
        .test_enable (test_se),
        .gclk        (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture_data <= phy_rd_data;
    end

    always @(posedge clk) begin
        if (rst)
            capture_valid <= 1'b0;
        else
            capture_valid <= phy_rd_valid;
    end

    // -- Write data schedule -------------------------------------------------

    // A WR issued in cycle T needs its first word read in cycle T+lat-2.
    // The request is dropped into a shift register at position lat-3 and
    // fires when it reaches position 0. The shift register serves every
    // WR_LAT from 4 to 255.
    wire [7:0]   lat = (cfg_wr_lat < 8'd4) ? 8'd4 : cfg_wr_lat;
    wire [7:0]   drop_at = lat - 8'd3;
    reg  [252:0] read_due;
    reg          second_beat;
    reg          read_done;
    reg  [7:0]   read_ptr;

    wire         read_now = read_due[0] | second_beat;
    wire [252:0] read_due_next;

    genvar i;
    generate
        for (i = 0; i < 252; i = i + 1) begin : g_due
            assign read_due_next[i] = read_due[i+1] | (wr_issue & (drop_at == i));
        end
    endgenerate

    assign read_due_next[252] = wr_issue & (drop_at == 8'd252);

    always @(posedge clk) begin
        if (rst) begin
            read_due <= 253'd0;
            second_beat <= 1'b0;
            read_done <= 1'b0;
            phy_wr_valid <= 1'b0;
        end else begin
            read_due <= read_due_next;
            second_beat <= read_due[0];
            read_done <= read_now;
            phy_wr_valid <= read_done;
        end
    end

    // -- Buffer pointers -----------------------------------------------------

    // A read takes the macros when both fall in one cycle, and the captured
    // beat is lost and not counted.
    wire       write_now = capture_valid & ~read_now;
    wire [7:0] write_addr = cap_base_load ? cap_base : capture_ptr;
    wire [7:0] read_addr = wr_base_load ? wr_base : read_ptr;

    always @(posedge clk) begin
        if (write_now)
            capture_ptr <= write_addr + 8'd1;
        else
            capture_ptr <= write_addr;
        if (read_now)
            read_ptr <= read_addr + 8'd1;
        else
            read_ptr <= read_addr;
    end

    always @(posedge clk) begin
        if (rst)
            beats_captured <= 9'd0;
        else if (cap_base_load)
            beats_captured <= {8'd0, write_now};
        else if (write_now)
            beats_captured <= beats_captured + 9'd1;
    end

    // -- Buffer macros -------------------------------------------------------

    wire         ram_ce = write_now | read_now;
    wire [7:0]   ram_addr = read_now ? read_addr : write_addr;
    wire [319:0] ram_rdata;

    rrs_sram_256x64 u_buf_ram0 (
        .clk         (clk),
        .ce          (ram_ce),
        .we          (write_now),
        .addr        (ram_addr),
        .wdata       (capture_data[63:0]),
        .rdata       (ram_rdata[63:0]),
        .bist_active (bist_active),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata)
    );

    rrs_sram_256x64 u_buf_ram1 (
        .clk         (clk),
        .ce          (ram_ce),
        .we          (write_now),
        .addr        (ram_addr),
        .wdata       (capture_data[127:64]),
        .rdata       (ram_rdata[127:64]),
        .bist_active (bist_active),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata)
    );

    rrs_sram_256x64 u_buf_ram2 (
        .clk         (clk),
        .ce          (ram_ce),
        .we          (write_now),
        .addr        (ram_addr),
        .wdata       (capture_data[191:128]),
        .rdata       (ram_rdata[191:128]),
        .bist_active (bist_active),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata)
    );

    rrs_sram_256x64 u_buf_ram3 (
        .clk         (clk),
        .ce          (ram_ce),
        .we          (write_now),
        .addr        (ram_addr),
        .wdata       (capture_data[255:192]),
        .rdata       (ram_rdata[255:192]),
        .bist_active (bist_active),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata)
    );

    rrs_sram_256x64 u_buf_ram4 (
        .clk         (clk),
        .ce          (ram_ce),
        .we          (write_now),
        .addr        (ram_addr),
        .wdata       (capture_data[319:256]),
        .rdata       (ram_rdata[319:256]),
        .bist_active (bist_active),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata)
    );

    assign bist_rdata = ram_rdata;

    // -- Write data output ---------------------------------------------------

    wire output_clk;

    rrs_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (test_se),
        .gclk        (output_clk)
    );

    always @(posedge output_clk) begin
        phy_wr_data <= ram_rdata;
    end

endmodule
