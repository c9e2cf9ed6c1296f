// =============================================================================
// rrs_tb_runs_rate.svh  Runs on full rate depth and refresh spacing
// =============================================================================

// -----------------------------------------------------------------------------
// full_rate_depth
// -----------------------------------------------------------------------------

// HAZARD_DEPTH of the engine as this bench instantiates it
localparam int RATE_DEPTH  = 18;
localparam int RATE_WARM   = 2000;
localparam int RATE_BLOCK  = 1000;
localparam int RATE_BLOCKS = 20;

// Offers in each block of the measured window
bit     rate_watch = 0;
longint rate_start = 0;
int     rate_accepted [$];
int     rate_refused [$];
int     rate_empty [$];

always @(posedge clk) begin
  int block;
  if (rate_watch && cycle >= rate_start) begin
    block = int'((cycle - rate_start) / RATE_BLOCK);
    while (rate_accepted.size() <= block) begin
      rate_accepted.push_back(0);
      rate_refused.push_back(0);
      rate_empty.push_back(0);
    end
    if (sch_valid && sch_ready)
      rate_accepted[block]++;
    else if (sch_valid)
      rate_refused[block]++;
    else
      rate_empty[block]++;
  end
end

// Period p of the stream opens bank(p) and closes bank(p - 2), one request a
// cycle: a CAS to bank(p - 1), the ACT, a CAS to bank(p), the PRE. Under the
// fast timing each request is legal when it is accepted in the cycle after
// the one before (t_rcd 1 cycle, CAS to CAS 2 cycles, last WR to PRE 7
// cycles, ACT to ACT 4 cycles).
function automatic logic [4:0] rate_bank(int period);
  return 5'({3'(period), 2'(period >> 3)});
endfunction

function automatic logic [16:0] rate_row(int period);
  return 17'h0_0400 + 17'((period >> 5) % 16);
endfunction

task automatic rate_cas(int period);
  intent_kind_t kind;
  kind = $urandom % 2 ? I_WR : I_RD;
  push_intent(kind, rate_bank(period), rate_row(period), {7'($urandom), 4'd0});
endtask

task automatic rate_period(int period);
  if (period > 0)
    rate_cas(period - 1);
  else
    push_intent(I_IDLE, 0, 0, 0, 1);
  push_intent(I_ACT, rate_bank(period), rate_row(period));
  rate_cas(period);
  if (period > 1)
    push_intent(I_PRE, rate_bank(period - 2));
  else
    push_intent(I_IDLE, 0, 0, 0, 1);
endtask

