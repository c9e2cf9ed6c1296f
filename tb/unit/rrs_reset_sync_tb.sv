// -----------------------------------------------------------------------------
// rrs_reset_sync_tb.sv  Reset synchronizer unit test
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rrs_reset_sync_tb;

    reg  clk = 1'b0;
    reg  clock_on = 1'b1;
    reg  rst_n = 1'b0;
    reg  test_mode = 1'b0;
    wire rst_async_n;
    wire rst;

    integer errors = 0;
    integer checks = 0;
    integer i;

    always #0.5 clk = clock_on ? ~clk : clk;

    rrs_reset_sync dut (
        .clk         (clk),
        .rst_n_in    (rst_n),
        .test_mode   (test_mode),
        .rst_async_n (rst_async_n),
        .rst         (rst)
    );

    task check(input condition, input [255:0] what);
        begin
            checks = checks + 1;
            if (!condition) begin
                errors = errors + 1;
                $display("ERROR %0t ns: %0s", $realtime, what);
            end
        end
    endtask

    // Edges counted from a release to the output
    task release_and_count(output integer async_edges, output integer rst_edges);
        begin
            async_edges = 0;
            rst_edges = 0;
            @(negedge clk);
            rst_n = 1'b1;
            while (rst && rst_edges < 20) begin
                @(posedge clk);
                #0.1;
                rst_edges = rst_edges + 1;
                if (!rst_async_n) begin
                    async_edges = async_edges + 1;
                end
            end
        end
    endtask

    integer async_edges;
    integer rst_edges;

    initial begin
        // Power-up in reset
        repeat (16) @(posedge clk);
        #0.1;
        check(rst_async_n === 1'b0, "rst_async_n low during reset");
        check(rst === 1'b1, "rst high during reset");

        // Release: two synchronizer and two distribution stages
        release_and_count(async_edges, rst_edges);
        check(async_edges == 1, "rst_async_n rises at the second edge after release");
        check(rst_edges == 4, "rst falls at the fourth edge after release");
        $display("release: rst_async_n after %0d edges, rst after %0d edges", async_edges + 1, rst_edges);

        // Assertion between edges reaches rst_async_n without a clock edge
        for (i = 0; i < 10; i = i + 1) begin
            repeat (5) @(posedge clk);
            #(0.05 + 0.09 * i);
            rst_n = 1'b0;
            #0.01;
            check(rst_async_n === 1'b0, "rst_async_n falls at once with the pin");
            @(posedge clk);
            @(posedge clk);
            #0.1;
            check(rst === 1'b1, "rst high by the second edge after assertion");
            repeat (14) @(posedge clk);
            release_and_count(async_edges, rst_edges);
            check(rst_edges == 4, "rst release latency");
        end

        // Clock stopped: the asynchronous output still falls
        repeat (4) @(posedge clk);
        clock_on = 1'b0;
        #3;
        rst_n = 1'b0;
        #0.01;
        check(rst_async_n === 1'b0, "rst_async_n falls with the clock stopped");
        check(rst === 1'b0, "rst waits for a clock edge");
        #3;
        clock_on = 1'b1;
        repeat (2) @(posedge clk);
        #0.1;
        check(rst === 1'b1, "rst follows once the clock runs");
        repeat (14) @(posedge clk);
        release_and_count(async_edges, rst_edges);
        check(rst_edges == 4, "release after a stopped clock");

        // Scan modes: the pin bypasses the synchronizer
        test_mode = 1'b1;
        @(negedge clk);
        rst_n = 1'b0;
        #0.01;
        check(rst_async_n === 1'b0, "test_mode bypass asserts");
        repeat (3) @(posedge clk);
        #0.1;
        check(rst === 1'b1, "test_mode reset distributed");
        @(negedge clk);
        rst_n = 1'b1;
        #0.01;
        check(rst_async_n === 1'b1, "test_mode bypass releases at once");
        @(posedge clk);
        @(posedge clk);
        #0.1;
        check(rst === 1'b0, "test_mode release after the two distribution stages");
        test_mode = 1'b0;

        if (errors == 0) begin
            $display("PASS rrs_reset_sync: %0d checks", checks);
        end else begin
            $display("FAIL rrs_reset_sync: %0d errors in %0d checks", errors, checks);
        end
        $finish;
    end

endmodule
