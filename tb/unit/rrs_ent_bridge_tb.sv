// -----------------------------------------------------------------------------
// rrs_ent_bridge_tb.sv  Entropy port crossing unit test
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rrs_ent_bridge_tb;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    integer phase_ps;
    reg clk = 1'b0;
    reg clk_reg = 1'b0;
    reg rst_n = 1'b0;
    reg rst_reg_n = 1'b0;

    initial begin
        if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
            phase_ps = 0;
        end
        #(phase_ps / 1000.0);
        forever #2.5 clk_reg = ~clk_reg;
    end

    always #0.5 clk = ~clk;

    wire core_async_n;
    wire rst;
    wire reg_async_n;
    wire rst_reg;

    rrs_reset_sync u_core_reset (
        .clk         (clk),
        .rst_n_in    (rst_n),
        .test_mode   (1'b0),
        .rst_async_n (core_async_n),
        .rst         (rst)
    );

    rrs_reset_sync u_reg_reset (
        .clk         (clk_reg),
        .rst_n_in    (rst_reg_n),
        .test_mode   (1'b0),
        .rst_async_n (reg_async_n),
        .rst         (rst_reg)
    );

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    wire        reg_ent_req;
    reg         reg_ent_ack = 1'b0;
    reg  [63:0] reg_ent_data = 64'd0;
    reg         ent_pull = 1'b0;
    wire        ent_valid;
    wire [63:0] ent_data;

    rrs_ent_bridge dut (
        .clk_reg         (clk_reg),
        .rst_reg         (rst_reg),
        .rst_reg_async_n (reg_async_n),
        .reg_ent_req     (reg_ent_req),
        .reg_ent_ack     (reg_ent_ack),
        .reg_ent_data    (reg_ent_data),
        .clk             (clk),
        .rst             (rst),
        .ent_pull        (ent_pull),
        .ent_valid       (ent_valid),
        .ent_data        (ent_data)
    );

    integer errors = 0;
    integer checks = 0;
    integer seed = 7;

    task check(input condition, input [511:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("ERROR %0t ps: %0s", $time, what);
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Entropy source
    // -------------------------------------------------------------------------

    // Values count up from 1. The time at which each value's request rose
    // is kept, so a delivered value can be traced to its pull.
    integer  next_value = 1;
    realtime request_time [0:65535];
    realtime request_rise;
    integer  latency;
    reg      request_last = 1'b0;

    always @(posedge reg_ent_req) begin
        request_rise = $realtime;
        check(reg_ent_ack === 1'b0, "reg_ent_req rises only while reg_ent_ack is low");
    end

    always @(negedge reg_ent_req) begin
        if (rst_reg_n) begin
            check(reg_ent_ack === 1'b1, "reg_ent_req falls only after reg_ent_ack");
        end
    end

    always @(negedge rst_reg_n) begin
        #0.01;
        check(reg_ent_req === 1'b0, "reg_ent_req low at once in a register reset");
    end

    initial begin
        forever begin
            @(posedge clk_reg);
            if (reg_ent_req === 1'b1 && !reg_ent_ack) begin
                latency = {$random(seed)} % 7;
                repeat (latency) @(posedge clk_reg);
                #0.3;
                // A request withdrawn by a reset is not answered
                if (reg_ent_req === 1'b1) begin
                    request_time[next_value] = request_rise;
                    reg_ent_data = {32'hA5A5_0000, next_value[31:0]};
                    reg_ent_ack = 1'b1;
                    while (reg_ent_req !== 1'b0) begin
                        @(posedge clk_reg);
                    end
                    latency = {$random(seed)} % 13;
                    repeat (latency) @(posedge clk_reg);
                    #0.3;
                    reg_ent_ack = 1'b0;
                    reg_ent_data = 64'hDEAD_DEAD_DEAD_DEAD;
                    next_value = next_value + 1;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    // Core requester, in the manner of the epoch unit
    // -------------------------------------------------------------------------

    integer  received = 0;
    integer  last_value = 0;
    integer  gap = 0;
    realtime core_assert_time = -1.0;
    realtime pull_time = 0.0;

    realtime core_release_time = 0.0;

    always @(negedge rst_n) begin
        core_assert_time = $realtime;
    end

    always @(negedge rst) begin
        core_release_time = $realtime;
    end

    always @(posedge clk) begin
        if (rst) begin
            ent_pull <= 1'b0;
            gap <= {$random(seed)} % 8;
        end else if (ent_valid) begin
            ent_pull <= 1'b0;
            gap <= {$random(seed)} % 4;
        end else if (gap > 0) begin
            gap <= gap - 1;
        end else if (!ent_pull) begin
            ent_pull <= 1'b1;
            pull_time = $realtime;
        end
    end

    always @(posedge clk) begin
        if (ent_valid) begin
            received = received + 1;
            check(ent_pull === 1'b1, "ent_valid only answers a pull");
            check(ent_data[63:32] == 32'hA5A5_0000, "ent_data is a source value");
            check(ent_data[31:0] > last_value, "values arrive once and in order");
            // A value that arrives before the reset reaches the core is
            // cleared with the core, so only later ones are traced.
            if (core_release_time > core_assert_time) begin
                check(request_time[ent_data[31:0]] > core_assert_time,
                      "no value of a pull from before the last core reset");
            end
            last_value = ent_data[31:0];
        end
    end

    // Every pull is answered while neither domain is in reset
    realtime quiet_since = 0.0;
    always @(rst or rst_reg) begin
        quiet_since = $realtime;
    end

    always @(posedge clk) begin
        if (ent_pull && !rst && !rst_reg &&
            $realtime - pull_time > 400.0 && $realtime - quiet_since > 400.0) begin
            errors = errors + 1;
            $display("ERROR %0t ps: pull not answered", $time);
            pull_time = $realtime;
        end
    end

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    integer i;
    integer count_before;
    real    delay;

    initial begin
        #40;
        rst_reg_n = 1'b1;
        #13;
        rst_n = 1'b1;

        #2000;
        check(received > 10, "values flow without resets");

        // Core reset alone, then register reset alone, stepped across the
        // phases of a pull
        for (i = 0; i < 120; i = i + 1) begin
            delay = 0.37 * i;
            wait (ent_pull === 1'b1);
            #(delay);
            rst_n = 1'b0;
            repeat (16) @(posedge clk);
            #0.1;
            rst_n = 1'b1;
            count_before = received;
            #300;
            check(received > count_before, "values resume after a core reset");
        end

        for (i = 0; i < 120; i = i + 1) begin
            delay = 0.41 * i;
            wait (ent_pull === 1'b1);
            #(delay);
            rst_reg_n = 1'b0;
            repeat (8) @(posedge clk_reg);
            #0.1;
            rst_reg_n = 1'b1;
            count_before = received;
            #300;
            check(received > count_before, "values resume after a register reset");
        end

        // Both together
        for (i = 0; i < 40; i = i + 1) begin
            wait (ent_pull === 1'b1);
            #(1.1 * i);
            rst_n = 1'b0;
            rst_reg_n = 1'b0;
            repeat (9) @(posedge clk_reg);
            if (i % 2 == 0) begin
                rst_n = 1'b1;
                #(0.9 * i);
                rst_reg_n = 1'b1;
            end else begin
                rst_reg_n = 1'b1;
                #(0.9 * i);
                rst_n = 1'b1;
            end
            count_before = received;
            #300;
            check(received > count_before, "values resume after both resets");
        end

        if (errors == 0) begin
            $display("PASS rrs_ent_bridge phase %0d ps: %0d checks, %0d values delivered of %0d supplied",
                     phase_ps, checks, received, next_value - 1);
        end else begin
            $display("FAIL rrs_ent_bridge phase %0d ps: %0d errors in %0d checks", phase_ps, errors, checks);
        end
        $finish;
    end

    initial begin
        #1_000_000;
        $display("FAIL rrs_ent_bridge: watchdog");
        $finish;
    end

endmodule
