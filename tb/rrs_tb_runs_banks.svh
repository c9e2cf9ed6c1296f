// =============================================================================
// rrs_tb_runs_banks.svh  Runs on closed banks and reserved codes
// =============================================================================

// -----------------------------------------------------------------------------
// Slot-0 record of the runs below
// -----------------------------------------------------------------------------

// A request is recorded with the edge that accepts it and with the row that
// slot 0 must carry for it. Its slot-0 edge is the edge that drives
// phy_cmd0_valid, one before the edge that samples it, so a request that
// waits nowhere is shown 5 edges after the edge that accepts it.
bit          banks_recording = 0;
logic [79:0] banks_request [$];
longint      banks_accepted [$];
logic [16:0] banks_row_due [$];
longint      banks_shown [$];
logic [79:0] banks_forwarded [$];
logic [16:0] banks_table_row [32] = '{default: '0};

always @(posedge clk) begin
  logic [79:0] req;
  logic [16:0] row;
  if (sch_valid && sch_ready) begin
    req = sch_req;
    case (req_cmd(req))
      CMD_ACT: begin
        row = physical_row(req_bank(req), req_row(req));
        banks_table_row[req_bank(req)] = row;
      end
      CMD_RD, CMD_WR, CMD_PRE: row = banks_table_row[req_bank(req)];
      default: row = req_row(req);
    endcase
    if (banks_recording) begin
      banks_request.push_back(req);
      banks_accepted.push_back(cycle);
      banks_row_due.push_back(row);
    end
  end
  if (banks_recording && phy_cmd0_valid) begin
    banks_shown.push_back(cycle - 1);
    banks_forwarded.push_back(phy_cmd0);
  end
end

// A bank that has seen no ACT since reset reports row 0
always @(negedge rst_n)
  for (int b = 0; b < 32; b++)
    banks_table_row[b] = '0;

// Started only while nothing is outstanding, so that the n-th request
// recorded is the n-th command shown
task automatic banks_record_start();
  banks_request.delete();
  banks_accepted.delete();
  banks_row_due.delete();
  banks_shown.delete();
  banks_forwarded.delete();
  banks_recording = 1;
endtask

task automatic banks_accept_edge(int index, output longint at);
  longint start;
  start = cycle;
  while (banks_accepted.size() <= index) begin
    @(posedge clk);
    if (cycle - start > 2000)
      fail($sformatf("request %0d of the run not accepted within 2000 cycles, sch_ready %0d", index, sch_ready));
  end
  at = banks_accepted[index];
endtask

task automatic banks_wait_shown(int index, int limit, string what, output longint at);
  longint start;
  start = cycle;
  while (banks_shown.size() <= index) begin
    @(posedge clk);
    if (cycle - start > limit)
      fail($sformatf("%s, accepted at edge %0d, not shown on phy_cmd0 within %0d cycles", what,
                     banks_accepted[index], limit));
  end
  at = banks_shown[index];
endtask

// The recorded request must leave on slot 0 at edge due, unchanged but for
// the row that the engine puts in
task automatic banks_expect(int index, longint due, string what);
  logic [79:0] req;
  logic [79:0] out;
  longint      start;
  start = cycle;
  while (banks_shown.size() <= index) begin
    @(posedge clk);
    if (cycle > due + 1000 && cycle - start > 1000)
      fail($sformatf("%s, accepted at edge %0d, not shown on phy_cmd0 within 1000 cycles of edge %0d where it was due",
                     what, banks_accepted[index], due));
  end
  req = banks_request[index];
  out = banks_forwarded[index];
  if (banks_shown[index] != due)
    fail($sformatf("%s, accepted at edge %0d, shown on phy_cmd0 at edge %0d, %0d cycles later, expected at edge %0d",
                   what, banks_accepted[index], banks_shown[index], banks_shown[index] - banks_accepted[index], due));
  if (req_cmd(out) != req_cmd(req) || req_bank(out) != req_bank(req) || req_col(out) != req_col(req)
      || req_pass(out) != req_pass(req))
    fail($sformatf("%s: phy_cmd0 carries %h, the request was %h", what, out, req));
  if (req_row(out) !== banks_row_due[index])
    fail($sformatf("%s shown with row 0x%05h, expected 0x%05h", what, req_row(out), banks_row_due[index]));
