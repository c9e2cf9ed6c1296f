// -----------------------------------------------------------------------------
// rrs_swap_seq.v  Swap and unswap sequencer with slot-1 commands
// -----------------------------------------------------------------------------

module rrs_swap_seq (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_async_n,
    input  wire        cfg_enable,
    input  wire [15:0] cfg_seg_wait,
    input  wire [7:0]  cfg_hazard_cycles,
    input  wire [7:0]  cfg_wr_lat,
    input  wire        init_done,
    input  wire        mbist_active,
    input  wire        key_valid,
    input  wire        flip,
    input  wire        walker_urgent,
    input  wire        walker_busy,
    input  wire        swq_valid,
    input  wire [4:0]  swq_bank,
    input  wire [16:0] swq_row,
    output reg         swq_pop,
    input  wire        unswap_valid,
    input  wire [4:0]  unswap_bank,
    input  wire [16:0] unswap_row_x,
    input  wire [16:0] unswap_row_y,
    output reg         unswap_taken,
    output reg         unswap_finished,
    output reg         op_valid,
    output reg  [1:0]  op_code,
    output wire [4:0]  op_bank,
    output reg  [16:0] op_row_a,
    output reg  [16:0] op_row_b,
    input  wire        op_done,
    input  wire        op_hit,
    input  wire [16:0] op_partner,
    input  wire        op_ok,
    input  wire [16:0] partner_row,
    output wire        s1_valid,
    output wire [3:0]  s1_cmd,
    output wire [4:0]  s1_bank,
    input  wire        s1_ok,
    output wire        s1_issue,
    input  wire [31:0] bank_idle,
    input  wire [31:0] bank_quiet,
    input  wire        lock_clear,
    output reg         cap_base_load,
    output reg  [7:0]  cap_base,
    output reg         wr_base_load,
    output reg  [7:0]  wr_base,
    output reg         wr_issue,
    output reg         hold_bank_valid,
    output wire [4:0]  hold_bank,
    output reg         lock_valid,
    output wire [4:0]  lock_bank,
    output wire [16:0] lock_row_a,
    output wire [16:0] lock_row_b,
    output reg         act_hold_valid,
    output wire [4:0]  act_hold_bank,
    output wire        busy,
    output reg         ev_swap_commit,
    output reg         ev_unswap_commit,
    output reg         ev_swap_deferred,
    output reg         deferred,
    output wire        phy_cmd1_valid,
    output wire [36:0] phy_cmd1
);

    localparam [3:0] CMD_ACT = 4'd1;
    localparam [3:0] CMD_RD  = 4'd2;
    localparam [3:0] CMD_WR  = 4'd3;
    localparam [3:0] CMD_PRE = 4'd4;

    localparam [1:0] OP_LOOKUP  = 2'd0;
    localparam [1:0] OP_RESERVE = 2'd1;
    localparam [1:0] OP_COMMIT  = 2'd2;
    localparam [1:0] OP_REMOVE  = 2'd3;

    localparam [3:0] S_IDLE     = 4'd0;
    localparam [3:0] S_LOOKUP   = 4'd1;
    localparam [3:0] S_DRAW     = 4'd2;
    localparam [3:0] S_CHECK    = 4'd3;
    localparam [3:0] S_RESERVE  = 4'd4;
    localparam [3:0] S_CLAIM    = 4'd5;
    localparam [3:0] S_SEG_WAIT = 4'd6;
    localparam [3:0] S_SEG_HOLD = 4'd7;
    localparam [3:0] S_SEG_RUN  = 4'd8;
    localparam [3:0] S_FINISH   = 4'd9;
    localparam [3:0] S_STALE    = 4'd10;
    localparam [3:0] S_REST     = 4'd11;

    reg  [3:0]  state;
    reg  [4:0]  bank;
    reg  [16:0] row_a;
    reg  [16:0] row_b;
    reg         unswap;
    reg         from_walker;
    reg         op_sent;
    reg  [3:0]  draws;
    reg  [1:0]  settle;
    reg  [2:0]  segment;
    reg  [15:0] wait_count;

    reg         cand_valid;
    reg  [3:0]  cand_cmd;
    reg  [16:0] cand_row;
    reg  [10:0] cand_col;
    reg  [5:0]  burst;
    reg  [7:0]  read_gap;
    reg  [8:0]  write_gap;

    reg         issued;
    reg         cmd1_valid;
    reg  [36:0] cmd1;

    assign op_bank = bank;
    assign hold_bank = bank;
    assign lock_bank = bank;
    assign lock_row_a = row_a;
    assign lock_row_b = row_b;
    assign act_hold_bank = bank;
    assign busy = state != S_IDLE;

    // -------------------------------------------------------------------------
    // Segment plan
    // -------------------------------------------------------------------------

    // Segments 1 to 3 copy the first halves and 4 to 6 the second. The
    // middle segment of each group opens row b, the others row a.
    wire        middle = (segment == 3'd2) | (segment == 3'd5);
    wire        seg_reads = (segment == 3'd1) | (segment == 3'd4) | middle;
    wire        seg_writes = ~(segment == 3'd1) & ~(segment == 3'd4);
    wire        second_half = segment >= 3'd4;
    wire [16:0] seg_row = middle ? row_b : row_a;
    wire [10:0] first_col = {second_half, 10'd0};
    wire        last_segment = segment == 3'd6;

    // -------------------------------------------------------------------------
    // Start conditions
    // -------------------------------------------------------------------------

    wire can_start = cfg_enable & init_done & ~mbist_active & key_valid;
    wire take_walker = can_start & unswap_valid & (deferred | walker_urgent | ~swq_valid);
    wire take_swap = can_start & swq_valid & ~((deferred | walker_urgent) & walker_busy) & ~take_walker;

    wire bank_ready = bank_idle[bank] & bank_quiet[bank];
    wire drained = (read_gap == 8'd0) & (write_gap == 9'd0);
    wire stale_offer = unswap_valid & (unswap_bank == bank) & (((unswap_row_x == row_a) & (unswap_row_y == row_b)) | ((unswap_row_x == row_b) & (unswap_row_y == row_a)));

    // -------------------------------------------------------------------------
    // Slot 1
    // -------------------------------------------------------------------------

    // The issue decision comes late in the cycle, so it only sets issued,
    // and the next command follows a cycle later. Engine commands are at
    // least tCCD_L apart anyway, which is 2 cycles or more in DDR5. The first
    // WR of a segment that also reads waits until every read beat is in the
    // copy buffer, whose macros are single port.
    assign s1_valid = cand_valid & ~issued & ((cand_cmd != CMD_WR) | (read_gap == 8'd0));
    assign s1_cmd = cand_cmd;
    assign s1_bank = bank;
    assign s1_issue = s1_ok;

    wire cand_act = cand_cmd == CMD_ACT;
    wire cand_rd = cand_cmd == CMD_RD;
    wire cand_wr = cand_cmd == CMD_WR;
    wire cand_pre = cand_cmd == CMD_PRE;
    wire last_burst = burst == 6'd63;
    wire issue_pre = issued & cand_pre;

    // next command of the segment, formed ahead of the issue
    reg  [3:0]  next_cmd;
    reg  [10:0] next_col;
    reg  [5:0]  next_burst;

    always @(*) begin
        next_burst = burst + 6'd1;
        next_col = {second_half, next_burst, 4'd0};
        next_cmd = cand_cmd;
        if (cand_act) begin
            next_cmd = seg_reads ? CMD_RD : CMD_WR;
            next_burst = 6'd0;
            next_col = first_col;
        end else if (last_burst && cand_rd && seg_writes) begin
            next_cmd = CMD_WR;
            next_burst = 6'd0;
            next_col = first_col;
        end else if (last_burst) begin
            next_cmd = CMD_PRE;
            next_burst = 6'd0;
            next_col = 11'd0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            issued <= 1'b0;
            cmd1_valid <= 1'b0;
            wr_issue <= 1'b0;
            read_gap <= 8'd0;
            write_gap <= 9'd0;
        end else begin
            issued <= s1_issue;
            cmd1_valid <= s1_issue;
            wr_issue <= s1_issue & cand_wr;
            if (issued && cand_rd)
                read_gap <= (cfg_hazard_cycles < 8'd2) ? 8'd0 : cfg_hazard_cycles - 8'd2;
            else if (read_gap != 8'd0)
                read_gap <= read_gap - 8'd1;
            if (issued && cand_wr)
                write_gap <= {1'b0, cfg_wr_lat} + 9'd6;
            else if (write_gap != 9'd0)
                write_gap <= write_gap - 9'd1;
        end
    end

    always @(posedge clk) begin
        if (cand_valid)
            cmd1 <= {cand_col, cand_row, bank[1:0], bank[4:2], cand_cmd};
    end

    assign phy_cmd1_valid = cmd1_valid & rst_async_n;
    assign phy_cmd1 = cmd1;

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            state <= S_IDLE;
            op_valid <= 1'b0;
            op_sent <= 1'b0;
            lock_valid <= 1'b0;
            hold_bank_valid <= 1'b0;
            act_hold_valid <= 1'b0;
            cand_valid <= 1'b0;
            deferred <= 1'b0;
            swq_pop <= 1'b0;
            unswap_taken <= 1'b0;
            unswap_finished <= 1'b0;
            ev_swap_commit <= 1'b0;
            ev_unswap_commit <= 1'b0;
            ev_swap_deferred <= 1'b0;
            cap_base_load <= 1'b0;
            wr_base_load <= 1'b0;
        end else begin
            swq_pop <= 1'b0;
            unswap_taken <= 1'b0;
            unswap_finished <= 1'b0;
            ev_swap_commit <= 1'b0;
            ev_unswap_commit <= 1'b0;
            ev_swap_deferred <= 1'b0;
            cap_base_load <= 1'b0;
            wr_base_load <= 1'b0;

            // A deferral gives the walker priority only while it has work
            if (flip || !walker_busy)
                deferred <= 1'b0;

            // An operation is raised one cycle after the state that asks for
            // it, so op_valid is low for at least one cycle between two.
            if (op_done)
                op_valid <= 1'b0;

            case (state)

                // -- Choose the next operation -------------------------------
                S_IDLE: begin
                    if (take_walker) begin
                        unswap_taken <= 1'b1;
                        bank <= unswap_bank;
                        row_a <= unswap_row_x;
                        row_b <= unswap_row_y;
                        unswap <= 1'b1;
                        from_walker <= 1'b1;
                        lock_valid <= 1'b1;
                        settle <= 2'd0;
                        state <= S_CLAIM;
                    end else if (take_swap) begin
                        bank <= swq_bank;
                        row_a <= swq_row;
                        unswap <= 1'b0;
                        from_walker <= 1'b0;
                        draws <= 4'd0;
                        op_sent <= 1'b0;
                        op_code <= OP_LOOKUP;
                        op_row_a <= swq_row;
                        state <= S_LOOKUP;
                    end
                end

                // -- Aggressor already remapped ------------------------------
                // Its pair is unswapped first, and the swap goes on after it.
                S_LOOKUP: begin
                    if (!op_sent) begin
                        op_valid <= 1'b1;
                        op_sent <= 1'b1;
                    end else if (op_done) begin
                        if (op_hit) begin
                            row_b <= op_partner;
                            unswap <= 1'b1;
                            lock_valid <= 1'b1;
                            settle <= 2'd0;
                            state <= S_CLAIM;
                        end else begin
                            state <= S_DRAW;
                        end
                    end
                end

                // -- Partner draws -------------------------------------------
                S_DRAW: begin
                    row_b <= partner_row;
                    if (partner_row == row_a) begin
                        draws <= draws + 4'd1;
                        if (draws == 4'd15) begin
                            deferred <= 1'b1;
                            ev_swap_deferred <= 1'b1;
                            swq_pop <= 1'b1;
                            state <= S_REST;
                        end
                    end else begin
                        op_sent <= 1'b0;
                        op_code <= OP_LOOKUP;
                        op_row_a <= partner_row;
                        state <= S_CHECK;
                    end
                end

                S_CHECK: begin
                    if (!op_sent) begin
                        op_valid <= 1'b1;
                        op_sent <= 1'b1;
                    end else if (op_done) begin
                        if (!op_hit) begin
                            op_sent <= 1'b0;
                            op_code <= OP_RESERVE;
                            op_row_a <= row_a;
                            op_row_b <= row_b;
                            state <= S_RESERVE;
                        end else if (draws == 4'd15) begin
                            deferred <= 1'b1;
                            ev_swap_deferred <= 1'b1;
                            swq_pop <= 1'b1;
                            state <= S_REST;
                        end else begin
                            draws <= draws + 4'd1;
                            state <= S_DRAW;
                        end
                    end
                end

                // A deferred request leaves the queue, and the tracker puts
                // the row's count back at the threshold.
                S_RESERVE: begin
                    if (!op_sent) begin
                        op_valid <= 1'b1;
                        op_sent <= 1'b1;
                    end else if (op_done) begin
                        if (op_ok) begin
                            lock_valid <= 1'b1;
                            settle <= 2'd0;
                            state <= S_CLAIM;
                        end else begin
                            deferred <= 1'b1;
                            ev_swap_deferred <= 1'b1;
                            swq_pop <= 1'b1;
                            state <= S_REST;
                        end
                    end
                end

                // -- Claim ---------------------------------------------------
                // lock_clear is registered, so it is trusted only from the
                // second cycle of the lock.
                S_CLAIM: begin
                    if (settle != 2'd2)
                        settle <= settle + 2'd1;
                    else if (lock_clear) begin
                        segment <= 3'd1;
                        wait_count <= 16'd0;
                        state <= S_SEG_WAIT;
                    end
                end

                // -- Segment start, two steps --------------------------------
                S_SEG_WAIT: begin
                    if (wait_count != 16'hffff)
                        wait_count <= wait_count + 16'd1;
                    if (wait_count >= cfg_seg_wait)
                        act_hold_valid <= 1'b1;
                    if (bank_ready && drained) begin
                        hold_bank_valid <= 1'b1;
                        settle <= 2'd0;
                        state <= S_SEG_HOLD;
                    end
                end

                // A request may leave C0 at the edge that raises the hold,
                // and the registered bank_quiet shows it one cycle later.
                S_SEG_HOLD: begin
                    if (wait_count != 16'hffff)
                        wait_count <= wait_count + 16'd1;
                    if (wait_count >= cfg_seg_wait)
                        act_hold_valid <= 1'b1;
                    if (settle == 2'd0) begin
                        settle <= 2'd1;
                    end else if (bank_ready) begin
                        act_hold_valid <= 1'b0;
                        cand_valid <= 1'b1;
                        cand_cmd <= CMD_ACT;
                        cand_row <= seg_row;
                        cand_col <= 11'd0;
                        burst <= 6'd0;
                        cap_base_load <= seg_reads;
                        cap_base <= middle ? 8'd128 : 8'd0;
                        wr_base_load <= seg_writes;
                        wr_base <= middle ? 8'd0 : 8'd128;
                        state <= S_SEG_RUN;
                    end else begin
                        hold_bank_valid <= 1'b0;
                        state <= S_SEG_WAIT;
                    end
                end

                // -- Segment commands ----------------------------------------
                S_SEG_RUN: begin
                    if (issued) begin
                        cand_cmd <= next_cmd;
                        cand_col <= next_col;
                        burst <= next_burst;
                    end
                    if (issue_pre) begin
                        cand_valid <= 1'b0;
                        hold_bank_valid <= 1'b0;
                        wait_count <= 16'd0;
                        if (last_segment) begin
                            op_sent <= 1'b0;
                            op_code <= unswap ? OP_REMOVE : OP_COMMIT;
                            op_row_a <= row_a;
                            op_row_b <= row_b;
                            state <= S_FINISH;
                        end else begin
                            segment <= segment + 3'd1;
                            state <= S_SEG_WAIT;
                        end
                    end
                end

                // -- Commit or removal, then release -------------------------
                S_FINISH: begin
                    if (!op_sent) begin
                        op_valid <= 1'b1;
                        op_sent <= 1'b1;
                    end else if (op_done) begin
                        lock_valid <= 1'b0;
                        if (!unswap) begin
                            ev_swap_commit <= 1'b1;
                            swq_pop <= 1'b1;
                            state <= S_REST;
                        end else if (from_walker) begin
                            ev_unswap_commit <= 1'b1;
                            unswap_finished <= 1'b1;
                            deferred <= 1'b0;
                            state <= S_REST;
                        end else begin
                            ev_unswap_commit <= 1'b1;
                            unswap <= 1'b0;
                            if (stale_offer) begin
                                unswap_taken <= 1'b1;
                                state <= S_STALE;
                            end else begin
                                state <= S_DRAW;
                            end
                        end
                    end
                end

                // The walker found the pair just removed before this swap
                // removed it. Its offer is taken and finished at once, so it
                // never unswaps a pair that is gone.
                S_STALE: begin
                    unswap_finished <= 1'b1;
                    state <= S_DRAW;
                end

                // One cycle for the tracker queue and the walker to move on
                default: begin
                    state <= S_IDLE;
                end

            endcase
        end
    end

endmodule
