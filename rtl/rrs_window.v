// -----------------------------------------------------------------------------
// rrs_window.v  Remap stages, issue queue and hazard window
// -----------------------------------------------------------------------------

module rrs_window #(
    parameter HAZARD_DEPTH = 32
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

    localparam integer DEPTH = HAZARD_DEPTH;
    localparam integer GROUPS = (HAZARD_DEPTH + 3) / 4;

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
            if (slot == DEPTH - 1)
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

    // The head register is C4. Requests behind it wait in a ring of DEPTH
    // entries. The outstanding limit keeps the ring from overflowing, since
    // every request in it is outstanding.
    reg                 head_valid;
    reg  [79:0]         head;
    reg  [DEPTH-1:0]    store_valid;
    reg  [5:0]          store_write;
    reg  [5:0]          store_read;
    reg  [6:0]          queue_count;
    wire [80*DEPTH-1:0] store_flat;

    wire        s0_issue;
    wire        s0_ok;
    wire        store_empty = ~(|store_valid);
    wire [79:0] store_out = store_flat[80*store_read +: 80];

    // Only the pointer and valid updates wait for the issue decision. Each
    // C3 output is written to the ring slot at store_write in any case, and
    // the slot counts only when the request did not go straight to C4.
    wire head_free = ~head_valid | s0_issue;
    wire take_store = head_free & ~store_empty;
    wire take_new = head_free & store_empty & c3_valid;
    wire push = c3_valid & ~take_new;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_store
            wire        entry_clk;
            reg  [79:0] entry;

            rrs_clock_gate u_gate (
                .clk         (clk),
                .enable      (c3_valid & (store_write == i)),
                .test_enable (test_se),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= c3_out;
            end

            assign store_flat[80*i+79:80*i] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            store_valid <= {DEPTH{1'b0}};
            store_write <= 6'd0;
            store_read <= 6'd0;
        end else begin
            head_valid <= (head_valid & ~s0_issue) | ~store_empty | c3_valid;
            if (push)
                store_write <= next_slot(store_write);
            if (take_store)
                store_read <= next_slot(store_read);
            store_valid <= (store_valid & ~({{(DEPTH-1){1'b0}}, take_store} << store_read)) | ({{(DEPTH-1){1'b0}}, push} << store_write);
        end
    end

    always @(posedge clk) begin
        if (head_free)
            head <= store_empty ? c3_out : store_out;
    end

    // -------------------------------------------------------------------------
    // Slot 0
    // -------------------------------------------------------------------------

    wire [3:0] head_cmd = head[3:0];
    wire [4:0] head_bank = bank_of(head);

    assign s0_issue = s0_ok;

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
        .s1_ok          (s1_ok),
        .s1_issue       (s1_issue),
        .bank_idle      (bank_idle),
        .bank_open      ()
    );

    // -- C5 output register --------------------------------------------------

    reg         c5_valid;
    reg  [79:0] c5;

    always @(posedge clk) begin
        if (rst)
            c5_valid <= 1'b0;
        else
            c5_valid <= s0_issue;
    end

    always @(posedge clk) begin
        if (head_valid)
            c5 <= head;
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

    // queue_count covers C4, the ring and C5, and takes the issue from C5
    // one cycle late, so an ACT or PRE counts for one cycle after it was
    // shown. The late decrement keeps the issue decision out of the count.
    always @(posedge clk) begin
        if (rst)
            queue_count <= 7'd0;
        else
            queue_count <= queue_count + {6'd0, c3_valid} - {6'd0, c5_valid & ~is_cas(c5_cmd)} - {6'd0, c5_cas};
    end

    wire [6:0] in_stages = {6'd0, c1_valid} + {6'd0, c2_valid} + {6'd0, c3_valid};
    wire [6:0] total = in_stages + queue_count + hazard_count;

    assign outstanding = total[5:0];
    assign full = total >= DEPTH;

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
        busy_now = busy_banks(c1_valid, c1_req[3:0], bank_of(c1_req)) | busy_banks(c2_valid, c2_req[3:0], bank_of(c2_req)) | busy_banks(c3_valid, c3_cmd, c3_bank) | busy_banks(head_valid, head_cmd, head_bank) | busy_banks(c5_cas, c5_cmd, c5_bank);
        pair_now = hits_pair(c1_valid, c1_req[3:0], bank_of(c1_req), c1_req[25:9], 1'b0, lock_bank, lock_row_a, lock_row_b) | hits_pair(c2_valid, c2_req[3:0], bank_of(c2_req), c2_req[25:9], 1'b0, lock_bank, lock_row_a, lock_row_b) | hits_pair(c3_valid, c3_cmd, c3_bank, c3_logical, 1'b0, lock_bank, lock_row_a, lock_row_b) | hits_pair(head_valid, head_cmd, head_bank, head[25:9], 1'b1, lock_bank, lock_row_a, lock_row_b) | hits_pair(c5_cas, c5_cmd, c5_bank, c5_row, 1'b1, lock_bank, lock_row_a, lock_row_b);
        for (k = 0; k < DEPTH; k = k + 1) begin
            busy_now = busy_now | busy_banks(store_valid[k], store_flat[80*k +: 4], bank_of(store_flat[80*k +: 80]));
            busy_now = busy_now | busy_banks(hazard_valid[k], CMD_RD, hazard_flat[31*k+30 -: 5]);
            pair_now = pair_now | hits_pair(store_valid[k], store_flat[80*k +: 4], bank_of(store_flat[80*k +: 80]), store_flat[80*k+9 +: 17], 1'b1, lock_bank, lock_row_a, lock_row_b);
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
