// -----------------------------------------------------------------------------
// rrs_mbist_tb.sv  MBIST controller on the thirteen macro models
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rrs_mbist_tb;

    localparam [31:0] MISR_TAPS = 32'h0040_0007;
    localparam [31:0] GOOD_SIGNATURE = 32'h9983_F49E;

    reg clk = 1'b0;
    always #0.5 clk = ~clk;

    reg  rst = 1'b1;
    reg  start_reg = 1'b0;
    reg  start_pin = 1'b0;
    reg  allowed = 1'b1;

    wire         active;
    wire         bist_ce;
    wire         bist_we;
    wire [7:0]   bist_addr;
    wire         bist_wdata;
    wire [1023:0] trk_rdata;
    wire [1023:0] rit_rdata;
    wire [319:0]  buf_rdata;
    wire         done;
    wire         fail;
    wire [12:0]  fail_map;
    wire [415:0] misr;
    wire         rejected;
    wire         finished;

    rrs_mbist dut (
        .clk        (clk),
        .rst        (rst),
        .test_se    (1'b0),
        .start_reg  (start_reg),
        .start_pin  (start_pin),
        .allowed    (allowed),
        .active     (active),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata),
        .trk_rdata  (trk_rdata),
        .rit_rdata  (rit_rdata),
        .buf_rdata  (buf_rdata),
        .done       (done),
        .fail       (fail),
        .fail_map   (fail_map),
        .misr       (misr),
        .rejected   (rejected),
        .finished   (finished)
    );

    // -------------------------------------------------------------------------
    // Macros, functional side idle
    // -------------------------------------------------------------------------

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_trk
            rrs_sram_256x256 u_ram (
                .clk (clk), .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata (256'd0),
                .rdata (trk_rdata[256 * m +: 256]),
                .bist_active (active), .bist_ce (bist_ce), .bist_we (bist_we),
                .bist_addr (bist_addr), .bist_wdata (bist_wdata)
            );
        end
        for (m = 0; m < 4; m = m + 1) begin : g_rit
            rrs_sram_256x256 u_ram (
                .clk (clk), .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata (256'd0),
                .rdata (rit_rdata[256 * m +: 256]),
                .bist_active (active), .bist_ce (bist_ce), .bist_we (bist_we),
                .bist_addr (bist_addr), .bist_wdata (bist_wdata)
            );
        end
        for (m = 0; m < 5; m = m + 1) begin : g_buf
            rrs_sram_256x64 u_ram (
                .clk (clk), .ce (1'b0), .we (1'b0), .addr (8'd0), .wdata (64'd0),
                .rdata (buf_rdata[64 * m +: 64]),
                .bist_active (active), .bist_ce (bist_ce), .bist_we (bist_we),
                .bist_addr (bist_addr), .bist_wdata (bist_wdata)
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    integer errors = 0;
    integer checks = 0;

    task check(input condition, input [511:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("ERROR %0t ps: %0s", $time, what);
            end
        end
    endtask

    // Reference March C- operation n: {we, data, addr}
    function [9:0] march_op(input integer n);
        integer element;
        integer index;
        integer address;
        integer second;
        begin
            if (n < 256) begin
                march_op = {1'b1, 1'b0, n[7:0]};
            end else if (n < 2304) begin
                element = 1 + (n - 256) / 512;
                index = ((n - 256) % 512) / 2;
                second = (n - 256) % 2;
                address = (element >= 3) ? 255 - index : index;
                // Reads expect the background written by the element before
                march_op = {second[0], (element % 2 == 1) ? second[0] : ~second[0], address[7:0]};
            end else begin
                address = n - 2304;
                march_op = {1'b0, 1'b0, address[7:0]};
            end
        end
    endfunction

    // Operation order, counted per test
    integer op_count = 0;
    integer op_errors = 0;
    reg [9:0] expected_op;

    always @(posedge clk) begin
        if (active && bist_ce) begin
            expected_op = march_op(op_count);
            if ({bist_we, bist_wdata, bist_addr} !== expected_op) begin
                op_errors = op_errors + 1;
                if (op_errors < 5) begin
                    $display("ERROR %0t ps: operation %0d is %b, expected %b", $time, op_count,
                             {bist_we, bist_wdata, bist_addr}, expected_op);
                end
            end
            op_count = op_count + 1;
        end
    end

    integer rejected_count = 0;
    integer finished_count = 0;
    always @(posedge clk) begin
        if (rejected) rejected_count = rejected_count + 1;
        if (finished) finished_count = finished_count + 1;
    end

    // Expected fault-free signature, from the seed with zero input
    reg [31:0] good;
    integer    k;
    initial begin
        good = 32'hFFFF_FFFF;
        for (k = 0; k < 1280; k = k + 1) begin
            good = {good[30:0], 1'b0} ^ (good[31] ? MISR_TAPS : 32'd0);
        end
    end

    integer start_cycle;
    integer cycles;

    task run_test(input from_pin, output integer test_cycles);
        integer n;
        begin
            op_count = 0;
            op_errors = 0;
            @(posedge clk);
            #0.1;
            if (from_pin) begin
                start_pin = 1'b1;
            end else begin
                start_reg = 1'b1;
            end
            @(posedge clk);
            #0.1;
            start_reg = 1'b0;
            n = 1;
            while (!done && n < 4000) begin
                @(posedge clk);
                #0.1;
                n = n + 1;
            end
            test_cycles = n;
            start_pin = 1'b0;
            check(done, "test finishes");
            check(op_count == 2560, "2,560 operations");
            check(op_errors == 0, "March C- operation order");
            check(test_cycles <= 2600, "result within 2,600 cycles of the start");
        end
    endtask

    task check_result(input [12:0] expected_map);
        integer j;
        begin
            check(fail_map == expected_map, "fail map");
            check(fail == (expected_map != 0), "fail level");
            for (j = 0; j < 13; j = j + 1) begin
                if (!expected_map[j]) begin
                    check(misr[32 * j +: 32] == GOOD_SIGNATURE, "fault-free signature");
                end else begin
                    check(misr[32 * j +: 32] != GOOD_SIGNATURE, "faulty macro signature differs");
                end
            end
            if (fail_map != expected_map) begin
                $display("  fail map %b, expected %b", fail_map, expected_map);
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    integer test_cycles;
    integer rejected_before;

    initial begin
        repeat (4) @(posedge clk);
        #0.1;
        rst = 1'b0;
        repeat (2) @(posedge clk);
        check(good == GOOD_SIGNATURE, "reference signature matches the specification's figure");
        check(!active && !done && !fail && fail_map == 0 && misr == 0, "results clear after reset");

        // Fault-free run from the register
        run_test(1'b0, test_cycles);
        $display("register start: done after %0d cycles", test_cycles);
        check_result(13'd0);
        @(posedge clk);
        #0.1;
        check(finished_count == 1, "one finished pulse");
        check(g_rit[1].u_ram.u_macro.mem[37] == 256'd0 && g_buf[4].u_ram.u_macro.mem[200] == 64'd0,
              "memories end at the zero background");

        // Start while a test runs is ignored without a flag
        rejected_before = rejected_count;
        fork
            run_test(1'b1, test_cycles);
            begin
                repeat (500) @(posedge clk);
                #0.1;
                start_reg = 1'b1;
                @(posedge clk);
                #0.1;
                start_reg = 1'b0;
            end
        join
        $display("pin start: done after %0d cycles", test_cycles);
        check(rejected_count == rejected_before, "no flag for a start during a test");
        check_result(13'd0);

        // A stuck output bit in one wide and one narrow macro
        force g_rit[2].u_ram.u_macro.rd_out[77] = 1'b0;
        run_test(1'b0, test_cycles);
        check_result(13'b0000001000000);
        release g_rit[2].u_ram.u_macro.rd_out[77];

        force g_buf[2].u_ram.u_macro.rd_out[5] = 1'b1;
        run_test(1'b1, test_cycles);
        check_result(13'b0010000000000);
        release g_buf[2].u_ram.u_macro.rd_out[5];

        // The last read of the march is still compared
        fork
            run_test(1'b0, test_cycles);
            begin
                wait (dut.element == 3'd5 && bist_addr == 8'hFF && bist_ce);
                @(posedge clk);
                #0.1;
                force g_trk[3].u_ram.u_macro.rd_out[255] = 1'b1;
                @(posedge clk);
                #0.1;
                release g_trk[3].u_ram.u_macro.rd_out[255];
            end
        join
        check(fail_map == 13'b0000000001000, "fault in the last read detected");
        check(fail, "fault in the last read reaches the fail level");

        // Clean run after the faults clears the results
        run_test(1'b0, test_cycles);
        check_result(13'd0);

        // Rejected starts from either source
        allowed = 1'b0;
        rejected_before = rejected_count;
        @(posedge clk);
        #0.1;
        start_reg = 1'b1;
        @(posedge clk);
        #0.1;
        start_reg = 1'b0;
        repeat (5) @(posedge clk);
        #0.1;
        start_pin = 1'b1;
        repeat (5) @(posedge clk);
        #0.1;
        start_pin = 1'b0;
        repeat (5) @(posedge clk);
        check(rejected_count == rejected_before + 2, "each rejected start flagged once");
        check(!active && done, "rejected start leaves the last result");
        allowed = 1'b1;

        // A pin that rises during a reset does not start a test
        @(posedge clk);
        #0.1;
        rst = 1'b1;
        repeat (2) @(posedge clk);
        #0.1;
        start_pin = 1'b1;
        repeat (4) @(posedge clk);
        #0.1;
        rst = 1'b0;
        repeat (20) @(posedge clk);
        check(!active, "no start from a pin held through reset");
        check(!done && fail_map == 0 && misr == 0, "reset clears the results");
        start_pin = 1'b0;

        // Reset in mid-test
        op_count = 0;
        op_errors = 0;
        repeat (5) @(posedge clk);
        #0.1;
        start_reg = 1'b1;
        @(posedge clk);
        #0.1;
        start_reg = 1'b0;
        repeat (1200) @(posedge clk);
        #0.1;
        rst = 1'b1;
        @(posedge clk);
        #0.1;
        rst = 1'b0;
        @(posedge clk);
        #0.1;
        check(!active && !bist_ce && !done, "reset stops a test");
        check(op_errors == 0, "operation order up to the reset");

        if (errors == 0) begin
            $display("PASS rrs_mbist: %0d checks", checks);
        end else begin
            $display("FAIL rrs_mbist: %0d errors in %0d checks", errors, checks);
        end
        $finish;
    end

    initial begin
        #100_000;
        $display("FAIL rrs_mbist: watchdog");
        $finish;
    end

endmodule
