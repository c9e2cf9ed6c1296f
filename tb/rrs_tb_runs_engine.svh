// =============================================================================
// rrs_tb_runs_engine.svh  Runs on epoch, write latency, walker and MBIST pin
// =============================================================================

task automatic await_epoch_count(longint count, int limit, string what);
  logic [31:0] got;
  longint      start;
  start = cycle;
  do begin
    reg_read(A_EPOCHS, got);
    if (got > count)
      fail($sformatf("%s: EPOCHS reads %0d, expected %0d", what, got, count));
    if (cycle - start > limit)
      fail($sformatf("%s: EPOCHS still reads %0d %0d cycles later, expected %0d", what, got, limit, count));
  end while (got != count);
endtask

task automatic await_status_low(int bit_index, int limit, string what);
  bit     value;
  longint start;
  start = cycle;
  do begin
    status_bit(bit_index, value);
    if (cycle - start > limit)
      fail($sformatf("%s: STATUS bit %0d still high %0d cycles later", what, bit_index, limit));
  end while (value);
endtask

// -----------------------------------------------------------------------------
// epoch_refs_zero: EPOCH_REFS 0 acts as 1, so each flip needs a forwarded REF
// -----------------------------------------------------------------------------

task automatic run_epoch_refs_zero();
  logic [21:0] pair;
  logic [21:0] sleeper;
  logic [63:0] held;
  logic [31:0] got;
  longint      copies;
  longint      start;
  int          pulls;

  watchdog = cycle + 60000;
  power_up();
  program_engine(timing_fast(), 3, 1);
  reg_write(A_UNSWAP_MARGIN, 0);

  // one pair, and a row one ACT short of the threshold
  pair = {5'd5, 17'h0_3A51};
  sleeper = {5'd12, 17'h0_0E27};
  copies = swaps_seen;
  hammer(pair[21:17], pair[16:0], cfg_threshold);
  wait_quiet();
  wait_copies(copies + 1);
  wait_engine_idle();
  hammer(sleeper[21:17], sleeper[16:0], cfg_threshold - 1);
  wait_quiet();
  reg_expect(A_RIT_ENTRIES, 32'h3FFF, 2, "RIT entries after one swap");
  reg_expect(A_EPOCHS, '1, 0, "EPOCHS before EPOCH_REFS is written");

  // 20,000 cycles without a REF
  pulls = entropy_delivered.size();
  reg_write(A_EPOCH_REFS, 0);
  start = cycle;
  while (cycle - start < 20000) begin
    reg_read(A_EPOCHS, got);
    if (got != 0)
      fail($sformatf("EPOCHS reads %0d in cycle %0d, %0d cycles after EPOCH_REFS was written 0, with no REF forwarded",
                     got, cycle, cycle - start));
    if (entropy_delivered.size() != pulls)
      fail($sformatf("entropy pull %0d with EPOCH_REFS 0 and no REF forwarded", entropy_delivered.size()));
    if (swaps_seen != copies + 1 || copy_running)
      fail("a copy ran with EPOCH_REFS 0 and no REF forwarded");
  end
  reg_expect(A_UNSWAPS, '1, 0, "UNSWAPS after 20,000 cycles without a REF");
  reg_expect(A_RIT_ENTRIES, 32'h3FFF, 2, "RIT entries after 20,000 cycles without a REF");
  reg_expect(A_STATUS, 32'h302, 32'h000, "sweep, walker and busy after 20,000 cycles without a REF");

  // the sleeper kept its count, so one more ACT raises its swap
  if (!tracker_model.would_push(sleeper[21:17], sleeper[16:0]))
    fail("tracker model: the sleeper's last ACT raises no request");
  hammer(sleeper[21:17], sleeper[16:0], 1);
  wait_quiet();
  wait_copies(copies + 2);
  if (copies_seen[copies + 1] != sleeper)
    fail($sformatf("copy of bank %0d row 0x%05h, expected the sleeper, bank %0d row 0x%05h",
                   copies_seen[copies + 1][21:17], copies_seen[copies + 1][16:0], sleeper[21:17], sleeper[16:0]));
  wait_engine_idle();
  reg_expect(A_EPOCHS, '1, 0, "EPOCHS after the sleeper's swap");

  // one flip for each forwarded REF, each followed by one pull
  for (int n = 1; n <= 3; n++) begin
    held = entropy_delivered[entropy_delivered.size() - 1];
    push_intent(I_REF);
    wait_quiet();
    await_epoch_count(n, 3000, $sformatf("REF %0d with EPOCH_REFS 0", n));
    tracker_model.flip(held);
    await_status_low(ST_WALKER_BUSY, 10000, $sformatf("walker after REF %0d", n));
    wait_engine_idle();
    start = cycle;
    while (entropy_delivered.size() < pulls + n) begin
      @(posedge clk);
      if (cycle - start > 2000)
        fail($sformatf("no entropy pull after flip %0d", n));
    end

    // no further flip until the next REF
    start = cycle;
    while (cycle - start < 2000) begin
      reg_read(A_EPOCHS, got);
      if (got != n)
        fail($sformatf("EPOCHS reads %0d in cycle %0d, %0d cycles after the flip of REF %0d, with no REF since",
                       got, cycle, cycle - start, n));
    end
    if (entropy_delivered.size() != pulls + n)
      fail($sformatf("%0d entropy pulls after %0d flips, expected one for each", entropy_delivered.size() - pulls, n));
  end
  reg_expect(A_UNSWAPS, '1, 2, "UNSWAPS after the first flip's walk");
  reg_expect(A_RIT_ENTRIES, 32'h3FFF, 0, "RIT entries after the first flip's walk");
  $display("epoch_refs_zero: no flip in 20,000 cycles without a REF, then one flip for each of 3 REFs");
endtask

// -----------------------------------------------------------------------------
// wr_lat_high: engine write beats wr_lat cycles after the WR, over 4 to 255
// -----------------------------------------------------------------------------

// Every engine WR is expected to drive beat 0 exactly WR_LAT cycles after the
// WR is shown and beat 1 in the cycle after, each with the data that the
// bench holds for the pair's other row. The ports are sampled at the falling
// edge, so a misplaced beat is reported here before the DRAM model sees it.
bit          wr_lat_watch = 0;
longint      wr_lat_issue [$];
longint      wr_lat_due [$];
beat_t       wr_lat_data [$];
logic [21:0] wr_lat_beat [$];
longint      wr_lat_beats = 0;

always @(negedge clk) begin
  logic [4:0]  bank;
  logic [16:0] row;
  logic [16:0] other;
  int          beat;
  if (wr_lat_watch && rst_n) begin
    if (phy_cmd1_valid && phy_cmd1[3:0] == CMD_WR) begin
      bank = {phy_cmd1[6:4], phy_cmd1[8:7]};
      row = phy_cmd1[25:9];
      other = row == swap_row_a ? swap_row_p : swap_row_a;
      beat = 2 * int'(phy_cmd1[36:30]);
      for (int i = 0; i < 2; i++) begin
        wr_lat_issue.push_back(cycle);
        wr_lat_due.push_back(cycle + cfg_wr_lat + i);
        wr_lat_data.push_back(expected_beat(bank, logical_row(bank, other), beat + i));
        wr_lat_beat.push_back({bank, row});
      end
    end

    if (phy_wr_valid) begin
      if (wr_lat_due.size() == 0)
        fail($sformatf("phy_wr_valid in cycle %0d with no engine WR waiting for data (WR_LAT %0d)", cycle,
                       cfg_wr_lat));
      if (wr_lat_due[0] != cycle)
        fail($sformatf("phy_wr_valid in cycle %0d, %0d cycles after the engine WR of cycle %0d, but WR_LAT %0d puts that beat in cycle %0d",
                       cycle, cycle - wr_lat_issue[0], wr_lat_issue[0], cfg_wr_lat, wr_lat_due[0]));
      if (phy_wr_data !== wr_lat_data[0])
        fail($sformatf("write beat in cycle %0d to bank %0d row 0x%05h carries %h, expected %h", cycle,
                       wr_lat_beat[0][21:17], wr_lat_beat[0][16:0], phy_wr_data, wr_lat_data[0]));
      void'(wr_lat_issue.pop_front());
      void'(wr_lat_due.pop_front());
      void'(wr_lat_data.pop_front());
      void'(wr_lat_beat.pop_front());
      wr_lat_beats++;
    end else if (wr_lat_due.size() > 0 && wr_lat_due[0] <= cycle)
      fail($sformatf("phy_wr_valid low in cycle %0d, where WR_LAT %0d puts a beat of the engine WR of cycle %0d",
                     cycle, cfg_wr_lat, wr_lat_issue[0]));
  end
end

task automatic run_wr_lat_high();
  int          latencies [5];
  timing_t     t;
  logic [4:0]  bank;
  logic [16:0] row;
  logic [16:0] partner;
  longint      copies;
  longint      beats;

  watchdog = cycle + 60000;
  latencies = '{100, 4, 63, 64, 255};
  power_up();
  t = timing_fast();
  t.t_wrp = 255;
  program_engine(t, 3, 1);
  wr_lat_watch = 1;

  foreach (latencies[i]) begin
    // WR_LAT is written only while the engine is idle
    reg_write(A_CTRL, 0);
    wait_engine_idle();
    cfg_wr_lat = latencies[i];
    reg_write(A_WR_LAT, cfg_wr_lat);
    reg_expect(A_WR_LAT, '1, cfg_wr_lat, "WR_LAT");
    reg_write(A_CTRL, 1);

    // known data in both halves of the aggressor, then the threshold
    bank = 5'(3 + 7 * i);
    row = 17'h0_2000 + 17'(i * 17'h0_0111);
    copies = swaps_seen;
    beats = wr_lat_beats;
    push_intent(I_WR, bank, row, 0, 6);
    push_intent(I_WR, bank, row, 1040, 6);
    push_intent(I_PRE, bank);
    hammer(bank, row, cfg_threshold - 1);
    wait_quiet();
    wait_copies(copies + 1);
    wait_engine_idle();
    if (copies_seen[copies] != {bank, row})
      fail($sformatf("WR_LAT %0d: copy of bank %0d row 0x%05h, expected bank %0d row 0x%05h", cfg_wr_lat,
                     copies_seen[copies][21:17], copies_seen[copies][16:0], bank, row));
    if (wr_lat_beats - beats != 512)
      fail($sformatf("WR_LAT %0d: %0d write beats in one swap, expected 512", cfg_wr_lat, wr_lat_beats - beats));

    // each row's data now in the other physical row, as the DRAM model holds it
    partner = partners_seen[copies];
    for (int beat = 0; beat < 256; beat++) begin
      if (dram_beat(bank, partner, beat) !== expected_beat(bank, row, beat))
        fail($sformatf("WR_LAT %0d: partner row 0x%05h of bank %0d beat %0d holds %h, expected aggressor data %h",
                       cfg_wr_lat, partner, bank, beat, dram_beat(bank, partner, beat),
                       expected_beat(bank, row, beat)));
      if (dram_beat(bank, row, beat) !== expected_beat(bank, partner, beat))
        fail($sformatf("WR_LAT %0d: aggressor row 0x%05h of bank %0d beat %0d holds %h, expected partner data %h",
                       cfg_wr_lat, row, bank, beat, dram_beat(bank, row, beat), expected_beat(bank, partner, beat)));
    end

    // the moved data read back through the remap
    push_intent(I_RD, bank, row, 0, 6);
    push_intent(I_RD, bank, row, 1040, 6);
    push_intent(I_PRE, bank);
    wait_quiet();
    $display("wr_lat_high: WR_LAT %0d, 512 write beats on time, bank %0d row 0x%05h moved to 0x%05h", cfg_wr_lat,
             bank, row, partner);
  end

  reg_write(A_CTRL, 0);
  wait_engine_idle();
  cycles(cfg_wr_lat + 8);
  if (wr_lat_due.size() != 0)
    fail($sformatf("%0d write beats never came", wr_lat_due.size()));
  wr_lat_watch = 0;
endtask

// -----------------------------------------------------------------------------
// walker_urgent_first: an urgent walker goes ahead of new swaps while it scans
// -----------------------------------------------------------------------------

// While the walker is urgent and previous-epoch pairs remain, a segment 1
// ACT on slot 1 must belong to the unswap of one of those pairs.
bit          walker_first_watch = 0;
logic [21:0] walker_first_rows [$];
logic [21:0] walker_first_partners [$];

always @(negedge clk) begin
  logic [4:0]  bank;
  logic [16:0] row;
  bit          unswap;
  if (walker_first_watch && rst_n && phy_cmd1_valid && phy_cmd1[3:0] == CMD_ACT && !copy_running) begin
    bank = {phy_cmd1[6:4], phy_cmd1[8:7]};
    row = phy_cmd1[25:9];
    unswap = 0;
    foreach (walker_first_rows[i])
      if ({bank, row} == walker_first_rows[i] || {bank, row} == walker_first_partners[i])
        unswap = 1;
    if (!unswap)
      foreach (walker_first_rows[i])
        if (location.exists(walker_first_rows[i]))
          fail($sformatf("segment 1 of a new swap (bank %0d row 0x%05h) starts in cycle %0d while the previous-epoch pair of bank %0d, rows 0x%05h and 0x%05h, is still remapped (last segment 6 PRE in cycle %0d)",
                         bank, row, cycle, walker_first_rows[i][21:17], walker_first_rows[i][16:0],
                         walker_first_partners[i][16:0], segment_pre_cycle[5]));
  end
end

task automatic run_walker_urgent_first();
  logic [21:0] pairs [2];
  logic [21:0] waiting [4];
  logic [21:0] copied;
  logic [63:0] held;
  longint      copies;
  int          pushes;
  bit          busy;
  bit          found;

  watchdog = cycle + 60000;
  power_up();
  program_engine(timing_fast(), 3, 1);
  reg_write(A_EPOCH_REFS, 5);
  reg_write(A_UNSWAP_MARGIN, 2000);

  // epoch 1: two pairs
  pairs = '{{5'd25, 17'h1_E3C0}, {5'd8, 17'h0_4B21}};
  copies = swaps_seen;
  foreach (pairs[i])
    hammer(pairs[i][21:17], pairs[i][16:0], cfg_threshold);
  wait_quiet();
  wait_copies(copies + 2);
  wait_engine_idle();
  walker_first_rows.delete();
  walker_first_partners.delete();
  for (int i = 0; i < 2; i++) begin
    copied = copies_seen[copies + i];
    walker_first_rows.push_back(copied);
    walker_first_partners.push_back({copied[21:17], partners_seen[copies + i]});
  end
  reg_expect(A_RIT_ENTRIES, 32'h3FFF, 4, "RIT entries after two swaps");

  // flip with the engine stopped, so both pairs wait for the walker
  reg_write(A_CTRL, 0);
  held = entropy_delivered[entropy_delivered.size() - 1];
  refs(5);
  await_epoch_count(1, 3000, "flip after 5 REFs");
  tracker_model.flip(held);
  await_status_low(ST_SWEEP_BUSY, 5000, "sweep after the flip");
  status_bit(ST_WALKER_BUSY, busy);
  if (!busy)
    fail("walker not busy with two previous-epoch pairs");

  // four swap requests wait in the queue
  waiting = '{{5'd2, 17'h0_1E3C}, {5'd13, 17'h0_5D07}, {5'd19, 17'h1_0A92}, {5'd30, 17'h0_7781}};
  pushes = predicted_pushes.size();
  foreach (waiting[i])
    hammer(waiting[i][21:17], waiting[i][16:0], cfg_threshold);
  wait_quiet();
  if (predicted_pushes.size() != pushes + 4)
    fail($sformatf("tracker model: %0d swap requests from four rows at the threshold", predicted_pushes.size() - pushes));

  // both unswaps, then the four swaps in queue order
  copies = swaps_seen;
  walker_first_watch = 1;
  reg_write(A_CTRL, 1);
  wait_copies(copies + 6, 30000);
  wait_engine_idle();
  walker_first_watch = 0;
  for (int i = 0; i < 2; i++) begin
    copied = copies_seen[copies + i];
    found = 0;
    foreach (walker_first_rows[j])
      if (copied == walker_first_rows[j] || copied == walker_first_partners[j])
        found = 1;
    if (!found)
      fail($sformatf("copy %0d after the flip is of bank %0d row 0x%05h, not an unswap", i + 1, copied[21:17],
                     copied[16:0]));
  end
  foreach (waiting[i])
    if (copies_seen[copies + 2 + i] != waiting[i])
      fail($sformatf("swap %0d after the walk is of bank %0d row 0x%05h, expected bank %0d row 0x%05h", i + 1,
                     copies_seen[copies + 2 + i][21:17], copies_seen[copies + 2 + i][16:0], waiting[i][21:17],
                     waiting[i][16:0]));
  foreach (walker_first_rows[i])
    if (location.exists(walker_first_rows[i]))
      fail("a previous-epoch pair still remapped after the walk");
  reg_expect(A_UNSWAPS, '1, 2, "UNSWAPS after the walk");
  reg_expect(A_SWAPS, '1, 6, "SWAPS after the walk and the waiting swaps");
  $display("walker_urgent_first: both previous-epoch pairs restored before the four waiting swaps, cycle %0d", cycle);
endtask

// -----------------------------------------------------------------------------
// mbist_pin_reset: test_mbist held high through a core reset is no start
// -----------------------------------------------------------------------------

task automatic run_mbist_pin_reset();
  longint start;

  watchdog = cycle + 30000;
  power_up();
  push_intent(I_WR, 4, 17'h0_0123, 0, 4);
  push_intent(I_RD, 4, 17'h0_0123, 0, 4);
  push_intent(I_PRE, 4);
  wait_quiet();

  // a start after the first request is rejected
  @(posedge clk);
  test_mbist <= 1;
  cycles(20);
  reg_expect(A_STATUS, 32'h3C, 32'h20, "STATUS after a pin start in mid-traffic");
  reg_write(A_STATUS, 32'h20);
  reg_expect(A_STATUS, 32'h3C, 32'h00, "STATUS after clearing mbist_rejected");

  // core reset of the minimum length with the pin still high, and no
  // request offered afterwards, so that a false edge could start a test
  sched_prea_after_reset = 0;
  core_reset_assert();
  cycles(16);
  core_reset_release();
  wait_core_ready();
  reg_expect(A_STATUS, 32'h7D, 32'h41, "STATUS after a core reset with test_mbist held high");
  start = cycle;
  while (cycle - start < 3000) begin
    @(posedge clk);
    if (!sch_ready || test_mbist_done)
      fail($sformatf("MBIST ran after a core reset with test_mbist held high (sch_ready %0b, test_mbist_done %0b)",
                     sch_ready, test_mbist_done));
  end
  reg_expect(A_STATUS, 32'h3D, 32'h01, "STATUS 3000 cycles after the release");

  // a real rising edge then starts a test
  @(posedge clk);
  test_mbist <= 0;
  cycles(8);
  mbist_started = cycle;
  pin_start();
  mbist_wait_done("rising edge after the core reset");
endtask