endtask

function automatic string banks_name(int index);
  logic [79:0] req;
  req = banks_request[index];
  return $sformatf("%s to bank %0d", cmd_name(req_cmd(req)), req_bank(req));
endfunction

// Every request from first to last leaves at the minimum latency
task automatic banks_expect_prompt(int first, int last, string phase);
  longint at;
  for (int k = first; k <= last; k++) begin
    banks_accept_edge(k, at);
    banks_expect(k, at + 5, $sformatf("%s: %s", phase, banks_name(k)));
  end
endtask

// Requests first to last accepted at consecutive edges, so sch_ready stayed high
task automatic banks_expect_full_rate(int first, int last, string phase);
  longint at;
  banks_accept_edge(last, at);
  for (int k = first + 1; k <= last; k++)
    if (banks_accepted[k] != banks_accepted[k - 1] + 1)
      fail($sformatf("%s: %s accepted at edge %0d, %0d cycles after the one before, not at full rate", phase,
                     banks_name(k), banks_accepted[k], banks_accepted[k] - banks_accepted[k - 1]));
endtask

function automatic longint banks_later(longint a, longint b);
  return a > b ? a : b;
endfunction

// -----------------------------------------------------------------------------
// pre_closed_bank
// -----------------------------------------------------------------------------

// A PRE to a closed bank is legal and changes nothing (Interface
// Specification, section 7.2). It leaves at the minimum latency with the row
// of the bank's last ACT, and it restarts t_rp for the bank's next ACT and
// for a REF. Requests behind it follow it.
task automatic run_pre_closed_bank();
  timing_t     t;
  logic [4:0]  bank;
  logic [16:0] row_first;
  logic [16:0] row_second;
  longint      at [6];
  longint      shown [6];
  int          base;

  watchdog = cycle + 20000;
  power_up();
  t = cfg_timing;
  bank = 5'd22;
  row_first = 17'h1_6c75;
  row_second = 17'h0_9c1e;
  wait_quiet();
  banks_record_start();

  // ACT at edge t, PRE at t+60 and a PRE to the closed bank at t+120; the
  // ACT, PRE and REF behind it are offered at once for the engine to time
  sched_untimed = 1;
  push_intent(I_ACT, bank, row_first);
  push_intent(I_IDLE, 0, 0, 0, 59);
  push_intent(I_PRE, bank);
  push_intent(I_IDLE, 0, 0, 0, 59);
  push_intent(I_RAW, bank, 17'h0_5a5a, CMD_PRE);
  push_intent(I_ACT, bank, row_second);
  push_intent(I_PRE, bank);
  push_intent(I_REF);

  banks_accept_edge(0, at[0]);
  banks_expect(0, at[0] + 5, "ACT to bank 22");
  banks_accept_edge(1, at[1]);
  banks_accept_edge(2, at[2]);
  if (at[1] != at[0] + 60 || at[2] != at[0] + 120)
    fail($sformatf("PREs accepted %0d and %0d cycles after the ACT, the run needs 60 and 120", at[1] - at[0],
                   at[2] - at[0]));
  banks_expect(1, at[1] + 5, "PRE to open bank 22");
  banks_expect(2, at[2] + 5, "PRE to closed bank 22");

  for (int k = 3; k < 6; k++)
    banks_accept_edge(k, at[k]);
  for (int k = 0; k < 3; k++)
    shown[k] = banks_shown[k];
  banks_expect(3, banks_later(at[3] + 5, shown[2] + ceil4(t.t_rp)), "ACT to bank 22, t_rp after the PRE to the closed bank");
  shown[3] = banks_shown[3];
  banks_expect(4, banks_later(at[4] + 5, shown[3] + ceil4(t.t_ras)), "PRE to bank 22, t_ras after its ACT");
  shown[4] = banks_shown[4];
  banks_expect(5, banks_later(at[5] + 5, shown[4] + ceil4(t.t_rp)), "REF, t_rp after the PRE");
  wait_quiet();
  sched_untimed = 0;
  $display("pre_closed_bank: PRE to closed bank 22 accepted at edge %0d, shown at %0d, ACT behind it at %0d",
           at[2], shown[2], shown[3]);

  // The scheduler placed the delayed commands at their acceptance, so its
  // own timing is off until t_rfc after the REF has passed
  cycles(ceil4(t.t_rfc));

  // a bank that has seen no ACT since reset, then two PREs in a row to it
  base = banks_request.size();
  push_intent(I_RAW, 9, 17'h1_2345, CMD_PRE);
  push_intent(I_ACT, 9, 17'h0_0777);
  push_intent(I_PRE, 9);
  push_intent(I_RAW, 9, 0, CMD_PRE);
  push_intent(I_RAW, 9, 0, CMD_PRE);
  push_intent(I_ACT, 9, 17'h0_0778);
  push_intent(I_PRE, 9);
  push_intent(I_REF);
  banks_expect_prompt(base, base + 7, "bank 9");
  banks_expect_full_rate(base + 2, base + 4, "bank 9");
  wait_quiet();

  // every bank closed, one PRE each at full rate, then a REF
  base = banks_request.size();
  for (int b = 0; b < 32; b++)
    push_intent(I_RAW, b, 17'h1_ffff ^ 17'(b), CMD_PRE);
  push_intent(I_REF);
  banks_expect_prompt(base, base + 32, "closed banks");
  banks_expect_full_rate(base, base + 31, "closed banks");
  wait_quiet();
  banks_recording = 0;
endtask

// -----------------------------------------------------------------------------
// closed_bank_row
// -----------------------------------------------------------------------------

// A bank that has seen no ACT since reset reports row 0 (Interface
// Specification, section 4), both after power-up and after a core reset of
// the minimum length that follows an ACT to every bank. A PRE to a closed
// bank is the only command that shows that row.
task automatic run_closed_bank_row();
  logic [16:0] rows [32];
  logic [4:0]  later_banks [3];
  int          base;

  watchdog = cycle + 30000;
  power_up();
  wait_quiet();
  banks_record_start();

  // every bank after power-up
  for (int b = 0; b < 32; b++)
    push_intent(I_RAW, b, 17'h1_ffff ^ 17'(b), CMD_PRE);
  banks_expect_prompt(0, 31, "after power-up");

  // an ACT to every bank, its PRE, then a PRE to the closed bank
  base = banks_request.size();
  for (int b = 0; b < 32; b++) begin
    rows[b] = 17'h1_0000 | 17'(b * 2671 + 1);
    push_intent(I_ACT, b, rows[b]);
  end
  for (int b = 0; b < 32; b++)
    push_intent(I_PRE, b);
  for (int b = 0; b < 32; b++)
    push_intent(I_RAW, b, 0, CMD_PRE);
  banks_expect_prompt(base, base + 95, "before the core reset");
  for (int b = 0; b < 32; b++)
    if (banks_row_due[base + 64 + b] != rows[b])
      fail($sformatf("bench: bank %0d expected with row 0x%05h, not its ACT's row", b, banks_row_due[base + 64 + b]));
  wait_quiet();

  // core reset of the minimum length, with PREs to every bank offered from
  // the first cycle after it, behind the scheduler's PREA
  banks_recording = 0;
  core_reset_assert();
  repeat (16) @(posedge clk);
  #(clk_period_ns * 0.35);
  rst_n = 1;
  release_cycle = cycle;
  banks_record_start();
  for (int b = 0; b < 32; b++)
    push_intent(I_RAW, b, rows[b], CMD_PRE);
  wait_core_ready();
  banks_expect_prompt(0, 32, "after the core reset");
  banks_expect_full_rate(0, 32, "after the core reset");
  for (int b = 0; b < 32; b++)
    if (banks_row_due[1 + b] != 0)
      fail("bench: a bank after the core reset is not expected with row 0");
  wait_quiet();

  // the table still takes new rows after the reset
  later_banks = '{5'd0, 5'd13, 5'd31};
  base = banks_request.size();
  foreach (later_banks[i]) begin
    push_intent(I_ACT, later_banks[i], 17'h0_4242 + 17'(i));
    push_intent(I_PRE, later_banks[i]);
    push_intent(I_RAW, later_banks[i], 0, CMD_PRE);
  end
  banks_expect_prompt(base, base + 8, "after the core reset, new rows");
  wait_quiet();
  banks_recording = 0;
endtask

// -----------------------------------------------------------------------------
// reserved_code_hold
// -----------------------------------------------------------------------------

// Reserved codes belong to no bank (Interface Specification, section 4), and
// hold (a) of section 5.4 stops only requests to a running segment's bank.
// Every reserved code, with the bank fields of the swap's bank, is offered in
// each segment of a swap and must leave at the minimum latency, while an ACT
// and a PRE to that bank wait for the segment's PRE on slot 1.
task automatic run_reserved_code_hold();
  logic [3:0]  codes [10];
  logic [4:0]  bank;
  logic [16:0] row_a;
  longint      copies;
  longint      start;
  longint      at;
  longint      shown;
  longint      engine_pre;
  int          base;
  int          control;

  watchdog = cycle + 30000;
  power_up();
  // HAZARD_CYCLES covers the bench's engine read return of 13 cycles plus 2
  cfg_hazard_cycles = 16;
  cfg_wr_lat = 4;
  program_engine(timing_fast(), 4, 1);
  codes = '{4'd8, 4'd0, 4'd7, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
  bank = 5'd19;
  row_a = 17'h0_2345;
  wait_quiet();
  banks_record_start();

  copies = swaps_seen;
  hammer(bank, row_a, cfg_threshold);
  wait_quiet();
  if (predicted_pushes.size() != 1)
    fail("tracker model predicts no swap of bank 19");

  for (int s = 0; s < 6; s++) begin
    // segment s in its CAS phase with nothing outstanding
    start = cycle;
    while (!(copy_running && segment_open && segment_index == s && u_monitor.rd_count + u_monitor.wr_count >= 4)) begin
      @(posedge clk);
      if (cycle - start > 3000)
        fail($sformatf("segment %0d of bank 19 not in its CAS phase within 3000 cycles", s + 1));
    end
    if (swap_bank != bank || swap_row_a != row_a)
      fail($sformatf("copy of bank %0d row 0x%05h, expected bank 19 row 0x%05h", swap_bank, swap_row_a, row_a));
    if (accepted_queue.size() != 0 || intents.size() != 0)
      fail("a request is outstanding at the start of a segment");

    base = banks_request.size();
    foreach (codes[i])
      push_intent(I_RAW, bank, 17'h1_5555 ^ 17'(s), codes[i]);
    banks_expect_prompt(base, base + 9, $sformatf("segment %0d of bank 19 running", s + 1));
    banks_expect_full_rate(base, base + 9, $sformatf("segment %0d of bank 19 running", s + 1));
    if (!(copy_running && segment_open && segment_index == s))
      fail($sformatf("segment %0d ended before the reserved commands were shown, so they met no hold", s + 1));

    // an ACT and, in segment 4, a PRE to the closed bank wait for the PRE
    if (s == 0 || s == 3) begin
      control = banks_request.size();
      if (s == 0) begin
        push_intent(I_ACT, bank, row_a ^ 17'h0_1000);
        push_intent(I_PRE, bank);
      end else
        push_intent(I_RAW, bank, 0, CMD_PRE);
      banks_accept_edge(control, at);
      banks_wait_shown(control, 3000, $sformatf("%s during segment %0d", banks_name(control), s + 1), shown);
      engine_pre = segment_pre_cycle[s] - 1;
      if ((segment_index == s && segment_open) || shown <= engine_pre)
        fail($sformatf("%s accepted at edge %0d shown at edge %0d, before the PRE of segment %0d on slot 1",
                       banks_name(control), at, shown, s + 1));
      if (shown == at + 5)
        fail($sformatf("%s during segment %0d was not held", banks_name(control), s + 1));
      $display("reserved_code_hold: segment %0d PRE on slot 1 at edge %0d, %s accepted at %0d shown at %0d",
               s + 1, engine_pre, banks_name(control), at, shown);
      wait_quiet();
    end
  end
  wait_copies(copies + 1, 5000);
  wait_quiet();
  banks_recording = 0;
endtask
