// ============================================================================
// rrs_bank_table_tb.sv
// Bank table rows in program order with stalls
// ============================================================================

module rrs_bank_table_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg         rst;
    reg  [4:0]  c2_bank;
    reg         c3_load;
    reg         c3_valid;
    reg  [3:0]  c3_cmd;
    reg  [4:0]  c3_bank;
    reg  [16:0] c3_act_row;
    reg         c3_advance;
    reg         c4_valid;
    reg  [3:0]  c4_cmd;
    reg  [4:0]  c4_bank;
    reg  [16:0] c4_row;
    wire [16:0] c3_row;
    wire [31:0] bank_open;

    rrs_bank_table dut (
        .clk        (clk),
        .rst        (rst),
        .c2_bank    (c2_bank),
        .c3_load    (c3_load),
        .c3_valid   (c3_valid),
        .c3_cmd     (c3_cmd),
        .c3_bank    (c3_bank),
        .c3_act_row (c3_act_row),
        .c3_advance (c3_advance),
        .c4_valid   (c4_valid),
        .c4_cmd     (c4_cmd),
        .c4_bank    (c4_bank),
        .c4_row     (c4_row),
        .c3_row     (c3_row),
        .bank_open  (bank_open)
    );

    // -- Pipeline and model --------------------------------------------------

    reg         c2_valid;
    reg  [3:0]  c2_cmd;
    reg  [16:0] c2_act_row;
    reg         c2_sweep;
    reg         c3_sweep;
    reg  [16:0] model_row [0:31];
    reg  [31:0] model_open;
    integer     errors;
    integer     row_checks;
    integer     bypass_checks;
    integer     i;
    integer     c4_leaves;
    integer     stall_rate;

    // -- Sweep after a reset -------------------------------------------------

    localparam integer SWEEP_LENGTH = 96;
    localparam integer RESET_CYCLE  = 30000;

    reg         midrun;
    integer     sweep_next;
    integer     sweep_done;
    integer     powerup_errors;
    integer     midrun_errors;
    integer     powerup_sweeps;
    integer     reset_sweeps;
    integer     rows_set;
    integer     bank;

    // An RD, a WR and a PRE to every bank, with no ACT among them
    task automatic new_c2;
        integer roll;
        begin
            if (sweep_next < SWEEP_LENGTH) begin
                c2_valid = 1'b1;
                c2_cmd = 4'd2 + sweep_next % 3;
                c2_bank = sweep_next / 3;
                c2_act_row = $urandom;
                c2_sweep = 1'b1;
                sweep_next = sweep_next + 1;
            end else begin
                c2_valid = ($urandom % 4) != 0;
                roll = $urandom % 20;
                c2_cmd = (roll < 6) ? 4'd1 : (roll < 11) ? 4'd2 : (roll < 14) ? 4'd3 : (roll < 17) ? 4'd4 : (roll == 17) ? 4'd5 : (roll == 18) ? 4'd6 : 4'd0;
                c2_bank = (($urandom % 4) == 0) ? $urandom % 32 : $urandom % 3;
                c2_act_row = $urandom;
                c2_sweep = 1'b0;
            end
        end
    endtask

    // A bank that has seen no ACT since reset reports row 0
    task automatic model_reset;
        integer bank;
        begin
            model_open = 32'd0;
            for (bank = 0; bank < 32; bank = bank + 1)
                model_row[bank] = 17'd0;
            sweep_next = 0;
            sweep_done = 0;
        end
    endtask

    // Pipeline stages empty, as a reset leaves them
    task automatic clear_stages;
        begin
            c2_valid = 1'b0;
            c3_valid = 1'b0;
            c3_sweep = 1'b0;
            c4_valid = 1'b0;
            c3_load = 1'b0;
            c3_advance = 1'b0;
        end
    endtask

    initial begin
        errors = 0;
        row_checks = 0;
        bypass_checks = 0;
        powerup_errors = 0;
        midrun_errors = 0;
        powerup_sweeps = 0;
        reset_sweeps = 0;
        midrun = 1'b0;
        rst = 1'b1;
        clear_stages;
        model_reset;
        new_c2;
        @(posedge clk);
        @(posedge clk);
        #1;
        rst = 1'b0;

        for (i = 0; i < 60000; i = i + 1) begin
            stall_rate = (i < 20000) ? 8 : 2;

            // core reset in the middle of the run
            if (i == RESET_CYCLE) begin
                powerup_sweeps = sweep_done;
                rows_set = 0;
                for (bank = 0; bank < 32; bank = bank + 1)
                    if (model_row[bank] != 17'd0)
                        rows_set = rows_set + 1;
                if (rows_set < 16) begin
                    errors = errors + 1;
                    $display("ERROR only %0d banks hold a row other than 0 before the core reset", rows_set);
                end
                rst = 1'b1;
                clear_stages;
                repeat (16) @(posedge clk);
                #1;
                rst = 1'b0;
                model_reset;
                midrun = 1'b1;
                new_c2;
            end

            // check the current C3 and the open state
            #1;
            if (bank_open !== model_open) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("ERROR cycle %0d bank_open %h expected %h", i, bank_open, model_open);
            end
            if (c3_valid && c3_cmd >= 2 && c3_cmd <= 4) begin
                row_checks = row_checks + 1;
                if (c4_valid && c4_cmd == 1 && c4_bank == c3_bank)
                    bypass_checks = bypass_checks + 1;
                if (c3_row !== model_row[c3_bank]) begin
                    errors = errors + 1;
                    if (c3_sweep && !midrun)
                        powerup_errors = powerup_errors + 1;
                    if (c3_sweep && midrun)
                        midrun_errors = midrun_errors + 1;
                    if (errors < 20 || (c3_sweep && midrun && midrun_errors < 10))
                        $display("ERROR cycle %0d C3 cmd %0d bank %0d row %h expected %h, %0s",
                                 i, c3_cmd, c3_bank, c3_row, model_row[c3_bank],
                                 !c3_sweep ? "random" : midrun ? "sweep after the core reset" : "sweep at power-up");
                end
            end

            // random stalls at every stage
            c4_leaves = c4_valid && (($urandom % stall_rate) != 0);
            c3_advance = c3_valid && (!c4_valid || c4_leaves) && (($urandom % stall_rate) != 0);
            c3_load = c2_valid && (!c3_valid || c3_advance) && (($urandom % stall_rate) != 0);
            @(posedge clk);
            #1;

            // program order: a request counts once it leaves C3
            if (c3_advance) begin
                if (c3_sweep)
                    sweep_done = sweep_done + 1;
                if (c3_cmd == 1) begin
                    model_open[c3_bank] = 1'b1;
                    model_row[c3_bank] = c3_act_row;
                end else if (c3_cmd == 4) begin
                    model_open[c3_bank] = 1'b0;
                end else if (c3_cmd == 5 || c3_cmd == 6) begin
                    model_open = 32'd0;
                end
            end
            if (c3_advance) begin
                c4_valid = 1'b1;
                c4_cmd = c3_cmd;
                c4_bank = c3_bank;
                c4_row = c3_act_row;
            end else if (c4_leaves) begin
                c4_valid = 1'b0;
            end
            if (c3_load) begin
                c3_valid = 1'b1;
                c3_cmd = c2_cmd;
                c3_bank = c2_bank;
                c3_act_row = c2_act_row;
                c3_sweep = c2_sweep;
                new_c2;
            end else if (c3_advance) begin
                c3_valid = 1'b0;
                c3_sweep = 1'b0;
            end
            if (!c2_valid)
                new_c2;
        end

        // every sweep request must have left C3
        reset_sweeps = sweep_done;
        if (powerup_sweeps != SWEEP_LENGTH || reset_sweeps != SWEEP_LENGTH) begin
            errors = errors + 1;
            $display("ERROR sweeps incomplete: %0d at power-up, %0d after the reset, expected %0d",
                     powerup_sweeps, reset_sweeps, SWEEP_LENGTH);
        end

        if (errors == 0)
            $display("PASS rrs_bank_table: %0d row checks, %0d through the bypass, %0d sweep requests",
                     row_checks, bypass_checks, powerup_sweeps + reset_sweeps);
        else
            $display("FAIL rrs_bank_table: %0d errors, %0d in the power-up sweep, %0d in the sweep after the core reset",
                     errors, powerup_errors, midrun_errors);
        $finish;
    end

endmodule
