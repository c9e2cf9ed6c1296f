// ============================================================================
// rrs_timing.v
// DRAM timing checker for both command slots
// ============================================================================

module rrs_timing (
    input  wire        clk,
    input  wire        rst,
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
    input  wire        s0_valid,
    input  wire [3:0]  s0_cmd,
    input  wire [4:0]  s0_bank,
    output wire        s0_ok,
    input  wire        s0_issue,
    input  wire        s1_valid,
    input  wire [3:0]  s1_cmd,
    input  wire [4:0]  s1_bank,
    output wire        s1_ok,
    input  wire        s1_issue,
    output wire [31:0] bank_idle,
    output wire [31:0] bank_open
);

    localparam [3:0] CMD_ACT  = 4'd1;
    localparam [3:0] CMD_RD   = 4'd2;
    localparam [3:0] CMD_WR   = 4'd3;
    localparam [3:0] CMD_PRE  = 4'd4;
    localparam [3:0] CMD_PREA = 4'd5;
    localparam [3:0] CMD_REF  = 4'd6;

    // Spacing flags, one bit per parameter
    localparam integer P_RCD      = 0;
    localparam integer P_RP       = 1;
    localparam integer P_RAS      = 2;
    localparam integer P_RTP      = 3;
    localparam integer P_WRP      = 4;
    localparam integer P_RRD_S    = 5;
    localparam integer P_RRD_L    = 6;
    localparam integer P_CCD_S    = 8;
    localparam integer P_CCD_L    = 9;
    localparam integer P_CCD_L_WR = 10;
    localparam integer P_WTR_S    = 11;
    localparam integer P_WTR_L    = 12;
    localparam integer P_RTW      = 13;
    localparam integer P_RFC      = 14;

    // Decoded command bits
    localparam integer K_ACT  = 0;
    localparam integer K_RD   = 1;
    localparam integer K_WR   = 2;
    localparam integer K_PRE  = 3;
    localparam integer K_PREA = 4;
    localparam integer K_REF  = 5;

    // The wait counters take a command one cycle after it issued, so the
    // issue decision never fans out to them. Each counter holds the nCK
    // still to go from nCK 4t of the current cycle, with flags ready0
    // (wait over for slot 0) and ready1 (over for slot 1, nCK 4t+2).
    // Commands of the previous cycle and slot 0 of this cycle are not yet
    // in the counters, so they are checked directly against the spacing.

    // -- Wait arithmetic -----------------------------------------------------

    // {wait, ready0, ready1} one cycle after a load for a slot-0 command
    // that issued in the previous cycle, 8 nCK before the next cycle
    function [9:0] load_slot0;
        input [7:0] spacing;
        begin
            if (spacing > 8'd8)
                load_slot0 = {spacing - 8'd8, 1'b0, spacing <= 8'd10};
            else
                load_slot0 = {8'd0, 1'b1, 1'b1};
        end
    endfunction

    // the same for a slot-1 command, 6 nCK before the next cycle
    function [9:0] load_slot1;
        input [7:0] spacing;
        begin
            if (spacing > 8'd6)
                load_slot1 = {spacing - 8'd6, 1'b0, spacing <= 8'd8};
            else
                load_slot1 = {8'd0, 1'b1, 1'b1};
        end
    endfunction

    function [9:0] count_down;
        input [7:0] remaining;
        begin
            if (remaining > 8'd4)
                count_down = {remaining - 8'd4, 1'b0, remaining <= 8'd6};
            else
                count_down = {8'd0, 1'b1, 1'b1};
        end
    endfunction

    // Loads of one spacing from one kind of event only ever move the end
    // later, so the newest load replaces the count.
    function [9:0] replace_wait;
        input [7:0] remaining;
        input [9:0] load0;
        input [9:0] load1;
        input       take0;
        input       take1;
        begin
            if (take1)
                replace_wait = load1;
            else if (take0)
                replace_wait = load0;
            else
                replace_wait = count_down(remaining);
        end
    endfunction

    // Loads of different spacings keep the later end. The three compares
    // run side by side to keep the update path short.
    function [9:0] extend_wait;
        input [7:0] remaining;
        input [9:0] load0;
        input [9:0] load1;
        input       take0;
        input       take1;
        reg   [9:0] plain;
        reg         keep0;
        reg         keep1;
        reg         first_wins;
        reg   [7:0] chosen;
        reg         ready0;
        reg         ready1;
        begin
            plain = count_down(remaining);
            keep0 = plain[9:2] >= load0[9:2];
            keep1 = plain[9:2] >= load1[9:2];
            first_wins = load0[9:2] >= load1[9:2];
            if ((~take0 | keep0) & (~take1 | keep1))
                chosen = plain[9:2];
            else if (take0 & (~take1 | first_wins))
                chosen = load0[9:2];
            else
                chosen = load1[9:2];
            ready0 = plain[1] & (~take0 | load0[1]) & (~take1 | load1[1]);
            ready1 = plain[0] & (~take0 | load0[0]) & (~take1 | load1[0]);
            extend_wait = {chosen, ready0, ready1};
        end
    endfunction

    // Banks that an issued command keeps from each kind of command while a
    // spacing between the two is above the given distance (over flags),
    // packed {ACT, RD, WR, PRE, PREA, REF}.
    function [129:0] block_vector;
        input [5:0]  kind;
        input [31:0] hot;
        input [14:0] over;
        integer      k;
        reg          here;
        reg          same_group;
        reg          pre_spacing;
        reg   [31:0] act;
        reg   [31:0] rd;
        reg   [31:0] wr;
        reg   [31:0] pre;
        begin
            pre_spacing = (kind[K_ACT] & over[P_RAS]) | (kind[K_RD] & over[P_RTP]) | (kind[K_WR] & over[P_WRP]);
            for (k = 0; k < 32; k = k + 1) begin
                here = hot[k];
                same_group = |hot[4*(k/4)+3 -: 4];
                act[k] = (kind[K_ACT] & over[same_group ? P_RRD_L : P_RRD_S]) | (kind[K_PRE] & here & over[P_RP]) | (kind[K_PREA] & over[P_RP]) | (kind[K_REF] & over[P_RFC]);
                rd[k] = (kind[K_ACT] & here & over[P_RCD]) | (kind[K_RD] & over[same_group ? P_CCD_L : P_CCD_S]) | (kind[K_WR] & over[same_group ? P_WTR_L : P_WTR_S]);
                wr[k] = (kind[K_ACT] & here & over[P_RCD]) | (kind[K_WR] & over[same_group ? P_CCD_L_WR : P_CCD_S]) | (kind[K_RD] & over[P_RTW]);
                pre[k] = (here & pre_spacing) | (kind[K_REF] & over[P_RFC]);
            end
            block_vector = {act, rd, wr, pre, pre_spacing | (kind[K_REF] & over[P_RFC]), ((kind[K_PRE] | kind[K_PREA]) & over[P_RP]) | (kind[K_REF] & over[P_RFC])};
        end
    endfunction

    // -- Spacing flags -------------------------------------------------------

    wire [111:0] spacing = {cfg_t_rtw, cfg_t_wtr_l, cfg_t_wtr_s, cfg_t_ccd_l_wr, cfg_t_ccd_l, cfg_t_ccd_s, cfg_t_faw, cfg_t_rrd_l, cfg_t_rrd_s, cfg_t_wrp, cfg_t_rtp, cfg_t_ras, cfg_t_rp, cfg_t_rcd};
    wire [14:0]  over2;
    wire [14:0]  over4;
    wire [14:0]  over6;

    genvar p;
    generate
        for (p = 0; p < 14; p = p + 1) begin : g_spacing
            assign over2[p] = spacing[8*p+7:8*p] > 8'd2;
            assign over4[p] = spacing[8*p+7:8*p] > 8'd4;
            assign over6[p] = spacing[8*p+7:8*p] > 8'd6;
        end
    endgenerate

    assign over2[P_RFC] = cfg_t_rfc > 11'd2;
    assign over4[P_RFC] = cfg_t_rfc > 11'd4;
    assign over6[P_RFC] = cfg_t_rfc > 11'd6;

    // -- Issued commands -----------------------------------------------------

    // Candidate decode
    wire [5:0]  s0_kind = {s0_cmd == CMD_REF, s0_cmd == CMD_PREA, s0_cmd == CMD_PRE, s0_cmd == CMD_WR, s0_cmd == CMD_RD, s0_cmd == CMD_ACT};
    wire [5:0]  s1_kind = {s1_cmd == CMD_REF, s1_cmd == CMD_PREA, s1_cmd == CMD_PRE, s1_cmd == CMD_WR, s1_cmd == CMD_RD, s1_cmd == CMD_ACT};
    wire [31:0] s0_hot = 32'd1 << s0_bank;
    wire [31:0] s1_hot = 32'd1 << s1_bank;

    // last cycle's commands, decoded, all zero when nothing issued
    reg  [5:0]  last0_kind;
    reg  [31:0] last0_hot;
    reg  [5:0]  last1_kind;
    reg  [31:0] last1_hot;

    wire        last0_act = last0_kind[K_ACT];
    wire        last0_rd = last0_kind[K_RD];
    wire        last0_wr = last0_kind[K_WR];
    wire        last0_pre = last0_kind[K_PRE];
    wire        last0_prea = last0_kind[K_PREA];
    wire        last0_ref = last0_kind[K_REF];

    wire        last1_act = last1_kind[K_ACT];
    wire        last1_rd = last1_kind[K_RD];
    wire        last1_wr = last1_kind[K_WR];
    wire        last1_pre = last1_kind[K_PRE];
    wire        last1_prea = last1_kind[K_PREA];
    wire        last1_ref = last1_kind[K_REF];

    // banks opened or closed by last cycle's commands
    wire [31:0] last_opened = ({32{last0_act}} & last0_hot) | ({32{last1_act}} & last1_hot);
    wire [31:0] last_closed = ({32{last0_prea | last1_prea}}) | ({32{last0_pre}} & last0_hot) | ({32{last1_pre}} & last1_hot);

    // -- Load descriptors ----------------------------------------------------

    wire [9:0] rcd0 = load_slot0(cfg_t_rcd);
    wire [9:0] rcd1 = load_slot1(cfg_t_rcd);
    wire [9:0] rp0 = load_slot0(cfg_t_rp);
    wire [9:0] rp1 = load_slot1(cfg_t_rp);
    wire [9:0] faw0 = load_slot0(cfg_t_faw);
    wire [9:0] faw1 = load_slot1(cfg_t_faw);
    wire [9:0] ccd_s0 = load_slot0(cfg_t_ccd_s);
    wire [9:0] ccd_s1 = load_slot1(cfg_t_ccd_s);
    wire [9:0] rtw0 = load_slot0(cfg_t_rtw);
    wire [9:0] rtw1 = load_slot1(cfg_t_rtw);

    // ACT opens a bank and starts tRCD, PRE and PREA close it and start tRP
    // Bank loads are picked from the candidate a cycle early, because they
    // fan out to every bank.
    reg  [9:0] bank_load0;
    reg  [9:0] bank_load1;
    reg  [9:0] pre_load0;
    reg  [9:0] pre_load1;

    always @(posedge clk) begin
        bank_load0 <= s0_kind[K_ACT] ? rcd0 : rp0;
        bank_load1 <= s1_kind[K_ACT] ? rcd1 : rp1;
        pre_load0 <= s0_kind[K_ACT] ? load_slot0(cfg_t_ras) : s0_kind[K_RD] ? load_slot0(cfg_t_rtp) : load_slot0(cfg_t_wrp);
        pre_load1 <= s1_kind[K_ACT] ? load_slot1(cfg_t_ras) : s1_kind[K_RD] ? load_slot1(cfg_t_rtp) : load_slot1(cfg_t_wrp);
    end

    // -- State ---------------------------------------------------------------

    reg  [255:0] bank_wait;
    reg  [31:0]  bank_ready0;
    reg  [31:0]  bank_ready1;
    reg  [255:0] pre_wait;
    reg  [31:0]  pre_ready0;
    reg  [31:0]  pre_ready1;
    reg  [63:0]  group_act_wait;
    reg  [7:0]   group_act_ready0;
    reg  [7:0]   group_act_ready1;
    reg  [63:0]  group_rd_wait;
    reg  [7:0]   group_rd_ready0;
    reg  [7:0]   group_rd_ready1;
    reg  [63:0]  group_wr_wait;
    reg  [7:0]   group_wr_ready0;
    reg  [7:0]   group_wr_ready1;
    reg  [31:0]  faw_wait;
    reg  [3:0]   faw_ready0;
    reg  [3:0]   faw_ready1;
    reg  [10:0]  ref_wait;
    reg          ref_ready0;
    reg          ref_ready1;

    wire [255:0] bank_wait_next;
    wire [31:0]  bank_ready0_next;
    wire [31:0]  bank_ready1_next;
    wire [255:0] pre_wait_next;
    wire [31:0]  pre_ready0_next;
    wire [31:0]  pre_ready1_next;
    wire [63:0]  group_act_wait_next;
    wire [7:0]   group_act_ready0_next;
    wire [7:0]   group_act_ready1_next;
    wire [63:0]  group_rd_wait_next;
    wire [7:0]   group_rd_ready0_next;
    wire [7:0]   group_rd_ready1_next;
    wire [63:0]  group_wr_wait_next;
    wire [7:0]   group_wr_ready0_next;
    wire [7:0]   group_wr_ready1_next;

    // -- Bank counters -------------------------------------------------------

    // One wait per bank serves both states: while the bank is closed it
    // runs tRP for the next ACT, while it is open tRCD for RD and WR.
    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : g_bank
            wire       bank_take0 = ((last0_act | last0_pre) & last0_hot[b]) | last0_prea;
            wire       bank_take1 = ((last1_act | last1_pre) & last1_hot[b]) | last1_prea;
            wire [9:0] bank_next = replace_wait(bank_wait[8*b+7:8*b], bank_load0, bank_load1, bank_take0, bank_take1);
            wire       pre_take0 = (last0_act | last0_rd | last0_wr) & last0_hot[b];
            wire       pre_take1 = (last1_act | last1_rd | last1_wr) & last1_hot[b];
            wire [9:0] pre_next = extend_wait(pre_wait[8*b+7:8*b], pre_load0, pre_load1, pre_take0, pre_take1);

            assign bank_wait_next[8*b+7:8*b] = bank_next[9:2];
            assign bank_ready0_next[b] = bank_next[1];
            assign bank_ready1_next[b] = bank_next[0];
            assign pre_wait_next[8*b+7:8*b] = pre_next[9:2];
            assign pre_ready0_next[b] = pre_next[1];
            assign pre_ready1_next[b] = pre_next[0];
        end
    endgenerate

    // -- Bank group counters -------------------------------------------------

    // RD and WR group loads, picked from the candidate a cycle early
    reg  [9:0] group_rd_same0;
    reg  [9:0] group_rd_other0;
    reg  [9:0] group_wr_same0;
    reg  [9:0] group_wr_other0;
    reg  [9:0] group_rd_same1;
    reg  [9:0] group_rd_other1;
    reg  [9:0] group_wr_same1;
    reg  [9:0] group_wr_other1;

    always @(posedge clk) begin
        group_rd_same0 <= s0_kind[K_RD] ? load_slot0(cfg_t_ccd_l) : load_slot0(cfg_t_wtr_l);
        group_rd_other0 <= s0_kind[K_RD] ? ccd_s0 : load_slot0(cfg_t_wtr_s);
        group_wr_same0 <= s0_kind[K_WR] ? load_slot0(cfg_t_ccd_l_wr) : rtw0;
        group_wr_other0 <= s0_kind[K_WR] ? ccd_s0 : rtw0;
        group_rd_same1 <= s1_kind[K_RD] ? load_slot1(cfg_t_ccd_l) : load_slot1(cfg_t_wtr_l);
        group_rd_other1 <= s1_kind[K_RD] ? ccd_s1 : load_slot1(cfg_t_wtr_s);
        group_wr_same1 <= s1_kind[K_WR] ? load_slot1(cfg_t_ccd_l_wr) : rtw1;
        group_wr_other1 <= s1_kind[K_WR] ? ccd_s1 : rtw1;
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_group
            wire       here0 = |last0_hot[4*g+3:4*g];
            wire       here1 = |last1_hot[4*g+3:4*g];
            wire [9:0] act_load0 = load_slot0(here0 ? cfg_t_rrd_l : cfg_t_rrd_s);
            wire [9:0] act_load1 = load_slot1(here1 ? cfg_t_rrd_l : cfg_t_rrd_s);
            wire [9:0] rd_load0 = here0 ? group_rd_same0 : group_rd_other0;
            wire [9:0] rd_load1 = here1 ? group_rd_same1 : group_rd_other1;
            wire [9:0] wr_load0 = here0 ? group_wr_same0 : group_wr_other0;
            wire [9:0] wr_load1 = here1 ? group_wr_same1 : group_wr_other1;
            wire [9:0] act_next = extend_wait(group_act_wait[8*g+7:8*g], act_load0, act_load1, last0_act, last1_act);
            wire [9:0] rd_next = extend_wait(group_rd_wait[8*g+7:8*g], rd_load0, rd_load1, last0_rd | last0_wr, last1_rd | last1_wr);
            wire [9:0] wr_next = extend_wait(group_wr_wait[8*g+7:8*g], wr_load0, wr_load1, last0_rd | last0_wr, last1_rd | last1_wr);

            assign group_act_wait_next[8*g+7:8*g] = act_next[9:2];
            assign group_act_ready0_next[g] = act_next[1];
            assign group_act_ready1_next[g] = act_next[0];
            assign group_rd_wait_next[8*g+7:8*g] = rd_next[9:2];
            assign group_rd_ready0_next[g] = rd_next[1];
            assign group_rd_ready1_next[g] = rd_next[0];
            assign group_wr_wait_next[8*g+7:8*g] = wr_next[9:2];
            assign group_wr_ready0_next[g] = wr_next[1];
            assign group_wr_ready1_next[g] = wr_next[0];
        end
    endgenerate

    // -- Four-activate window ------------------------------------------------

    // Entry 0 holds the window end of the newest counted ACT, entry 3 of
    // the fourth newest.
    wire       faw_two = last0_act & last1_act;
    wire       faw_one = last0_act ^ last1_act;
    wire [9:0] faw_old0 = count_down(faw_wait[7:0]);
    wire [9:0] faw_old1 = count_down(faw_wait[15:8]);
    wire [9:0] faw_old2 = count_down(faw_wait[23:16]);
    wire [9:0] faw_old3 = count_down(faw_wait[31:24]);
    wire [9:0] faw_next0 = last1_act ? faw1 : last0_act ? faw0 : faw_old0;
    wire [9:0] faw_next1 = faw_two ? faw0 : faw_one ? faw_old0 : faw_old1;
    wire [9:0] faw_next2 = faw_two ? faw_old0 : faw_one ? faw_old1 : faw_old2;
    wire [9:0] faw_next3 = faw_two ? faw_old1 : faw_one ? faw_old2 : faw_old3;

    // -- Refresh cycle time --------------------------------------------------

    wire [10:0] rfc0 = (cfg_t_rfc > 11'd8) ? cfg_t_rfc - 11'd8 : 11'd0;
    wire [10:0] rfc1 = (cfg_t_rfc > 11'd6) ? cfg_t_rfc - 11'd6 : 11'd0;
    wire [10:0] ref_less4 = (ref_wait > 11'd4) ? ref_wait - 11'd4 : 11'd0;
    wire [10:0] ref_wait_next = last1_ref ? rfc1 : last0_ref ? rfc0 : ref_less4;
    wire        ref_ready0_next = last1_ref ? (cfg_t_rfc <= 11'd6) : last0_ref ? (cfg_t_rfc <= 11'd8) : (ref_wait <= 11'd4);
    wire        ref_ready1_next = last1_ref ? (cfg_t_rfc <= 11'd8) : last0_ref ? (cfg_t_rfc <= 11'd10) : (ref_wait <= 11'd6);

    // -- Open banks ----------------------------------------------------------

    // open_held lags like the counters, open_now adds last cycle's commands
    reg  [31:0] open_held;
    wire [31:0] open_last0 = last0_prea | last0_ref ? 32'd0 : last0_act ? (open_held | last0_hot) : last0_pre ? (open_held & ~last0_hot) : open_held;
    wire [31:0] open_now = last1_prea | last1_ref ? 32'd0 : last1_act ? (open_last0 | last1_hot) : last1_pre ? (open_last0 & ~last1_hot) : open_last0;

    // -- Registers -----------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            last0_kind <= 6'd0;
            last1_kind <= 6'd0;
            open_held <= 32'd0;
            bank_wait <= 256'd0;
            bank_ready0 <= {32{1'b1}};
            bank_ready1 <= {32{1'b1}};
            pre_wait <= 256'd0;
            pre_ready0 <= {32{1'b1}};
            pre_ready1 <= {32{1'b1}};
            group_act_wait <= 64'd0;
            group_act_ready0 <= 8'hff;
            group_act_ready1 <= 8'hff;
            group_rd_wait <= 64'd0;
            group_rd_ready0 <= 8'hff;
            group_rd_ready1 <= 8'hff;
            group_wr_wait <= 64'd0;
            group_wr_ready0 <= 8'hff;
            group_wr_ready1 <= 8'hff;
            faw_wait <= 32'd0;
            faw_ready0 <= 4'hf;
            faw_ready1 <= 4'hf;
            ref_wait <= 11'd0;
            ref_ready0 <= 1'b1;
            ref_ready1 <= 1'b1;
        end else begin
            last0_kind <= s0_issue ? s0_kind : 6'd0;
            last1_kind <= s1_issue ? s1_kind : 6'd0;
            open_held <= open_now;
            bank_wait <= bank_wait_next;
            bank_ready0 <= bank_ready0_next;
            bank_ready1 <= bank_ready1_next;
            pre_wait <= pre_wait_next;
            pre_ready0 <= pre_ready0_next;
            pre_ready1 <= pre_ready1_next;
            group_act_wait <= group_act_wait_next;
            group_act_ready0 <= group_act_ready0_next;
            group_act_ready1 <= group_act_ready1_next;
            group_rd_wait <= group_rd_wait_next;
            group_rd_ready0 <= group_rd_ready0_next;
            group_rd_ready1 <= group_rd_ready1_next;
            group_wr_wait <= group_wr_wait_next;
            group_wr_ready0 <= group_wr_ready0_next;
            group_wr_ready1 <= group_wr_ready1_next;
            faw_wait <= {faw_next3[9:2], faw_next2[9:2], faw_next1[9:2], faw_next0[9:2]};
            faw_ready0 <= {faw_next3[1], faw_next2[1], faw_next1[1], faw_next0[1]};
            faw_ready1 <= {faw_next3[0], faw_next2[0], faw_next1[0], faw_next0[0]};
            ref_wait <= ref_wait_next;
            ref_ready0 <= ref_ready0_next;
            ref_ready1 <= ref_ready1_next;
        end
    end

    always @(posedge clk) begin
        last0_hot <= s0_hot;
        last1_hot <= s1_hot;
    end

    // -- Refresh summary -----------------------------------------------------

    // The all-bank terms of REF are formed a cycle early for each of the four
    // issue outcomes, and the outcome that happened picks one, so no 32-bit
    // reduction follows last cycle's commands.
    wire [31:0] s0_open_mask = s0_kind[K_ACT] ? s0_hot : 32'd0;
    wire [31:0] s0_close_mask = (s0_kind[K_PREA] | s0_kind[K_REF]) ? {32{1'b1}} : s0_kind[K_PRE] ? s0_hot : 32'd0;
    wire [31:0] s1_open_mask = s1_kind[K_ACT] ? s1_hot : 32'd0;
    wire [31:0] s1_close_mask = (s1_kind[K_PREA] | s1_kind[K_REF]) ? {32{1'b1}} : s1_kind[K_PRE] ? s1_hot : 32'd0;
    wire [31:0] s0_wait_mask = s0_kind[K_PREA] ? {32{1'b1}} : s0_kind[K_PRE] ? s0_hot : 32'd0;
    wire [31:0] s1_wait_mask = s1_kind[K_PREA] ? {32{1'b1}} : s1_kind[K_PRE] ? s1_hot : 32'd0;
    wire [31:0] open_issue0 = (open_now & ~s0_close_mask) | s0_open_mask;
    wire [31:0] open_issue1 = (open_now & ~s1_close_mask) | s1_open_mask;
    wire [31:0] open_issue01 = (open_issue0 & ~s1_close_mask) | s1_open_mask;
    wire [3:0]  any_open_next = {|open_issue01, |open_issue1, |open_issue0, |open_now};
    wire [3:0]  all_ready0_next = {&(bank_ready0_next | s0_wait_mask | s1_wait_mask), &(bank_ready0_next | s1_wait_mask), &(bank_ready0_next | s0_wait_mask), &bank_ready0_next};
    wire [3:0]  all_ready1_next = {&(bank_ready1_next | s0_wait_mask | s1_wait_mask), &(bank_ready1_next | s1_wait_mask), &(bank_ready1_next | s0_wait_mask), &bank_ready1_next};

    reg  [3:0]  any_open_choice;
    reg  [3:0]  all_ready0_choice;
    reg  [3:0]  all_ready1_choice;
    reg  [1:0]  last_issued;

    always @(posedge clk) begin
        if (rst) begin
            any_open_choice <= 4'd0;
            all_ready0_choice <= 4'hf;
            all_ready1_choice <= 4'hf;
            last_issued <= 2'd0;
        end else begin
            any_open_choice <= any_open_next;
            all_ready0_choice <= all_ready0_next;
            all_ready1_choice <= all_ready1_next;
            last_issued <= {s1_issue, s0_issue};
        end
    end

    wire any_open = any_open_choice[last_issued];
    wire all_closed_ready0 = all_ready0_choice[last_issued];
    wire all_closed_ready1 = all_ready1_choice[last_issued];

    // -- Legal banks for slot 0 ----------------------------------------------

    // Every check is first formed per bank from registers, so the candidate
    // only selects one bit of it.
    wire [1:0]   last_acts = {1'b0, last0_act} + {1'b0, last1_act};
    wire [129:0] slot0_block = block_vector(last0_kind, last0_hot, over4) | block_vector(last1_kind, last1_hot, over2);
    wire [31:0]  group_act_ready0_bank;
    wire [31:0]  group_rd_ready0_bank;
    wire [31:0]  group_wr_ready0_bank;
    wire [31:0]  group_act_ready1_bank;
    wire [31:0]  group_rd_ready1_bank;
    wire [31:0]  group_wr_ready1_bank;

    generate
        for (b = 0; b < 32; b = b + 1) begin : g_bank_group
            assign group_act_ready0_bank[b] = group_act_ready0[b/4];
            assign group_rd_ready0_bank[b] = group_rd_ready0[b/4];
            assign group_wr_ready0_bank[b] = group_wr_ready0[b/4];
            assign group_act_ready1_bank[b] = group_act_ready1[b/4];
            assign group_rd_ready1_bank[b] = group_rd_ready1[b/4];
            assign group_wr_ready1_bank[b] = group_wr_ready1[b/4];
        end
    endgenerate

    // a bank wait whose state changed last cycle belongs to the old state
    wire [31:0] closed_ready0 = bank_ready0 | last_closed;
    wire [31:0] opened_ready0 = bank_ready0 | last_opened;
    wire        faw_ok0 = faw_ready0[2'd3 - last_acts];

    wire [31:0] act_legal0 = ~open_now & closed_ready0 & group_act_ready0_bank & {32{faw_ok0 & ref_ready0}} & ~slot0_block[129:98];
    wire [31:0] rd_legal0 = open_now & opened_ready0 & group_rd_ready0_bank & ~slot0_block[97:66];
    wire [31:0] wr_legal0 = open_now & opened_ready0 & group_wr_ready0_bank & ~slot0_block[65:34];
    wire [31:0] pre_legal0 = pre_ready0 & {32{ref_ready0}} & ~slot0_block[33:2];
    wire        prea_legal0 = (&pre_ready0) & ref_ready0 & ~slot0_block[1];
    wire        ref_legal0 = ~any_open & all_closed_ready0 & ref_ready0 & ~slot0_block[0];

    // -- Slot 0 check --------------------------------------------------------

    reg  s0_legal;

    always @(*) begin
        case (s0_cmd)
            CMD_ACT:  s0_legal = act_legal0[s0_bank];
            CMD_RD:   s0_legal = rd_legal0[s0_bank];
            CMD_WR:   s0_legal = wr_legal0[s0_bank];
            CMD_PRE:  s0_legal = pre_legal0[s0_bank];
            CMD_PREA: s0_legal = prea_legal0;
            CMD_REF:  s0_legal = ref_legal0;
            default:  s0_legal = 1'b1;
        endcase
    end

    assign s0_ok = s0_valid & s0_legal;

    // -- Legal banks for slot 1 ----------------------------------------------

    wire [129:0] slot1_block = block_vector(last0_kind, last0_hot, over6) | block_vector(last1_kind, last1_hot, over4);
    wire [31:0]  closed_ready1 = bank_ready1 | last_closed;
    wire [31:0]  opened_ready1 = bank_ready1 | last_opened;
    wire         faw_ok1 = faw_ready1[2'd3 - last_acts];

    // alone in its cycle
    wire [31:0] act_legal1 = ~open_now & closed_ready1 & group_act_ready1_bank & {32{faw_ok1 & ref_ready1}} & ~slot1_block[129:98];
    wire [31:0] rd_legal1 = open_now & opened_ready1 & group_rd_ready1_bank & ~slot1_block[97:66];
    wire [31:0] wr_legal1 = open_now & opened_ready1 & group_wr_ready1_bank & ~slot1_block[65:34];
    wire [31:0] pre_legal1 = pre_ready1 & {32{ref_ready1}} & ~slot1_block[33:2];
    wire        prea_legal1 = (&pre_ready1) & ref_ready1 & ~slot1_block[1];
    wire        ref_legal1 = ~any_open & all_closed_ready1 & ref_ready1 & ~slot1_block[0];

    // 2 nCK after the slot-0 command of the same cycle
    wire        s0_act = s0_cmd == CMD_ACT;
    wire        s0_pre = s0_cmd == CMD_PRE;
    wire        s0_close_all = (s0_cmd == CMD_PREA) | (s0_cmd == CMD_REF);
    wire [31:0] s0_opened = {32{s0_act}} & s0_hot;
    wire [31:0] s0_closed = {32{s0_close_all}} | ({32{s0_pre}} & s0_hot);
    wire [31:0] open_after0 = (open_now | s0_opened) & ~s0_closed;
    wire [129:0] after0_block = slot1_block | block_vector(s0_kind, s0_hot, over2);
    wire [1:0]  acts_after0 = last_acts + {1'b0, s0_act};
    wire        faw_ok_after0 = faw_ready1[2'd3 - acts_after0];

    wire [31:0] act_legal_after0 = ~open_after0 & (closed_ready1 | s0_closed) & group_act_ready1_bank & {32{faw_ok_after0 & ref_ready1}} & ~after0_block[129:98];
    wire [31:0] rd_legal_after0 = open_after0 & (opened_ready1 | s0_opened) & group_rd_ready1_bank & ~after0_block[97:66];
    wire [31:0] wr_legal_after0 = open_after0 & (opened_ready1 | s0_opened) & group_wr_ready1_bank & ~after0_block[65:34];
    wire [31:0] pre_legal_after0 = pre_ready1 & {32{ref_ready1}} & ~after0_block[33:2];
    wire        prea_legal_after0 = (&pre_ready1) & ref_ready1 & ~after0_block[1];
    wire        ref_legal_after0 = ~(|open_after0) & (&(closed_ready1 | s0_closed)) & ref_ready1 & ~after0_block[0];

    // -- Slot 1 check --------------------------------------------------------

    // Both outcomes are formed from registers, and s0_issue only picks one.
    reg  s1_legal_alone;
    reg  s1_legal_after0;

    always @(*) begin
        case (s1_cmd)
            CMD_ACT:  s1_legal_alone = act_legal1[s1_bank];
            CMD_RD:   s1_legal_alone = rd_legal1[s1_bank];
            CMD_WR:   s1_legal_alone = wr_legal1[s1_bank];
            CMD_PRE:  s1_legal_alone = pre_legal1[s1_bank];
            CMD_PREA: s1_legal_alone = prea_legal1;
            CMD_REF:  s1_legal_alone = ref_legal1;
            default:  s1_legal_alone = 1'b1;
        endcase
    end

    always @(*) begin
        case (s1_cmd)
            CMD_ACT:  s1_legal_after0 = act_legal_after0[s1_bank];
            CMD_RD:   s1_legal_after0 = rd_legal_after0[s1_bank];
            CMD_WR:   s1_legal_after0 = wr_legal_after0[s1_bank];
            CMD_PRE:  s1_legal_after0 = pre_legal_after0[s1_bank];
            CMD_PREA: s1_legal_after0 = prea_legal_after0;
            CMD_REF:  s1_legal_after0 = ref_legal_after0;
            default:  s1_legal_after0 = 1'b1;
        endcase
    end

    assign s1_ok = s1_valid & (s0_issue ? s1_legal_after0 : s1_legal_alone);

    // -- Bank status ---------------------------------------------------------

    wire [31:0] last0_rp_block = ({32{last0_prea}} | ({32{last0_pre}} & last0_hot)) & {32{over4[P_RP]}};
    wire [31:0] last1_rp_block = ({32{last1_prea}} | ({32{last1_pre}} & last1_hot)) & {32{over2[P_RP]}};

    assign bank_idle = ~open_now & ((bank_ready0 & ~last_closed) | (last_closed & ~last0_rp_block & ~last1_rp_block));
    assign bank_open = open_now;

endmodule
