// -----------------------------------------------------------------------------
// rrs_reg_bridge_tb.sv  Register port, bridge and register file unit test
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module rrs_reg_bridge_tb;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    integer phase_ps;
    reg clk = 1'b0;
    reg clk_reg = 1'b0;
    reg rst_n = 1'b0;
    reg rst_reg_n = 1'b0;
    reg test_mode = 1'b0;

    initial begin
        if (!$value$plusargs("phase_ps=%d", phase_ps)) begin
            phase_ps = 0;
        end
        #(phase_ps / 1000.0);
        forever #2.5 clk_reg = ~clk_reg;
    end

    reg clk_run = 1'b1;
    always #0.5 clk = clk_run ? ~clk : 1'b0;

    wire core_async_n;
    wire rst;
    wire reg_async_n;
    wire rst_reg;

    rrs_reset_sync u_core_reset (
        .clk         (clk),
        .rst_n_in    (rst_n),
        .test_mode   (test_mode),
        .rst_async_n (core_async_n),
        .rst         (rst)
    );

    rrs_reset_sync u_reg_reset (
        .clk         (clk_reg),
        .rst_n_in    (rst_reg_n),
        .test_mode   (test_mode),
        .rst_async_n (reg_async_n),
        .rst         (rst_reg)
    );

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------

    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    wire        acc_valid;
    wire        acc_we;
    wire [7:0]  acc_addr;
    wire [31:0] acc_wdata;
    wire [31:0] acc_rdata;

    reg  [6:0]   status_in = 7'd0;
    reg          ev_mbist_rejected = 1'b0;
    reg          ev_swap_deferred = 1'b0;
    reg          ev_swap_commit = 1'b0;
    reg          ev_unswap_commit = 1'b0;
    reg          ev_flip = 1'b0;
    reg  [13:0]  rit_entries = 14'd0;
    reg  [415:0] mbist_misr = 416'd0;
    reg  [12:0]  mbist_fail_map = 13'd0;

    wire        cfg_enable;
    wire [18:0] cfg_threshold;
    wire [15:0] cfg_epoch_refs;
    wire [15:0] cfg_unswap_margin;
    wire [7:0]  cfg_hazard_cycles;
    wire [15:0] cfg_seg_wait;
    wire [7:0]  cfg_wr_lat;
    wire [7:0]  cfg_timing [0:13];
    wire [10:0] cfg_t_rfc;
    wire        mbist_start_req;

    rrs_reg_bridge dut_bridge (
        .clk_reg         (clk_reg),
        .rst_reg         (rst_reg),
        .rst_reg_async_n (reg_async_n),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .clk             (clk),
        .rst             (rst),
        .acc_valid       (acc_valid),
        .acc_we          (acc_we),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_rdata       (acc_rdata)
    );

    rrs_regs dut_regs (
        .clk               (clk),
        .rst               (rst),
        .acc_valid         (acc_valid),
        .acc_we            (acc_we),
        .acc_addr          (acc_addr),
        .acc_wdata         (acc_wdata),
        .acc_rdata         (acc_rdata),
        .cfg_enable        (cfg_enable),
        .cfg_threshold     (cfg_threshold),
        .cfg_epoch_refs    (cfg_epoch_refs),
        .cfg_unswap_margin (cfg_unswap_margin),
        .cfg_hazard_cycles (cfg_hazard_cycles),
        .cfg_seg_wait      (cfg_seg_wait),
        .cfg_wr_lat        (cfg_wr_lat),
        .cfg_t_rcd         (cfg_timing[0]),
        .cfg_t_rp          (cfg_timing[1]),
        .cfg_t_ras         (cfg_timing[2]),
        .cfg_t_rtp         (cfg_timing[3]),
        .cfg_t_wrp         (cfg_timing[4]),
        .cfg_t_rrd_s       (cfg_timing[5]),
        .cfg_t_rrd_l       (cfg_timing[6]),
        .cfg_t_faw         (cfg_timing[7]),
        .cfg_t_ccd_s       (cfg_timing[8]),
        .cfg_t_ccd_l       (cfg_timing[9]),
        .cfg_t_ccd_l_wr    (cfg_timing[10]),
        .cfg_t_wtr_s       (cfg_timing[11]),
        .cfg_t_wtr_l       (cfg_timing[12]),
        .cfg_t_rtw         (cfg_timing[13]),
        .cfg_t_rfc         (cfg_t_rfc),
        .mbist_start_req   (mbist_start_req),
        .st_init_done      (status_in[0]),
        .st_busy           (status_in[1]),
        .st_mbist_running  (status_in[2]),
        .st_mbist_done     (status_in[3]),
        .st_mbist_fail     (status_in[4]),
        .st_sweep_busy     (status_in[5]),
        .st_walker_busy    (status_in[6]),
        .ev_mbist_rejected (ev_mbist_rejected),
        .ev_swap_deferred  (ev_swap_deferred),
        .ev_swap_commit    (ev_swap_commit),
        .ev_unswap_commit  (ev_unswap_commit),
        .ev_flip           (ev_flip),
        .rit_entries       (rit_entries),
        .mbist_misr        (mbist_misr),
        .mbist_fail_map    (mbist_fail_map)
    );

    // -------------------------------------------------------------------------
    // Checks and monitors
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

    // reg_ack may rise only while a request is held
    always @(posedge reg_ack) begin
        check(reg_req === 1'b1, "reg_ack rises only while reg_req is high");
    end

    // reg_ack falls with the register reset pin, before any edge
    always @(negedge rst_reg_n) begin
        #0.01;
        check(reg_ack === 1'b0, "reg_ack low at once in a register reset");
    end

    // No access is performed while the core is in reset. An access that
    // meets the first reset edge is cleared by it.
    integer accesses = 0;
    integer start_pulses = 0;
    reg     rst_last = 1'b1;
    always @(posedge clk) begin
        rst_last <= rst;
        if (acc_valid) begin
            accesses = accesses + 1;
            if (rst && rst_last) begin
                errors = errors + 1;
                $display("ERROR %0t ps: access during core reset", $time);
            end
        end
        if (mbist_start_req) begin
            start_pulses = start_pulses + 1;
        end
    end

    // Core reset history for the crossing checks
    realtime core_assert_time = 0;
    realtime core_release_time = 0;
    always @(negedge rst_n) begin
        core_assert_time = $realtime;
    end
    always @(negedge rst) begin
        core_release_time = $realtime;
    end

    // -------------------------------------------------------------------------
    // Register master
    // -------------------------------------------------------------------------

    // Set to drop reg_req when the master itself is reset with the port
    reg master_follows_reset = 1'b0;
    always @(negedge rst_reg_n) begin
        if (master_follows_reset) begin
            reg_req = 1'b0;
        end
    end

    realtime ack_time;

    // Outcome: 1 done, 0 timed out, 2 abandoned by a reset of the master
    task automatic access(input we, input [7:0] addr, input [31:0] wdata,
                          output [31:0] rdata, output integer rise,
                          output integer fall, output integer outcome);
        integer n;
        begin
            outcome = 1;
            rise = -1;
            fall = -1;
            rdata = 32'hxxxx_xxxx;
            @(posedge clk_reg);
            #0.2;
            reg_we = we;
            reg_addr = addr;
            reg_wdata = wdata;
            reg_req = 1'b1;
            n = 0;
            @(posedge clk_reg);
            #0.1;
            while (reg_ack !== 1'b1 && reg_req && n < 400) begin
                @(posedge clk_reg);
                #0.1;
                n = n + 1;
            end
            rise = n;
            if (!reg_req) begin
                outcome = 2;
            end else if (reg_ack !== 1'b1) begin
                outcome = 0;
                reg_req = 1'b0;
            end else begin
                ack_time = $realtime;
                rdata = reg_rdata;
                #0.1;
                reg_req = 1'b0;
                n = 0;
                @(posedge clk_reg);
                #0.1;
                while (reg_ack !== 1'b0 && n < 400) begin
                    @(posedge clk_reg);
                    #0.1;
                    n = n + 1;
                end
                fall = n;
                if (reg_ack !== 1'b0) begin
                    outcome = 0;
                end
            end
        end
    endtask

    integer rise_min = 1000;
    integer rise_max = 0;
    integer fall_min = 1000;
    integer fall_max = 0;

    // Access with the port latencies checked
    task automatic clean_access(input we, input [7:0] addr, input [31:0] wdata,
                                output [31:0] rdata);
        integer rise;
        integer fall;
        integer outcome;
        begin
            access(we, addr, wdata, rdata, rise, fall, outcome);
            check(outcome == 1, "access completes");
            check(rise >= 4 && rise <= 8, "reg_ack rises 4 to 8 cycles after reg_req");
            check(fall >= 3 && fall <= 6, "reg_ack falls 3 to 6 cycles after reg_req");
            if (rise < rise_min) rise_min = rise;
            if (rise > rise_max) rise_max = rise;
            if (fall < fall_min) fall_min = fall;
            if (fall > fall_max) fall_max = fall;
        end
    endtask

    task automatic write_reg(input [7:0] addr, input [31:0] wdata);
        reg [31:0] unused;
        begin
            clean_access(1'b1, addr, wdata, unused);
        end
    endtask

    task automatic expect_reg(input [7:0] addr, input [31:0] expected, input [511:0] what);
        reg [31:0] value;
        begin
            clean_access(1'b0, addr, 32'd0, value);
            checks = checks + 1;
            if (value !== expected) begin
                errors = errors + 1;
                $display("ERROR %0t ps: %0s: read 0x%08h at 0x%02h, expected 0x%08h",
                         $time, what, value, addr, expected);
            end
        end
    endtask

    task automatic read_reg(input [7:0] addr, output [31:0] value);
        begin
            clean_access(1'b0, addr, 32'd0, value);
        end
    endtask

    // Events in the core clock
    task automatic pulse(input integer which, input integer count);
        integer k;
        begin
            for (k = 0; k < count; k = k + 1) begin
                @(posedge clk);
                #0.1;
                case (which)
                    0: ev_mbist_rejected = 1'b1;
                    1: ev_swap_deferred = 1'b1;
                    2: ev_swap_commit = 1'b1;
                    3: ev_unswap_commit = 1'b1;
                    4: ev_flip = 1'b1;
                endcase
                @(posedge clk);
                #0.1;
                ev_mbist_rejected = 1'b0;
                ev_swap_deferred = 1'b0;
                ev_swap_commit = 1'b0;
                ev_unswap_commit = 1'b0;
                ev_flip = 1'b0;
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Register map
    // -------------------------------------------------------------------------

    reg [7:0]  map_addr  [0:21];
    reg [31:0] map_reset [0:21];
    reg [31:0] map_mask  [0:21];

    initial begin
        map_addr[0]  = 8'h03; map_reset[0]  = 512;  map_mask[0]  = 32'h7FFFF;
        map_addr[1]  = 8'h04; map_reset[1]  = 8192; map_mask[1]  = 32'hFFFF;
        map_addr[2]  = 8'h05; map_reset[2]  = 1024; map_mask[2]  = 32'hFFFF;
        map_addr[3]  = 8'h06; map_reset[3]  = 24;   map_mask[3]  = 32'hFF;
        map_addr[4]  = 8'h07; map_reset[4]  = 256;  map_mask[4]  = 32'hFFFF;
        map_addr[5]  = 8'h08; map_reset[5]  = 17;   map_mask[5]  = 32'hFF;
        map_addr[6]  = 8'h10; map_reset[6]  = 64;   map_mask[6]  = 32'hFF;
        map_addr[7]  = 8'h11; map_reset[7]  = 64;   map_mask[7]  = 32'hFF;
        map_addr[8]  = 8'h12; map_reset[8]  = 128;  map_mask[8]  = 32'hFF;
        map_addr[9]  = 8'h13; map_reset[9]  = 30;   map_mask[9]  = 32'hFF;
        map_addr[10] = 8'h14; map_reset[10] = 192;  map_mask[10] = 32'hFF;
        map_addr[11] = 8'h15; map_reset[11] = 8;    map_mask[11] = 32'hFF;
        map_addr[12] = 8'h16; map_reset[12] = 20;   map_mask[12] = 32'hFF;
        map_addr[13] = 8'h17; map_reset[13] = 40;   map_mask[13] = 32'hFF;
        map_addr[14] = 8'h18; map_reset[14] = 8;    map_mask[14] = 32'hFF;
        map_addr[15] = 8'h19; map_reset[15] = 20;   map_mask[15] = 32'hFF;
        map_addr[16] = 8'h1A; map_reset[16] = 40;   map_mask[16] = 32'hFF;
        map_addr[17] = 8'h1B; map_reset[17] = 82;   map_mask[17] = 32'hFF;
        map_addr[18] = 8'h1C; map_reset[18] = 112;  map_mask[18] = 32'hFF;
        map_addr[19] = 8'h1D; map_reset[19] = 16;   map_mask[19] = 32'hFF;
        map_addr[20] = 8'h1E; map_reset[20] = 1180; map_mask[20] = 32'h7FF;
        map_addr[21] = 8'h01; map_reset[21] = 0;    map_mask[21] = 32'h1;
    end

    // The register's output port, for the value seen by the core
    function [31:0] cfg_value(input integer index);
        begin
            case (index)
                0: cfg_value = cfg_threshold;
                1: cfg_value = cfg_epoch_refs;
                2: cfg_value = cfg_unswap_margin;
                3: cfg_value = cfg_hazard_cycles;
                4: cfg_value = cfg_seg_wait;
                5: cfg_value = cfg_wr_lat;
                20: cfg_value = cfg_t_rfc;
                21: cfg_value = cfg_enable;
                default: cfg_value = cfg_timing[index - 6];
            endcase
        end
    endfunction

    // -------------------------------------------------------------------------
    // Sequences
    // -------------------------------------------------------------------------

    integer i;
    integer k;
    integer seed = 1;
    reg [31:0] value;
    reg [31:0] written;
    reg [31:0] expected;

    task automatic register_file_test;
        reg [31:0] shadow [0:21];
        integer j;
        begin
            expect_reg(8'h00, 32'h5252_5301, "ID");
            for (j = 0; j < 22; j = j + 1) begin
                expect_reg(map_addr[j], map_reset[j], "reset value");
            end
            expect_reg(8'h20, 0, "SWAPS reset");
            expect_reg(8'h24, 0, "RIT_ENTRIES input");
            expect_reg(8'h3D, 0, "MBIST_FAIL input");

            // Unmapped addresses read 0 and ignore writes
            for (j = 0; j < 8; j = j + 1) begin
                k = (j == 0) ? 8'h09 : (j == 1) ? 8'h0F : (j == 2) ? 8'h1F : (j == 3) ? 8'h25 :
                    (j == 4) ? 8'h2F : (j == 5) ? 8'h3E : (j == 6) ? 8'h40 : 8'hFF;
                write_reg(k[7:0], 32'hFFFF_FFFF);
                expect_reg(k[7:0], 32'd0, "unmapped");
            end

            // Read-write registers
            for (j = 0; j < 22; j = j + 1) begin
                shadow[j] = $random(seed) & map_mask[j];
                if (j == 5 && shadow[j] < 4) begin
                    shadow[j] = 4;
                end
                write_reg(map_addr[j], shadow[j] | ~map_mask[j]);
            end
            for (j = 0; j < 22; j = j + 1) begin
                expect_reg(map_addr[j], shadow[j], "read back");
                check(cfg_value(j) == shadow[j], "cfg output follows the register");
            end

            // WR_LAT holds at its minimum
            for (j = 0; j < 6; j = j + 1) begin
                write_reg(8'h08, j);
                expect_reg(8'h08, (j < 4) ? 4 : j, "WR_LAT minimum");
            end
            write_reg(8'h08, 17);

            // Read-only registers ignore writes
            write_reg(8'h00, 32'h0);
            expect_reg(8'h00, 32'h5252_5301, "ID after write");
            write_reg(8'h20, 32'h1234);
            expect_reg(8'h20, 32'h0, "SWAPS after write");

            // MBIST start is one pulse per written 1, and reads 0
            start_pulses = 0;
            write_reg(8'h01, 32'h3);
            expect_reg(8'h01, 32'h1, "CTRL reads enable only");
            write_reg(8'h01, 32'h1);
            write_reg(8'h01, 32'h2);
            check(start_pulses == 2, "one mbist_start_req pulse per write of 1");
            check(cfg_enable == 1'b0, "enable cleared by the last CTRL write");

            // Counters and stickies
            pulse(2, 5);
            pulse(3, 3);
            pulse(1, 2);
            pulse(4, 7);
            pulse(0, 1);
            expect_reg(8'h20, 5, "SWAPS");
            expect_reg(8'h21, 3, "UNSWAPS");
            expect_reg(8'h22, 2, "DEFERRED");
            expect_reg(8'h23, 7, "EPOCHS");
            read_reg(8'h02, value);
            check(value[5] && value[7], "rejected and deferred stickies set");
            write_reg(8'h02, 32'h20);
            read_reg(8'h02, value);
            check(!value[5] && value[7], "W1C clears only bit 5");
            write_reg(8'h02, 32'h80);
            read_reg(8'h02, value);
            check(!value[5] && !value[7], "W1C clears bit 7");

            // Status inputs
            for (j = 0; j < 7; j = j + 1) begin
                @(posedge clk);
                #0.1;
                status_in = 7'd1 << j;
                read_reg(8'h02, value);
                check(value == ((j < 5) ? (32'd1 << j) : (32'd1 << (j + 3))), "status bit position");
            end
            status_in = 7'd0;

            // Wide inputs
            rit_entries = 14'h2A5B;
            for (j = 0; j < 13; j = j + 1) begin
                mbist_misr[32 * j +: 32] = $random(seed);
            end
            mbist_fail_map = 13'h1A5A;
            expect_reg(8'h24, 32'h2A5B, "RIT_ENTRIES");
            for (j = 0; j < 13; j = j + 1) begin
                expect_reg(8'h30 + j, mbist_misr[32 * j +: 32], "MISR");
            end
            expect_reg(8'h3D, 32'h1A5A, "MBIST_FAIL");
        end
    endtask

    // Core reset alone, asserted at a given delay into a write
    task automatic core_reset_during_write(input real delay, input [18:0] data);
        reg [31:0] unused;
        integer rise;
        integer fall;
        integer outcome;
        realtime write_ack;
        begin
            fork
                access(1'b1, 8'h03, {13'd0, data}, unused, rise, fall, outcome);
                begin
                    #(delay);
                    rst_n = 1'b0;
                    repeat (16) @(posedge clk);
                    #0.1;
                    rst_n = 1'b1;
                end
            join
            write_ack = ack_time;
            check(outcome == 1, "write across a core reset completes");

            // An acknowledge inside the reset may only follow an access made
            // just before it.
            if (write_ack > core_assert_time + 20.0 && write_ack < core_release_time) begin
                errors = errors + 1;
                $display("ERROR %0t ps: acknowledged during a core reset", $time);
            end

            read_reg(8'h03, value);
            if (write_ack < core_assert_time) begin
                expected = 512;
            end else if (write_ack > core_release_time) begin
                expected = data;
            end else begin
                expected = (value == 512) ? 512 : data;
            end
            if (value != expected) begin
                $display("  value %0d data %0d ack %0t assert %0t release %0t", value, data,
                         write_ack, core_assert_time, core_release_time);
            end
            check(value == expected, "THRESHOLD after a core reset during its write");

            read_reg(8'h02, value);
            check(value[6] == 1'b1, "core_reset_seen set by the core reset");
            write_reg(8'h02, 32'h40);
            read_reg(8'h02, value);
            check(value[6] == 1'b0, "core_reset_seen cleared by W1C");
        end
    endtask

    // Register reset alone, asserted at a given delay into a write
    task automatic reg_reset_during_write(input real delay, input [15:0] data, input follows);
        reg [31:0] unused;
        integer rise;
        integer fall;
        integer outcome;
        begin
            master_follows_reset = follows;
            fork
                access(1'b1, 8'h07, {16'd0, data}, unused, rise, fall, outcome);
                begin
                    #(delay);
                    rst_reg_n = 1'b0;
                    repeat (8) @(posedge clk_reg);
                    #0.1;
                    rst_reg_n = 1'b1;
                end
            join
            master_follows_reset = 1'b0;
            if (follows) begin
                check(outcome != 0, "abandoned write ends");
            end else begin
                check(outcome == 1, "write held through a register reset completes");
            end
            wait (!rst_reg);
            read_reg(8'h07, value);
            if (outcome == 1) begin
                check(value == data, "SEG_WAIT written after the register reset");
            end
            expect_reg(8'h03, 32'h1_2345, "THRESHOLD kept through a register reset");
            read_reg(8'h02, value);
            check(value[6] == 1'b0, "core_reset_seen cleared by the register reset");
        end
    endtask

    real delay;
    integer rise;
    integer fall;
    integer outcome;

    initial begin
        // Power-up: both resets, the core's released last
        #40;
        rst_reg_n = 1'b1;
        #60;
        rst_n = 1'b1;
        wait (!rst && !rst_reg);
        repeat (4) @(posedge clk_reg);

        read_reg(8'h02, value);
        check(value[6] == 1'b1, "core_reset_seen after power-up");
        write_reg(8'h02, 32'h40);
        expect_reg(8'h02, 32'h0, "STATUS after W1C");

        register_file_test;
        $display("port latency: reg_ack rise %0d..%0d, fall %0d..%0d clk_reg cycles",
                 rise_min, rise_max, fall_min, fall_max);

        // Core reset alone in every phase of a write
        for (delay = 0.0; delay < 45.0; delay = delay + 0.7) begin
            core_reset_during_write(delay, $random(seed));
        end

        // Access in the first clk_reg cycle after the core reset pin rises,
        // and one raised while the core is still in reset
        for (i = 0; i < 6; i = i + 1) begin
            @(posedge clk);
            #0.1;
            rst_n = 1'b0;
            repeat (16 + 3 * i) @(posedge clk);
            #0.1;
            if (i % 2 == 0) begin
                rst_n = 1'b1;
                access(1'b1, 8'h04, 32'h100 + i, value, rise, fall, outcome);
            end else begin
                fork
                    access(1'b1, 8'h04, 32'h100 + i, value, rise, fall, outcome);
                    begin
                        #20;
                        rst_n = 1'b1;
                    end
                join
            end
            check(outcome == 1, "access around a core reset release completes");
            check(ack_time > core_release_time, "acknowledge after the core reset ends");
            expect_reg(8'h04, 32'h100 + i, "first access after a core reset");
            write_reg(8'h02, 32'h40);
        end

        // Register reset alone in every phase of a write
        write_reg(8'h03, 32'h1_2345);
        for (delay = 0.0; delay < 45.0; delay = delay + 0.9) begin
            reg_reset_during_write(delay, $random(seed), 1'b0);
            reg_reset_during_write(delay, $random(seed), 1'b1);
        end

        // Access in the first clk_reg cycle after the register reset pin
        // rises, acknowledged within the port bound plus 4 cycles
        for (i = 0; i < 4; i = i + 1) begin
            @(posedge clk_reg);
            #0.1;
            rst_reg_n = 1'b0;
            repeat (8 + i) @(posedge clk_reg);
            #0.1;
            rst_reg_n = 1'b1;
            access(1'b1, 8'h05, 32'h200 + i, value, rise, fall, outcome);
            check(outcome == 1, "first access after a register reset completes");
            check(rise <= 12, "first access after a register reset within 12 cycles");
            expect_reg(8'h05, 32'h200 + i, "first access after a register reset");
        end

        // Both resets together, released in either order. The flag must be
        // set when the core stays in reset 3 clk_reg cycles past the register
        // reset.
        for (i = 0; i < 6; i = i + 1) begin
            #(1.3 * i);
            rst_n = 1'b0;
            rst_reg_n = 1'b0;
            repeat (10) @(posedge clk_reg);
            if (i % 3 == 0) begin
                rst_n = 1'b1;
                rst_reg_n = 1'b1;
            end else if (i % 3 == 1) begin
                rst_n = 1'b1;
                #(3.1 * i);
                rst_reg_n = 1'b1;
            end else begin
                rst_reg_n = 1'b1;
                #(16.0 + 3.1 * i);
                rst_n = 1'b1;
            end
            expect_reg(8'h03, 32'd512, "THRESHOLD after both resets");
            read_reg(8'h02, value);
            if (i % 3 == 2) begin
                check(value[6] == 1'b1, "core_reset_seen after both resets");
            end
            write_reg(8'h02, 32'h40);
            expect_reg(8'h02, 32'h0, "STATUS after both resets");
        end

        // Register reset while the core clock is stopped with its done level
        // high. The next access must wait for the core, not take the old
        // read data.
        write_reg(8'h03, 32'h1_1111);
        write_reg(8'h04, 32'h2222);
        master_follows_reset = 1'b1;
        fork
            access(1'b0, 8'h03, 32'd0, value, rise, fall, outcome);
            begin
                @(posedge dut_bridge.done);
                #0.2;
                clk_run = 1'b0;
                @(posedge clk_reg);
                #0.1;
                rst_reg_n = 1'b0;
                repeat (8) @(posedge clk_reg);
                #0.1;
                rst_reg_n = 1'b1;
            end
        join
        master_follows_reset = 1'b0;
        wait (!rst_reg);
        fork
            access(1'b0, 8'h04, 32'd0, value, rise, fall, outcome);
            begin
                #100;
                clk_run = 1'b1;
            end
        join
        check(outcome == 1 && value == 32'h2222, "no stale read data after a reset with the core clock stopped");

        if (errors == 0) begin
            $display("PASS rrs_reg_bridge phase %0d ps: %0d checks, %0d accesses", phase_ps, checks, accesses);
        end else begin
            $display("FAIL rrs_reg_bridge phase %0d ps: %0d errors in %0d checks", phase_ps, errors, checks);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #2_000_000;
        $display("FAIL rrs_reg_bridge: watchdog");
        $finish;
    end

endmodule
