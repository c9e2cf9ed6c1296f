// -----------------------------------------------------------------------------
// sparrow_rrs.v  Randomized row-swap engine, top level
// -----------------------------------------------------------------------------

module sparrow_rrs #(
    parameter HAZARD_DEPTH = 18
) (
    input          clk,
    input          clk_reg,
    input          rst_n,
    input          rst_reg_n,

    input          sch_valid,
    output         sch_ready,
    input  [79:0]  sch_req,

    output         phy_cmd0_valid,
    output [79:0]  phy_cmd0,
    output         phy_cmd1_valid,
    output [36:0]  phy_cmd1,
    input          phy_rd_valid,
    input  [319:0] phy_rd_data,
    output         phy_wr_valid,
    output [319:0] phy_wr_data,

    input          reg_req,
    input          reg_we,
    input  [7:0]   reg_addr,
    input  [31:0]  reg_wdata,
    output         reg_ack,
    output [31:0]  reg_rdata,
    output         reg_ent_req,
    input          reg_ent_ack,
    input  [63:0]  reg_ent_data,

    input          test_mode,
    input          test_se,
    input  [16:0]  test_si,
    output [16:0]  test_so,
    input          test_mbist,
    output         test_mbist_done,
    output         test_mbist_fail
);

    localparam [3:0] CMD_ACT = 4'd1;
    localparam [3:0] CMD_REF = 4'd6;

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    wire rst_async_n;
    wire rst;
    wire rst_reg_async_n;
    wire rst_reg;

    rrs_reset_sync u_rst_sync (
        .clk         (clk),
        .rst_n_in    (rst_n),
        .test_mode   (test_mode),
        .rst_async_n (rst_async_n),
        .rst         (rst)
    );

    rrs_reset_sync u_rst_reg_sync (
        .clk         (clk_reg),
        .rst_n_in    (rst_reg_n),
        .test_mode   (test_mode),
        .rst_async_n (rst_reg_async_n),
        .rst         (rst_reg)
    );

    // Scan chains are stitched after placement
    assign test_so = 17'd0;

    // -------------------------------------------------------------------------
    // Register port and entropy
    // -------------------------------------------------------------------------

    wire        acc_valid;
    wire        acc_we;
    wire [7:0]  acc_addr;
    wire [31:0] acc_wdata;
    wire [31:0] acc_rdata;

    rrs_reg_bridge u_reg_bridge (
        .clk_reg         (clk_reg),
        .rst_reg         (rst_reg),
        .rst_reg_async_n (rst_reg_async_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .clk             (clk),
        .rst             (rst),
        .acc_valid       (acc_valid),
        .acc_we          (acc_we),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_rdata       (acc_rdata)
    );

    wire        ent_pull;
    wire        ent_pull_core;
    wire        ent_valid;
    wire [63:0] ent_data;

    rrs_ent_bridge u_ent_bridge (
        .clk_reg         (clk_reg),
        .rst_reg         (rst_reg),
        .rst_reg_async_n (rst_reg_async_n),
        .reg_ent_req     (reg_ent_req),
        .reg_ent_ack     (reg_ent_ack),
        .reg_ent_data    (reg_ent_data),
        .clk             (clk),
        .rst             (rst),
        .ent_pull        (ent_pull),
        .ent_valid       (ent_valid),
        .ent_data        (ent_data)
    );

    wire        cfg_enable;
    wire [18:0] cfg_threshold;
    wire [15:0] cfg_epoch_refs;
    wire [15:0] cfg_unswap_margin;
    wire [7:0]  cfg_hazard_cycles;
    wire [15:0] cfg_seg_wait;
    wire [7:0]  cfg_wr_lat;
    wire [7:0]  cfg_t_rcd;
    wire [7:0]  cfg_t_rp;
    wire [7:0]  cfg_t_ras;
    wire [7:0]  cfg_t_rtp;
    wire [7:0]  cfg_t_wrp;
    wire [7:0]  cfg_t_rrd_s;
    wire [7:0]  cfg_t_rrd_l;
    wire [7:0]  cfg_t_faw;
    wire [7:0]  cfg_t_ccd_s;
    wire [7:0]  cfg_t_ccd_l;
    wire [7:0]  cfg_t_ccd_l_wr;
    wire [7:0]  cfg_t_wtr_s;
    wire [7:0]  cfg_t_wtr_l;
    wire [7:0]  cfg_t_rtw;
    wire [10:0] cfg_t_rfc;
    wire        mbist_start_req;

    wire         init_done;
    wire         seq_busy;
    wire         mbist_active;
    wire         mbist_done;
    wire         mbist_fail;
    wire         sweep_busy;
    wire         walker_busy;
    wire         mbist_rejected;
    wire         ev_swap_deferred;
    wire         ev_swap_commit;
    wire         ev_unswap_commit;
    wire         flip;
    wire         epoch_flip;
    wire [13:0]  rit_entries;
    wire [415:0] mbist_misr;
    wire [12:0]  mbist_fail_map;

    rrs_regs u_regs (
        .clk               (clk),
        .rst               (rst),
        .acc_valid         (acc_valid),
        .acc_we            (acc_we),
        .acc_addr          (acc_addr),
        .acc_wdata         (acc_wdata),
        .acc_rdata         (acc_rdata),
        .cfg_enable        (cfg_enable),
        .cfg_threshold     (cfg_threshold),
        .cfg_epoch_refs    (cfg_epoch_refs),
        .cfg_unswap_margin (cfg_unswap_margin),
        .cfg_hazard_cycles (cfg_hazard_cycles),
        .cfg_seg_wait      (cfg_seg_wait),
        .cfg_wr_lat        (cfg_wr_lat),
        .cfg_t_rcd         (cfg_t_rcd),
        .cfg_t_rp          (cfg_t_rp),
        .cfg_t_ras         (cfg_t_ras),
        .cfg_t_rtp         (cfg_t_rtp),
        .cfg_t_wrp         (cfg_t_wrp),
        .cfg_t_rrd_s       (cfg_t_rrd_s),
        .cfg_t_rrd_l       (cfg_t_rrd_l),
        .cfg_t_faw         (cfg_t_faw),
        .cfg_t_ccd_s       (cfg_t_ccd_s),
        .cfg_t_ccd_l       (cfg_t_ccd_l),
        .cfg_t_ccd_l_wr    (cfg_t_ccd_l_wr),
        .cfg_t_wtr_s       (cfg_t_wtr_s),
        .cfg_t_wtr_l       (cfg_t_wtr_l),
        .cfg_t_rtw         (cfg_t_rtw),
        .cfg_t_rfc         (cfg_t_rfc),
        .mbist_start_req   (mbist_start_req),
        .st_init_done      (init_done),
        .st_busy           (seq_busy),
        .st_mbist_running  (mbist_active),
        .st_mbist_done     (mbist_done),
        .st_mbist_fail     (mbist_fail),
        .st_sweep_busy     (sweep_busy),
        .st_walker_busy    (walker_busy),
        .ev_mbist_rejected (mbist_rejected),
        .ev_swap_deferred  (ev_swap_deferred),
        .ev_swap_commit    (ev_swap_commit),
        .ev_unswap_commit  (ev_unswap_commit),
        .ev_flip           (epoch_flip),
        .rit_entries       (rit_entries),
        .mbist_misr        (mbist_misr),
        .mbist_fail_map    (mbist_fail_map)
    );

    // -------------------------------------------------------------------------
    // Clear walk and MBIST admission
    // -------------------------------------------------------------------------

    wire mbist_finished;
    wire trk_init_done;
    wire rit_init_done;
    reg  accepted;

    // The tracker and RIT start their clear walks on reset by themselves
    assign init_done = trk_init_done & rit_init_done;

    // Entropy pulls start once the clear walk has ended
    assign ent_pull = ent_pull_core & init_done;

    always @(posedge clk) begin
        if (rst || mbist_finished) begin
            accepted <= 1'b0;
        end else if (sch_valid && sch_ready) begin
            accepted <= 1'b1;
        end
    end

    wire mbist_allowed;
    wire block_ready;

    assign mbist_allowed = init_done & ~accepted & ~seq_busy;
    assign block_ready = ~init_done | mbist_active | mbist_finished;

    // -------------------------------------------------------------------------
    // Request input, C0
    // -------------------------------------------------------------------------

    wire        hold_bank_valid;
    wire [4:0]  hold_bank;
    wire        lock_valid;
    wire [4:0]  lock_bank;
    wire [16:0] lock_row_a;
    wire [16:0] lock_row_b;
    wire        act_hold_valid;
    wire [4:0]  act_hold_bank;
    wire        window_full;
    wire        c1_ready;
    wire        c1_valid;
    wire [79:0] c1_req;

    rrs_req_in u_req_in (
        .clk             (clk),
        .rst             (rst),
        .rst_async_n     (rst_async_n),
        .sch_valid       (sch_valid),
        .sch_req         (sch_req),
        .sch_ready       (sch_ready),
        .block_ready     (block_ready),
        .hold_bank_valid (hold_bank_valid),
        .hold_bank       (hold_bank),
        .lock_valid      (lock_valid),
        .lock_bank       (lock_bank),
        .lock_row_a      (lock_row_a),
        .lock_row_b      (lock_row_b),
        .act_hold_valid  (act_hold_valid),
        .act_hold_bank   (act_hold_bank),
        .full            (window_full),
        .c1_ready        (c1_ready),
        .c1_valid        (c1_valid),
        .c1_req          (c1_req)
    );

    wire        c1_act;
    wire        c1_ref;
    wire [4:0]  c1_bank;
    wire [16:0] c1_row;

    assign c1_act = c1_valid & (c1_req[3:0] == CMD_ACT);
    assign c1_ref = c1_valid & (c1_req[3:0] == CMD_REF);
    assign c1_bank = {c1_req[6:4], c1_req[8:7]};
    assign c1_row = c1_req[25:9];

    // -------------------------------------------------------------------------
    // Epoch control and partner selector
    // -------------------------------------------------------------------------

    wire        walker_done;
    wire        epoch_bit;
    wire [63:0] epoch_key;
    wire        key_valid;
    wire        seed_load;
    wire [63:0] seed;
    wire [15:0] refs_left;
    wire        walker_urgent;
    wire [31:0] epoch_count;
    wire        flip_allowed;

    // A flip waits for the walker, the tracker's sweep and any swap in flight
    assign flip_allowed = walker_done & ~sweep_busy & ~seq_busy;

    rrs_epoch u_epoch (
        .clk               (clk),
        .rst               (rst),
        .ref_seen          (c1_ref),
        .cfg_epoch_refs    (cfg_epoch_refs),
        .cfg_unswap_margin (cfg_unswap_margin),
        .walker_done       (flip_allowed),
        .ent_pull          (ent_pull_core),
        .ent_valid         (ent_valid),
        .ent_data          (ent_data),
        .epoch_bit         (epoch_bit),
        .epoch_key         (epoch_key),
        .key_valid         (key_valid),
        .seed_load         (seed_load),
        .seed              (seed),
        .flip              (flip),
        .epoch_flip        (epoch_flip),
        .refs_left         (refs_left),
        .walker_urgent     (walker_urgent),
        .epoch_count       (epoch_count)
    );

    wire [16:0] partner_row;

    rrs_partner u_partner (
        .clk       (clk),
        .rst       (rst),
        .seed_load (seed_load),
        .seed      (seed),
        .row       (partner_row)
    );

    // -------------------------------------------------------------------------
    // MBIST
    // -------------------------------------------------------------------------

    wire          test_mbist_sync;
    wire          bist_ce;
    wire          bist_we;
    wire [7:0]    bist_addr;
    wire          bist_wdata;
    wire [1023:0] trk_bist_rdata;
    wire [1023:0] rit_bist_rdata;
    wire [319:0]  buf_bist_rdata;

    // The pin synchronizer is not reset, so that a pin held high through a
    // core reset shows no rising edge at the release.
    rrs_sync u_mbist_pin_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (test_mbist),
        .q   (test_mbist_sync)
    );

    rrs_mbist u_mbist (
        .clk        (clk),
        .rst        (rst),
        .test_se    (test_se),
        .start_reg  (mbist_start_req),
        .start_pin  (test_mbist_sync),
        .allowed    (mbist_allowed),
        .active     (mbist_active),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata),
        .trk_rdata  (trk_bist_rdata),
        .rit_rdata  (rit_bist_rdata),
        .buf_rdata  (buf_bist_rdata),
        .done       (mbist_done),
        .fail       (mbist_fail),
        .fail_map   (mbist_fail_map),
        .misr       (mbist_misr),
        .rejected   (mbist_rejected),
        .finished   (mbist_finished)
    );

    assign test_mbist_done = mbist_done;
    assign test_mbist_fail = mbist_fail;

    // -------------------------------------------------------------------------
    // Activation tracker
    // -------------------------------------------------------------------------

    wire        swq_valid;
    wire [4:0]  swq_bank;
    wire [16:0] swq_row;
    wire        swq_pop;

    rrs_tracker u_tracker (
        .clk           (clk),
        .rst           (rst),
        .init_start    (mbist_finished),
        .init_done     (trk_init_done),
        .act_valid     (c1_act),
        .act_bank      (c1_bank),
        .act_row       (c1_row),
        .epoch_bit     (epoch_bit),
        .epoch_key     (epoch_key),
        .flip          (flip),
        .threshold     (cfg_threshold),
        .swq_valid     (swq_valid),
        .swq_bank      (swq_bank),
        .swq_row       (swq_row),
        .swq_pop       (swq_pop),
        .restore_valid (ev_swap_deferred),
        .restore_bank  (lock_bank),
        .restore_row   (lock_row_a),
        .sweep_busy    (sweep_busy),
        .bist_active   (mbist_active),
        .bist_ce       (bist_ce),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr),
        .bist_wdata    (bist_wdata),
        .bist_rdata    (trk_bist_rdata)
    );

    // -------------------------------------------------------------------------
    // Row indirection table and walker
    // -------------------------------------------------------------------------

    wire        c3_hit;
    wire [16:0] c3_partner;
    wire        op_valid;
    wire [1:0]  op_code;
    wire [4:0]  op_bank;
    wire [16:0] op_row_a;
    wire [16:0] op_row_b;
    wire        op_done;
    wire        op_hit;
    wire [16:0] op_partner;
    wire        op_ok;
    wire        rit_error;
    wire        scan_restart;
    wire        scan_req;
    wire        scan_done;
    wire        scan_found;
    wire [4:0]  scan_bank;
    wire [16:0] scan_row;
    wire [16:0] scan_partner;
    wire        scan_end;

    rrs_rit u_rit (
        .clk          (clk),
        .rst          (rst),
        .init_start   (mbist_finished),
        .init_done    (rit_init_done),
        .epoch_bit    (epoch_bit),
        .c1_valid     (c1_valid),
        .c1_act       (c1_act),
        .c1_bank      (c1_bank),
        .c1_row       (c1_row),
        .c3_hit       (c3_hit),
        .c3_partner   (c3_partner),
        .op_valid     (op_valid),
        .op_code      (op_code),
        .op_bank      (op_bank),
        .op_row_a     (op_row_a),
        .op_row_b     (op_row_b),
        .op_done      (op_done),
        .op_hit       (op_hit),
        .op_partner   (op_partner),
        .op_ok        (op_ok),
        .error        (rit_error),
        .entries      (rit_entries),
        .scan_restart (scan_restart),
        .scan_req     (scan_req),
        .scan_done    (scan_done),
        .scan_found   (scan_found),
        .scan_bank    (scan_bank),
        .scan_row     (scan_row),
        .scan_partner (scan_partner),
        .scan_end     (scan_end),
        .bist_active  (mbist_active),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_wdata   (bist_wdata),
        .bist_rdata   (rit_bist_rdata)
    );

    wire        unswap_valid;
    wire [4:0]  unswap_bank;
    wire [16:0] unswap_row_x;
    wire [16:0] unswap_row_y;
    wire        unswap_taken;
    wire        unswap_finished;

    rrs_unswap u_unswap (
        .clk             (clk),
        .rst             (rst),
        .flip            (flip),
        .scan_restart    (scan_restart),
        .scan_req        (scan_req),
        .scan_done       (scan_done),
        .scan_found      (scan_found),
        .scan_bank       (scan_bank),
        .scan_row        (scan_row),
        .scan_partner    (scan_partner),
        .scan_end        (scan_end),
        .unswap_valid    (unswap_valid),
        .unswap_bank     (unswap_bank),
        .unswap_row_x    (unswap_row_x),
        .unswap_row_y    (unswap_row_y),
        .unswap_taken    (unswap_taken),
        .unswap_finished (unswap_finished),
        .walker_busy     (walker_busy),
        .walker_done     (walker_done)
    );

    // -------------------------------------------------------------------------
    // Hazard window, timing checker and slot 0
    // -------------------------------------------------------------------------

    wire        s1_valid;
    wire [3:0]  s1_cmd;
    wire [4:0]  s1_bank;
    wire        s1_ok;
    wire        s1_issue;
    wire [31:0] bank_idle;
    wire [5:0]  outstanding;
    wire [31:0] bank_quiet;
    wire        lock_clear;
    wire        cmd0_valid;

    rrs_window #(
        .HAZARD_DEPTH (HAZARD_DEPTH)
    ) u_window (
        .clk               (clk),
        .rst               (rst),
        .rst_async_n       (rst_async_n),
        .test_se           (test_se),
        .c1_valid          (c1_valid),
        .c1_req            (c1_req),
        .c1_ready          (c1_ready),
        .c3_hit            (c3_hit),
        .c3_partner        (c3_partner),
        .cfg_hazard_cycles (cfg_hazard_cycles),
        .cfg_t_rcd         (cfg_t_rcd),
        .cfg_t_rp          (cfg_t_rp),
        .cfg_t_ras         (cfg_t_ras),
        .cfg_t_rtp         (cfg_t_rtp),
        .cfg_t_wrp         (cfg_t_wrp),
        .cfg_t_rrd_s       (cfg_t_rrd_s),
        .cfg_t_rrd_l       (cfg_t_rrd_l),
        .cfg_t_faw         (cfg_t_faw),
        .cfg_t_ccd_s       (cfg_t_ccd_s),
        .cfg_t_ccd_l       (cfg_t_ccd_l),
        .cfg_t_ccd_l_wr    (cfg_t_ccd_l_wr),
        .cfg_t_wtr_s       (cfg_t_wtr_s),
        .cfg_t_wtr_l       (cfg_t_wtr_l),
        .cfg_t_rtw         (cfg_t_rtw),
        .cfg_t_rfc         (cfg_t_rfc),
        .s1_valid          (s1_valid),
        .s1_cmd            (s1_cmd),
        .s1_bank           (s1_bank),
        .s1_ok             (s1_ok),
        .s1_issue          (s1_issue),
        .bank_idle         (bank_idle),
        .full              (window_full),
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

    // -------------------------------------------------------------------------
    // Swap sequencer and copy buffer
    // -------------------------------------------------------------------------

    wire       cap_base_load;
    wire [7:0] cap_base;
    wire       wr_base_load;
    wire [7:0] wr_base;
    wire       wr_issue;
    wire [8:0] beats_captured;
    wire       ev_deferred_level;

    rrs_swap_seq u_swap_seq (
        .clk               (clk),
        .rst               (rst),
        .rst_async_n       (rst_async_n),
        .cfg_enable        (cfg_enable),
        .cfg_seg_wait      (cfg_seg_wait),
        .cfg_hazard_cycles (cfg_hazard_cycles),
        .cfg_wr_lat        (cfg_wr_lat),
        .init_done         (init_done),
        .mbist_active      (mbist_active),
        .key_valid         (key_valid),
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
        .busy              (seq_busy),
        .ev_swap_commit    (ev_swap_commit),
        .ev_unswap_commit  (ev_unswap_commit),
        .ev_swap_deferred  (ev_swap_deferred),
        .deferred          (ev_deferred_level),
        .phy_cmd1_valid    (phy_cmd1_valid),
        .phy_cmd1          (phy_cmd1)
    );

    wire wr_valid_q;

    rrs_copy_buf u_copy_buf (
        .clk            (clk),
        .rst            (rst),
        .test_se        (test_se),
        .cfg_wr_lat     (cfg_wr_lat),
        .phy_rd_valid   (phy_rd_valid),
        .phy_rd_data    (phy_rd_data),
        .cap_base_load  (cap_base_load),
        .cap_base       (cap_base),
        .beats_captured (beats_captured),
        .wr_issue       (wr_issue),
        .wr_base_load   (wr_base_load),
        .wr_base        (wr_base),
        .phy_wr_valid   (wr_valid_q),
        .phy_wr_data    (phy_wr_data),
        .bist_active    (mbist_active),
        .bist_ce        (bist_ce),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_wdata     (bist_wdata),
        .bist_rdata     (buf_bist_rdata)
    );

    // Write data stop at once with the core reset, like the command valids
    assign phy_wr_valid = wr_valid_q & rst_async_n;

endmodule
