// =============================================================================
// rrs_tb_pkg.sv  Shared testbench types, hashes and state
// =============================================================================

package rrs_tb_pkg;

  // ---------------------------------------------------------------------------
  // Command codes and request fields
  // ---------------------------------------------------------------------------

  localparam logic [3:0] CMD_ACT  = 4'd1;
  localparam logic [3:0] CMD_RD   = 4'd2;
  localparam logic [3:0] CMD_WR   = 4'd3;
  localparam logic [3:0] CMD_PRE  = 4'd4;
  localparam logic [3:0] CMD_PREA = 4'd5;
  localparam logic [3:0] CMD_REF  = 4'd6;

  localparam longint NEVER = -64'sd1000000000;

  typedef logic [319:0] beat_t;

  function automatic logic [79:0] make_req(logic [3:0] cmd, logic [4:0] bank, logic [16:0] row,
                                           logic [10:0] col, logic [42:0] pass);
    return {pass, col, row, bank[1:0], bank[4:2], cmd};
  endfunction

  function automatic logic [3:0]  req_cmd(logic [79:0] r);  return r[3:0];   endfunction
  function automatic logic [4:0]  req_bank(logic [79:0] r); return {r[6:4], r[8:7]}; endfunction
  function automatic logic [16:0] req_row(logic [79:0] r);  return r[25:9];  endfunction
  function automatic logic [10:0] req_col(logic [79:0] r);  return r[36:26]; endfunction
  function automatic logic [42:0] req_pass(logic [79:0] r); return r[79:37]; endfunction

  function automatic string cmd_name(logic [3:0] cmd);
    case (cmd)
      CMD_ACT:  return "ACT";
      CMD_RD:   return "RD";
      CMD_WR:   return "WR";
      CMD_PRE:  return "PRE";
      CMD_PREA: return "PREA";
      CMD_REF:  return "REF";
      default:  return $sformatf("CMD%0d", cmd);
    endcase
  endfunction

  function automatic int bank_group(logic [4:0] bank);
    return int'(bank[4:2]);
  endfunction

  // ---------------------------------------------------------------------------
  // Keyed hash, three Feistel rounds on 11-bit halves
  // ---------------------------------------------------------------------------

  localparam logic [63:0] RIT_KEY_A = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [63:0] RIT_KEY_B = 64'hC2B2_AE3D_27D4_EB4F;

  function automatic logic [10:0] rotl11(logic [10:0] v, int n);
    return (v << n) | (v >> (11 - n));
  endfunction

  function automatic logic [10:0] round_f(logic [10:0] t);
    return t ^ (rotl11(t, 1) & rotl11(t, 2)) ^ rotl11(t, 5);
  endfunction

  function automatic logic [21:0] hash(logic [21:0] x, logic [63:0] key);
    logic [10:0] left, right, next;
    left  = x[21:11];
    right = x[10:0];
    for (int i = 0; i < 3; i++) begin
      next  = left ^ round_f(right ^ key[11*i +: 11]);
      left  = right;
      right = next;
    end
    return {left, right};
  endfunction

  function automatic logic [21:0] hash_inv(logic [21:0] y, logic [63:0] key);
    logic [10:0] left, right, prev;
    left  = y[21:11];
    right = y[10:0];
    for (int i = 2; i >= 0; i--) begin
      prev  = right ^ round_f(left ^ key[11*i +: 11]);
      right = left;
      left  = prev;
    end
    return {left, right};
  endfunction

  function automatic logic [21:0] row_key(logic [4:0] bank, logic [16:0] row);
    return {bank, row};
  endfunction

  function automatic int tracker_set(logic [4:0] bank, logic [16:0] row, logic [63:0] key);
    logic [21:0] y;
    y = hash({bank, row}, key);
    return int'(y[9:0]);
  endfunction

  function automatic int rit_set_a(logic [4:0] bank, logic [16:0] row);
    logic [21:0] y;
    y = hash({bank, row}, RIT_KEY_A);
    return int'(y[8:0]);
  endfunction

  function automatic int rit_set_b(logic [4:0] bank, logic [16:0] row);
    logic [21:0] y;
    y = hash({bank, row}, RIT_KEY_B);
    return int'(y[8:0]);
  endfunction

  // ---------------------------------------------------------------------------
  // Partner LFSR, x^64 + x^63 + x^61 + x^60 + 1, shifting left
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] lfsr_seed(logic [63:0] entropy);
    logic [63:0] seed;
    seed = {entropy[31:0], entropy[63:32]};
    return seed == 0 ? 64'd1 : seed;
  endfunction

  // Steps from the seed to the first state whose low 17 bits are row, or -1
  function automatic int lfsr_steps(logic [63:0] seed, logic [16:0] row, int limit);
    logic [63:0] state;
    state = seed;
    for (int k = 0; k <= limit; k++) begin
      if (state[16:0] == row)
        return k;
      state = {state[62:0], state[63] ^ state[62] ^ state[60] ^ state[59]};
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Row contents
  // ---------------------------------------------------------------------------

  // Rows never written hold an alternating pattern that flips every beat, with
  // the row's own address mixed in so that a misplaced row is seen.
  function automatic beat_t initial_beat(logic [4:0] bank, logic [16:0] row, int beat);
    beat_t value;
    logic [31:0] mark;
    mark  = {2'b10, bank, row, beat[7:0]};
    value = {160{2'b01}};
    if (beat[0])
      value = ~value;
    value[31:0]    = value[31:0] ^ mark;
    value[191:160] = value[191:160] ^ {mark[15:0], mark[31:16]};
    return value;
  endfunction

  function automatic logic [29:0] beat_key(logic [4:0] bank, logic [16:0] row, int beat);
    return {bank, row, beat[7:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Programmed configuration as the bench knows it
  // ---------------------------------------------------------------------------

  typedef struct {
    int t_rcd, t_rp, t_ras, t_rtp, t_wrp, t_rrd_s, t_rrd_l, t_faw;
    int t_ccd_s, t_ccd_l, t_ccd_l_wr, t_wtr_s, t_wtr_l, t_rtw, t_rfc;
  } timing_t;

  function automatic timing_t timing_reset();
    timing_t t;
    t.t_rcd = 64;  t.t_rp = 64;     t.t_ras = 128;    t.t_rtp = 30;    t.t_wrp = 192;
    t.t_rrd_s = 8; t.t_rrd_l = 20;  t.t_faw = 40;     t.t_ccd_s = 8;   t.t_ccd_l = 20;
    t.t_ccd_l_wr = 40; t.t_wtr_s = 82; t.t_wtr_l = 112; t.t_rtw = 16; t.t_rfc = 1180;
    return t;
  endfunction

  // Short timing keeps runs brief where timing is not the subject
  function automatic timing_t timing_short();
    timing_t t;
    t.t_rcd = 8;   t.t_rp = 8;      t.t_ras = 16;     t.t_rtp = 4;     t.t_wrp = 80;
    t.t_rrd_s = 4; t.t_rrd_l = 4;   t.t_faw = 16;     t.t_ccd_s = 8;   t.t_ccd_l = 8;
    t.t_ccd_l_wr = 8; t.t_wtr_s = 12; t.t_wtr_l = 16; t.t_rtw = 8;   t.t_rfc = 40;
    return t;
  endfunction

  // Fastest timing that the engine's segments allow
  function automatic timing_t timing_fast();
    timing_t t;
    t.t_rcd = 4;   t.t_rp = 4;      t.t_ras = 8;      t.t_rtp = 4;     t.t_wrp = 24;
    t.t_rrd_s = 4; t.t_rrd_l = 4;   t.t_faw = 16;     t.t_ccd_s = 8;   t.t_ccd_l = 8;
    t.t_ccd_l_wr = 8; t.t_wtr_s = 8; t.t_wtr_l = 8;   t.t_rtw = 8;     t.t_rfc = 40;
    return t;
  endfunction

  timing_t cfg_timing = timing_reset();
  int      cfg_wr_lat = 17;
  int      cfg_hazard_cycles = 24;
  int      cfg_threshold = 512;

  // Engine read data return, RD on slot 1 to its first beat
  localparam int READ_LATENCY = 12;

  // ---------------------------------------------------------------------------
  // Run state shared by the bench's models
  // ---------------------------------------------------------------------------

  longint cycle = 0;
  int     errors = 0;
  bit     core_in_reset = 1;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $fatal(1, "check failed");
  endfunction

  // Scheduler data by tag
  typedef struct {
    logic [3:0]  cmd;
    logic [4:0]  bank;
    logic [16:0] row;
    logic [10:0] col;
    beat_t       data [2];
    bit          expect_known;
  } tag_entry_t;

  tag_entry_t tags [int];

  // Logical row contents expected by the scheduler, keyed by beat_key
  beat_t expected [logic [29:0]];

  // Physical row contents in the DRAM model, keyed by beat_key
  beat_t dram [logic [29:0]];

  // Where each logical row lives, kept only where it is not the identity
  logic [16:0] location [logic [21:0]];
  logic [16:0] occupant [logic [21:0]];

  function automatic logic [16:0] physical_row(logic [4:0] bank, logic [16:0] row);
    if (location.exists({bank, row}))
      return location[{bank, row}];
    return row;
  endfunction

  function automatic logic [16:0] logical_row(logic [4:0] bank, logic [16:0] row);
    if (occupant.exists({bank, row}))
      return occupant[{bank, row}];
    return row;
  endfunction

  function automatic beat_t expected_beat(logic [4:0] bank, logic [16:0] row, int beat);
    logic [29:0] k;
    k = beat_key(bank, row, beat);
    if (expected.exists(k))
      return expected[k];
    return initial_beat(bank, row, beat);
  endfunction

  function automatic beat_t dram_beat(logic [4:0] bank, logic [16:0] row, int beat);
    logic [29:0] k;
    k = beat_key(bank, row, beat);
    if (dram.exists(k))
      return dram[k];
    return initial_beat(bank, row, beat);
  endfunction

  // Exchange of two physical rows' contents by a finished copy
  function automatic void place_row(logic [4:0] bank, logic [16:0] logical, logic [16:0] phys);
    if (logical == phys) begin
      location.delete({bank, logical});
      occupant.delete({bank, phys});
    end else begin
      location[{bank, logical}] = phys;
      occupant[{bank, phys}] = logical;
    end
  endfunction

  function automatic void exchange_rows(logic [4:0] bank, logic [16:0] row_x, logic [16:0] row_y);
    logic [16:0] logical_x, logical_y;
    logical_x = logical_row(bank, row_x);
    logical_y = logical_row(bank, row_y);
    place_row(bank, logical_x, row_y);
    place_row(bank, logical_y, row_x);
  endfunction

  // Full comparison of one logical row with the DRAM model
  function automatic void check_logical_row(logic [4:0] bank, logic [16:0] row, string where);
    logic [16:0] phys;
    phys = physical_row(bank, row);
    for (int beat = 0; beat < 256; beat++)
      if (dram_beat(bank, phys, beat) !== expected_beat(bank, row, beat))
        fail($sformatf("%s: bank %0d logical row 0x%05h (physical 0x%05h) beat %0d holds %h, expected %h",
                       where, bank, row, phys, beat, dram_beat(bank, phys, beat),
                       expected_beat(bank, row, beat)));
  endfunction

  // Every logical row that was written or moved, checked whole
  function automatic int check_all_rows(string where);
    bit [21:0] done [logic [21:0]];
    logic [21:0] key;
    int count;
    count = 0;
    foreach (expected[k]) begin
      key = k[29:8];
      if (!done.exists(key)) begin
        done[key] = 1;
        check_logical_row(key[21:17], key[16:0], where);
        count++;
      end
    end
    foreach (location[k]) begin
      if (!done.exists(k)) begin
        done[k] = 1;
        check_logical_row(k[21:17], k[16:0], where);
        count++;
      end
    end
    foreach (dram[k]) begin
      key = {k[29:25], logical_row(k[29:25], k[24:8])};
      if (!done.exists(key)) begin
        done[key] = 1;
        check_logical_row(key[21:17], key[16:0], where);
        count++;
      end
    end
    return count;
  endfunction

  // Rank reinitialized after a core reset
  function automatic void forget_rank();
    tags.delete();
    expected.delete();
    dram.delete();
    location.delete();
    occupant.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Accepted requests, in order, for the forwarding check
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [79:0] req;
    longint      accepted;
  } accepted_t;

  accepted_t accepted_queue [$];

  // Forwarding latency statistics
  longint latency_min = 1000000;
  longint latency_max = 0;
  longint latency_count = 0;

  // Engine activity seen by the monitor
  longint swaps_seen = 0;
  longint segments_seen = 0;
  logic [4:0]  swap_bank;
  logic [16:0] swap_row_a;
  logic [16:0] swap_row_p;
  bit          copy_running = 0;
  int          segment_index = 0;
  bit          segment_open = 0;
  int          engine_cas_left = 0;
  logic [3:0]  engine_next_cas = 0;
  longint      last_engine_cmd_cycle = NEVER;

  // Slot-1 RDs in the cycle of a slot-0 WR of another bank group
  longint      engine_rd_after_wr_s = 0;

  // Aggressor, partner and segment-1 ACT cycle of each copy, in order, for
  // run checks
  logic [21:0] copies_seen [$];
  logic [16:0] partners_seen [$];
  longint      copy_start_seen [$];

  // Slot-1 ACT and PRE cycles of each segment of the latest copy
  longint      segment_act_cycle [6];
  longint      segment_pre_cycle [6];

  `include "rrs_tb_timing.svh"
  `include "rrs_tb_tracker.svh"

  // ---------------------------------------------------------------------------
  // Scheduler controls
  // ---------------------------------------------------------------------------

  typedef enum int {I_ACT, I_RD, I_WR, I_PRE, I_PREA, I_REF, I_RAW, I_IDLE} intent_kind_t;

  typedef struct {
    intent_kind_t kind;
    logic [4:0]   bank;
    logic [16:0]  row;
    logic [10:0]  col;
    int           count;
  } intent_t;

  intent_t intents [$];

  typedef enum int {MODE_DIRECTED, MODE_RANDOM, MODE_WORKLOAD, MODE_STREAM} sched_mode_t;

  sched_mode_t sched_mode = MODE_DIRECTED;
  logic [31:0] random_banks = 32'hFFFF_FFFF;
  int          random_write_pct = 30;
  int          random_row_base = 16;
  int          random_rows = 8;
  int          random_max_cas = 3;
  int          random_density = 100;
  bit          sched_pause = 0;

  // Directed requests offered without the scheduler's own timing, so that
  // the engine's checker has to delay them
  bit          sched_untimed = 0;

  // ACT stream over these rows, each bank closed again before its next ACT
  logic [21:0] stream_rows [$];

  longint sched_sent = 0;
  longint sched_offered = 0;
  longint sched_acts = 0;
  longint sched_pushes = 0;
  longint last_accept_cycle = 0;

  rrs_tb_tracker tracker_model = new();

  // Rows that raised a swap request in the tracker model, oldest first
  logic [21:0] predicted_pushes [$];

  // Workload rows, per bank: rows in the few hot tracker sets
  logic [16:0] hot_rows [32][$];
  int          reg_bound_slack = 0;

  bit sched_prea_after_reset = 1;

  // Entropy source
  logic [63:0] entropy_values [$];
  logic [63:0] entropy_delivered [$];
  longint      entropy_delivered_cycle [$];
  int          entropy_delay = 2;
  longint      entropy_requests = 0;

  // Slot-0 ACTs as forwarded, for ordering checks
  longint      act_forward_cycle [logic [21:0]];
  longint      act_accept_cycle [logic [21:0]];
  longint      copy_done_cycle = 0;

  function automatic intent_t intent(intent_kind_t kind, int bank = 0, int row = 0, int col = 0, int count = 1);
    intent_t i;
    i.kind = kind;
    i.bank = bank[4:0];
    i.row = row[16:0];
    i.col = col[10:0];
    i.count = count;
    return i;
  endfunction

  function automatic void push_intent(intent_kind_t kind, int bank = 0, int row = 0, int col = 0, int count = 1);
    intents.push_back(intent(kind, bank, row, col, count));
  endfunction

endpackage
