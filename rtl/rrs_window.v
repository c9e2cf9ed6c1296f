// -----------------------------------------------------------------------------
// rrs_window.v  Remap stages, issue queue and hazard window
// -----------------------------------------------------------------------------

module rrs_window #(
    parameter HAZARD_DEPTH = 18
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_async_n,
    input  wire        test_se,
    input  wire        c1_valid,
    input  wire [79:0] c1_req,
    output wire        c1_ready,
    input  wire        c3_hit,
    input  wire [16:0] c3_partner,
    input  wire [7:0]  cfg_hazard_cycles,
    input  wire [7:0]  cfg_t_rcd,
    input  wire [7:0]  cfg_t_rp,
    input  wire [7:0]  cfg_t_ras,
    input  wire [7:0]  cfg_t_rtp,
    input  wire [7:0]  cfg_t_wrp,
    input  wire [7:0]  cfg_t_rrd_s,
    input  wire [7:0]  cfg_t_rrd_l,
    input  wire [7:0]  cfg_t_faw,
    input  wire [7:0]  cfg_t_ccd_s,
    input  wire [7:0]  cfg_t_ccd_l,
    input  wire [7:0]  cfg_t_ccd_l_wr,
    input  wire [7:0]  cfg_t_wtr_s,
    input  wire [7:0]  cfg_t_wtr_l,
    input  wire [7:0]  cfg_t_rtw,
    input  wire [10:0] cfg_t_rfc,
    input  wire        s1_valid,
    input  wire [3:0]  s1_cmd,
    input  wire [4:0]  s1_bank,
    output wire        s1_ok,
    input  wire        s1_issue,
    output wire [31:0] bank_idle,
    output wire        full,
    output wire [5:0]  outstanding,
    output reg  [31:0] bank_quiet,
    input  wire        lock_valid,
    input  wire [4:0]  lock_bank,
    input  wire [16:0] lock_row_a,
    input  wire [16:0] lock_row_b,
    output reg         lock_clear,
    output wire        phy_cmd0_valid,
    output wire [79:0] phy_cmd0
);

    localparam [3:0] CMD_ACT  = 4'd1;
    localparam [3:0] CMD_RD   = 4'd2;
    localparam [3:0] CMD_WR   = 4'd3;
    localparam [3:0] CMD_PRE  = 4'd4;
    localparam [3:0] CMD_PREA = 4'd5;
    localparam [3:0] CMD_REF  = 4'd6;

    // One entry above HAZARD_DEPTH lets a request leave the input in a cycle
    // that already has HAZARD_DEPTH outstanding, so that full rate holds there
    // without knowing the issue decision of the same cycle.
    localparam integer DEPTH = HAZARD_DEPTH + 1;
    localparam integer GROUPS = (DEPTH + 3) / 4;
    localparam [5:0]   LAST_SLOT = DEPTH - 1;
    localparam [6:0]   LIMIT = DEPTH;

    // -- Request fields ------------------------------------------------------

    function [4:0] bank_of;
        input [79:0] request;
        begin
            bank_of = {request[6:4], request[8:7]};
        end
    endfunction

    function is_cas;
        input [3:0] cmd;
        begin
            is_cas = (cmd == CMD_RD) | (cmd == CMD_WR);
        end
    endfunction

    function is_bank_cmd;
        input [3:0] cmd;
        begin
            is_bank_cmd = (cmd == CMD_ACT) | (cmd == CMD_RD) | (cmd == CMD_WR) | (cmd == CMD_PRE);
        end
    endfunction

    // banks that a request in the window keeps busy
    function [31:0] busy_banks;
        input       valid;
        input [3:0] cmd;
        input [4:0] bank;
        begin
            if (!valid)
                busy_banks = 32'd0;
            else if ((cmd == CMD_PREA) || (cmd == CMD_REF))
                busy_banks = {32{1'b1}};
            else if (is_bank_cmd(cmd))
                busy_banks = 32'd1 << bank;
            else
                busy_banks = 32'd0;
        end
    endfunction

    // A request before C4 has only its logical row. An ACT is compared by
    // that row, and RD, WR and PRE match on the bank alone.
    function hits_pair;
        input        valid;
        input [3:0]  cmd;
        input [4:0]  bank;
        input [16:0] row;
        input        row_known;
        input [4:0]  pair_bank;
        input [16:0] pair_row_a;
        input [16:0] pair_row_b;
        reg          row_hit;
        begin
            row_hit = (row == pair_row_a) | (row == pair_row_b) | (~row_known & (cmd != CMD_ACT));
            hits_pair = valid & is_bank_cmd(cmd) & (bank == pair_bank) & row_hit;
        end
    endfunction

    function [5:0] next_slot;
        input [5:0] slot;
        begin
            if (slot == LAST_SLOT)
                next_slot = 6'd0;
            else
                next_slot = slot + 6'd1;
        end
    endfunction

    // C1..C3 never stall
    assign c1_ready = 1'b1;

    // -------------------------------------------------------------------------
    // Remap stages
    // -------------------------------------------------------------------------

    reg         c2_valid;
    reg  [79:0] c2_req;
    reg         c3_valid;
    reg  [79:0] c3_req;
    reg         c4_valid;
    reg  [3:0]  c4_cmd;
    reg  [4:0]  c4_bank;
    reg  [16:0] c4_row;

    always @(posedge clk) begin
        if (rst) begin
            c2_valid <= 1'b0;
            c3_valid <= 1'b0;
            c4_valid <= 1'b0;
        end else begin
            c2_valid <= c1_valid;
            c3_valid <= c2_valid;
            c4_valid <= c3_valid;
        end
    end

    always @(posedge clk) begin
        c2_req <= c1_req;
        c3_req <= c2_req;
    end

    // -- C3 physical row -----------------------------------------------------

    wire [3:0]  c3_cmd = c3_req[3:0];
    wire [4:0]  c3_bank = bank_of(c3_req);
    wire [16:0] c3_logical = c3_req[25:9];
    wire        c3_act = c3_cmd == CMD_ACT;
    wire        c3_open_row = (c3_cmd == CMD_RD) | (c3_cmd == CMD_WR) | (c3_cmd == CMD_PRE);
    wire [16:0] c3_act_row = c3_hit ? c3_partner : c3_logical;
    wire [16:0] table_row;
    wire [16:0] c3_phys = c3_act ? c3_act_row : (c3_open_row ? table_row : c3_logical);
    wire [79:0] c3_out = {c3_req[79:26], c3_phys, c3_req[8:0]};

    always @(posedge clk) begin
        c4_cmd <= c3_cmd;
        c4_bank <= c3_bank;
        c4_row <= c3_phys;
    end

    rrs_bank_table u_bank_table (
        .clk        (clk),
        .rst        (rst),
        .c2_bank    (bank_of(c2_req)),
        .c3_load    (1'b1),
        .c3_valid   (c3_valid),
        .c3_cmd     (c3_cmd),
        .c3_bank    (c3_bank),
        .c3_act_row (c3_act_row),
        .c3_advance (1'b1),
        .c4_valid   (c4_valid),
        .c4_cmd     (c4_cmd),
        .c4_bank    (c4_bank),
        .c4_row     (c4_row),
        .c3_row     (table_row),
        .bank_open  ()
    );

    // -------------------------------------------------------------------------
    // Issue queue
    // -------------------------------------------------------------------------

    // Every C3 output is written to a ring of DEPTH entries, and the oldest
    // one is C4. The outstanding limit keeps the ring from overflowing. The
    // issue decision arrives late in the cycle, so it only steers the C4
    // command and bank copy that the checker reads. The read pointer and
    // the count take it one cycle later from C5.
    reg  [5:0]          ring_write;
    reg  [DEPTH-1:0]    ring_base;
    reg  [6:0]          ring_base_count;
    reg  [DEPTH-1:0]    ring_valid;
    reg  [DEPTH-1:0]    c5_slot;
    reg                 head_valid;
    reg  [3:0]          head_cmd;
    reg  [4:0]          head_bank;
    reg                 c5_valid;
    reg  [79:0]         c5;
    wire [80*DEPTH-1:0] ring_flat;

    wire        s0_ok;
    wire        s0_issue = s0_ok;
    wire [6:0]  ring_count = ring_base_count - {6'd0, c5_valid};
    wire        have_one = ring_count != 7'd0;
    wire        have_two = ring_count > 7'd1;

    // The read pointers are one-hot, so that reading the ring is an AND-OR
    // and no pointer bit drives the whole ring.
    wire [DEPTH-1:0] ring_read = c5_valid ? {ring_base[DEPTH-2:0], ring_base[DEPTH-1]} : ring_base;
    wire [DEPTH-1:0] ring_second = {ring_read[DEPTH-2:0], ring_read[DEPTH-1]};
    reg  [79:0]      ring_head;
    reg  [8:0]       ring_next;
    integer          j;

    always @(*) begin
        ring_head = 80'd0;
        ring_next = 9'd0;
        for (j = 0; j < DEPTH; j = j + 1) begin
            ring_head = ring_head | ({80{ring_read[j]}} & ring_flat[80*j +: 80]);
            ring_next = ring_next | ({9{ring_second[j]}} & ring_flat[80*j +: 9]);
        end
    end

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_ring
            wire        entry_clk;
            reg  [79:0] entry;

            rrs_clock_gate u_gate (
                .clk         (clk),
                .enable      (c3_valid & (ring_write == i)),
                .test_enable (test_se),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= c3_out;
            end

            assign ring_flat[80*i+79:80*i] = entry;
        end
    endgenerate

    // -- C4 candidate --------------------------------------------------------

    // both outcomes are formed from registers ahead of the issue decision
    wire [3:0] stay_cmd = have_one ? head_cmd : c3_cmd;
    wire [4:0] stay_bank = have_one ? head_bank : c3_bank;
    wire       stay_valid = have_one | c3_valid;
    wire [3:0] move_cmd = have_two ? ring_next[3:0] : c3_cmd;
    wire [4:0] move_bank = have_two ? {ring_next[6:4], ring_next[8:7]} : c3_bank;
    wire       move_valid = have_two | c3_valid;

    always @(posedge clk) begin
        if (rst)
            head_valid <= 1'b0;
        else
            head_valid <= s0_issue ? move_valid : stay_valid;
    end

    always @(posedge clk) begin
        head_cmd <= s0_issue ? move_cmd : stay_cmd;
        head_bank <= s0_issue ? move_bank : stay_bank;
    end

    // -- Ring pointers -------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            ring_write <= 6'd0;
            ring_base <= {{(DEPTH-1){1'b0}}, 1'b1};
            ring_base_count <= 7'd0;
            ring_valid <= {DEPTH{1'b0}};
        end else begin
            if (c3_valid)
                ring_write <= next_slot(ring_write);
            ring_base <= ring_read;
            ring_base_count <= ring_count + {6'd0, c3_valid};
            ring_valid <= (ring_valid & ~(c5_slot & {DEPTH{c5_valid}})) | ({{(DEPTH-1){1'b0}}, c3_valid} << ring_write);
        end
    end

    // -------------------------------------------------------------------------
    // Slot 0
    // -------------------------------------------------------------------------

    // An engine ACT or CAS yields while a forwarded command waits at the head,
    // so that slot 1 never pushes a stalled forwarded command further out.
    wire s1_timing_ok;
    wire s1_yields;

    assign s1_yields = ((s1_cmd == CMD_ACT) | is_cas(s1_cmd)) & head_valid & ~s0_ok;
    assign s1_ok = s1_timing_ok & ~s1_yields;

    rrs_timing u_timing (
        .clk            (clk),
        .rst            (rst),
        .cfg_t_rcd      (cfg_t_rcd),
        .cfg_t_rp       (cfg_t_rp),
        .cfg_t_ras      (cfg_t_ras),
        .cfg_t_rtp      (cfg_t_rtp),
        .cfg_t_wrp      (cfg_t_wrp),
        .cfg_t_rrd_s    (cfg_t_rrd_s),
        .cfg_t_rrd_l    (cfg_t_rrd_l),
        .cfg_t_faw      (cfg_t_faw),
        .cfg_t_ccd_s    (cfg_t_ccd_s),
        .cfg_t_ccd_l    (cfg_t_ccd_l),
        .cfg_t_ccd_l_wr (cfg_t_ccd_l_wr),
        .cfg_t_wtr_s    (cfg_t_wtr_s),
        .cfg_t_wtr_l    (cfg_t_wtr_l),
        .cfg_t_rtw      (cfg_t_rtw),
        .cfg_t_rfc      (cfg_t_rfc),
        .s0_valid       (head_valid),
        .s0_cmd         (head_cmd),
        .s0_bank        (head_bank),
        .s0_ok          (s0_ok),
        .s0_issue       (s0_issue),
        .s1_valid       (s1_valid),
        .s1_cmd         (s1_cmd),
        .s1_bank        (s1_bank),
        .s1_ok          (s1_timing_ok),
        .s1_issue       (s1_issue),
        .bank_idle      (bank_idle),
        .bank_open      ()
    );

    // -- C5 output register --------------------------------------------------

    // C5 takes the ring head in every cycle, and c5_valid says whether it
    // was issued.
    always @(posedge clk) begin
        if (rst)
            c5_valid <= 1'b0;
        else
            c5_valid <= s0_issue;
    end

    always @(posedge clk) begin
        c5_slot <= ring_read;
        if (have_one)
            c5 <= ring_head;
    end

    assign phy_cmd0_valid = c5_valid & rst_async_n;
    assign phy_cmd0 = c5;

    wire [3:0] c5_cmd = c5[3:0];
    wire       c5_cas = c5_valid & is_cas(c5_cmd);

    // -------------------------------------------------------------------------
    // Hazard table
    // -------------------------------------------------------------------------

    // RD and WR enter from C5 in issue order and all live the same number
    // of cycles, so the table is a ring and only its oldest entry can expire.
    reg  [8:0]          now;
    reg  [DEPTH-1:0]    hazard_valid;
    reg  [5:0]          hazard_write;
    reg  [5:0]          hazard_read;
    reg  [6:0]          hazard_count;
    wire [31*DEPTH-1:0] hazard_flat;
    wire [GROUPS-1:0]   hazard_clk;

    wire [4:0]  c5_bank = bank_of(c5);
    wire [16:0] c5_row = c5[25:9];

    wire [30:0] oldest = hazard_flat[31*hazard_read +: 31];
    wire [8:0]  oldest_age = now - oldest[8:0];
    wire        oldest_due = (cfg_hazard_cycles == 8'd0) | (oldest_age >= {1'b0, cfg_hazard_cycles - 8'd1});
    wire        retire = hazard_valid[hazard_read] & oldest_due;

    generate
        for (i = 0; i < GROUPS; i = i + 1) begin : g_hazard_gate
            rrs_clock_gate u_gate (
                .clk         (clk),
                .enable      (c5_cas & (hazard_write[5:2] == i)),
                .test_enable (test_se),
                .gclk        (hazard_clk[i])
            );
        end

        for (i = 0; i < DEPTH; i = i + 1) begin : g_hazard
            reg [30:0] entry;

            always @(posedge hazard_clk[i/4]) begin
                if (hazard_write == i)
                    entry <= {c5_bank, c5_row, now};
            end

            assign hazard_flat[31*i+30:31*i] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            now <= 9'd0;
            hazard_valid <= {DEPTH{1'b0}};
            hazard_write <= 6'd0;
            hazard_read <= 6'd0;
            hazard_count <= 7'd0;
        end else begin
            now <= now + 9'd1;
            if (c5_cas)
                hazard_write <= next_slot(hazard_write);
            if (retire)
                hazard_read <= next_slot(hazard_read);
            hazard_valid <= (hazard_valid & ~({{(DEPTH-1){1'b0}}, retire} << hazard_read)) | ({{(DEPTH-1){1'b0}}, c5_cas} << hazard_write);
            hazard_count <= hazard_count + {6'd0, c5_cas} - {6'd0, retire};
        end
    end

    // -------------------------------------------------------------------------
    // Outstanding count
    // -------------------------------------------------------------------------

    // ring_base_count still holds the request shown in C5 this cycle. A RD
    // or WR stays counted there until it moves to the hazard count, and any
    // other command stops counting when it is shown.
    wire [6:0] in_stages = {6'd0, c1_valid} + {6'd0, c2_valid} + {6'd0, c3_valid};
    wire [6:0] shown_done = {6'd0, c5_valid & ~c5_cas};
    wire [6:0] total = in_stages + ring_base_count - shown_done + hazard_count;

    assign outstanding = total[5:0];
    assign full = total >= LIMIT;

    // -------------------------------------------------------------------------
    // Bank and pair checks
    // -------------------------------------------------------------------------

    // Both results are registered, so they describe the previous cycle. The
    // sequencer raises its C0 hold first and trusts these flags only from
    // the second cycle of the hold, by when a request that slipped past C0
    // in the hold's first edge is already in C1 and counted.
    reg [31:0] busy_now;
    reg        pair_now;
    integer    k;

    always @(*) begin
        busy_now = busy_banks(c1_valid, c1_req[3:0], bank_of(c1_req)) | busy_banks(c2_valid, c2_req[3:0], bank_of(c2_req)) | busy_banks(c3_valid, c3_cmd, c3_bank) | busy_banks(c5_cas, c5_cmd, c5_bank);
        pair_now = hits_pair(c1_valid, c1_req[3:0], bank_of(c1_req), c1_req[25:9], 1'b0, lock_bank, lock_row_a, lock_row_b) | hits_pair(c2_valid, c2_req[3:0], bank_of(c2_req), c2_req[25:9], 1'b0, lock_bank, lock_row_a, lock_row_b) | hits_pair(c3_valid, c3_cmd, c3_bank, c3_logical, 1'b0, lock_bank, lock_row_a, lock_row_b) | hits_pair(c5_cas, c5_cmd, c5_bank, c5_row, 1'b1, lock_bank, lock_row_a, lock_row_b);
        for (k = 0; k < DEPTH; k = k + 1) begin
            busy_now = busy_now | busy_banks(ring_valid[k], ring_flat[80*k +: 4], bank_of(ring_flat[80*k +: 80]));
            busy_now = busy_now | busy_banks(hazard_valid[k], CMD_RD, hazard_flat[31*k+30 -: 5]);
            pair_now = pair_now | hits_pair(ring_valid[k], ring_flat[80*k +: 4], bank_of(ring_flat[80*k +: 80]), ring_flat[80*k+9 +: 17], 1'b1, lock_bank, lock_row_a, lock_row_b);
            pair_now = pair_now | hits_pair(hazard_valid[k], CMD_RD, hazard_flat[31*k+30 -: 5], hazard_flat[31*k+9 +: 17], 1'b1, lock_bank, lock_row_a, lock_row_b);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            bank_quiet <= 32'd0;
            lock_clear <= 1'b0;
        end else begin
            bank_quiet <= ~busy_now;
            lock_clear <= lock_valid & ~pair_now;
        end
    end

endmodule
