// ============================================================================
// rrs_req_in_tb.sv
// Skid buffer throughput, order, holds and ready
// ============================================================================

module rrs_req_in_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg         rst;
    reg         rst_async_n;
    reg         sch_valid;
    reg  [79:0] sch_req;
    wire        sch_ready;
    reg         block_ready;
    reg         hold_bank_valid;
    reg  [4:0]  hold_bank;
    reg         lock_valid;
    reg  [4:0]  lock_bank;
    reg  [16:0] lock_row_a;
    reg  [16:0] lock_row_b;
    reg         act_hold_valid;
    reg  [4:0]  act_hold_bank;
    reg         full;
    reg         c1_ready;
    wire        c1_valid;
    wire [79:0] c1_req;

    rrs_req_in dut (
        .clk             (clk),
        .rst             (rst),
        .rst_async_n     (rst_async_n),
        .sch_valid       (sch_valid),
        .sch_req         (sch_req),
        .sch_ready       (sch_ready),
        .block_ready     (block_ready),
        .hold_bank_valid (hold_bank_valid),
        .hold_bank       (hold_bank),
        .lock_valid      (lock_valid),
        .lock_bank       (lock_bank),
        .lock_row_a      (lock_row_a),
        .lock_row_b      (lock_row_b),
        .act_hold_valid  (act_hold_valid),
        .act_hold_bank   (act_hold_bank),
        .full            (full),
        .c1_ready        (c1_ready),
        .c1_valid        (c1_valid),
        .c1_req          (c1_req)
    );

    // -- Model ---------------------------------------------------------------

    reg  [79:0] accepted [0:65535];
    integer     accepted_count;
    integer     entered_count;
    integer     errors;
    integer     next_tag;
    integer     previous_block;
    integer     previous_full;
    integer     held_cycles;
    integer     moved;
    integer     act_moved;

    // The specification's holds, written from the request fields.
    function automatic integer must_hold(input [79:0] request);
        integer cmd;
        integer bank;
        integer row;
        integer result;
        begin
            cmd = request[3:0];
            bank = request[6:4] * 4 + request[8:7];
            row = request[25:9];
            result = 0;
            // Reserved codes belong to no bank
            if (hold_bank_valid && ((cmd >= 1 && cmd <= 4 && bank == hold_bank) || cmd == 5 || cmd == 6))
                result = 1;
            if (lock_valid && cmd == 1 && bank == lock_bank && (row == lock_row_a || row == lock_row_b))
                result = 1;
            if (act_hold_valid && cmd == 1 && bank == act_hold_bank)
                result = 1;
            if (full)
                result = 1;
            if (act_moved && cmd == 1)
                result = 1;
            must_hold = result;
        end
    endfunction

    // Codes 1 to 6 three times in four, else a reserved code (0, 7 to 15)
    function automatic [3:0] random_code();
        integer pick;
        begin
            if ($urandom % 4) begin
                random_code = 1 + $urandom % 6;
            end else begin
                pick = $urandom % 10;
                random_code = (pick == 0) ? 4'd0 : 6 + pick;
            end
        end
    endfunction

    function automatic [79:0] make_request(input integer narrow);
        reg [79:0] request;
        begin
            request = {$urandom, $urandom, $urandom};
            request[3:0] = random_code();
            if (narrow) begin
                request[6:4] = $urandom % 2;
                request[8:7] = $urandom % 2;
                request[25:9] = $urandom % 4;
            end
            request[79:48] = next_tag;
            make_request = request;
        end
    endfunction

    // One cycle: checks ready, predicts the move into C1 and checks it.
    task automatic cycle_check;
        integer in_skid;
        integer expect_ready;
        integer expect_move;
        integer c1_was_valid;
        integer c1_was_taken;
        reg [79:0] c1_before;
        begin
            #1;
            in_skid = accepted_count - entered_count;
            expect_ready = rst_async_n && !previous_block && !previous_full && in_skid < 2;
            if (sch_ready !== (expect_ready != 0)) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("ERROR %0t sch_ready %b expected %0d (skid %0d)", $time, sch_ready, expect_ready, in_skid);
            end
            expect_move = in_skid > 0 && !must_hold(accepted[entered_count % 65536]) && (!c1_valid || c1_ready);
            if (in_skid > 0 && must_hold(accepted[entered_count % 65536]))
                held_cycles = held_cycles + 1;
            c1_was_valid = c1_valid;
            c1_was_taken = c1_valid && c1_ready;
            c1_before = c1_req;
            if (sch_valid && sch_ready) begin
                accepted[accepted_count % 65536] = sch_req;
                accepted_count = accepted_count + 1;
                next_tag = next_tag + 1;
            end
            previous_block = block_ready;
            previous_full = full;
            @(posedge clk);
            #1;
            act_moved = expect_move && accepted[entered_count % 65536][3:0] == 4'd1;
            if (expect_move) begin
                if (c1_valid !== 1'b1 || c1_req !== accepted[entered_count % 65536]) begin
                    errors = errors + 1;
                    if (errors < 20)
                        $display("ERROR %0t request %0d did not enter C1", $time, entered_count);
                end
                entered_count = entered_count + 1;
                moved = moved + 1;
            end else if (c1_was_valid && !c1_was_taken) begin
                if (c1_valid !== 1'b1 || c1_req !== c1_before) begin
                    errors = errors + 1;
                    if (errors < 20)
                        $display("ERROR %0t C1 did not hold", $time);
                end
            end else if (c1_valid !== 1'b0) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("ERROR %0t C1 valid without a move", $time);
            end
            #1;
        end
    endtask

    task automatic quiet_controls;
        begin
            block_ready = 1'b0;
            hold_bank_valid = 1'b0;
            lock_valid = 1'b0;
            act_hold_valid = 1'b0;
            full = 1'b0;
            c1_ready = 1'b1;
        end
    endtask

    task automatic reset_all;
        begin
            rst = 1'b1;
            sch_valid = 1'b0;
            quiet_controls;
            @(posedge clk);
            @(posedge clk);
            #1;
            rst = 1'b0;
            accepted_count = 0;
            entered_count = 0;
            previous_block = 1;
            previous_full = 0;
            act_moved = 0;
        end
    endtask

    integer i;
    integer first_ready;
    integer accepted_before;
    integer code;
    integer reserved;
    integer seen;
    reg [79:0] probe;
    integer reserved_checks;

    initial begin
        errors = 0;
        next_tag = 0;
        held_cycles = 0;
        moved = 0;
        reserved_checks = 0;
        rst_async_n = 1'b1;
        lock_row_a = 17'd0;
        lock_row_b = 17'd0;
        hold_bank = 5'd0;
        lock_bank = 5'd0;
        act_hold_bank = 5'd0;
        reset_all;

        // Full rate: one request a cycle, ready never drops, no two ACTs
        // in consecutive cycles
        sch_valid = 1'b1;
        sch_req = make_request(0);
        cycle_check;
        accepted_before = accepted_count;
        for (i = 0; i < 1000; i = i + 1) begin
            sch_valid = 1'b1;
            sch_req = make_request(0);
            if (sch_req[3:0] == 4'd1 && accepted[(accepted_count - 1) % 65536][3:0] == 4'd1)
                sch_req[3:0] = 4'd2;
            if (sch_ready !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR ready low at full rate");
            end
            cycle_check;
        end
        if (accepted_count - accepted_before != 1000) begin
            errors = errors + 1;
            $display("ERROR full rate accepted %0d of 1000", accepted_count - accepted_before);
        end
        $display("full rate: %0d requests in 1000 cycles", accepted_count - accepted_before);

        // Random holds, stalls and blocks
        for (i = 0; i < 40000; i = i + 1) begin
            sch_valid = ($urandom % 4) != 0;
            sch_req = make_request(1);
            hold_bank_valid = ($urandom % 6) == 0;
            hold_bank = ($urandom % 2) * 4 + ($urandom % 2);
            lock_valid = ($urandom % 4) == 0;
            lock_bank = ($urandom % 2) * 4 + ($urandom % 2);
            lock_row_a = $urandom % 4;
            lock_row_b = $urandom % 4;
            act_hold_valid = ($urandom % 6) == 0;
            act_hold_bank = ($urandom % 2) * 4 + ($urandom % 2);
            full = ($urandom % 12) == 0;
            block_ready = ($urandom % 20) == 0;
            c1_ready = ($urandom % 5) != 0;
            cycle_check;
        end
        $display("random: %0d accepted, %0d moved, %0d held cycles", accepted_count, moved, held_cycles);

        // A hold stops the head and everything behind it, in order
        quiet_controls;
        hold_bank_valid = 1'b1;
        hold_bank = 5'd1;
        for (i = 0; i < 6; i = i + 1) begin
            sch_valid = 1'b1;
            sch_req = make_request(0);
            sch_req[3:0] = 4'd2;
            sch_req[6:4] = 3'd0;
            sch_req[8:7] = 2'd1;
            if (i > 0)
                sch_req[8:7] = 2'd2;
            cycle_check;
        end
        if (sch_ready !== 1'b0) begin
            errors = errors + 1;
            $display("ERROR ready high with a full skid buffer");
        end
        hold_bank_valid = 1'b0;
        sch_valid = 1'b0;
        for (i = 0; i < 6; i = i + 1)
            cycle_check;

        // Every code with the bank field of the held bank (bg 4, ba 3).
        // Reserved codes pass at once, codes 1 to 6 wait for the release.
        quiet_controls;
        for (code = 0; code < 16; code = code + 1) begin
            hold_bank_valid = 1'b1;
            hold_bank = 5'd19;
            sch_valid = 1'b1;
            sch_req = make_request(0);
            sch_req[3:0] = code;
            sch_req[6:4] = 3'd4;
            sch_req[8:7] = 2'd3;
            probe = sch_req;
            seen = 0;
            cycle_check;
            sch_valid = 1'b0;
            for (i = 0; i < 4; i = i + 1) begin
                cycle_check;
                if (c1_valid === 1'b1 && c1_req === probe)
                    seen = 1;
            end
            reserved = code == 0 || code >= 7;
            if (seen != reserved) begin
                errors = errors + 1;
                $display("ERROR code %0d to the held bank: in C1 %0d, expected %0d", code, seen, reserved);
            end
            hold_bank_valid = 1'b0;
            for (i = 0; i < 3; i = i + 1) begin
                cycle_check;
                if (c1_valid === 1'b1 && c1_req === probe)
                    seen = 1;
            end
            if (!seen) begin
                errors = errors + 1;
                $display("ERROR code %0d did not reach C1 after the release", code);
            end
            reserved_checks = reserved_checks + 1;
        end

        // The core reset pin drops ready at once
        sch_valid = 1'b0;
        cycle_check;
        rst_async_n = 1'b0;
        #1;
        if (sch_ready !== 1'b0) begin
            errors = errors + 1;
            $display("ERROR ready not dropped by the reset pin");
        end
        reset_all;
        rst_async_n = 1'b1;
        block_ready = 1'b1;
        cycle_check;
        block_ready = 1'b0;
        cycle_check;
        sch_valid = 1'b1;
        sch_req = make_request(0);
        cycle_check;
        sch_valid = 1'b0;
        cycle_check;
        cycle_check;

        if (errors == 0)
            $display("PASS rrs_req_in: %0d requests in order, %0d codes to the held bank", moved, reserved_checks);
        else
            $display("FAIL rrs_req_in: %0d errors", errors);
        $finish;
    end

endmodule
