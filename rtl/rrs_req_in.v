// ============================================================================
// rrs_req_in.v
// Scheduler request skid buffer and C1 register
// ============================================================================

module rrs_req_in (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_async_n,
    input  wire        sch_valid,
    input  wire [79:0] sch_req,
    output wire        sch_ready,
    input  wire        block_ready,
    input  wire        hold_bank_valid,
    input  wire [4:0]  hold_bank,
    input  wire        lock_valid,
    input  wire [4:0]  lock_bank,
    input  wire [16:0] lock_row_a,
    input  wire [16:0] lock_row_b,
    input  wire        act_hold_valid,
    input  wire [4:0]  act_hold_bank,
    input  wire        full,
    input  wire        c1_ready,
    output reg         c1_valid,
    output reg  [79:0] c1_req
);

    localparam [3:0] CMD_ACT  = 4'd1;
    localparam [3:0] CMD_PRE  = 4'd4;
    localparam [3:0] CMD_PREA = 4'd5;
    localparam [3:0] CMD_REF  = 4'd6;

    reg         ready;
    reg         head_valid;
    reg  [79:0] head;
    reg         spare_valid;
    reg  [79:0] spare;

    // The core reset pin drops sch_ready at once, before the synchronized
    // reset reaches the registers.
    assign sch_ready = ready & rst_async_n;

    // -- Head hold -----------------------------------------------------------

    wire [3:0]  head_cmd = head[3:0];
    wire [4:0]  head_bank = {head[6:4], head[8:7]};
    wire [16:0] head_row = head[25:9];
    wire        head_act = head_cmd == CMD_ACT;
    wire        head_all_banks = (head_cmd == CMD_PREA) | (head_cmd == CMD_REF);
    // codes 1 to 4 name a bank; reserved codes belong to no bank
    wire        head_one_bank = (head_cmd >= CMD_ACT) & (head_cmd <= CMD_PRE);

    wire hold_segment = hold_bank_valid & ((head_one_bank & (head_bank == hold_bank)) | head_all_banks);
    wire hold_lock = lock_valid & head_act & (head_bank == lock_bank) & ((head_row == lock_row_a) | (head_row == lock_row_b));
    wire hold_act = act_hold_valid & head_act & (head_bank == act_hold_bank);

    // Two ACTs never enter C1 in consecutive cycles, so every other cycle
    // leaves the RIT macros and the tracker free for maintenance.
    reg  act_left;
    wire hold_act_pair = head_act & act_left;

    wire hold = hold_segment | hold_lock | hold_act | hold_act_pair | full;

    wire head_go = head_valid & ~hold & (~c1_valid | c1_ready);

    // -- Skid entries --------------------------------------------------------

    wire accept = sch_valid & sch_ready;
    wire head_stays = head_valid & ~head_go;
    wire head_valid_next = head_stays | spare_valid | accept;
    wire spare_valid_next = (head_stays & spare_valid) | (accept & (head_stays | spare_valid));

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            c1_valid <= 1'b0;
            act_left <= 1'b0;
        end else begin
            act_left <= head_go & head_act;
            ready <= ~block_ready & ~full & ~(head_valid_next & spare_valid_next);
            head_valid <= head_valid_next;
            spare_valid <= spare_valid_next;
            c1_valid <= head_go | (c1_valid & ~c1_ready);
        end
    end

    always @(posedge clk) begin
        if (!head_stays && (spare_valid || accept))
            head <= spare_valid ? spare : sch_req;
        if (accept && !(head_stays && spare_valid))
            spare <= sch_req;
        if (head_go)
            c1_req <= head;
    end

endmodule
