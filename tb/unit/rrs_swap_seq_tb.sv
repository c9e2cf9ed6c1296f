// -----------------------------------------------------------------------------
// rrs_swap_seq_tb.sv  Swap and unswap through window and sequencer
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

// Waits on falling edges for at most limit cycles
`define WAIT_FOR(condition, limit, message) \
    waited = 0; \
    while (!(condition) && waited < (limit)) begin \
        @(negedge clk); \
        waited = waited + 1; \
    end \
    if (!(condition)) \
        defer_fail(message);

module rrs_swap_seq_tb;

    localparam [3:0] CMD_ACT  = 4'd1;
    localparam [3:0] CMD_RD   = 4'd2;
    localparam [3:0] CMD_WR   = 4'd3;
    localparam [3:0] CMD_PRE  = 4'd4;
    localparam [3:0] CMD_PREA = 4'd5;
    localparam [3:0] CMD_REF  = 4'd6;

    // DDR5-8000 reset timing, in nCK
    localparam integer T_RCD = 64;
    localparam integer T_RP = 64;
    localparam integer T_RAS = 128;
    localparam integer T_RTP = 30;
    localparam integer T_WRP = 192;
    localparam integer T_RRD_S = 8;
    localparam integer T_RRD_L = 20;
    localparam integer T_CCD_S = 8;
    localparam integer T_CCD_L = 20;
    localparam integer T_CCD_L_WR = 40;
    localparam integer T_WTR_S = 82;
    localparam integer T_WTR_L = 112;
    localparam integer T_RTW = 16;

    localparam integer HAZARD = 24;
    localparam integer WR_LAT = 17;
    localparam integer READ_RETURN = 12;
    localparam integer SEG_WAIT = 64;

    localparam [4:0]  SWAP_BANK = 5'd3;
    localparam [16:0] ROW_A = 17'd100;
    localparam [4:0]  OTHER_BANK = 5'd21;
    localparam [16:0] ROW_C = 17'd500;
    localparam [16:0] ROW_D = 17'd600;
    localparam [16:0] WALK_X1 = 17'd1000;
    localparam [16:0] WALK_Y1 = 17'd1001;
    localparam [16:0] WALK_X2 = 17'd2000;
    localparam [16:0] WALK_Y2 = 17'd2001;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    integer cycle = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    reg          rst;
    reg          rst_async_n;
    reg          sch_valid;
    reg  [79:0]  sch_req;
    wire         sch_ready;
    reg          cfg_enable;
    reg          flip;
    reg          walker_urgent;
    reg          walker_busy;

    wire         c1_valid;
    wire [79:0]  c1_req;
    wire         c1_ready;
    wire         c3_hit;
    wire [16:0]  c3_partner;
    wire         full;
    wire [5:0]   outstanding;
    wire [31:0]  bank_quiet;
    wire [31:0]  bank_idle;
    wire         lock_clear;
    wire         phy_cmd0_valid;
    wire [79:0]  phy_cmd0;
    wire         phy_cmd1_valid;
    wire [36:0]  phy_cmd1;
    wire         s1_valid;
    wire [3:0]   s1_cmd;
    wire [4:0]   s1_bank;
    wire         s1_ok;
    wire         s1_issue;

    wire         hold_bank_valid;
    wire [4:0]   hold_bank;
    wire         lock_valid;
    wire [4:0]   lock_bank;
    wire [16:0]  lock_row_a;
    wire [16:0]  lock_row_b;
    wire         act_hold_valid;
    wire [4:0]   act_hold_bank;

    reg          swq_valid;
    reg  [4:0]   swq_bank;
    reg  [16:0]  swq_row;
    wire         swq_pop;
    reg          unswap_valid;
    reg  [4:0]   unswap_bank;
    reg  [16:0]  unswap_row_x;
    reg  [16:0]  unswap_row_y;
    wire         unswap_taken;
    wire         unswap_finished;

    wire         op_valid;
    wire [1:0]   op_code;
    wire [4:0]   op_bank;
    wire [16:0]  op_row_a;
    wire [16:0]  op_row_b;
    reg          op_done;
    reg          op_hit;
    reg  [16:0]  op_partner;
    reg          op_ok;
    wire [16:0]  partner_row;

    wire         cap_base_load;
    wire [7:0]   cap_base;
    wire         wr_base_load;
    wire [7:0]   wr_base;
    wire         wr_issue;
    wire [8:0]   beats_captured;
    reg          phy_rd_valid;
    reg  [319:0] phy_rd_data;
    wire         phy_wr_valid;
    wire [319:0] phy_wr_data;

    wire         busy;
    wire         ev_swap_commit;
    wire         ev_unswap_commit;
    wire         ev_swap_deferred;
    wire         deferred;

    rrs_req_in u_in (
        .clk             (clk),
        .rst             (rst),
        .rst_async_n     (rst_async_n),
        .sch_valid       (sch_valid),
        .sch_req         (sch_req),
        .sch_ready       (sch_ready),
        .block_ready     (1'b0),
        .hold_bank_valid (hold_bank_valid),
        .hold_bank       (hold_bank),
        .lock_valid      (lock_valid),
        .lock_bank       (lock_bank),
        .lock_row_a      (lock_row_a),
        .lock_row_b      (lock_row_b),
        .act_hold_valid  (act_hold_valid),
        .act_hold_bank   (act_hold_bank),
        .full            (full),
        .c1_ready        (c1_ready),
        .c1_valid        (c1_valid),
        .c1_req          (c1_req)
    );

    rrs_window #(.HAZARD_DEPTH(32)) u_window (
        .clk               (clk),
        .rst               (rst),
        .rst_async_n       (rst_async_n),
        .test_se           (1'b0),
        .c1_valid          (c1_valid),
        .c1_req            (c1_req),
        .c1_ready          (c1_ready),
        .c3_hit            (c3_hit),
        .c3_partner        (c3_partner),
        .cfg_hazard_cycles (HAZARD[7:0]),
        .cfg_t_rcd         (T_RCD[7:0]),
        .cfg_t_rp          (T_RP[7:0]),
        .cfg_t_ras         (T_RAS[7:0]),
        .cfg_t_rtp         (T_RTP[7:0]),
        .cfg_t_wrp         (T_WRP[7:0]),
        .cfg_t_rrd_s       (T_RRD_S[7:0]),
        .cfg_t_rrd_l       (T_RRD_L[7:0]),
        .cfg_t_faw         (8'd40),
        .cfg_t_ccd_s       (T_CCD_S[7:0]),
        .cfg_t_ccd_l       (T_CCD_L[7:0]),
        .cfg_t_ccd_l_wr    (T_CCD_L_WR[7:0]),
        .cfg_t_wtr_s       (T_WTR_S[7:0]),
        .cfg_t_wtr_l       (T_WTR_L[7:0]),
        .cfg_t_rtw         (T_RTW[7:0]),
        .cfg_t_rfc         (11'd1180),
        .s1_valid          (s1_valid),
        .s1_cmd            (s1_cmd),
        .s1_bank           (s1_bank),
        .s1_ok             (s1_ok),
        .s1_issue          (s1_issue),
        .bank_idle         (bank_idle),
        .full              (full),
        .outstanding       (outstanding),
        .bank_quiet        (bank_quiet),
        .lock_valid        (lock_valid),
        .lock_bank         (lock_bank),
        .lock_row_a        (lock_row_a),
        .lock_row_b        (lock_row_b),
        .lock_clear        (lock_clear),
        .phy_cmd0_valid    (phy_cmd0_valid),
        .phy_cmd0          (phy_cmd0)
    );

    rrs_swap_seq u_seq (
        .clk               (clk),
        .rst               (rst),
        .rst_async_n       (rst_async_n),
        .cfg_enable        (cfg_enable),
        .cfg_seg_wait      (SEG_WAIT[15:0]),
        .cfg_hazard_cycles (HAZARD[7:0]),
        .cfg_wr_lat        (WR_LAT[7:0]),
        .init_done         (1'b1),
        .mbist_active      (1'b0),
        .key_valid         (1'b1),
        .flip              (flip),
        .walker_urgent     (walker_urgent),
        .walker_busy       (walker_busy),
        .swq_valid         (swq_valid),
        .swq_bank          (swq_bank),
        .swq_row           (swq_row),
        .swq_pop           (swq_pop),
        .unswap_valid      (unswap_valid),
        .unswap_bank       (unswap_bank),
        .unswap_row_x      (unswap_row_x),
        .unswap_row_y      (unswap_row_y),
        .unswap_taken      (unswap_taken),
        .unswap_finished   (unswap_finished),
        .op_valid          (op_valid),
        .op_code           (op_code),
        .op_bank           (op_bank),
        .op_row_a          (op_row_a),
        .op_row_b          (op_row_b),
        .op_done           (op_done),
        .op_hit            (op_hit),
        .op_partner        (op_partner),
        .op_ok             (op_ok),
        .partner_row       (partner_row),
        .s1_valid          (s1_valid),
        .s1_cmd            (s1_cmd),
        .s1_bank           (s1_bank),
        .s1_ok             (s1_ok),
        .s1_issue          (s1_issue),
        .bank_idle         (bank_idle),
        .bank_quiet        (bank_quiet),
        .lock_clear        (lock_clear),
        .cap_base_load     (cap_base_load),
        .cap_base          (cap_base),
        .wr_base_load      (wr_base_load),
        .wr_base           (wr_base),
        .wr_issue          (wr_issue),
        .hold_bank_valid   (hold_bank_valid),
        .hold_bank         (hold_bank),
        .lock_valid        (lock_valid),
        .lock_bank         (lock_bank),
        .lock_row_a        (lock_row_a),
        .lock_row_b        (lock_row_b),
        .act_hold_valid    (act_hold_valid),
        .act_hold_bank     (act_hold_bank),
        .busy              (busy),
        .ev_swap_commit    (ev_swap_commit),
        .ev_unswap_commit  (ev_unswap_commit),
        .ev_swap_deferred  (ev_swap_deferred),
        .deferred          (deferred),
        .phy_cmd1_valid    (phy_cmd1_valid),
        .phy_cmd1          (phy_cmd1)
    );

    rrs_partner u_partner (
        .clk       (clk),
        .rst       (rst),
        .seed_load (1'b0),
        .seed      (64'd0),
        .row       (partner_row)
    );

    rrs_copy_buf u_buf (
        .clk            (clk),
        .rst            (rst),
        .test_se        (1'b0),
        .cfg_wr_lat     (WR_LAT[7:0]),
        .phy_rd_valid   (phy_rd_valid),
        .phy_rd_data    (phy_rd_data),
        .cap_base_load  (cap_base_load),
        .cap_base       (cap_base),
        .beats_captured (beats_captured),
        .wr_issue       (wr_issue),
        .wr_base_load   (wr_base_load),
        .wr_base        (wr_base),
        .phy_wr_valid   (phy_wr_valid),
        .phy_wr_data    (phy_wr_data),
        .bist_active    (1'b0),
        .bist_ce        (1'b0),
        .bist_we        (1'b0),
        .bist_addr      (8'd0),
        .bist_wdata     (1'b0),
        .bist_rdata     ()
    );

    // -------------------------------------------------------------------------
    // RIT model
    // -------------------------------------------------------------------------

    reg         map_valid [0:7];
    reg  [4:0]  map_bank [0:7];
    reg  [16:0] map_row [0:7];
    reg  [16:0] map_partner [0:7];
    reg         remap_next_partner;
    reg         refuse_next_reserve;

    integer m;

    task map_find;
        input  [4:0]  bank;
        input  [16:0] row;
        output        hit;
        output [16:0] partner;
        output integer slot;
        begin
            hit = 1'b0;
            partner = 17'd0;
            slot = -1;
            for (m = 0; m < 8; m = m + 1)
                if (map_valid[m] && map_bank[m] == bank && map_row[m] == row) begin
                    hit = 1'b1;
                    partner = map_partner[m];
                    slot = m;
                end
        end
    endtask

    task map_add;
        input [4:0]  bank;
        input [16:0] row;
        input [16:0] partner;
        integer      free;
        begin
            free = -1;
            for (m = 7; m >= 0; m = m - 1)
                if (!map_valid[m])
                    free = m;
            if (free < 0)
                fail("RIT model full");
            else begin
                map_valid[free] = 1'b1;
                map_bank[free] = bank;
                map_row[free] = row;
                map_partner[free] = partner;
            end
        end
    endtask

    // C1 to C3 lookup
    reg         look2_valid;
    reg  [79:0] look2_req;
    reg         look3_valid;
    reg  [79:0] look3_req;
    reg         look_hit;
    reg  [16:0] look_partner;
    integer     look_slot;

    always @(posedge clk) begin
        look2_valid <= c1_valid;
        look2_req <= c1_req;
        look3_valid <= look2_valid;
        look3_req <= look2_req;
    end

    always @(*) begin
        map_find({look3_req[6:4], look3_req[8:7]}, look3_req[25:9], look_hit, look_partner, look_slot);
    end

    assign c3_hit = look3_valid & (look3_req[3:0] == CMD_ACT) & look_hit;
    assign c3_partner = look_partner;

    // Operation port: done 3 cycles after op_valid, then one idle cycle
    integer     op_timer;
    reg         op_gap;
    reg         hit_a;
    reg         hit_b;
    reg  [16:0] part_a;
    reg  [16:0] part_b;
    integer     slot_a;
    integer     slot_b;
    integer     reserves;

    always @(posedge clk) begin
        op_done <= 1'b0;
        if (rst) begin
            op_timer = 0;
            op_gap <= 1'b0;
        end else if (op_gap) begin
            op_gap <= 1'b0;
        end else if (op_valid && op_timer == 0 && !op_done) begin
            op_timer = 3;
        end else if (op_timer > 1) begin
            op_timer = op_timer - 1;
        end else if (op_timer == 1) begin
            op_timer = 0;
            op_done <= 1'b1;
            op_gap <= 1'b1;
            op_hit <= 1'b0;
            op_ok <= 1'b0;
            map_find(op_bank, op_row_a, hit_a, part_a, slot_a);
            map_find(op_bank, op_row_b, hit_b, part_b, slot_b);
            case (op_code)
                2'd0: begin
                    op_hit <= hit_a;
                    op_partner <= part_a;
                    if (remap_next_partner && op_row_a != ROW_A) begin
                        remap_next_partner = 1'b0;
                        op_hit <= 1'b1;
                        op_partner <= 17'd7;
                    end
                end
                2'd1: begin
                    reserves = reserves + 1;
                    op_ok <= !refuse_next_reserve;
                    refuse_next_reserve = 1'b0;
                    if (hit_a || hit_b)
                        fail("RESERVE of a remapped row");
                end
                2'd2: begin
                    map_add(op_bank, op_row_a, op_row_b);
                    map_add(op_bank, op_row_b, op_row_a);
                end
                default: begin
                    if (!hit_a || !hit_b)
                        fail("REMOVE of a missing entry");
                    else begin
                        map_valid[slot_a] = 1'b0;
                        map_valid[slot_b] = 1'b0;
                    end
                end
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // DRAM rows of the swap bank and PHY data
    // -------------------------------------------------------------------------

    reg  [16:0]  row_id [0:7];
    reg          row_used [0:7];
    reg  [319:0] row_data [0:2047];
    integer      r;
    integer      b;

    function [319:0] pattern;
        input [16:0] row;
        input [7:0]  beat;
        begin
            pattern = {10{row, beat, 7'h35}} ^ {40{beat}};
        end
    endfunction

    function integer row_slot;
        input [16:0] row;
        integer      i;
        integer      found;
        begin
            found = -1;
            for (i = 0; i < 8; i = i + 1)
                if (row_used[i] && row_id[i] == row)
                    found = i;
            row_slot = found;
        end
    endfunction

    task row_open;
        input [16:0] row;
        integer      free;
        begin
            if (row_slot(row) < 0) begin
                free = -1;
                for (r = 7; r >= 0; r = r - 1)
                    if (!row_used[r])
                        free = r;
                row_used[free] = 1'b1;
                row_id[free] = row;
                for (b = 0; b < 256; b = b + 1)
                    row_data[free*256+b] = pattern(row, b[7:0]);
            end
        end
    endtask

    reg         read_due [0:63];
    reg  [16:0] read_row [0:63];
    reg  [7:0]  read_beat [0:63];
    reg         write_due [0:63];
    reg  [16:0] write_row [0:63];
    reg  [7:0]  write_beat [0:63];
    integer     beats_written = 0;

    // -------------------------------------------------------------------------
    // Command monitor
    // -------------------------------------------------------------------------

    integer last_act [0:31];
    integer last_rd [0:31];
    integer last_wr [0:31];
    integer last_pre [0:31];
    reg     is_open [0:31];
    integer group_act [0:7];
    integer group_rd [0:7];
    integer group_wr [0:7];
    integer any_rd;

    task spacing;
        input integer now;
        input integer earlier;
        input integer minimum;
        input [8*24-1:0] rule;
        begin
            if (now - earlier < minimum) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("ERROR cycle %0d: %0s %0d nCK < %0d", cycle, rule, now - earlier, minimum);
            end
        end
    endtask

    task dram_command;
        input [3:0]  cmd;
        input [4:0]  bank;
        input integer now;
        integer      g;
        integer      o;
        begin
            g = bank[4:2];
            case (cmd)
                CMD_ACT: begin
                    if (is_open[bank])
                        fail("ACT to an open bank");
                    spacing(now, last_pre[bank], T_RP, "tRP");
                    for (o = 0; o < 8; o = o + 1)
                        spacing(now, group_act[o], (o == g) ? T_RRD_L : T_RRD_S, "tRRD");
                    is_open[bank] = 1'b1;
                    last_act[bank] = now;
                    group_act[g] = now;
                end
                CMD_RD: begin
                    if (!is_open[bank])
                        fail("RD to a closed bank");
                    spacing(now, last_act[bank], T_RCD, "tRCD");
                    for (o = 0; o < 8; o = o + 1) begin
                        spacing(now, group_rd[o], (o == g) ? T_CCD_L : T_CCD_S, "tCCD RD");
                        spacing(now, group_wr[o], (o == g) ? T_WTR_L : T_WTR_S, "tWTR");
                    end
                    last_rd[bank] = now;
                    group_rd[g] = now;
                    any_rd = now;
                end
                CMD_WR: begin
                    if (!is_open[bank])
                        fail("WR to a closed bank");
                    spacing(now, last_act[bank], T_RCD, "tRCD");
                    for (o = 0; o < 8; o = o + 1)
                        spacing(now, group_wr[o], (o == g) ? T_CCD_L_WR : T_CCD_S, "tCCD WR");
                    spacing(now, any_rd, T_RTW, "tRTW");
                    last_wr[bank] = now;
                    group_wr[g] = now;
                end
                CMD_PRE: begin
                    if (is_open[bank]) begin
                        spacing(now, last_act[bank], T_RAS, "tRAS");
                        spacing(now, last_rd[bank], T_RTP, "tRTP");
                        spacing(now, last_wr[bank], T_WRP, "tWRP");
                        last_pre[bank] = now;
                    end
                    is_open[bank] = 1'b0;
                end
                default: begin
                end
            endcase
        end
    endtask

    // expected slot-1 stream of one swap or unswap of rows a and b
    reg  [36:0] expected [0:1023];
    integer     expected_count;
    integer     expected_next;

    task expect_command;
        input [3:0]  cmd;
        input [16:0] row;
        input [10:0] col;
        begin
            expected[expected_count] = {col, row, SWAP_BANK[1:0], SWAP_BANK[4:2], cmd};
            expected_count = expected_count + 1;
        end
    endtask

    task expect_copy;
        input [16:0] row_a;
        input [16:0] row_b;
        integer      half;
        integer      i;
        begin
            expected_count = 0;
            expected_next = 0;
            for (half = 0; half < 2; half = half + 1) begin
                expect_command(CMD_ACT, row_a, 11'd0);
                for (i = 0; i < 64; i = i + 1)
                    expect_command(CMD_RD, row_a, half * 1024 + 16 * i);
                expect_command(CMD_PRE, row_a, 11'd0);
                expect_command(CMD_ACT, row_b, 11'd0);
                for (i = 0; i < 64; i = i + 1)
                    expect_command(CMD_RD, row_b, half * 1024 + 16 * i);
                for (i = 0; i < 64; i = i + 1)
                    expect_command(CMD_WR, row_b, half * 1024 + 16 * i);
                expect_command(CMD_PRE, row_b, 11'd0);
                expect_command(CMD_ACT, row_a, 11'd0);
                for (i = 0; i < 64; i = i + 1)
                    expect_command(CMD_WR, row_a, half * 1024 + 16 * i);
                expect_command(CMD_PRE, row_a, 11'd0);
            end
        end
    endtask

    reg         segment_open;
    reg         pair_locked;
    reg  [16:0] pair_a;
    reg  [16:0] pair_b;
    integer     slot;
    integer     beat;
    integer     accept_cycle;
    integer     first_accept;
    integer     first_shown;
    integer     swap_commits = 0;
    integer     unswap_commits = 0;
    integer     deferrals = 0;
    integer     pops = 0;
    integer     held_act_cycle = -1;
    reg  [16:0] held_act_row;
    integer     act_hold_cycles = 0;
    integer     hold_cycles = 0;
    integer     full_cycles = 0;
    integer     engine_rd_cycle = -1000;
    integer     pair_cas_cycle = -1000;
    integer     claim_exit = -1000;

    always @(negedge clk) begin
        if (!rst) begin

            // slot 0, then slot 1 of the same cycle
            if (phy_cmd0_valid) begin
                if (first_shown < 0)
                    first_shown = cycle;
                dram_command(phy_cmd0[3:0], {phy_cmd0[6:4], phy_cmd0[8:7]}, 4 * cycle);
                if (segment_open && (({phy_cmd0[6:4], phy_cmd0[8:7]} == SWAP_BANK) || phy_cmd0[3:0] == CMD_PREA || phy_cmd0[3:0] == CMD_REF))
                    fail("slot-0 command to the bank of a running segment");
                if (pair_locked && phy_cmd0[3:0] == CMD_ACT && {phy_cmd0[6:4], phy_cmd0[8:7]} == SWAP_BANK && (phy_cmd0[25:9] == pair_a || phy_cmd0[25:9] == pair_b))
                    fail("slot-0 ACT to a locked row");
                if (phy_cmd0[3:0] == CMD_ACT && {phy_cmd0[6:4], phy_cmd0[8:7]} == SWAP_BANK && phy_cmd0[25:9] == held_act_row) begin
                    held_act_cycle = cycle;
                    $display("cycle %0d: held ACT to row %0d shown", cycle, phy_cmd0[25:9]);
                end
            end

            if (phy_cmd1_valid) begin
                dram_command(phy_cmd1[3:0], {phy_cmd1[6:4], phy_cmd1[8:7]}, 4 * cycle + 2);
                if (expected_next >= expected_count || phy_cmd1 !== expected[expected_next])
                    fail("slot-1 command out of sequence");
                expected_next = expected_next + 1;
                if (phy_cmd1[3:0] == CMD_ACT) begin
                    segment_open = 1'b1;
                    row_open(phy_cmd1[25:9]);
                end
                if (phy_cmd1[3:0] == CMD_PRE)
                    segment_open = 1'b0;
                slot = (cycle + READ_RETURN) % 64;
                if (phy_cmd1[3:0] == CMD_RD) begin
                    read_due[slot] = 1'b1;
                    read_row[slot] = phy_cmd1[25:9];
                    read_beat[slot] = phy_cmd1[36:30] * 2;
                    read_due[(slot + 1) % 64] = 1'b1;
                    read_row[(slot + 1) % 64] = phy_cmd1[25:9];
                    read_beat[(slot + 1) % 64] = phy_cmd1[36:30] * 2 + 1;
                end
                if (phy_cmd1[3:0] == CMD_RD)
                    engine_rd_cycle = cycle;
                if (phy_cmd1[3:0] == CMD_WR && cycle - engine_rd_cycle < HAZARD)
                    fail("engine WR within hazard_cycles of the last engine RD");
                slot = (cycle + WR_LAT) % 64;
                if (phy_cmd1[3:0] == CMD_WR) begin
                    write_due[slot] = 1'b1;
                    write_row[slot] = phy_cmd1[25:9];
                    write_beat[slot] = phy_cmd1[36:30] * 2;
                    write_due[(slot + 1) % 64] = 1'b1;
                    write_row[(slot + 1) % 64] = phy_cmd1[25:9];
                    write_beat[(slot + 1) % 64] = phy_cmd1[36:30] * 2 + 1;
                end
            end

            // read beats of engine RDs
            slot = cycle % 64;
            phy_rd_valid <= read_due[slot];
            phy_rd_data <= read_due[slot] ? row_data[row_slot(read_row[slot]) * 256 + read_beat[slot]] : {320{1'bx}};
            read_due[slot] = 1'b0;

            // write beats of engine WRs, checked against their WR
            if (phy_wr_valid !== write_due[slot])
                fail("phy_wr_valid out of place");
            if (write_due[slot]) begin
                row_data[row_slot(write_row[slot]) * 256 + write_beat[slot]] = phy_wr_data;
                beats_written = beats_written + 1;
            end
            write_due[slot] = 1'b0;

            // nothing to the swap bank may pass C0 while a segment runs
            if (segment_open && c1_valid && (({c1_req[6:4], c1_req[8:7]} == SWAP_BANK) || c1_req[3:0] == CMD_PREA || c1_req[3:0] == CMD_REF))
                fail("request to the bank of a running segment entered C1");

            // the claim waits until no request to either row is outstanding
            if (phy_cmd0_valid && {phy_cmd0[6:4], phy_cmd0[8:7]} == SWAP_BANK && (phy_cmd0[3:0] == CMD_RD || phy_cmd0[3:0] == CMD_WR) && (phy_cmd0[25:9] == ROW_A))
                pair_cas_cycle = cycle;
            if (u_seq.state == 4'd5)
                claim_exit = cycle;
            if (u_seq.state == 4'd6 && claim_exit == cycle - 1 && cycle - pair_cas_cycle < HAZARD) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: claim made %0d cycles after a RD to the aggressor", cycle, cycle - pair_cas_cycle);
            end

            if (act_hold_valid)
                act_hold_cycles = act_hold_cycles + 1;
            if (hold_bank_valid)
                hold_cycles = hold_cycles + 1;
            if (hold_bank_valid && (hold_bank != SWAP_BANK))
                fail("hold on the wrong bank");
            if (full !== (outstanding >= 6'd32) || outstanding > 6'd32)
                fail("outstanding count and full flag disagree");
            if (full)
                full_cycles = full_cycles + 1;
        end
    end

    always @(posedge clk) begin
        if (!rst) begin
            if (lock_valid && !pair_locked) begin
                pair_locked <= 1'b1;
                pair_a <= lock_row_a;
                pair_b <= lock_row_b;
            end
            if (!lock_valid)
                pair_locked <= 1'b0;
            if (ev_swap_commit)
                swap_commits = swap_commits + 1;
            if (ev_unswap_commit)
                unswap_commits = unswap_commits + 1;
            if (ev_swap_deferred)
                deferrals = deferrals + 1;
            if (swq_pop) begin
                pops = pops + 1;
                swq_valid <= 1'b0;
            end
            if (unswap_taken)
                unswap_valid <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    // Walker model
    // -------------------------------------------------------------------------

    // The model offers its next pair in the cycle after an unswap finishes,
    // without the scan of the real walker, so that the pair and a waiting
    // swap request meet at the sequencer's next choice.
    reg  [16:0] walk_row_x [0:3];
    reg  [16:0] walk_row_y [0:3];
    integer     walk_count = 0;
    integer     walk_next = 0;
    reg         walk_model = 1'b0;

    always @(posedge clk) begin
        if (!rst && walk_model && unswap_finished) begin
            if (walk_next < walk_count) begin
                unswap_valid <= 1'b1;
                unswap_bank <= SWAP_BANK;
                unswap_row_x <= walk_row_x[walk_next];
                unswap_row_y <= walk_row_y[walk_next];
                walk_next = walk_next + 1;
            end else begin
                walker_busy <= 1'b0;
                walk_model <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Deferral monitor
    // -------------------------------------------------------------------------

    // Messages of these checks are always printed, so that a failing case
    // shows them even after many other errors.
    task defer_fail;
        input [8*96-1:0] message;
        begin
            errors = errors + 1;
            $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    // operations in the order they start, seen at the ports
    reg         start_walker [0:15];
    reg  [16:0] start_row [0:15];
    reg         start_swap_waited [0:15];
    reg         start_offer_waited [0:15];
    reg         start_walker_busy [0:15];
    reg         start_urgent [0:15];
    integer     starts = 0;

    // port values of the previous cycle, in which a start is decided
    reg         busy_before;
    reg         deferred_before;
    reg         walker_busy_before;
    reg         unswap_valid_before;
    reg         swq_valid_before;
    reg         urgent_before;
    reg  [16:0] swq_row_before;
    reg  [16:0] unswap_row_before;

    reg         defer_checks = 1'b0;
    reg         watch_unswap = 1'b0;
    reg         after_unswap = 1'b0;
    integer     defer_cycle = -1;
    integer     walker_finish_cycle = -1;

    always @(posedge clk) begin
        if (rst) begin
            busy_before <= 1'b0;
        end else begin
            busy_before <= busy;
            deferred_before <= deferred;
            walker_busy_before <= walker_busy;
            unswap_valid_before <= unswap_valid;
            swq_valid_before <= swq_valid;
            urgent_before <= walker_urgent;
            swq_row_before <= swq_row;
            unswap_row_before <= unswap_row_x;

            // a start is the first busy cycle, and unswap_taken tells the source
            if (defer_checks && busy && !busy_before && starts < 16) begin
                start_walker[starts] = unswap_taken;
                start_row[starts] = unswap_taken ? unswap_row_before : swq_row_before;
                start_swap_waited[starts] = swq_valid_before;
                start_offer_waited[starts] = unswap_valid_before;
                start_walker_busy[starts] = walker_busy_before;
                start_urgent[starts] = urgent_before;
                $display("cycle %0d: start %0d, %0s of row %0d, deferred %0b, walker busy %0b, offer %0b, swap waiting %0b",
                         cycle, starts, unswap_taken ? "walker unswap" : "swap", start_row[starts],
                         deferred_before, walker_busy_before, unswap_valid_before, swq_valid_before);
                if (!unswap_taken && deferred_before && walker_busy_before)
                    defer_fail("swap started while deferred and the walker busy");
                starts = starts + 1;
            end

            // every deferral pops its request and raises deferred
            if (defer_checks && ev_swap_deferred) begin
                defer_cycle = cycle;
                if (!swq_pop)
                    defer_fail("deferral without swq_pop");
            end
            if (defer_checks && defer_cycle >= 0 && cycle == defer_cycle + 1 && !deferred && !deferred_before)
                defer_fail("deferred not raised by the deferral");

            // from the deferral to the walker's unswap commit
            if (watch_unswap && defer_cycle >= 0) begin
                if (unswap_finished) begin
                    walker_finish_cycle = cycle;
                    watch_unswap <= 1'b0;
                    after_unswap <= 1'b1;
                end else if (!deferred && cycle > defer_cycle) begin
                    defer_fail("deferred dropped before the walker's unswap committed");
                    watch_unswap <= 1'b0;
                end
            end

            // from the cycle after that commit to the next start
            if (after_unswap) begin
                if (deferred)
                    defer_fail("deferred still high after the walker's unswap committed");
                if (deferred || (busy && !busy_before))
                    after_unswap <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Scheduler
    // -------------------------------------------------------------------------

    reg  [79:0] script [0:255];
    integer     script_time [0:255];
    integer     script_count = 0;
    integer     script_next = 0;

    function [79:0] request;
        input [3:0]  cmd;
        input [4:0]  bank;
        input [16:0] row;
        input [10:0] col;
        input [15:0] tag;
        begin
            request = {27'd0, tag, col, row, bank[1:0], bank[4:2], cmd};
        end
    endfunction

    task add;
        input integer at;
        input [79:0]  req;
        begin
            script[script_count] = req;
            script_time[script_count] = at;
            script_count = script_count + 1;
        end
    endtask

    always @(negedge clk) begin
        sch_valid <= (script_next < script_count) && (cycle >= script_time[script_next]);
        sch_req <= script[script_next];
    end

    always @(posedge clk) begin
        if (sch_valid && sch_ready) begin
            if (script_next == 0)
                first_accept = cycle + 1;
            script_next <= script_next + 1;
        end
    end

    // open-page traffic to another bank
    task other_bank_burst;
        input integer at;
        input [16:0]  row;
        integer       i;
        begin
            add(at, request(CMD_ACT, OTHER_BANK, row, 11'd0, 16'h100));
            for (i = 0; i < 4; i = i + 1)
                add(at, request(CMD_RD, OTHER_BANK, 17'd0, 16 * i, 16'h101 + i));
            add(at, request(CMD_PRE, OTHER_BANK, 17'd0, 11'd0, 16'h1ff));
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    reg  [16:0] partner;
    reg  [16:0] partner_c;
    integer     first_start;
    integer     waited;
    integer     k;
    integer     start;

    task wait_cycles;
        input integer count;
        integer       i;
        begin
            for (i = 0; i < count; i = i + 1)
                @(posedge clk);
        end
    endtask

    task check_rows;
        input [16:0] row_x;
        input [16:0] row_y;
        input [16:0] source_x;
        input [16:0] source_y;
        integer      mismatches;
        begin
            mismatches = 0;
            for (k = 0; k < 256; k = k + 1) begin
                if (row_data[row_slot(row_x) * 256 + k] !== pattern(source_x, k[7:0]))
                    mismatches = mismatches + 1;
                if (row_data[row_slot(row_y) * 256 + k] !== pattern(source_y, k[7:0]))
                    mismatches = mismatches + 1;
            end
            if (mismatches != 0) begin
                errors = errors + 1;
                $display("ERROR: %0d beats differ after the copy", mismatches);
            end
        end
    endtask

    initial begin
        rst = 1'b1;
        rst_async_n = 1'b0;
        cfg_enable = 1'b0;
        flip = 1'b0;
        walker_urgent = 1'b0;
        walker_busy = 1'b0;
        swq_valid = 1'b0;
        swq_bank = SWAP_BANK;
        swq_row = ROW_A;
        unswap_valid = 1'b0;
        phy_rd_valid = 1'b0;
        remap_next_partner = 1'b1;
        refuse_next_reserve = 1'b1;
        reserves = 0;
        segment_open = 1'b0;
        pair_locked = 1'b0;
        held_act_row = 17'h1ffff;
        first_accept = -1;
        first_shown = -1;
        expected_count = 0;
        expected_next = 0;
        for (k = 0; k < 8; k = k + 1)
            map_valid[k] = 1'b0;
        for (k = 0; k < 8; k = k + 1)
            row_used[k] = 1'b0;
        for (k = 0; k < 64; k = k + 1) begin
            read_due[k] = 1'b0;
            write_due[k] = 1'b0;
        end
        for (k = 0; k < 32; k = k + 1) begin
            last_act[k] = -100000;
            last_rd[k] = -100000;
            last_wr[k] = -100000;
            last_pre[k] = -100000;
            is_open[k] = 1'b0;
        end
        for (k = 0; k < 8; k = k + 1) begin
            group_act[k] = -100000;
            group_rd[k] = -100000;
            group_wr[k] = -100000;
        end
        any_rd = -100000;

        // scheduler script: a lone ACT for the latency, then traffic
        add(20, request(CMD_ACT, OTHER_BANK, 17'd10, 11'd0, 16'h1));
        add(60, request(CMD_RD, OTHER_BANK, 17'd0, 11'd0, 16'h2));
        add(60, request(CMD_PRE, OTHER_BANK, 17'd0, 11'd0, 16'h3));
        // the aggressor is open and read while the swap is claimed
        add(150, request(CMD_ACT, SWAP_BANK, ROW_A, 11'd0, 16'h50));
        add(150, request(CMD_RD, SWAP_BANK, 17'd0, 11'd64, 16'h51));
        add(150, request(CMD_PRE, SWAP_BANK, 17'd0, 11'd0, 16'h52));
        for (k = 0; k < 8; k = k + 1)
            other_bank_burst(200 + 150 * k, 17'd20 + k);

        // requests to the swap bank during the second segment
        add(900, request(CMD_ACT, SWAP_BANK, 17'd200, 11'd0, 16'h200));
        add(900, request(CMD_RD, SWAP_BANK, 17'd0, 11'd32, 16'h201));
        add(900, request(CMD_PRE, SWAP_BANK, 17'd0, 11'd0, 16'h202));
        for (k = 0; k < 4; k = k + 1)
            other_bank_burst(1000 + 150 * k, 17'd40 + k);

        // ACT to the aggressor while the pair is locked
        add(2600, request(CMD_ACT, SWAP_BANK, ROW_A, 11'd0, 16'h300));
        add(2600, request(CMD_RD, SWAP_BANK, 17'd0, 11'd0, 16'h301));
        add(2600, request(CMD_PRE, SWAP_BANK, 17'd0, 11'd0, 16'h302));
        other_bank_burst(2600, 17'd60);

        wait_cycles(20);
        rst = 1'b0;
        rst_async_n = 1'b1;

        // -- Latency of a lone request -----------------------------------------
        wait_cycles(60);
        if (first_shown - first_accept != 5) begin
            errors = errors + 1;
            $display("ERROR: remap latency %0d cycles, 5 expected", first_shown - first_accept);
        end else
            $display("remap latency 5 cycles");

        // -- Deferral, then the swap -------------------------------------------
        cfg_enable = 1'b1;
        swq_valid = 1'b1;
        wait (deferrals == 1);
        wait_cycles(40);
        if (pops != 1 || deferred || busy || swq_valid)
            fail("deferred swap request not handed back to the tracker");

        // the row's next ACT raises the request again
        swq_valid = 1'b1;

        wait (lock_valid && u_seq.state == 4'd5);
        partner = lock_row_b;
        $display("cycle %0d: claim of rows %0d and %0d", cycle, lock_row_a, partner);
        if (partner == 17'd7)
            fail("remapped partner candidate was not rejected");
        expect_copy(ROW_A, partner);
        held_act_row = partner;
        start = cycle;

        wait (swap_commits == 1);
        wait_cycles(4);
        $display("cycle %0d: swap committed after %0d cycles, %0d beats written", cycle, cycle - start, beats_written);
        if (expected_next != expected_count)
            fail("swap ended before its last command");
        if (pops != 2)
            fail("swap request not popped once per attempt");
        check_rows(ROW_A, partner, partner, ROW_A);

        wait (script_next == script_count);
        wait_cycles(30);
        if (held_act_cycle < 0)
            fail("ACT to the aggressor was not forwarded to the partner row");

        // -- Unswap offered by the walker --------------------------------------
        expect_copy(ROW_A, partner);
        unswap_bank = SWAP_BANK;
        unswap_row_x = ROW_A;
        unswap_row_y = partner;
        unswap_valid = 1'b1;
        wait (unswap_finished);
        wait_cycles(4);
        if (expected_next != expected_count)
            fail("unswap ended before its last command");
        if (unswap_commits != 1)
            fail("unswap not counted once");
        check_rows(ROW_A, partner, ROW_A, partner);
        for (k = 0; k < 8; k = k + 1)
            if (map_valid[k])
                fail("RIT entry left after the unswap");

        wait_cycles(100);
        if (busy || lock_valid || hold_bank_valid || act_hold_valid || phy_cmd1_valid)
            fail("sequencer not idle at the end");

        $display("reserves %0d, deferrals %0d, hold cycles %0d, act hold cycles %0d, full cycles %0d, beats written %0d", reserves, deferrals, hold_cycles, act_hold_cycles, full_cycles, beats_written);
        if (reserves != 2 || deferrals != 1 || swap_commits != 1)
            fail("operation counts differ");

        // -- Deferral while the walker is busy ---------------------------------
        // Two walker pairs are in the RIT, the first one offered, when the
        // swap of row ROW_C starts and its reservation is refused.
        map_add(SWAP_BANK, WALK_X1, WALK_Y1);
        map_add(SWAP_BANK, WALK_Y1, WALK_X1);
        map_add(SWAP_BANK, WALK_X2, WALK_Y2);
        map_add(SWAP_BANK, WALK_Y2, WALK_X2);
        walk_row_x[0] = WALK_X2;
        walk_row_y[0] = WALK_Y2;
        walk_count = 1;
        walk_next = 0;
        expect_copy(WALK_X1, WALK_Y1);
        refuse_next_reserve = 1'b1;
        first_start = starts;

        @(negedge clk);
        defer_checks = 1'b1;
        defer_cycle = -1;
        watch_unswap = 1'b1;
        walk_model = 1'b1;
        walker_busy = 1'b1;
        unswap_bank = SWAP_BANK;
        unswap_row_x = WALK_X1;
        unswap_row_y = WALK_Y1;
        unswap_valid = 1'b1;
        swq_row = ROW_C;
        swq_valid = 1'b1;

        `WAIT_FOR(ev_swap_deferred, 200, "swap of ROW_C not deferred")
        if (!walker_busy || !unswap_valid)
            defer_fail("stimulus: walker not busy with an offer at the deferral");

        // the request is raised again as soon as the pop has cleared it
        @(negedge clk);
        if (busy || swq_valid || starts != first_start + 1)
            defer_fail("stimulus: sequencer not idle before the request is raised again");
        swq_valid = 1'b1;

        `WAIT_FOR(unswap_finished, 8000, "walker unswap of the offered pair not finished")
        wait_cycles(4);
        $display("cycle %0d: deferred from cycle %0d, walker unswap finished at cycle %0d", cycle, defer_cycle, walker_finish_cycle);
        check_rows(WALK_X1, WALK_Y1, WALK_Y1, WALK_X1);
        if (expected_next != expected_count)
            fail("walker unswap ended before its last command");

        `WAIT_FOR(lock_valid && lock_row_a == ROW_C, 200, "swap of ROW_C not claimed after the walker unswap")
        partner_c = lock_row_b;
        expect_copy(ROW_C, partner_c);
        `WAIT_FOR(ev_swap_commit, 8000, "swap of ROW_C not committed")
        expect_copy(WALK_X2, WALK_Y2);
        wait_cycles(4);
        check_rows(ROW_C, partner_c, partner_c, ROW_C);

        `WAIT_FOR(!walker_busy, 8000, "walker still busy after its last pair")
        wait_cycles(4);
        if (expected_next != expected_count)
            fail("second walker unswap ended before its last command");
        check_rows(WALK_X2, WALK_Y2, WALK_Y2, WALK_X2);

        // start order: the refused swap, the walker's offered pair, the
        // waiting swap ahead of the walker's next pair, then that pair
        if (starts != first_start + 4) begin
            errors = errors + 1;
            $display("ERROR: %0d operations started, 4 expected", starts - first_start);
        end
        if (start_walker[first_start] || start_row[first_start] != ROW_C)
            defer_fail("first operation is not the swap of ROW_C");
        if (!start_walker[first_start + 1] || start_row[first_start + 1] != WALK_X1)
            defer_fail("walker unswap not started ahead of the waiting swap after the deferral");
        if (!start_swap_waited[first_start + 1])
            defer_fail("stimulus: no swap request waited when the walker unswap started");
        if (start_walker[first_start + 2] || start_row[first_start + 2] != ROW_C)
            defer_fail("waiting swap not started after the walker's one unswap");
        if (!start_offer_waited[first_start + 2] || !start_walker_busy[first_start + 2] || start_urgent[first_start + 2])
            defer_fail("stimulus: walker not offering, not busy, or urgent when the swap started");
        if (!start_walker[first_start + 3] || start_row[first_start + 3] != WALK_X2)
            defer_fail("walker's second pair not started after the swap");
        if (walker_finish_cycle < 0)
            defer_fail("walker unswap after the deferral never seen");
        for (k = 0; k < 8; k = k + 1)
            if (map_valid[k] && (map_row[k] == WALK_X1 || map_row[k] == WALK_X2))
                fail("RIT entry of a walker pair left");

        // -- Deferral cleared by a flip ----------------------------------------
        // The walker is busy scanning, with no pair offered.
        refuse_next_reserve = 1'b1;
        first_start = starts;
        @(negedge clk);
        walker_busy = 1'b1;
        swq_row = ROW_D;
        swq_valid = 1'b1;
        `WAIT_FOR(ev_swap_deferred, 200, "swap of ROW_D not deferred")
        @(negedge clk);
        swq_valid = 1'b1;
        refuse_next_reserve = 1'b1;

        wait_cycles(40);
        @(negedge clk);
        if (!deferred)
            defer_fail("deferred dropped while the walker is busy without an unswap");
        if (starts != first_start + 1)
            defer_fail("operation started while deferred and the walker busy");
        flip = 1'b1;
        @(negedge clk);
        flip = 1'b0;
        @(negedge clk);
        if (deferred)
            defer_fail("deferred not cleared by the flip");
        `WAIT_FOR(starts == first_start + 2, 20, "waiting swap not started after the flip")

        // -- Deferral cleared when the walker runs out of pairs ----------------
        // The retried swap is refused again with the walker still busy.
        `WAIT_FOR(ev_swap_deferred, 200, "retried swap of ROW_D not deferred")
        @(negedge clk);
        swq_valid = 1'b1;
        refuse_next_reserve = 1'b1;

        wait_cycles(40);
        @(negedge clk);
        if (!deferred)
            defer_fail("deferred dropped while the walker is busy without an unswap");
        if (starts != first_start + 2)
            defer_fail("operation started while deferred and the walker busy");
        walker_busy = 1'b0;
        @(negedge clk);
        @(negedge clk);
        if (deferred)
            defer_fail("deferred not cleared when walker_busy fell");
        `WAIT_FOR(starts == first_start + 3, 20, "waiting swap not started after walker_busy fell")
        if (start_walker[first_start + 2] || start_walker[first_start + 1])
            defer_fail("walker unswap started without an offer");

        // the last attempt is deferred with the walker idle and not raised again
        `WAIT_FOR(ev_swap_deferred, 200, "third swap of ROW_D not deferred")
        wait_cycles(20);
        if (deferred || busy || swq_valid)
            defer_fail("deferral with the walker idle left deferred or the request behind");
        defer_checks = 1'b0;

        $display("reserves %0d, deferrals %0d, swap commits %0d, unswap commits %0d", reserves, deferrals, swap_commits, unswap_commits);
        if (reserves != 7 || deferrals != 5 || swap_commits != 2 || unswap_commits != 3)
            fail("operation counts differ after the deferral cases");
        if (errors == 0)
            $display("PASS rrs_swap_seq_tb");
        else
            $display("FAIL rrs_swap_seq_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL rrs_swap_seq_tb: time-out at cycle %0d", cycle);
        $finish;
    end

endmodule
