// =============================================================================
// sparrow_rrs_tb.sv  Self-checking top-level testbench of the engine
// =============================================================================

`timescale 1ns/1ps

module sparrow_rrs_tb;
  import rrs_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------

  real    clk_period_ns = 1.0;
  real    reg_period_ns = 5.0;
  logic   clk = 0;
  logic   clk_reg = 0;
  logic   rst_n = 0;
  logic   rst_reg_n = 0;

  logic         sch_valid;
  logic         sch_ready;
  logic [79:0]  sch_req;
  logic         phy_cmd0_valid;
  logic [79:0]  phy_cmd0;
  logic         phy_cmd1_valid;
  logic [36:0]  phy_cmd1;
  logic         phy_rd_valid;
  logic [319:0] phy_rd_data;
  logic         phy_wr_valid;
  logic [319:0] phy_wr_data;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [7:0]   reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_ent_req;
  logic         reg_ent_ack;
  logic [63:0]  reg_ent_data;
  logic         test_mode = 0;
  logic         test_se = 0;
  logic [16:0]  test_si = 0;
  logic [16:0]  test_so;
  logic         test_mbist = 0;
  logic         test_mbist_done;
  logic         test_mbist_fail;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns))
      ;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Design and models
  // ---------------------------------------------------------------------------

  sparrow_rrs dut (
    .clk             (clk),
    .clk_reg         (clk_reg),
    .rst_n           (rst_n),
    .rst_reg_n       (rst_reg_n),
    .sch_valid       (sch_valid),
    .sch_ready       (sch_ready),
    .sch_req         (sch_req),
    .phy_cmd0_valid  (phy_cmd0_valid),
    .phy_cmd0        (phy_cmd0),
    .phy_cmd1_valid  (phy_cmd1_valid),
    .phy_cmd1        (phy_cmd1),
    .phy_rd_valid    (phy_rd_valid),
    .phy_rd_data     (phy_rd_data),
    .phy_wr_valid    (phy_wr_valid),
    .phy_wr_data     (phy_wr_data),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_ent_req     (reg_ent_req),
    .reg_ent_ack     (reg_ent_ack),
    .reg_ent_data    (reg_ent_data),
    .test_mode       (test_mode),
    .test_se         (test_se),
    .test_si         (test_si),
    .test_so         (test_so),
    .test_mbist      (test_mbist),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

  rrs_tb_scheduler u_scheduler (
    .clk       (clk),
    .rst_n     (rst_n),
    .sch_ready (sch_ready),
    .sch_valid (sch_valid),
    .sch_req   (sch_req)
  );

  rrs_tb_dram u_dram (
    .clk            (clk),
    .rst_n          (rst_n),
    .phy_cmd0_valid (phy_cmd0_valid),
    .phy_cmd0       (phy_cmd0),
    .phy_cmd1_valid (phy_cmd1_valid),
    .phy_cmd1       (phy_cmd1),
    .phy_rd_valid   (phy_rd_valid),
    .phy_rd_data    (phy_rd_data),
    .phy_wr_valid   (phy_wr_valid),
    .phy_wr_data    (phy_wr_data)
  );

  rrs_tb_monitor u_monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .phy_cmd0_valid (phy_cmd0_valid),
    .phy_cmd0       (phy_cmd0),
    .phy_cmd1_valid (phy_cmd1_valid),
    .phy_cmd1       (phy_cmd1)
  );

  rrs_tb_entropy u_entropy (
    .clk_reg      (clk_reg),
    .reg_ent_req  (reg_ent_req),
    .reg_ent_ack  (reg_ent_ack),
    .reg_ent_data (reg_ent_data)
  );

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [7:0] A_ID            = 8'h00;
  localparam logic [7:0] A_CTRL          = 8'h01;
  localparam logic [7:0] A_STATUS        = 8'h02;
  localparam logic [7:0] A_THRESHOLD     = 8'h03;
  localparam logic [7:0] A_EPOCH_REFS    = 8'h04;
  localparam logic [7:0] A_UNSWAP_MARGIN = 8'h05;
  localparam logic [7:0] A_HAZARD_CYCLES = 8'h06;
  localparam logic [7:0] A_SEG_WAIT      = 8'h07;
  localparam logic [7:0] A_WR_LAT        = 8'h08;
  localparam logic [7:0] A_T_RCD         = 8'h10;
  localparam logic [7:0] A_SWAPS         = 8'h20;
  localparam logic [7:0] A_UNSWAPS       = 8'h21;
  localparam logic [7:0] A_DEFERRED      = 8'h22;
  localparam logic [7:0] A_EPOCHS        = 8'h23;
  localparam logic [7:0] A_RIT_ENTRIES   = 8'h24;
  localparam logic [7:0] A_MISR0         = 8'h30;
  localparam logic [7:0] A_MBIST_FAIL    = 8'h3D;

  localparam int ST_INIT_DONE     = 0;
  localparam int ST_BUSY          = 1;
  localparam int ST_MBIST_RUNNING = 2;
  localparam int ST_MBIST_DONE    = 3;
  localparam int ST_MBIST_FAIL    = 4;
  localparam int ST_MBIST_REJECT  = 5;
  localparam int ST_CORE_RESET    = 6;
  localparam int ST_DEFERRED      = 7;
  localparam int ST_SWEEP_BUSY    = 8;
  localparam int ST_WALKER_BUSY   = 9;

  localparam logic [31:0] MISR_GOOD = 32'h9983_F49E;

  bit     reg_bounds = 1;
  longint reg_accesses = 0;

  // ---------------------------------------------------------------------------
  // Register port master, 4-phase on clk_reg
  // ---------------------------------------------------------------------------

  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge clk_reg);
    reg_req <= 1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > 20000)
        fail($sformatf("register access 0x%02h never acknowledged", addr));
    end while (!reg_ack);
    if (reg_bounds && rst_n && (waited < 5 || waited > 10 + reg_bound_slack))
      fail($sformatf("reg_ack rose %0d clk_reg edges after the request, outside 3 to 8 cycles", waited - 2));
    rdata = reg_rdata;
    reg_req <= 0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > 20000)
        fail($sformatf("reg_ack of access 0x%02h never fell", addr));
    end while (reg_ack);
    if (reg_bounds && rst_n && (waited < 4 || waited > 8))
      fail($sformatf("reg_ack fell %0d clk_reg edges after the request fell, outside 2 to 6 cycles", waited - 2));
    reg_accesses++;
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] value);
    logic [31:0] unused;
    reg_access(1, addr, value, unused);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] value);
    reg_access(0, addr, 0, value);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] got;
    reg_read(addr, got);
    if ((got & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, got,
                     value, mask));
  endtask

  task automatic status_bit(int bit_index, output bit value);
    logic [31:0] got;
    reg_read(A_STATUS, got);
    value = got[bit_index];
  endtask

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  task automatic program_timing(timing_t t);
    int values [15];
    values = '{t.t_rcd, t.t_rp, t.t_ras, t.t_rtp, t.t_wrp, t.t_rrd_s, t.t_rrd_l, t.t_faw,
               t.t_ccd_s, t.t_ccd_l, t.t_ccd_l_wr, t.t_wtr_s, t.t_wtr_l, t.t_rtw, t.t_rfc};
    for (int i = 0; i < 15; i++)
      reg_write(A_T_RCD + 8'(i), values[i]);
    cfg_timing = t;
  endtask

  task automatic program_engine(timing_t t, int threshold, bit enable);
    program_timing(t);
    reg_write(A_THRESHOLD, threshold);
    cfg_threshold = threshold;
    tracker_model.threshold = threshold;
    reg_write(A_WR_LAT, cfg_wr_lat);
    reg_write(A_HAZARD_CYCLES, cfg_hazard_cycles);
    reg_write(A_CTRL, {31'd0, enable});
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  longint release_cycle = 0;
  longint ready_cycle = 0;
  int     pulls_at_release = 0;

  // Outputs gated by the core reset fall without a clock edge
  always @(negedge rst_n) begin
    core_in_reset = 1;
    accepted_queue.delete();
    forget_rank();
    tracker_model.clear();
    tracker_model.threshold = 512;
    predicted_pushes.delete();
    intents.delete();
    sched_mode = MODE_DIRECTED;
    cfg_timing = timing_reset();
    #0.001;
    if (sch_ready || phy_cmd0_valid || phy_cmd1_valid || phy_wr_valid)
      fail("sch_ready or a PHY valid still high just after rst_n fell");
  end

  always @(negedge rst_reg_n) begin
    #0.001;
    if (reg_ack || reg_ent_req)
      fail("reg_ack or reg_ent_req still high just after rst_reg_n fell");
  end

  // A reset asserted from time zero clears the synchronizers only at its
  // first clock edge, so outputs in reset are judged from the second edge
  int core_reset_edges = 0;
  int reg_reset_edges = 0;

  always @(posedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + (core_reset_edges < 2);
    if (core_reset_edges == 2 && (sch_ready || phy_wr_valid))
      fail("sch_ready or phy_wr_valid high during core reset");
  end

  always @(posedge clk_reg) begin
    reg_reset_edges = rst_reg_n ? 0 : reg_reset_edges + (reg_reset_edges < 2);
    if (reg_reset_edges == 2 && (reg_ack || reg_ent_req))
      fail("reg_ack or reg_ent_req high during register reset");
  end

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1;
    release_cycle = cycle;
    pulls_at_release = entropy_delivered.size();
  endtask

  // Ready must come back 260 to 272 cycles after release, then two pulls
  task automatic wait_core_ready(bit need_keys = 1);
    int first;
    while (!sch_ready) begin
      @(posedge clk);
      if (cycle - release_cycle > 400)
        fail("sch_ready not back 400 cycles after rst_n release");
    end
    ready_cycle = cycle;
    if (ready_cycle - release_cycle < 260 || ready_cycle - release_cycle > 273)
      fail($sformatf("sch_ready rose %0d cycles after rst_n release, outside 260 to 272",
                     ready_cycle - release_cycle));
    core_in_reset = 0;
    if (need_keys) begin
      // a pull cut by the core reset completes and is discarded
      first = entropy_delivered.size();
      while (entropy_delivered.size() < first + 2) begin
        @(posedge clk);
        if (cycle - ready_cycle > 2000)
          fail("two entropy pulls not done 2000 cycles after the clear walk");
      end
      repeat (40) @(posedge clk);
      tracker_model.key = entropy_delivered[first];
      tracker_model.epoch = 0;
    end
  endtask

  task automatic power_up(bit need_keys = 1);
    rst_n = 0;
    rst_reg_n = 0;
    repeat (10) @(posedge clk_reg);
    #1.1;
    rst_reg_n = 1;
    repeat (4) @(posedge clk_reg);
    core_reset_release();
    wait_core_ready(need_keys);
  endtask

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  longint watchdog = 200000;

  always @(posedge clk)
    if (cycle > watchdog)
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog));

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_quiet(int limit = 100000);
    longint start;
    start = cycle;
    while (intents.size() > 0 || accepted_queue.size() > 0 || sch_valid) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("scheduler still busy after %0d cycles (%0d intents, %0d unforwarded)", limit,
                       intents.size(), accepted_queue.size()));
    end
    cycles(4);
  endtask

  task automatic wait_copies(longint count, int limit = 60000);
    longint start;
    start = cycle;
    while (swaps_seen < count) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("only %0d of %0d copies finished within %0d cycles", swaps_seen, count, limit));
    end
    cycles(cfg_wr_lat + 8);
  endtask

  task automatic wait_engine_idle(int limit = 60000);
    bit busy;
    longint start;
    start = cycle;
    busy = 1;
    while (busy) begin
      status_bit(ST_BUSY, busy);
      if (cycle - start > limit)
        fail("STATUS.busy stays high");
    end
  endtask

  // Rows of the given tracker set under a key, found through the inverse hash
  function automatic void tracker_set_rows(int set, logic [63:0] key, int count, int first_tag,
                                           ref logic [21:0] rows [$]);
    logic [21:0] x;
    for (int tag = first_tag; tag < 4096 && rows.size() < count; tag++) begin
      x = hash_inv({12'(tag), 10'(set)}, key);
      rows.push_back(x);
    end
  endfunction

  function automatic int ceil4(int value);
    return (value + 3) / 4;
  endfunction

  task automatic hammer(logic [4:0] bank, logic [16:0] row, int times);
    for (int i = 0; i < times; i++)
      push_intent(I_ACT, bank, row);
    push_intent(I_PRE, bank);
  endtask

  // Settings that a run may change, restored before the next run of a list
  task automatic bench_defaults();
    sched_mode = MODE_DIRECTED;
    random_banks = 32'hFFFF_FFFF;
    random_write_pct = 30;
    random_row_base = 16;
    random_rows = 8;
    random_max_cas = 3;
    random_density = 100;
    sched_pause = 0;
    sched_untimed = 0;
    sched_prea_after_reset = 1;
    stream_rows.delete();
    reg_bounds = 1;
    reg_bound_slack = 0;
    entropy_values.delete();
    entropy_delay = 2;
    cfg_wr_lat = 17;
    cfg_hazard_cycles = 24;
    cfg_threshold = 512;
    for (int b = 0; b < 32; b++)
      hot_rows[b].delete();
  endtask

  task automatic end_run(string name);
    int rows;
    longint start;
    sched_mode = MODE_DIRECTED;
    wait_quiet();
    if (!core_in_reset) begin
      // copies in flight finish before the rows are compared; a segment
      // starts only in a closed bank, so the scheduler closes every bank
      reg_write(8'h01, 0);
      push_intent(I_PREA);
      wait_quiet();
      wait_engine_idle();
      start = cycle;
      while (copy_running) begin
        @(posedge clk);
        if (cycle - start > 20000)
          fail("copy still running at the end of the run");
      end
    end
    cycles(200);
    rows = core_in_reset ? 0 : check_all_rows($sformatf("end of %s", name));
    $display("run %s: %0d cycles, %0d requests, %0d copies, %0d rows checked, latency %0d..%0d",
             name, cycle, sched_sent, swaps_seen, rows, latency_min, latency_max);
  endtask

  `include "sparrow_rrs_tb_runs.svh"
  `include "rrs_tb_runs_banks.svh"
  `include "rrs_tb_runs_engine.svh"
  `include "rrs_tb_runs_rate.svh"

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  // A list such as +test=swap,claim_queue_slot runs its parts in turn, each
  // from its own power-up
  task automatic run_one(string name);
    $display("run %s, clk %0.3f ns", name, clk_period_ns);
    bench_defaults();
    case (name)
      "workload":              run_workload();
      "latency":               run_latency();
      "swap":                  run_swap();
      "capacity":              run_capacity();
      "epoch":                 run_epoch();
      "regs":                  run_regs();
      "mbist":                 run_mbist();
      "reset_core":            run_reset_core();
      "reset_reg":             run_reset_reg();
      "resets_min":            run_resets_min();
      "timing":                run_timing();
      "stall":                 run_stall();
      "tracker_dropped_act":   run_tracker_dropped_act();
      "reg_w1c_repeat":        run_reg_w1c_repeat();
      "slot1_earliest_issue":  run_slot1_earliest_issue();
      "walker_moved_resident": run_walker_moved_resident();
      "claim_queue_slot":      run_claim_queue_slot();
      "pre_closed_bank":       run_pre_closed_bank();
      "closed_bank_row":       run_closed_bank_row();
      "reserved_code_hold":    run_reserved_code_hold();
      "epoch_refs_zero":       run_epoch_refs_zero();
      "wr_lat_high":           run_wr_lat_high();
      "walker_urgent_first":   run_walker_urgent_first();
      "mbist_pin_reset":       run_mbist_pin_reset();
      "full_rate_depth":       run_full_rate_depth();
      "ref_spacing":           run_ref_spacing();
      default: fail($sformatf("unknown run %s", name));
    endcase
    end_run(name);
  endtask

  initial begin
    string list;
    int    from;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        run_one(list.substr(from, i - 1));
        from = i + 1;
      end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
