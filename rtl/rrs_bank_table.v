// ============================================================================
// rrs_bank_table.v
// Open state and physical row of every bank
// ============================================================================

module rrs_bank_table (
    input  wire        clk,
    input  wire        rst,
    input  wire [4:0]  c2_bank,
    input  wire        c3_load,
    input  wire        c3_valid,
    input  wire [3:0]  c3_cmd,
    input  wire [4:0]  c3_bank,
    input  wire [16:0] c3_act_row,
    input  wire        c3_advance,
    input  wire        c4_valid,
    input  wire [3:0]  c4_cmd,
    input  wire [4:0]  c4_bank,
    input  wire [16:0] c4_row,
    output wire [16:0] c3_row,
    output wire [31:0] bank_open
);

    localparam [3:0] CMD_ACT  = 4'd1;
    localparam [3:0] CMD_PRE  = 4'd4;
    localparam [3:0] CMD_PREA = 4'd5;
    localparam [3:0] CMD_REF  = 4'd6;

    reg  [31:0]  open;
    reg  [543:0] rows;
    reg  [16:0]  table_row;

    // -- Update in program order ---------------------------------------------

    wire        update = c3_valid & c3_advance;
    wire [31:0] c3_hot = 32'd1 << c3_bank;
    wire        open_bank = update & (c3_cmd == CMD_ACT);
    wire        close_bank = update & (c3_cmd == CMD_PRE);
    wire        close_all = update & ((c3_cmd == CMD_PREA) | (c3_cmd == CMD_REF));

    always @(posedge clk) begin
        if (rst)
            open <= 32'd0;
        else if (close_all)
            open <= 32'd0;
        else if (open_bank)
            open <= open | c3_hot;
        else if (close_bank)
            open <= open & ~c3_hot;
    end

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : g_row
            // a bank that has seen no ACT since reset reports row 0
            always @(posedge clk) begin
                if (rst)
                    rows[17*b+16:17*b] <= 17'd0;
                else if (open_bank && c3_hot[b])
                    rows[17*b+16:17*b] <= c3_act_row;
            end
        end
    endgenerate

    // -- Read for C3 ---------------------------------------------------------

    // The row is read again in every cycle that C3 holds, so a stall never
    // leaves it older than the table.
    wire [4:0] read_bank = c3_load ? c2_bank : c3_bank;

    always @(posedge clk) begin
        table_row <= rows[17*read_bank +: 17];
    end

    // An ACT that left C3 at the same edge as this read is still in C4.
    wire bypass = c4_valid & (c4_cmd == CMD_ACT) & (c4_bank == c3_bank);

    assign c3_row = bypass ? c4_row : table_row;
    assign bank_open = open;

endmodule