// Full rate must hold with up to HAZARD_DEPTH requests outstanding (Interface
// Specification, sections 5.3 and 5.5). At one request a cycle with a RD or
// WR every 2 cycles, 4 + HAZARD_CYCLES / 2 requests are outstanding, so
// HAZARD_CYCLES 24, 26 and 28 give HAZARD_DEPTH - 2, - 1 and HAZARD_DEPTH.
// Every request is accepted in the cycle after the one before it from the
// end of the warm-up on, and every one leaves at the minimum latency, since
// no hold applies and each is legal when it reaches the issue stage.
task automatic run_full_rate_depth();
  int     settings [3];
  int     period;
  int     low;
  int     high;
  int     refused;
  int     empty;
  longint fastest;
  longint slowest;
  string  misses;
  string  figure;

  watchdog = cycle + 3 * (RATE_WARM + RATE_BLOCK * RATE_BLOCKS) + 20000;
  power_up();
  program_timing(timing_fast());
  misses = "";
  for (int i = 0; i < 3; i++)
    settings[i] = 2 * (RATE_DEPTH - 4) - 4 + 2 * i;

  foreach (settings[i]) begin
    // HAZARD_CYCLES is written only with nothing outstanding
    wait_quiet();
    cycles(cfg_hazard_cycles + 4);
    cfg_hazard_cycles = settings[i];
    if (cfg_hazard_cycles < READ_LATENCY + 3)
      fail($sformatf("bench: HAZARD_CYCLES %0d is below the read return of %0d cycles plus 2", cfg_hazard_cycles,
                     READ_LATENCY + 1));
    reg_write(A_HAZARD_CYCLES, cfg_hazard_cycles);
    reg_expect(A_HAZARD_CYCLES, '1, cfg_hazard_cycles, "HAZARD_CYCLES");

    // stream with the window after the warm-up
    rate_accepted.delete();
    rate_refused.delete();
    rate_empty.delete();
    rate_start = cycle + RATE_WARM;
    rate_watch = 1;
    period = 0;
    while (cycle < rate_start + RATE_BLOCK * RATE_BLOCKS) begin
      while (intents.size() < 16) begin
        rate_period(period);
        period++;
      end
      if (cycle == rate_start) begin
        latency_min = 1000000;
        latency_max = 0;
      end
      @(posedge clk);
    end
    rate_watch = 0;
    wait_quiet();
    fastest = latency_min;
    slowest = latency_max;
    push_intent(I_PREA);
    wait_quiet();

    // figures of the window
    low = RATE_BLOCK;
    high = 0;
    refused = 0;
    empty = 0;
    for (int k = 0; k < RATE_BLOCKS; k++) begin
      low = rate_accepted[k] < low ? rate_accepted[k] : low;
      high = rate_accepted[k] > high ? rate_accepted[k] : high;
      refused += rate_refused[k];
      empty += rate_empty[k];
    end
    if (empty > 0)
      fail($sformatf("bench: the stream left %0d cycles of the window without an offer", empty));
    figure = $sformatf("HAZARD_CYCLES %0d, %0d outstanding of HAZARD_DEPTH %0d: %0d to %0d accepted per %0d cycles, latency %0d..%0d",
                       cfg_hazard_cycles, 4 + cfg_hazard_cycles / 2, RATE_DEPTH, low, high, RATE_BLOCK, fastest,
                       slowest);
    $display("full_rate_depth: %s, %0d offers refused in %0d cycles", figure, refused, RATE_BLOCK * RATE_BLOCKS);
    if (low < RATE_BLOCK || slowest > 5)
      misses = {misses, misses == "" ? "" : "; ", figure};
  end

  if (misses != "")
    fail($sformatf("full rate lost: %s (expected %0d accepted, latency 5)", misses, RATE_BLOCK));
endtask

// -----------------------------------------------------------------------------
// ref_spacing
// -----------------------------------------------------------------------------

// After a REF only deselect may follow within t_rfc (Interface Specification,
// section 7.1). A PRE to a closed bank and a PREA are offered untimed at a
// given number of cycles behind a REF with every bank closed, and each must
// leave slot 0 at the first cycle that is t_rfc after the REF, or at the
// minimum latency when that is later.
task automatic ref_spacing_case(bit prea, int gap);
  timing_t t;
  string   what;
  longint  at_ref;
  longint  at_next;
  longint  shown_ref;
  longint  shown_next;
  longint  due;
  int      base;

  t = cfg_timing;
  wait_quiet();
  cycles(ceil4(t.t_rfc) + ceil4(t.t_rp));
  base = banks_request.size();
  sched_untimed = 1;
  push_intent(I_REF);
  if (gap > 1)
    push_intent(I_IDLE, 0, 0, 0, gap - 1);
  if (prea)
    push_intent(I_PREA);
  else
    push_intent(I_RAW, 27, 17'h1_3579, CMD_PRE);

  banks_accept_edge(base, at_ref);
  banks_accept_edge(base + 1, at_next);
  if (prea)
    what = "PREA";
  else
    what = "PRE to closed bank 27";
  what = $sformatf("%s accepted at edge t+%0d, REF at edge t, t_rfc %0d nCK", what, at_next - at_ref, t.t_rfc);
  if (at_next != at_ref + gap)
    fail($sformatf("bench: %s, the case needs t+%0d", what, gap));
  banks_expect(base, at_ref + 5, "REF with every bank closed");
  banks_wait_shown(base + 1, 2 * ceil4(t.t_rfc) + 100, what, shown_next);
  shown_ref = banks_shown[base];
  if (4 * (shown_next - shown_ref) < t.t_rfc)
    fail($sformatf("%s, left slot 0 %0d nCK after the REF", what, 4 * (shown_next - shown_ref)));
  due = banks_later(at_next + 5, shown_ref + ceil4(t.t_rfc));
  banks_expect(base + 1, due, what);
  wait_quiet();
  sched_untimed = 0;
  $display("ref_spacing: %s, left slot 0 %0d nCK after the REF", what, 4 * (shown_next - shown_ref));
endtask

task automatic run_ref_spacing();
  timing_t t;

  watchdog = cycle + 20000;
  power_up();
  wait_quiet();
  banks_record_start();

  // reset timing, t_rfc 1180 nCK
  ref_spacing_case(0, 93);
  ref_spacing_case(0, 1);
  ref_spacing_case(1, 1);
  ref_spacing_case(1, 278);

  // t_rfc 310 nCK
  t = timing_reset();
  t.t_rfc = 310;
  wait_quiet();
  program_timing(t);
  ref_spacing_case(1, 8);
  ref_spacing_case(0, 8);
  ref_spacing_case(0, 70);

  // fast timing, t_rfc 40 nCK, and a PRE that is already legal
  wait_quiet();
  program_timing(timing_fast());
  ref_spacing_case(0, 1);
  ref_spacing_case(1, 1);
  ref_spacing_case(1, 9);
  ref_spacing_case(0, 9);
  ref_spacing_case(0, 12);
  banks_recording = 0;
endtask
