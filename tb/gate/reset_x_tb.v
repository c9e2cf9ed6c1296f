// -----------------------------------------------------------------------------
// reset_x_tb.v  Unknown outputs of the netlist after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

    localparam CORE_RESET_CYCLES     = 16;
    localparam REGISTER_RESET_CYCLES = 8;
    localparam CONTROLS              = 8;
    localparam BUSES                 = 5;
    localparam MACROS                = 13;

    // Clocks
    reg clk     = 1'b0;
    reg clk_reg = 1'b0;

    always #0.5 clk = ~clk;

    // The register clock is offset so that its edges never meet those of clk
    initial begin
        #1.3;
        forever #2.5 clk_reg = ~clk_reg;
    end

    // Idle inputs
    reg          rst_n        = 1'b0;
    reg          rst_reg_n    = 1'b0;
    reg          sch_valid    = 1'b0;
    reg  [79:0]  sch_req      = 80'd0;
    reg          phy_rd_valid = 1'b0;
    reg  [319:0] phy_rd_data  = 320'd0;
    reg          reg_req      = 1'b0;
    reg          reg_we       = 1'b0;
    reg  [7:0]   reg_addr     = 8'd0;
    reg  [31:0]  reg_wdata    = 32'd0;
    reg          reg_ent_ack  = 1'b0;
    reg  [63:0]  reg_ent_data = 64'h3C5A_96E1_0F87_D24B;
    reg          test_mode    = 1'b0;
    reg          test_se      = 1'b0;
    reg  [16:0]  test_si      = 17'd0;
    reg          test_mbist   = 1'b0;

    wire         sch_ready;
    wire         phy_cmd0_valid;
    wire [79:0]  phy_cmd0;
    wire         phy_cmd1_valid;
    wire [36:0]  phy_cmd1;
    wire         phy_wr_valid;
    wire [319:0] phy_wr_data;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire         reg_ent_req;
    wire [16:0]  test_so;
    wire         test_mbist_done;
    wire         test_mbist_fail;

    sparrow_rrs dut (
        .clk             (clk),
        .clk_reg         (clk_reg),
        .rst_n           (rst_n),
        .rst_reg_n       (rst_reg_n),
        .sch_valid       (sch_valid),
        .sch_ready       (sch_ready),
        .sch_req         (sch_req),
        .phy_cmd0_valid  (phy_cmd0_valid),
        .phy_cmd0        (phy_cmd0),
        .phy_cmd1_valid  (phy_cmd1_valid),
        .phy_cmd1        (phy_cmd1),
        .phy_rd_valid    (phy_rd_valid),
        .phy_rd_data     (phy_rd_data),
        .phy_wr_valid    (phy_wr_valid),
        .phy_wr_data     (phy_wr_data),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .reg_ent_req     (reg_ent_req),
        .reg_ent_ack     (reg_ent_ack),
        .reg_ent_data    (reg_ent_data),
        .test_mode       (test_mode),
        .test_se         (test_se),
        .test_si         (test_si),
        .test_so         (test_so),
        .test_mbist      (test_mbist),
        .test_mbist_done (test_mbist_done),
        .test_mbist_fail (test_mbist_fail)
    );

    // Resets at their minimum length
    real core_release     = -1.0;
    real register_release = -1.0;

    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release = $realtime;
    end

    initial begin
        repeat (REGISTER_RESET_CYCLES) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        register_release = $realtime;
    end

    // Entropy source
    integer pulls = 0;

    always @(negedge clk_reg) begin
        if (reg_ent_req === 1'b1 && !reg_ent_ack) begin
            reg_ent_ack <= 1'b1;
            pulls <= pulls + 1;
        end else if (reg_ent_req !== 1'b1) begin
            reg_ent_ack <= 1'b0;
        end
    end

    // Outputs under check
    wire [CONTROLS-1:0] control = {test_mbist_fail, test_mbist_done, reg_ent_req, reg_ack,
                                   phy_wr_valid, phy_cmd1_valid, phy_cmd0_valid, sch_ready};

    // reg_ack and reg_ent_req are checked from the release of rst_reg_n
    wire [CONTROLS-1:0] register_domain = 8'b0011_0000;

    function [8*16-1:0] control_name(input integer index);
        case (index)
            0:       control_name = "sch_ready";
            1:       control_name = "phy_cmd0_valid";
            2:       control_name = "phy_cmd1_valid";
            3:       control_name = "phy_wr_valid";
            4:       control_name = "reg_ack";
            5:       control_name = "reg_ent_req";
            6:       control_name = "test_mbist_done";
            default: control_name = "test_mbist_fail";
        endcase
    endfunction

    function [8*16-1:0] bus_name(input integer index);
        case (index)
            0:       bus_name = "phy_cmd0";
            1:       bus_name = "phy_cmd1";
            2:       bus_name = "phy_wr_data";
            3:       bus_name = "reg_rdata";
            default: bus_name = "test_so";
        endcase
    endfunction

    function [8*16-1:0] qualifier_name(input integer index);
        case (index)
            0:       qualifier_name = "phy_cmd0_valid";
            1:       qualifier_name = "phy_cmd1_valid";
            2:       qualifier_name = "phy_wr_valid";
            3:       qualifier_name = "reg_ack";
            default: qualifier_name = "test_se";
        endcase
    endfunction

    function integer unknown_bits(input [319:0] value, input integer width);
        integer bit_index;
        begin
            unknown_bits = 0;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
                    unknown_bits = unknown_bits + 1;
        end
    endfunction

    function integer bus_unknown(input integer index);
        case (index)
            0:       bus_unknown = unknown_bits(phy_cmd0, 80);
            1:       bus_unknown = unknown_bits(phy_cmd1, 37);
            2:       bus_unknown = unknown_bits(phy_wr_data, 320);
            3:       bus_unknown = unknown_bits(reg_rdata, 32);
            default: bus_unknown = unknown_bits(test_so, 17);
        endcase
    endfunction

    wire [BUSES-1:0] qualifier = {test_se, reg_ack, phy_wr_valid, phy_cmd1_valid, phy_cmd0_valid};

    // Sampling
    integer check_cycles = 600;
    integer samples [0:CONTROLS-1];
    integer unknown [0:CONTROLS-1];
    real    first_unknown [0:CONTROLS-1];
    integer bus_samples [0:BUSES-1];
    integer bus_unknown_idle [0:BUSES-1];
    integer bus_unknown_valid [0:BUSES-1];
    integer bus_unknown_most [0:BUSES-1];
    integer cycles_after_release = 0;
    integer ready_cycle = -1;
    integer pull_cycle = -1;
    integer macros_clocked = 0;
    integer macro_unknown = 0;
    integer index;
    integer count;

    initial begin
        if (!$value$plusargs("check_cycles=%d", check_cycles))
            check_cycles = 600;
        for (index = 0; index < CONTROLS; index = index + 1) begin
            samples[index] = 0;
            unknown[index] = 0;
            first_unknown[index] = -1.0;
        end
        for (index = 0; index < BUSES; index = index + 1) begin
            bus_samples[index] = 0;
            bus_unknown_idle[index] = 0;
            bus_unknown_valid[index] = 0;
            bus_unknown_most[index] = 0;
        end
    end

    always @(negedge clk) begin
        if (core_release >= 0.0) begin
            cycles_after_release = cycles_after_release + 1;
            if (ready_cycle < 0 && sch_ready === 1'b1)
                ready_cycle = cycles_after_release;
            if (pull_cycle < 0 && pulls >= 2)
                pull_cycle = cycles_after_release;

            for (index = 0; index < CONTROLS; index = index + 1) begin
                if (!register_domain[index] || register_release >= 0.0) begin
                    samples[index] = samples[index] + 1;
                    if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
                        unknown[index] = unknown[index] + 1;
                        if (first_unknown[index] < 0.0)
                            first_unknown[index] = $realtime;
                    end
                end
            end

            for (index = 0; index < BUSES; index = index + 1) begin
                count = bus_unknown(index);
                bus_samples[index] = bus_samples[index] + 1;
                if (count > bus_unknown_most[index])
                    bus_unknown_most[index] = count;
                if (count > 0 && qualifier[index] === 1'b1)
                    bus_unknown_valid[index] = bus_unknown_valid[index] + 1;
                else if (count > 0)
                    bus_unknown_idle[index] = bus_unknown_idle[index] + 1;
            end

            if (cycles_after_release == check_cycles)
                report;
        end
    end

    // Results
    task report;
        integer failures;
        integer passes;
        begin
            failures = 0;
            passes = 0;
            $display("rst_n released at %0.2f ns, rst_reg_n at %0.2f ns, %0d clk cycles checked",
                     core_release, register_release, check_cycles);

            for (index = 0; index < CONTROLS; index = index + 1) begin
                if (samples[index] > 0 && unknown[index] == 0) begin
                    passes = passes + 1;
                    $display("PASS %-16s 0 of %0d samples unknown", control_name(index), samples[index]);
                end else begin
                    failures = failures + 1;
                    $display("FAIL %-16s %0d of %0d samples unknown, first at %0.2f ns, last value %b",
                             control_name(index), unknown[index], samples[index],
                             first_unknown[index], control[index]);
                end
            end

            for (index = 0; index < BUSES; index = index + 1) begin
                if (bus_unknown_valid[index] > 0) begin
                    failures = failures + 1;
                    $display("FAIL %-16s %0d samples with unknown bits while %0s is high",
                             bus_name(index), bus_unknown_valid[index], qualifier_name(index));
                end else begin
                    $display("INFO %-16s %0d of %0d samples with unknown bits while %0s is low, at most %0d bits",
                             bus_name(index), bus_unknown_idle[index], bus_samples[index],
                             qualifier_name(index), bus_unknown_most[index]);
                end
            end

            // Start-up must lie inside the window, or the check proves little
            if (ready_cycle > 0 && pull_cycle > 0) begin
                passes = passes + 1;
                $display("PASS %-16s sch_ready high at cycle %0d, second entropy pull at cycle %0d",
                         "startup", ready_cycle, pull_cycle);
            end else begin
                failures = failures + 1;
                $display("FAIL %-16s sch_ready high at cycle %0d, %0d entropy pulls",
                         "startup", ready_cycle, pulls);
            end

            // The macro model takes an unknown enable as low, so the probes
            // count such edges instead
            if (macros_clocked == MACROS && macro_unknown == 0) begin
                passes = passes + 1;
                $display("PASS %-16s %0d macros clocked, 0 edges with unknown ce_in, we_in or addr_in",
                         "macro_controls", macros_clocked);
            end else begin
                failures = failures + 1;
                $display("FAIL %-16s %0d of %0d macros clocked, %0d edges with unknown ce_in, we_in or addr_in",
                         "macro_controls", macros_clocked, MACROS, macro_unknown);
            end

            $display("reset_x: %0d passed, %0d failed", passes, failures);
            if (failures == 0)
                $display("RESET_X PASS");
            else
                $display("RESET_X FAIL");
            $finish;
        end
    endtask

endmodule

// -----------------------------------------------------------------------------
// Macro control probe, placed in the run-time copies of the SRAM models
// -----------------------------------------------------------------------------

module reset_x_macro_probe (
    input       clk,
    input       ce_in,
    input       we_in,
    input [7:0] addr_in
);

    reg clocked = 1'b0;
    reg unknown;

    always @(posedge clk) begin
        if (reset_x_tb.core_release >= 0.0) begin
            if (!clocked)
                reset_x_tb.macros_clocked = reset_x_tb.macros_clocked + 1;
            clocked = 1'b1;

            unknown = (ce_in !== 1'b0 && ce_in !== 1'b1) ||
                      (ce_in === 1'b1 && ^{we_in, addr_in} === 1'bx);
            if (unknown) begin
                if (reset_x_tb.macro_unknown == 0)
                    $display("INFO first unknown macro control in %m at %0.2f ns", $realtime);
                reset_x_tb.macro_unknown = reset_x_tb.macro_unknown + 1;
            end
        end
    end

endmodule
