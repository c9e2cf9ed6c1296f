// =============================================================================
// rrs_tb_dram.sv  DRAM rank model with row data
// =============================================================================

module rrs_tb_dram
  import rrs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phy_cmd0_valid,
  input  logic [79:0]  phy_cmd0,
  input  logic         phy_cmd1_valid,
  input  logic [36:0]  phy_cmd1,
  output logic         phy_rd_valid,
  output logic [319:0] phy_rd_data,
  input  logic         phy_wr_valid,
  input  logic [319:0] phy_wr_data
);

  logic [16:0] open_row [32];

  typedef struct {
    longint      due;
    logic [29:0] key;
    beat_t       data;
  } beat_job_t;

  beat_job_t read_jobs [$];
  beat_job_t write_jobs [$];

  longint scheduler_reads = 0;
  longint scheduler_writes = 0;
  longint engine_beats_in = 0;
  longint engine_beats_out = 0;

  initial begin
    phy_rd_valid = 0;
    phy_rd_data = '0;
  end

  function automatic int first_beat(logic [10:0] col);
    return 2 * int'(col[10:4]);
  endfunction

  // ---------------------------------------------------------------------------
  // Forwarded commands, data matched by tag
  // ---------------------------------------------------------------------------

  task automatic forwarded(logic [79:0] cmd);
    logic [4:0]  bank;
    int          tag;
    int          beat;
    tag_entry_t  entry;
    bank = req_bank(cmd);
    tag = int'(req_pass(cmd) & 43'hFFFFF);
    case (req_cmd(cmd))
      CMD_ACT: open_row[bank] = req_row(cmd);
      CMD_RD, CMD_WR: begin
        if (!tags.exists(tag))
          fail($sformatf("forwarded %s carries unknown tag %0d", cmd_name(req_cmd(cmd)), tag));
        entry = tags[tag];
        tags.delete(tag);
        beat = first_beat(req_col(cmd));
        for (int i = 0; i < 2; i++)
          if (req_cmd(cmd) == CMD_WR)
            dram[beat_key(bank, open_row[bank], beat + i)] = entry.data[i];
          else if (dram_beat(bank, open_row[bank], beat + i) !== entry.data[i])
            fail($sformatf("RD tag %0d bank %0d logical row 0x%05h (physical 0x%05h) col %0d beat %0d: read %h, expected %h",
                           tag, bank, entry.row, open_row[bank], req_col(cmd), i,
                           dram_beat(bank, open_row[bank], beat + i), entry.data[i]));
        if (req_cmd(cmd) == CMD_WR) scheduler_writes++;
        else                        scheduler_reads++;
      end
      default: ;
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Engine commands, data on the PHY data ports
  // ---------------------------------------------------------------------------

  task automatic engine(logic [36:0] cmd);
    logic [4:0] bank;
    int         beat;
    beat_job_t  job;
    bank = {cmd[6:4], cmd[8:7]};
    beat = first_beat(cmd[36:26]);
    case (cmd[3:0])
      CMD_ACT: open_row[bank] = cmd[25:9];
      CMD_RD:
        for (int i = 0; i < 2; i++) begin
          job.due = cycle + READ_LATENCY + i;
          job.key = beat_key(bank, open_row[bank], beat + i);
          job.data = dram_beat(bank, open_row[bank], beat + i);
          read_jobs.push_back(job);
        end
      CMD_WR:
        for (int i = 0; i < 2; i++) begin
          job.due = cycle + cfg_wr_lat + i;
          job.key = beat_key(bank, open_row[bank], beat + i);
          job.data = '0;
          write_jobs.push_back(job);
        end
      default: ;
    endcase
  endtask

  // The first edge of a reset is not judged, since a reset asserted from
  // time zero clears the synchronizers only there
  int reset_edges = 0;
  bit judged;

  always @(posedge clk) begin
    beat_job_t job;
    reset_edges = rst_n ? 0 : reset_edges + (reset_edges < 2);
    judged = reset_edges != 1;
    if (judged && phy_cmd0_valid)
      forwarded(phy_cmd0);
    if (judged && phy_cmd1_valid)
      engine(phy_cmd1);

    // write beats, exactly at the programmed latency
    if (write_jobs.size() > 0 && write_jobs[0].due < cycle)
      fail($sformatf("engine write beat due in cycle %0d never came", write_jobs[0].due));
    if (judged && phy_wr_valid) begin
      if (write_jobs.size() == 0 || write_jobs[0].due != cycle)
        fail("phy_wr_valid high with no engine write beat due");
      job = write_jobs.pop_front();
      dram[job.key] = phy_wr_data;
      engine_beats_in++;
    end else if (judged && write_jobs.size() > 0 && write_jobs[0].due == cycle)
      fail($sformatf("phy_wr_valid low in cycle %0d, an engine write beat is due", cycle));

    // read beats at a fixed latency
    if (read_jobs.size() > 0 && read_jobs[0].due == cycle + 1) begin
      job = read_jobs.pop_front();
      phy_rd_valid <= 1;
      phy_rd_data <= job.data;
      engine_beats_out++;
    end else begin
      phy_rd_valid <= 0;
      phy_rd_data <= {10{32'hDEAD_BEEF}};
    end
  end

  // Write beats in flight are abandoned by a core reset
  always @(negedge rst_n)
    write_jobs.delete();

endmodule
