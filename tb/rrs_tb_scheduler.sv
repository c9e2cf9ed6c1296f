// =============================================================================
// rrs_tb_scheduler.sv  Scheduler model for one rank
// =============================================================================

module rrs_tb_scheduler
  import rrs_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sch_ready,
  output logic        sch_valid,
  output logic [79:0] sch_req
);

  // Timing as the scheduler sees it, at the cycles of acceptance
  rrs_tb_timing own = new();

  int          cas_left [32];
  int          cas_plan;
  int          tag_next = 1;
  beat_t       pending_data [2];
  bit          pending_completes;
  int          idle_left = -1;
  bit          in_reset = 0;
  int          rotate = 0;
  int          copies_consumed = 0;
  longint      last_own_cas = NEVER;

  initial begin
    sch_valid = 0;
    sch_req = '0;
    for (int b = 0; b < 32; b++)
      cas_left[b] = 0;
  end

  function automatic logic [79:0] build(logic [3:0] cmd, logic [4:0] bank, logic [16:0] row, logic [10:0] col);
    logic [22:0] salt;
    salt = 23'($urandom);
    tag_next = tag_next == 20'hFFFFF ? 1 : tag_next + 1;
    return make_req(cmd, bank, row, col, {salt, 20'(tag_next)});
  endfunction

  function automatic beat_t random_beat();
    beat_t value;
    for (int i = 0; i < 10; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Directed intents
  // ---------------------------------------------------------------------------

  // Next command of the head intent; returns 0 when the head gives none now
  function automatic bit directed(longint now, output logic [79:0] req, output bit completes);
    intent_t head;
    logic [3:0] cmd;
    logic [4:0] b;
    logic [10:0] col;
    completes = 0;
    req = '0;
    while (intents.size() > 0) begin
      head = intents[0];
      b = head.bank;
      col = head.col;
      cmd = 0;
      case (head.kind)
        I_IDLE: return 0;
        I_ACT: begin
          if (own.open[b]) cmd = CMD_PRE;
          else begin cmd = CMD_ACT; completes = 1; end
        end
        I_RD, I_WR: begin
          if (own.open[b] && own.open_row[b] == head.row) begin
            cmd = head.kind == I_RD ? CMD_RD : CMD_WR;
            completes = 1;
          end else if (own.open[b]) cmd = CMD_PRE;
          else cmd = CMD_ACT;
        end
        I_PRE: begin
          if (own.open[b]) begin cmd = CMD_PRE; completes = 1; end
        end
        I_PREA: begin cmd = CMD_PREA; completes = 1; end
        I_REF: begin
          if (own.any_open()) cmd = CMD_PREA;
          else begin cmd = CMD_REF; completes = 1; end
        end
        I_RAW: begin cmd = col[3:0]; completes = 1; end
        default: ;
      endcase
      if (cmd == 0 && head.kind != I_RAW) begin
        void'(intents.pop_front());
        continue;
      end
      if (!sched_untimed && cmd >= CMD_ACT && cmd <= CMD_REF && own.check(cmd, b, now) != "")
        return 0;
      if (cmd == CMD_ACT)
        req = build(cmd, b, head.row, 0);
      else if (cmd == CMD_RD || cmd == CMD_WR)
        req = build(cmd, b, own.open_row[b], col);
      else if (cmd == CMD_PRE)
        req = build(cmd, b, own.open_row[b], 0);
      else
        req = build(cmd, b, head.row, head.kind == I_RAW ? 11'd0 : col);
      cas_plan = 0;
      return 1;
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Random legal traffic
  // ---------------------------------------------------------------------------

  function automatic bit random_traffic(longint now, output logic [79:0] req);
    logic [4:0]  b;
    logic [3:0]  cmd;
    logic [16:0] row;
    req = '0;
    if (random_banks == 0 || int'($urandom % 100) >= random_density)
      return 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      b = 5'($urandom);
      if (!random_banks[b])
        continue;
      row = 0;
      if (!own.open[b]) begin
        cmd = CMD_ACT;
        row = 17'(random_row_base + int'($urandom % random_rows));
      end else if (cas_left[b] > 0)
        cmd = int'($urandom % 100) < random_write_pct ? CMD_WR : CMD_RD;
      else
        cmd = CMD_PRE;
      if (own.check(cmd, b, now) != "")
        continue;
      if (cmd == CMD_ACT) begin
        cas_plan = 1 + int'($urandom % random_max_cas);
        req = build(cmd, b, row, 0);
      end else
        req = build(cmd, b, own.open_row[b], cmd == CMD_PRE ? 11'd0 : {7'($urandom), 4'd0});
      return 1;
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // ACT stream over a row list
  // ---------------------------------------------------------------------------

  int stream_index = 0;

  function automatic bit stream(longint now, output logic [79:0] req);
    logic [21:0] x;
    logic [3:0]  cmd;
    req = '0;
    if (stream_rows.size() == 0)
      return 0;
    x = stream_rows[stream_index % stream_rows.size()];
    cmd = own.open[x[21:17]] ? CMD_PRE : CMD_ACT;
    if (own.check(cmd, x[21:17], now) != "")
      return 0;
    if (cmd == CMD_ACT) begin
      stream_index++;
      cas_plan = 0;
      req = build(cmd, x[21:17], x[16:0], 0);
    end else
      req = build(cmd, x[21:17], own.open_row[x[21:17]], 0);
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Workload: ACTs to hot tracker sets, swaps kept back to back
  // ---------------------------------------------------------------------------

  function automatic bit bank_avoided(logic [4:0] b);
    if (copy_running && swap_bank == b)
      return 1;
    foreach (predicted_pushes[i])
      if (predicted_pushes[i][21:17] == b)
        return 1;
    return 0;
  endfunction

  function automatic bit push_allowed();
    if (predicted_pushes.size() == 0)
      return 1;
    return predicted_pushes.size() == 1 && copy_running;
  endfunction

  function automatic logic [16:0] workload_row(logic [4:0] b);
    logic [16:0] row;
    int n;
    n = hot_rows[b].size();
    for (int i = 0; i < n; i++) begin
      int pick;
      pick = int'($urandom % n);
      row = hot_rows[b][pick];
      if (!tracker_model.would_push(b, row) || push_allowed())
        return row;
    end
    for (int i = 0; i < 16; i++) begin
      row = 17'h10000 + 17'($urandom % 4096);
      if (!tracker_model.would_push(b, row))
        return row;
    end
    return 17'h1FFFF;
  endfunction

  // Three passes so that the scarce ACTs go first, then CAS, then PRE
  function automatic bit workload(longint now, output logic [79:0] req);
    logic [4:0]  b;
    logic [3:0]  cmd;
    logic [16:0] row;
    bit          engine_writes;
    req = '0;
    engine_writes = copy_running && segment_open && engine_next_cas == CMD_WR;
    for (int pass = 0; pass < 3; pass++)
      for (int i = 0; i < 32; i++) begin
        b = 5'(rotate + i);
        if (pass == 0) begin
          if (own.open[b] || bank_avoided(b))
            continue;
          if (now - own.act_history[workload_act_window - 1] < own.param.t_faw)
            continue;
          cmd = CMD_ACT;
        end else if (pass == 1) begin
          if (!own.open[b] || cas_left[b] == 0)
            continue;
          if (copy_running && now - last_own_cas < workload_gap_nck)
            continue;
          cmd = engine_writes ? CMD_WR : CMD_RD;
        end else begin
          if (!own.open[b] || cas_left[b] > 0)
            continue;
          cmd = CMD_PRE;
        end
        if (own.check(cmd, b, now) != "")
          continue;
        if (cmd == CMD_ACT) begin
          row = workload_row(b);
          cas_plan = 1 + int'($urandom % workload_cas_max);
          req = build(cmd, b, row, 0);
        end else
          req = build(cmd, b, own.open_row[b], cmd == CMD_PRE ? 11'd0 : {7'($urandom), 4'd0});
        rotate = int'(b) + 1;
        return 1;
      end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Acceptance and bookkeeping
  // ---------------------------------------------------------------------------

  task automatic accepted(logic [79:0] req);
    accepted_t  entry;
    tag_entry_t tag_entry;
    logic [3:0]  cmd;
    logic [4:0]  b;
    logic [16:0] row;
    int          beat;
    cmd = req_cmd(req);
    b = req_bank(req);
    row = req_row(req);
    entry.req = req;
    entry.accepted = cycle;
    accepted_queue.push_back(entry);

    if (cmd == CMD_RD || cmd == CMD_WR) begin
      beat = 2 * int'(req_col(req) >> 4);
      tag_entry.cmd = cmd;
      tag_entry.bank = b;
      tag_entry.row = own.open_row[b];
      tag_entry.col = req_col(req);
      tag_entry.expect_known = 1;
      for (int i = 0; i < 2; i++) begin
        if (cmd == CMD_WR) begin
          tag_entry.data[i] = pending_data[i];
          expected[beat_key(b, own.open_row[b], beat + i)] = pending_data[i];
        end else
          tag_entry.data[i] = expected_beat(b, own.open_row[b], beat + i);
      end
      tags[int'(req_pass(req) & 43'hFFFFF)] = tag_entry;
      cas_left[b] = cas_left[b] > 0 ? cas_left[b] - 1 : 0;
      last_own_cas = 4 * cycle;
    end
    if (cmd == CMD_ACT) begin
      sched_acts++;
      act_accept_cycle[{b, row}] = cycle;
      cas_left[b] = cas_plan;
      if (tracker_model.act(b, row)) begin
        predicted_pushes.push_back({b, row});
        sched_pushes++;
      end
    end
    if (cmd >= CMD_ACT && cmd <= CMD_REF)
      own.apply(cmd, b, row, 4 * cycle);
    if (pending_completes && intents.size() > 0) begin
      if (intents[0].count > 1) begin
        intents[0].count--;
        intents[0].col = intents[0].col + 16;
      end else
        void'(intents.pop_front());
    end
    sched_sent++;
    last_accept_cycle = cycle;
  endtask

  always @(posedge clk) begin
    logic [79:0] req;
    bit          chosen;
    bit          completes;
    longint      now;

    own.param = cfg_timing;

    // predicted swaps retire as their copies finish
    while (copies_consumed < copies_seen.size()) begin
      foreach (predicted_pushes[i])
        if (predicted_pushes[i][21:17] == copies_seen[copies_consumed][21:17]) begin
          predicted_pushes.delete(i);
          break;
        end
      copies_consumed++;
    end

    if (!rst_n) begin
      // the rank must be reinitialized, so PREA waits through the reset
      if (!in_reset) begin
        own.clear();
        for (int b = 0; b < 32; b++)
          cas_left[b] = 0;
        pending_completes = 0;
        sch_req <= build(CMD_PREA, 0, 0, 0);
        sch_valid <= sched_prea_after_reset;
        in_reset = 1;
        copies_consumed = 0;
      end
    end else begin
      in_reset = 0;
      chosen = 0;
      if (sch_valid && sch_ready)
        accepted(sch_req);
      if (!sch_valid || sch_ready) begin
        now = 4 * (cycle + 1);
        req = '0;
        completes = 0;
        if (sched_pause)
          chosen = 0;
        else if (intents.size() > 0) begin
          if (intents[0].kind == I_IDLE) begin
            if (idle_left < 0)
              idle_left = intents[0].count;
            if (idle_left > 0)
              idle_left--;
            if (idle_left == 0) begin
              void'(intents.pop_front());
              idle_left = -1;
            end
          end else
            chosen = directed(now, req, completes);
        end else if (sched_mode == MODE_RANDOM)
          chosen = random_traffic(now, req);
        else if (sched_mode == MODE_WORKLOAD)
          chosen = workload(now, req);
        else if (sched_mode == MODE_STREAM)
          chosen = stream(now, req);

        if (chosen && req_cmd(req) == CMD_WR)
          for (int i = 0; i < 2; i++)
            if (sched_mode == MODE_WORKLOAD)
              pending_data[i] = ~expected_beat(req_bank(req), own.open_row[req_bank(req)],
                                               2 * int'(req_col(req) >> 4) + i);
            else
              pending_data[i] = random_beat();
        pending_completes = completes;
        sch_valid <= chosen;
        sch_req <= chosen ? req : sch_req;
        if (chosen)
          sched_offered++;
      end
    end
  end

endmodule
