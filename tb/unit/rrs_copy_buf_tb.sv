// ============================================================================
// rrs_copy_buf_tb.sv
// Copy buffer capture, write latency and data order
// ============================================================================

module rrs_copy_buf_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    reg          rst;
    reg          test_se;
    reg  [7:0]   cfg_wr_lat;
    reg          phy_rd_valid;
    reg  [319:0] phy_rd_data;
    reg          cap_base_load;
    reg  [7:0]   cap_base;
    wire [8:0]   beats_captured;
    reg          wr_issue;
    reg          wr_base_load;
    reg  [7:0]   wr_base;
    wire         phy_wr_valid;
    wire [319:0] phy_wr_data;
    reg          bist_active;
    reg          bist_ce;
    reg          bist_we;
    reg  [7:0]   bist_addr;
    reg          bist_wdata;
    wire [319:0] bist_rdata;

    rrs_copy_buf dut (
        .clk            (clk),
        .rst            (rst),
        .test_se        (test_se),
        .cfg_wr_lat     (cfg_wr_lat),
        .phy_rd_valid   (phy_rd_valid),
        .phy_rd_data    (phy_rd_data),
        .cap_base_load  (cap_base_load),
        .cap_base       (cap_base),
        .beats_captured (beats_captured),
        .wr_issue       (wr_issue),
        .wr_base_load   (wr_base_load),
        .wr_base        (wr_base),
        .phy_wr_valid   (phy_wr_valid),
        .phy_wr_data    (phy_wr_data),
        .bist_active    (bist_active),
        .bist_ce        (bist_ce),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_wdata     (bist_wdata),
        .bist_rdata     (bist_rdata)
    );

    // -- Scoreboard ----------------------------------------------------------

    reg  [319:0] words [0:255];
    reg  [319:0] expect_data [0:4095];
    reg          expect_valid [0:4095];
    integer      cycle;
    integer      errors;
    integer      beats_out;
    integer      read_cursor;

    function automatic [319:0] random_beat();
        integer j;
        reg [319:0] value;
        begin
            for (j = 0; j < 10; j = j + 1)
                value[32*j +: 32] = $urandom;
            random_beat = value;
        end
    endfunction

    // Checks the write data port once per cycle, after the clock edge.
    task automatic tick;
        begin
            @(posedge clk);
            #1;
            cycle = cycle + 1;
            if (phy_wr_valid !== expect_valid[cycle % 4096]) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("ERROR cycle %0d phy_wr_valid %b expected %b", cycle, phy_wr_valid, expect_valid[cycle % 4096]);
            end else if (phy_wr_valid && phy_wr_data !== expect_data[cycle % 4096]) begin
                errors = errors + 1;
                if (errors < 20)
                    $display("ERROR cycle %0d phy_wr_data mismatch", cycle);
            end
            if (phy_wr_valid === 1'b1)
                beats_out = beats_out + 1;
            expect_valid[(cycle + 4095) % 4096] = 1'b0;
        end
    endtask

    task automatic idle_inputs;
        begin
            phy_rd_valid = 1'b0;
            phy_rd_data = {10{32'hdead_beef}};
            cap_base_load = 1'b0;
            wr_issue = 1'b0;
            wr_base_load = 1'b0;
        end
    endtask

    task automatic wait_cycles(input integer count);
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                idle_inputs;
                tick;
            end
        end
    endtask

    // Captures count beats from base with random gaps.
    task automatic capture(input integer base, input integer count, input integer gaps);
        integer i;
        begin
            idle_inputs;
            cap_base_load = 1'b1;
            cap_base = base;
            tick;
            for (i = 0; i < count; i = i + 1) begin
                idle_inputs;
                while (gaps && ($urandom % 3) == 0) begin
                    tick;
                    idle_inputs;
                end
                phy_rd_valid = 1'b1;
                phy_rd_data = random_beat();
                words[(base + i) % 256] = phy_rd_data;
                tick;
            end
            wait_cycles(3);
            if (beats_captured !== count) begin
                errors = errors + 1;
                $display("ERROR beats_captured %0d expected %0d", beats_captured, count);
            end
        end
    endtask

    // Issues count WRs from base, spaced by at least two cycles.
    task automatic write_out(input integer base, input integer count, input integer spacing, input integer latency);
        integer i;
        integer slot;
        integer due;
        begin
            idle_inputs;
            wr_base_load = 1'b1;
            wr_base = base;
            tick;
            read_cursor = base;
            for (i = 0; i < count; i = i + 1) begin
                idle_inputs;
                wr_issue = 1'b1;
                due = cycle + latency;
                expect_valid[due % 4096] = 1'b1;
                expect_data[due % 4096] = words[read_cursor % 256];
                expect_valid[(due + 1) % 4096] = 1'b1;
                expect_data[(due + 1) % 4096] = words[(read_cursor + 1) % 256];
                read_cursor = read_cursor + 2;
                tick;
                for (slot = 2; slot < spacing + ($urandom % 2) * ($urandom % 4); slot = slot + 1) begin
                    idle_inputs;
                    tick;
                end
                if (spacing >= 2) begin
                    idle_inputs;
                    tick;
                end
            end
            wait_cycles(latency + 4);
        end
    endtask

    integer i;
    integer lat;
    integer effective;
    integer round;
    integer base;
    integer beats_expected;

    initial begin
        errors = 0;
        cycle = 0;
        beats_out = 0;
        beats_expected = 0;
        for (i = 0; i < 4096; i = i + 1)
            expect_valid[i] = 1'b0;
        rst = 1'b1;
        test_se = 1'b0;
        cfg_wr_lat = 8'd17;
        bist_active = 1'b0;
        bist_ce = 1'b0;
        bist_we = 1'b0;
        bist_addr = 8'd0;
        bist_wdata = 1'b0;
        idle_inputs;
        tick;
        tick;
        rst = 1'b0;
        tick;

        // Segment pattern: first half of A, then P with WR of A into P
        capture(0, 128, 0);
        capture(128, 128, 1);
        write_out(0, 64, 2, 17);
        beats_expected = beats_expected + 128;
        write_out(128, 64, 2, 17);
        beats_expected = beats_expected + 128;

        // Every latency at the limits and between, with sparse and dense WRs
        for (round = 0; round < 32; round = round + 1) begin
            case (round)
                0:  lat = 4;
                1:  lat = 5;
                2:  lat = 63;
                3:  lat = 62;
                4:  lat = 2;
                5:  lat = 200;
                6:  lat = 64;
                7:  lat = 255;
                8:  lat = 254;
                9:  lat = 100;
                10: lat = 128;
                11: lat = 127;
                default: lat = (round % 2) ? 4 + $urandom % 252 : 4 + $urandom % 60;
            endcase
            effective = (lat < 4) ? 4 : lat;
            cfg_wr_lat = lat;
            base = $urandom % 256;
            capture(base, 40, round % 2);
            write_out(base, 20, 2 + (round % 3), effective);
            beats_expected = beats_expected + 40;
        end

        // Wrap past word 255
        cfg_wr_lat = 8'd9;
        capture(250, 12, 0);
        write_out(250, 6, 2, 9);
        beats_expected = beats_expected + 12;

        // Scan enable forces the clock gates open without changing results
        test_se = 1'b1;
        capture(17, 8, 1);
        write_out(17, 4, 3, 9);
        beats_expected = beats_expected + 8;
        test_se = 1'b0;

        // MBIST access to every macro
        bist_active = 1'b1;
        bist_ce = 1'b1;
        bist_we = 1'b1;
        bist_addr = 8'd77;
        bist_wdata = 1'b1;
        tick;
        bist_addr = 8'd78;
        bist_wdata = 1'b0;
        tick;
        bist_we = 1'b0;
        bist_addr = 8'd77;
        tick;
        if (bist_rdata !== {320{1'b1}}) begin
            errors = errors + 1;
            $display("ERROR MBIST read of word 77");
        end
        bist_addr = 8'd78;
        tick;
        if (bist_rdata !== {320{1'b0}}) begin
            errors = errors + 1;
            $display("ERROR MBIST read of word 78");
        end
        bist_active = 1'b0;
        bist_ce = 1'b0;
        tick;

        // Reset in the middle of a write burst drops the rest of it
        cfg_wr_lat = 8'd6;
        capture(0, 8, 0);
        idle_inputs;
        wr_base_load = 1'b1;
        wr_base = 8'd0;
        tick;
        idle_inputs;
        wr_issue = 1'b1;
        tick;
        idle_inputs;
        rst = 1'b1;
        tick;
        rst = 1'b0;
        for (i = 0; i < 12; i = i + 1) begin
            tick;
        end

        if (beats_out != beats_expected) begin
            errors = errors + 1;
            $display("ERROR %0d write beats seen, %0d expected", beats_out, beats_expected);
        end
        if (errors == 0)
            $display("PASS rrs_copy_buf: %0d write beats checked", beats_out);
        else
            $display("FAIL rrs_copy_buf: %0d errors", errors);
        $finish;
    end

endmodule
