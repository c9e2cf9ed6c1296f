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
    reg  [16:0] model_row [0:31];
    reg         model_known [0:31];
    reg  [31:0] model_open;
    integer     errors;
    integer     row_checks;
    integer     bypass_checks;
    integer     i;
    integer     c4_leaves;
    integer     stall_rate;

    task automatic new_c2;
        integer roll;
        begin
            c2_valid = ($urandom % 4) != 0;
            roll = $urandom % 20;
            c2_cmd = (roll < 6) ? 4'd1 : (roll < 11) ? 4'd2 : (roll < 14) ? 4'd3 : (roll < 17) ? 4'd4 : (roll == 17) ? 4'd5 : (roll == 18) ? 4'd6 : 4'd0;
            c2_bank = (($urandom % 4) == 0) ? $urandom % 32 : $urandom % 3;
            c2_act_row = $urandom;
        end
    endtask

    initial begin
        errors = 0;
        row_checks = 0;
        bypass_checks = 0;
        rst = 1'b1;
        c2_valid = 1'b0;
        c3_valid = 1'b0;
        c4_valid = 1'b0;
        c3_load = 1'b0;
        c3_advance = 1'b0;
        model_open = 32'd0;
        for (i = 0; i < 32; i = i + 1)
            model_known[i] = 1'b0;
        new_c2;
        @(posedge clk);
        @(posedge clk);
        #1;
        rst = 1'b0;

        for (i = 0; i < 60000; i = i + 1) begin
            stall_rate = (i < 20000) ? 8 : 2;

            // check the current C3 and the open state
            #1;
            if (bank_open !== model_open) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("ERROR cycle %0d bank_open %h expected %h", i, bank_open, model_open);
            end
            if (c3_valid && c3_cmd >= 2 && c3_cmd <= 4 && model_known[c3_bank]) begin
                row_checks = row_checks + 1;
                if (c4_valid && c4_cmd == 1 && c4_bank == c3_bank)
                    bypass_checks = bypass_checks + 1;
                if (c3_row !== model_row[c3_bank]) begin
                    errors = errors + 1;
                    if (errors < 20)
                        $display("ERROR cycle %0d C3 bank %0d row %h expected %h", i, c3_bank, c3_row, model_row[c3_bank]);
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
                if (c3_cmd == 1) begin
                    model_open[c3_bank] = 1'b1;
                    model_row[c3_bank] = c3_act_row;
                    model_known[c3_bank] = 1'b1;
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
                new_c2;
            end else if (c3_advance) begin
                c3_valid = 1'b0;
            end
            if (!c2_valid)
                new_c2;
        end

        if (errors == 0)
            $display("PASS rrs_bank_table: %0d row checks, %0d through the bypass", row_checks, bypass_checks);
        else
            $display("FAIL rrs_bank_table: %0d errors", errors);
        $finish;
    end

endmodule
