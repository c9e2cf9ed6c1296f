// ============================================================================
// rrs_timing_tb.sv
// Timing checker against a reference model in nCK
// ============================================================================

module rrs_timing_tb;

    localparam integer LONG_AGO = -1000000;
    localparam integer ACT = 1;
    localparam integer RD = 2;
    localparam integer WR = 3;
    localparam integer PRE = 4;
    localparam integer PREA = 5;
    localparam integer REF = 6;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg         rst;
    reg  [7:0]  spacing [0:13];
    reg  [10:0] t_rfc;
    reg         s0_valid;
    reg  [3:0]  s0_cmd;
    reg  [4:0]  s0_bank;
    reg         s0_issue;
    reg         s1_valid;
    reg  [3:0]  s1_cmd;
    reg  [4:0]  s1_bank;
    reg         s1_issue;
    wire        s0_ok;
    wire        s1_ok;
    wire [31:0] bank_idle;
    wire [31:0] bank_open;

    rrs_timing dut (
        .clk            (clk),
        .rst            (rst),
        .cfg_t_rcd      (spacing[0]),
        .cfg_t_rp       (spacing[1]),
        .cfg_t_ras      (spacing[2]),
        .cfg_t_rtp      (spacing[3]),
        .cfg_t_wrp      (spacing[4]),
        .cfg_t_rrd_s    (spacing[5]),
        .cfg_t_rrd_l    (spacing[6]),
        .cfg_t_faw      (spacing[7]),
        .cfg_t_ccd_s    (spacing[8]),
        .cfg_t_ccd_l    (spacing[9]),
        .cfg_t_ccd_l_wr (spacing[10]),
        .cfg_t_wtr_s    (spacing[11]),
        .cfg_t_wtr_l    (spacing[12]),
        .cfg_t_rtw      (spacing[13]),
        .cfg_t_rfc      (t_rfc),
        .s0_valid       (s0_valid),
        .s0_cmd         (s0_cmd),
        .s0_bank        (s0_bank),
        .s0_ok          (s0_ok),
        .s0_issue       (s0_issue),
        .s1_valid       (s1_valid),
        .s1_cmd         (s1_cmd),
        .s1_bank        (s1_bank),
        .s1_ok          (s1_ok),
        .s1_issue       (s1_issue),
        .bank_idle      (bank_idle),
        .bank_open      (bank_open)
    );

    // -- Reference model -----------------------------------------------------

    // Spacings straight from the parameter table, every time in nCK.
    integer model_open [0:31];
    integer model_activated [0:31];
    integer last_act [0:31];
    integer last_rd [0:31];
    integer last_wr [0:31];
    integer last_pre [0:31];
    integer last_act_group [0:7];
    integer last_rd_group [0:7];
    integer last_wr_group [0:7];
    integer last_rd_any;
    integer last_ref;
    integer act_history [0:3];

    integer cycle;
    integer errors;
    integer checks;
    integer issued0;
    integer issued1;
    integer same_cycle_pairs;
    integer closed_pres;
    integer unused_pres;

    task automatic model_reset;
        integer i;
        begin
            for (i = 0; i < 32; i = i + 1) begin
                model_open[i] = 0;
                model_activated[i] = 0;
                last_act[i] = LONG_AGO;
                last_rd[i] = LONG_AGO;
                last_wr[i] = LONG_AGO;
                last_pre[i] = LONG_AGO;
            end
            for (i = 0; i < 8; i = i + 1) begin
                last_act_group[i] = LONG_AGO;
                last_rd_group[i] = LONG_AGO;
                last_wr_group[i] = LONG_AGO;
            end
            for (i = 0; i < 4; i = i + 1)
                act_history[i] = LONG_AGO;
            last_rd_any = LONG_AGO;
            last_ref = LONG_AGO;
        end
    endtask

    function automatic integer model_legal(input integer cmd, input integer bank, input integer now);
        integer group;
        integer h;
        integer legal;
        begin
            group = bank / 4;
            legal = 1;
            case (cmd)
                ACT: begin
                    if (model_open[bank])
                        legal = 0;
                    if (now - last_pre[bank] < spacing[1])
                        legal = 0;
                    for (h = 0; h < 8; h = h + 1) begin
                        if (now - last_act_group[h] < ((h == group) ? spacing[6] : spacing[5]))
                            legal = 0;
                    end
                    if (now - act_history[3] < spacing[7])
                        legal = 0;
                    if (now - last_ref < t_rfc)
                        legal = 0;
                end
                RD: begin
                    if (!model_open[bank])
                        legal = 0;
                    if (now - last_act[bank] < spacing[0])
                        legal = 0;
                    for (h = 0; h < 8; h = h + 1) begin
                        if (now - last_rd_group[h] < ((h == group) ? spacing[9] : spacing[8]))
                            legal = 0;
                        if (now - last_wr_group[h] < ((h == group) ? spacing[12] : spacing[11]))
                            legal = 0;
                    end
                end
                WR: begin
                    if (!model_open[bank])
                        legal = 0;
                    if (now - last_act[bank] < spacing[0])
                        legal = 0;
                    for (h = 0; h < 8; h = h + 1) begin
                        if (now - last_wr_group[h] < ((h == group) ? spacing[10] : spacing[8]))
                            legal = 0;
                    end
                    if (now - last_rd_any < spacing[13])
                        legal = 0;
                end
                // A PRE to a closed bank is legal and restarts t_rp
                PRE: begin
                    if (now - last_act[bank] < spacing[2])
                        legal = 0;
                    if (now - last_rd[bank] < spacing[3])
                        legal = 0;
                    if (now - last_wr[bank] < spacing[4])
                        legal = 0;
                    if (now - last_ref < t_rfc)
                        legal = 0;
                end
                PREA: begin
                    if (now - last_ref < t_rfc)
                        legal = 0;
                    for (h = 0; h < 32; h = h + 1) begin
                        if (model_open[h]) begin
                            if (now - last_act[h] < spacing[2])
                                legal = 0;
                            if (now - last_rd[h] < spacing[3])
                                legal = 0;
                            if (now - last_wr[h] < spacing[4])
                                legal = 0;
                        end
                    end
                end
                REF: begin
                    for (h = 0; h < 32; h = h + 1) begin
                        if (model_open[h])
                            legal = 0;
                        if (now - last_pre[h] < spacing[1])
                            legal = 0;
                    end
                    if (now - last_ref < t_rfc)
                        legal = 0;
                end
                default: legal = 1;
            endcase
            model_legal = legal;
        end
    endfunction

    task automatic model_issue(input integer cmd, input integer bank, input integer now);
        integer group;
        integer h;
        begin
            group = bank / 4;
            case (cmd)
                ACT: begin
                    model_open[bank] = 1;
                    model_activated[bank] = 1;
                    last_act[bank] = now;
                    last_act_group[group] = now;
                    act_history[3] = act_history[2];
                    act_history[2] = act_history[1];
                    act_history[1] = act_history[0];
                    act_history[0] = now;
                end
                RD: begin
                    last_rd[bank] = now;
                    last_rd_group[group] = now;
                    last_rd_any = now;
                end
                WR: begin
                    last_wr[bank] = now;
                    last_wr_group[group] = now;
                end
                PRE: begin
                    if (!model_open[bank])
                        closed_pres = closed_pres + 1;
                    if (!model_activated[bank])
                        unused_pres = unused_pres + 1;
                    model_open[bank] = 0;
                    last_pre[bank] = now;
                end
                PREA: begin
                    for (h = 0; h < 32; h = h + 1) begin
                        model_open[h] = 0;
                        last_pre[h] = now;
                    end
                end
                REF: last_ref = now;
                default: ;
            endcase
        end
    endtask

    // -- One cycle -----------------------------------------------------------

    // Drives both candidates, checks both answers and the bank status, and
    // issues what the caller wants where the checker allows it.
    task automatic step(
        input  integer valid0, input integer cmd0, input integer bank0, input integer want0,
        input  integer valid1, input integer cmd1, input integer bank1, input integer want1,
        output integer ok0, output integer ok1);
        integer now;
        integer expect0;
        integer expect1;
        integer i;
        integer idle;
        begin
            now = 4 * cycle;
            s0_valid = valid0;
            s0_cmd = cmd0;
            s0_bank = bank0;
            s0_issue = 1'b0;
            s1_valid = valid1;
            s1_cmd = cmd1;
            s1_bank = bank1;
            s1_issue = 1'b0;
            #1;
            for (i = 0; i < 32; i = i + 1) begin
                idle = !model_open[i] && (now - last_pre[i] >= spacing[1]);
                if (bank_open[i] !== (model_open[i] != 0) || bank_idle[i] !== (idle != 0)) begin
                    errors = errors + 1;
                    if (errors < 20)
                        $display("ERROR cycle %0d bank %0d open %b/%0d idle %b/%0d", cycle, i, bank_open[i], model_open[i], bank_idle[i], idle);
                end
            end
            expect0 = valid0 && model_legal(cmd0, bank0, now);
            checks = checks + 1;
            if (s0_ok !== (expect0 != 0)) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("ERROR cycle %0d slot 0 cmd %0d bank %0d ok %b expected %0d", cycle, cmd0, bank0, s0_ok, expect0);
            end
            ok0 = s0_ok;
            s0_issue = s0_ok && want0;
            if (s0_issue) begin
                model_issue(cmd0, bank0, now);
                issued0 = issued0 + 1;
            end
            #1;
            expect1 = valid1 && model_legal(cmd1, bank1, now + 2);
            checks = checks + 1;
            if (s1_ok !== (expect1 != 0)) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("ERROR cycle %0d slot 1 cmd %0d bank %0d ok %b expected %0d (slot 0 cmd %0d bank %0d issued %b)", cycle, cmd1, bank1, s1_ok, expect1, cmd0, bank0, s0_issue);
            end
            ok1 = s1_ok;
            s1_issue = s1_ok && want1;
            if (s1_issue) begin
                model_issue(cmd1, bank1, now + 2);
                issued1 = issued1 + 1;
                if (s0_issue && cmd0 >= ACT && cmd0 <= REF && cmd1 >= ACT && cmd1 <= REF)
                    same_cycle_pairs = same_cycle_pairs + 1;
            end
            @(posedge clk);
            cycle = cycle + 1;
            #1;
        end
    endtask

    task automatic idle_cycles(input integer count);
        integer i;
        integer ok0;
        integer ok1;
        begin
            for (i = 0; i < count; i = i + 1)
                step(0, 0, 0, 0, 0, 0, 0, 0, ok0, ok1);
        end
    endtask

    task automatic restart;
        begin
            rst = 1'b1;
            s0_valid = 1'b0;
            s1_valid = 1'b0;
            s0_issue = 1'b0;
            s1_issue = 1'b0;
            @(posedge clk);
            @(posedge clk);
            #1;
            rst = 1'b0;
            model_reset;
            cycle = 10;
        end
    endtask

    task automatic set_defaults;
        begin
            spacing[0] = 64;
            spacing[1] = 64;
            spacing[2] = 128;
            spacing[3] = 30;
            spacing[4] = 192;
            spacing[5] = 8;
            spacing[6] = 20;
            spacing[7] = 40;
            spacing[8] = 8;
            spacing[9] = 20;
            spacing[10] = 40;
            spacing[11] = 82;
            spacing[12] = 112;
            spacing[13] = 16;
            t_rfc = 1180;
        end
    endtask

    // -- Directed boundaries -------------------------------------------------

    // Rule r: after the set-up ACTs, Y is issued on one slot, the fillers
    // follow, and X is presented on both slots without issue until legal.
    // The first legal nCK on each slot must be exactly Y + spacing, or the
    // first probe if that is later.
    integer rule_param;
    integer rule_y_cmd;
    integer rule_y_bank;
    integer rule_x_cmd;
    integer rule_x_bank;
    integer rule_setup [0:2];
    integer rule_setup_cmd [0:2];
    integer rule_filler [0:2];
    integer move_group = 0;
    integer move_bank = 0;

    // Moves every bank of a rule by the same bank group and bank steps,
    // which keeps same-bank and same-group relations.
    function automatic integer moved(input integer bank);
        begin
            if (bank < 0)
                moved = bank;
            else
                moved = 4 * ((bank / 4 + move_group) % 8) + (bank % 4 + move_bank) % 4;
        end
    endfunction

    task automatic load_rule(input integer r);
        integer i;
        begin
            for (i = 0; i < 3; i = i + 1) begin
                rule_setup[i] = -1;
                rule_setup_cmd[i] = ACT;
                rule_filler[i] = -1;
            end
            rule_y_bank = 5;
            rule_x_bank = 5;
            case (r)
                0:  begin rule_param = 0;  rule_y_cmd = ACT;  rule_x_cmd = RD; end
                1:  begin rule_param = 0;  rule_y_cmd = ACT;  rule_x_cmd = WR; end
                2:  begin rule_param = 1;  rule_setup[0] = 5; rule_y_cmd = PRE;  rule_x_cmd = ACT; end
                3:  begin rule_param = 1;  rule_setup[0] = 5; rule_y_cmd = PREA; rule_x_cmd = ACT; rule_x_bank = 9; end
                4:  begin rule_param = 1;  rule_setup[0] = 5; rule_y_cmd = PRE;  rule_x_cmd = REF; end
                5:  begin rule_param = 1;  rule_setup[0] = 5; rule_y_cmd = PREA; rule_x_cmd = REF; end
                6:  begin rule_param = 2;  rule_y_cmd = ACT;  rule_x_cmd = PRE; end
                7:  begin rule_param = 2;  rule_y_cmd = ACT;  rule_x_cmd = PREA; end
                8:  begin rule_param = 3;  rule_setup[0] = 5; rule_y_cmd = RD;   rule_x_cmd = PRE; end
                9:  begin rule_param = 3;  rule_setup[0] = 5; rule_y_cmd = RD;   rule_x_cmd = PREA; end
                10: begin rule_param = 4;  rule_setup[0] = 5; rule_y_cmd = WR;   rule_x_cmd = PRE; end
                11: begin rule_param = 4;  rule_setup[0] = 5; rule_y_cmd = WR;   rule_x_cmd = PREA; end
                12: begin rule_param = 5;  rule_y_cmd = ACT;  rule_x_cmd = ACT;  rule_x_bank = 9; end
                13: begin rule_param = 6;  rule_y_cmd = ACT;  rule_x_cmd = ACT;  rule_x_bank = 6; end
                14: begin rule_param = 7;  rule_y_cmd = ACT;  rule_y_bank = 0; rule_filler[0] = 4; rule_filler[1] = 8; rule_filler[2] = 12; rule_x_cmd = ACT; rule_x_bank = 16; end
                15: begin rule_param = 8;  rule_setup[0] = 5; rule_setup[1] = 9; rule_y_cmd = RD; rule_x_cmd = RD; rule_x_bank = 9; end
                16: begin rule_param = 9;  rule_setup[0] = 5; rule_setup[1] = 6; rule_y_cmd = RD; rule_x_cmd = RD; rule_x_bank = 6; end
                17: begin rule_param = 8;  rule_setup[0] = 5; rule_setup[1] = 9; rule_y_cmd = WR; rule_x_cmd = WR; rule_x_bank = 9; end
                18: begin rule_param = 10; rule_setup[0] = 5; rule_setup[1] = 6; rule_y_cmd = WR; rule_x_cmd = WR; rule_x_bank = 6; end
                19: begin rule_param = 11; rule_setup[0] = 5; rule_setup[1] = 9; rule_y_cmd = WR; rule_x_cmd = RD; rule_x_bank = 9; end
                20: begin rule_param = 12; rule_setup[0] = 5; rule_setup[1] = 6; rule_y_cmd = WR; rule_x_cmd = RD; rule_x_bank = 6; end
                21: begin rule_param = 13; rule_setup[0] = 5; rule_setup[1] = 9; rule_y_cmd = RD; rule_x_cmd = WR; rule_x_bank = 9; end
                22: begin rule_param = 13; rule_setup[0] = 5; rule_y_cmd = RD; rule_x_cmd = WR; end
                23: begin rule_param = 14; rule_y_cmd = REF;  rule_x_cmd = ACT; end
                24: begin rule_param = 14; rule_y_cmd = REF;  rule_x_cmd = REF; end
                25: begin rule_param = 0;  rule_y_cmd = ACT;  rule_filler[0] = 9; rule_x_cmd = RD; end

                // PRE to a closed bank, never activated or closed by PRE or PREA
                26: begin rule_param = 1;  rule_y_cmd = PRE;  rule_x_cmd = ACT; end
                27: begin rule_param = 1;  rule_y_cmd = PRE;  rule_x_cmd = REF; end
                28: begin rule_param = 1;  rule_setup[0] = 5; rule_setup[1] = 5; rule_setup_cmd[1] = PRE;  rule_y_cmd = PRE; rule_x_cmd = ACT; end
                29: begin rule_param = 1;  rule_setup[0] = 5; rule_setup[1] = 5; rule_setup_cmd[1] = PREA; rule_y_cmd = PRE; rule_x_cmd = ACT; end
                30: begin rule_param = 1;  rule_setup[0] = 5; rule_setup[1] = 5; rule_setup_cmd[1] = PRE;  rule_y_cmd = PRE; rule_x_cmd = REF; end

                // REF to a PRE or PREA, no bank open
                31: begin rule_param = 14; rule_y_cmd = REF;  rule_x_cmd = PRE; end
                32: begin rule_param = 14; rule_y_cmd = REF;  rule_x_cmd = PREA; end
                default: ;
            endcase
            for (i = 0; i < 3; i = i + 1) begin
                rule_setup[i] = moved(rule_setup[i]);
                rule_filler[i] = moved(rule_filler[i]);
            end
            rule_y_bank = moved(rule_y_bank);
            rule_x_bank = moved(rule_x_bank);
        end
    endtask

    localparam integer RULES = 33;
    integer directed_runs;

    task automatic run_rule(input integer r, input integer value, input integer y_slot);
        integer i;
        integer ok0;
        integer ok1;
        integer y_time;
        integer first0;
        integer first1;
        integer probe0;
        integer probe1;
        integer want_time0;
        integer want_time1;
        integer limit;
        begin
            load_rule(r);
            for (i = 0; i < 14; i = i + 1)
                spacing[i] = 0;
            t_rfc = 0;
            if (rule_param == 14)
                t_rfc = value;
            else
                spacing[rule_param] = value;
            restart;
            for (i = 0; i < 3; i = i + 1) begin
                if (rule_setup[i] >= 0) begin
                    step(1, rule_setup_cmd[i], rule_setup[i], 1, 0, 0, 0, 0, ok0, ok1);
                    if (!ok0) begin
                        errors = errors + 1;
                        $display("ERROR rule %0d set-up command %0d refused", r, rule_setup_cmd[i]);
                    end
                end
            end
            first0 = -1;
            first1 = -1;
            if (y_slot == 0) begin
                y_time = 4 * cycle;
                probe1 = 4 * cycle + 2;
                step(1, rule_y_cmd, rule_y_bank, 1, 1, rule_x_cmd, rule_x_bank, 0, ok0, ok1);
                if (ok1)
                    first1 = probe1;
            end else begin
                y_time = 4 * cycle + 2;
                step(0, 0, 0, 0, 1, rule_y_cmd, rule_y_bank, 1, ok0, ok1);
                probe1 = 4 * cycle + 2;
                ok0 = ok1;
            end
            if (!ok0) begin
                errors = errors + 1;
                $display("ERROR rule %0d command Y refused", r);
            end
            for (i = 0; i < 3; i = i + 1) begin
                if (rule_filler[i] >= 0) begin
                    step(1, rule_y_cmd, rule_filler[i], 1, 0, 0, 0, 0, ok0, ok1);
                    first1 = -1;
                    probe1 = 4 * cycle + 2;
                    if (!ok0) begin
                        errors = errors + 1;
                        $display("ERROR rule %0d filler refused", r);
                    end
                end
            end
            probe0 = 4 * cycle;
            if (first1 < 0)
                probe1 = 4 * cycle + 2;
            limit = 0;
            while ((first0 < 0 || first1 < 0) && limit < 700) begin
                step(1, rule_x_cmd, rule_x_bank, 0, 1, rule_x_cmd, rule_x_bank, 0, ok0, ok1);
                if (ok0 && first0 < 0)
                    first0 = 4 * (cycle - 1);
                if (ok1 && first1 < 0)
                    first1 = 4 * (cycle - 1) + 2;
                limit = limit + 1;
            end
            want_time0 = y_time + value;
            if (want_time0 < probe0)
                want_time0 = probe0;
            while (want_time0 % 4 != 0)
                want_time0 = want_time0 + 1;
            want_time1 = y_time + value;
            if (want_time1 < probe1)
                want_time1 = probe1;
            while (want_time1 % 4 != 2)
                want_time1 = want_time1 + 1;
            checks = checks + 2;
            directed_runs = directed_runs + 1;
            if (first0 != want_time0 || first1 != want_time1) begin
                errors = errors + 1;
                $display("ERROR rule %0d spacing %0d Y slot %0d banks %0d/%0d: first legal %0d/%0d, expected %0d/%0d", r, value, y_slot, rule_y_bank, rule_x_bank, first0, first1, want_time0, want_time1);
            end
        end
    endtask

    // -- Random traffic ------------------------------------------------------

    integer cand_valid [0:1];
    integer cand_cmd [0:1];
    integer cand_bank [0:1];

    task automatic new_candidate(input integer slot);
        integer roll;
        integer bank;
        begin
            if ($urandom % 2)
                bank = $urandom % 32;
            else
                bank = $urandom % 8;
            roll = $urandom % 100;
            cand_valid[slot] = ($urandom % 20) != 0;
            cand_bank[slot] = bank;
            if (roll < 3)
                cand_cmd[slot] = REF;
            else if (roll < 7)
                cand_cmd[slot] = PREA;
            else if (roll < 9)
                cand_cmd[slot] = ($urandom % 2) ? 0 : 7 + $urandom % 9;
            else if (roll < 13)
                cand_cmd[slot] = 1 + $urandom % 6;
            else if (model_open[bank]) begin
                roll = $urandom % 10;
                cand_cmd[slot] = (roll < 4) ? RD : (roll < 7) ? WR : PRE;
            end else
                cand_cmd[slot] = (($urandom % 5) == 0) ? PRE : ACT;
        end
    endtask

    task automatic run_random(input integer length);
        integer i;
        integer ok0;
        integer ok1;
        integer want0;
        integer want1;
        begin
            new_candidate(0);
            new_candidate(1);
            for (i = 0; i < length; i = i + 1) begin
                want0 = ($urandom % 8) != 0;
                want1 = ($urandom % 8) != 0;
                step(cand_valid[0], cand_cmd[0], cand_bank[0], want0, cand_valid[1], cand_cmd[1], cand_bank[1], want1, ok0, ok1);
                if ((ok0 && want0) || ($urandom % 6) == 0)
                    new_candidate(0);
                if ((ok1 && want1) || ($urandom % 6) == 0)
                    new_candidate(1);
            end
        end
    endtask

    function automatic integer pick_spacing(input integer kind);
        integer roll;
        begin
            roll = $urandom % 10;
            if (kind == 0)
                pick_spacing = $urandom % 11;
            else if (roll < 4)
                pick_spacing = $urandom % 9;
            else if (roll < 8)
                pick_spacing = $urandom % 64;
            else
                pick_spacing = $urandom % 256;
        end
    endfunction

    // -- Sequence ------------------------------------------------------------

    integer r;
    integer v;
    integer k;
    integer seed_round;
    integer values [0:19];

    // A rule at 12 spacings on both slots, with the moved bank on each of the 32
    task automatic run_rule_every_bank(input integer r, input integer home);
        integer bank;
        integer spacing;
        for (bank = 0; bank < 32; bank = bank + 1) begin
            move_group = (bank / 4 - home / 4 + 8) % 8;
            move_bank = (bank % 4 - home % 4 + 4) % 4;
            for (spacing = 0; spacing < 12; spacing = spacing + 1) begin
                run_rule(r, values[spacing], 0);
                run_rule(r, values[spacing], 1);
            end
        end
        move_group = 0;
        move_bank = 0;
    endtask

    initial begin
        errors = 0;
        checks = 0;
        issued0 = 0;
        issued1 = 0;
        same_cycle_pairs = 0;
        closed_pres = 0;
        unused_pres = 0;
        directed_runs = 0;
        rst = 1'b1;
        set_defaults;

        values[0] = 0;
        values[1] = 1;
        values[2] = 2;
        values[3] = 3;
        values[4] = 4;
        values[5] = 5;
        values[6] = 6;
        values[7] = 7;
        values[8] = 8;
        values[9] = 9;
        values[10] = 10;
        values[11] = 11;
        values[12] = 13;
        values[13] = 17;
        values[14] = 40;
        values[15] = 64;
        values[16] = 129;
        values[17] = 254;
        values[18] = 255;
        values[19] = 1180;

        for (r = 0; r < RULES; r = r + 1) begin
            load_rule(r);
            for (v = 0; v < 20; v = v + 1) begin
                if (values[v] < 256 || rule_param == 14) begin
                    run_rule(r, values[v], 0);
                    run_rule(r, values[v], 1);
                end
            end
            if (rule_param == 14) begin
                run_rule(r, 2047, 0);
                run_rule(r, 2047, 1);
                run_rule(r, 2046, 1);
            end
        end
        $display("directed: %0d runs, errors so far %0d", directed_runs, errors);

        // The rules between banks, with the second command moved to each of
        // the 32 banks, at the spacings around the slot offsets
        for (r = 12; r < 23; r = r + 1) begin
            if (r != 14) begin
                load_rule(r);
                run_rule_every_bank(r, rule_x_bank);
            end
        end

        // PRE to a closed bank on each of the 32 banks
        for (r = 26; r < RULES; r = r + 1) begin
            load_rule(r);
            run_rule_every_bank(r, rule_y_bank);
        end
        $display("every bank: %0d runs, errors so far %0d", directed_runs, errors);
        $display("directed PRE to a closed bank: %0d issued, %0d to a bank not activated since reset", closed_pres, unused_pres);
        closed_pres = 0;
        unused_pres = 0;

        set_defaults;
        restart;
        run_random(4000);
        $display("defaults: issued %0d/%0d, errors so far %0d", issued0, issued1, errors);

        for (seed_round = 0; seed_round < 40; seed_round = seed_round + 1) begin
            for (k = 0; k < 14; k = k + 1)
                spacing[k] = pick_spacing(seed_round % 2);
            t_rfc = (seed_round % 2) ? $urandom % 300 : $urandom % 17;
            if (seed_round % 8 == 7)
                t_rfc = 2047;
            restart;
            run_random(2500);
        end
        $display("random: issued %0d/%0d, same-cycle pairs %0d, errors so far %0d", issued0, issued1, same_cycle_pairs, errors);
        $display("random PRE to a closed bank: %0d issued, %0d to a bank not activated since reset", closed_pres, unused_pres);

        // Coverage of the closed-bank PRE
        if (closed_pres < 1000 || unused_pres < 100) begin
            errors = errors + 1;
            $display("ERROR too few PREs to closed banks");
        end

        if (errors == 0)
            $display("PASS rrs_timing: %0d checks", checks);
        else
            $display("FAIL rrs_timing: %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule
