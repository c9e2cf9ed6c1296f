// =============================================================================
// rrs_tb_timing.svh  DDR5 rank timing rules in nCK
// =============================================================================

class rrs_tb_timing;

  timing_t     param;
  bit          open [32];
  logic [16:0] open_row [32];
  longint      last_act [32];
  longint      last_pre [32];
  longint      last_rd [32];
  longint      last_wr [32];
  longint      last_act_group [8];
  longint      last_rd_group [8];
  longint      last_wr_group [8];
  longint      last_rd_any;
  longint      last_prea;
  longint      last_ref;
  longint      act_history [4];

  function new();
    param = timing_reset();
    clear();
  endfunction

  function void clear();
    for (int b = 0; b < 32; b++) begin
      open[b] = 0;
      open_row[b] = 0;
      last_act[b] = NEVER;
      last_pre[b] = NEVER;
      last_rd[b] = NEVER;
      last_wr[b] = NEVER;
    end
    for (int g = 0; g < 8; g++) begin
      last_act_group[g] = NEVER;
      last_rd_group[g] = NEVER;
      last_wr_group[g] = NEVER;
    end
    last_rd_any = NEVER;
    last_prea = NEVER;
    last_ref = NEVER;
    for (int i = 0; i < 4; i++)
      act_history[i] = NEVER;
  endfunction

  function bit any_open();
    for (int b = 0; b < 32; b++)
      if (open[b])
        return 1;
    return 0;
  endfunction

  // Spacing rule helper, empty string when met
  function string gap(string rule, longint now, longint earlier, int minimum);
    if (now - earlier < minimum)
      return $sformatf("%s %0d nCK < %0d", rule, now - earlier, minimum);
    return "";
  endfunction

  function string precharge_rules(int b, longint now);
    string s;
    s = gap("tRAS", now, last_act[b], param.t_ras);
    if (s == "") s = gap("tRTP", now, last_rd[b], param.t_rtp);
    if (s == "") s = gap("tWRP", now, last_wr[b], param.t_wrp);
    return s;
  endfunction

  // Reason why a command is illegal at nCK now, or ""
  function string check(logic [3:0] cmd, logic [4:0] bank, longint now);
    string s;
    int b, g;
    b = int'(bank);
    g = bank_group(bank);

    // nothing but deselect within tRFC of a REF
    if (cmd >= CMD_ACT && cmd <= CMD_REF) begin
      s = gap("tRFC", now, last_ref, param.t_rfc);
      if (s != "")
        return s;
    end

    case (cmd)
      CMD_ACT: begin
        if (open[b])
          return "ACT to an open bank";
        s = gap("tRP", now, last_pre[b], param.t_rp);
        if (s == "") s = gap("tRP after PREA", now, last_prea, param.t_rp);
        for (int og = 0; og < 8 && s == ""; og++)
          if (og == g) s = gap("tRRD_L", now, last_act_group[og], param.t_rrd_l);
          else         s = gap("tRRD_S", now, last_act_group[og], param.t_rrd_s);
        if (s == "") s = gap("tFAW", now, act_history[3], param.t_faw);
      end
      CMD_RD: begin
        if (!open[b])
          return "RD to a closed bank";
        s = gap("tRCD", now, last_act[b], param.t_rcd);
        for (int og = 0; og < 8 && s == ""; og++)
          if (og == g) begin
            s = gap("tCCD_L", now, last_rd_group[og], param.t_ccd_l);
            if (s == "") s = gap("tWTR_L", now, last_wr_group[og], param.t_wtr_l);
          end else begin
            s = gap("tCCD_S", now, last_rd_group[og], param.t_ccd_s);
            if (s == "") s = gap("tWTR_S", now, last_wr_group[og], param.t_wtr_s);
          end
      end
      CMD_WR: begin
        if (!open[b])
          return "WR to a closed bank";
        s = gap("tRCD", now, last_act[b], param.t_rcd);
        for (int og = 0; og < 8 && s == ""; og++)
          if (og == g) s = gap("tCCD_L_WR", now, last_wr_group[og], param.t_ccd_l_wr);
          else         s = gap("tCCD_S", now, last_wr_group[og], param.t_ccd_s);
        if (s == "") s = gap("tRTW", now, last_rd_any, param.t_rtw);
      end
      CMD_PRE: begin
        if (open[b])
          s = precharge_rules(b, now);
      end
      CMD_PREA: begin
        for (int ob = 0; ob < 32 && s == ""; ob++)
          if (open[ob]) begin
            s = precharge_rules(ob, now);
            if (s != "") s = $sformatf("%s (bank %0d)", s, ob);
          end
      end
      CMD_REF: begin
        if (any_open())
          return "REF with a bank open";
        for (int ob = 0; ob < 32 && s == ""; ob++)
          s = gap("tRP before REF", now, last_pre[ob], param.t_rp);
        if (s == "") s = gap("tRP after PREA before REF", now, last_prea, param.t_rp);
      end
      default: ;
    endcase
    return s;
  endfunction

  function void apply(logic [3:0] cmd, logic [4:0] bank, logic [16:0] row, longint now);
    int b, g;
    b = int'(bank);
    g = bank_group(bank);
    case (cmd)
      CMD_ACT: begin
        open[b] = 1;
        open_row[b] = row;
        last_act[b] = now;
        last_act_group[g] = now;
        for (int i = 3; i > 0; i--)
          act_history[i] = act_history[i-1];
        act_history[0] = now;
      end
      CMD_RD: begin
        last_rd[b] = now;
        last_rd_group[g] = now;
        last_rd_any = now;
      end
      CMD_WR: begin
        last_wr[b] = now;
        last_wr_group[g] = now;
      end
      // The DRAM counts t_rp from the last PRE to a bank, so a PRE to a
      // closed bank restarts it
      CMD_PRE: begin
        open[b] = 0;
        last_pre[b] = now;
      end
      CMD_PREA: begin
        for (int ob = 0; ob < 32; ob++)
          open[ob] = 0;
        last_prea = now;
      end
      CMD_REF:
        last_ref = now;
      default: ;
    endcase
  endfunction

endclass
