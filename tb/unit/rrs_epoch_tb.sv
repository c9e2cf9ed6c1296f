// ============================================================================
// rrs_epoch_tb.sv
// Epoch control: pulls, flips, REF count and outputs
// ============================================================================

module rrs_epoch_tb;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    logic        rst;
    logic        ref_seen;
    logic [15:0] cfg_epoch_refs;
    logic [15:0] cfg_unswap_margin;
    logic        walker_done;
    wire         ent_pull;
    logic        ent_valid;
    logic [63:0] ent_data;
    wire         epoch_bit;
    wire  [63:0] epoch_key;
    wire         key_valid;
    wire         seed_load;
    wire  [63:0] seed;
    wire         flip;
    wire         epoch_flip;
    wire  [15:0] refs_left;
    wire         walker_urgent;
    wire  [31:0] epoch_count;

    rrs_epoch dut (
        .clk               (clk),
        .rst               (rst),
        .ref_seen          (ref_seen),
        .cfg_epoch_refs    (cfg_epoch_refs),
        .cfg_unswap_margin (cfg_unswap_margin),
        .walker_done       (walker_done),
        .ent_pull          (ent_pull),
        .ent_valid         (ent_valid),
        .ent_data          (ent_data),
        .epoch_bit         (epoch_bit),
        .epoch_key         (epoch_key),
        .key_valid         (key_valid),
        .seed_load         (seed_load),
        .seed              (seed),
        .flip              (flip),
        .epoch_flip        (epoch_flip),
        .refs_left         (refs_left),
        .walker_urgent     (walker_urgent),
        .epoch_count       (epoch_count)
    );

    integer errors = 0;
    integer checks = 0;
    integer flips = 0;

    always @(posedge clk)
        if (flip === 1'b1)
            flips++;

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            errors++;
            $display("ERROR %0t: %s", $time, what);
        end
    endtask

    // the source answers a pull after a delay, with a one-cycle pulse
    task automatic answer(input logic [63:0] value, input integer delay);
        integer waited;
        waited = 0;
        while (ent_pull !== 1'b1 && waited < 100) begin
            @(negedge clk);
            waited++;
        end
        check(ent_pull === 1'b1, "no pull to answer");
        repeat (delay) @(negedge clk);
        ent_valid = 1'b1;
        ent_data = value;
        @(negedge clk);
        ent_valid = 1'b0;
        ent_data = {$urandom, $urandom};
    endtask

    task automatic refresh(input integer count);
        repeat (count) begin
            ref_seen = 1'b1;
            @(negedge clk);
            ref_seen = 1'b0;
            @(negedge clk);
        end
    endtask

    function automatic logic [63:0] rotated(input logic [63:0] v);
        return {v[31:0], v[63:32]};
    endfunction

    // expect a flip pulse within a few cycles, with the new key and seed
    task automatic expect_flip(input logic [63:0] key, input bit bit_after, input integer count_after, input string label);
        integer waited;
        waited = 0;
        while (flip !== 1'b1 && waited < 4) begin
            @(negedge clk);
            waited++;
        end
        check(flip === 1'b1, $sformatf("%s: no flip", label));
        check(seed_load === 1'b1, $sformatf("%s: no seed load with the flip", label));
        check(epoch_key === key, $sformatf("%s: key %h, expected %h", label, epoch_key, key));
        check(seed === rotated(key), $sformatf("%s: seed %h", label, seed));
        check(epoch_bit === bit_after, $sformatf("%s: epoch bit %b", label, epoch_bit));
        check(epoch_count === count_after - 1, $sformatf("%s: epoch count %0d with the flip", label, epoch_count));
        @(negedge clk);
        check(flip === 1'b0 && seed_load === 1'b0, $sformatf("%s: flip longer than one cycle", label));
        check(epoch_count === count_after, $sformatf("%s: epoch count %0d", label, epoch_count));
    endtask

    // Holds the core reset for its minimum length and checks in every cycle
    // of it that no rekey takes effect.
    task automatic reset_quiet(input string label);
        integer quiet;
        quiet = 1;
        rst = 1'b1;
        repeat (16) begin
            @(negedge clk);
            ent_valid = 1'b0;
            walker_done = 1'b1;
            if (seed_load !== 1'b0 || flip !== 1'b0 || epoch_flip !== 1'b0 || key_valid !== 1'b0 || epoch_key !== 64'd0 || epoch_count !== 32'd0)
                quiet = 0;
        end
        check(quiet == 1, $sformatf("%s: seed load, flip or key during the reset", label));
        rst = 1'b0;
        quiet = 1;
        repeat (3) begin
            @(negedge clk);
            if (seed_load !== 1'b0 || flip !== 1'b0 || key_valid !== 1'b0)
                quiet = 0;
        end
        check(quiet == 1, $sformatf("%s: seed load, flip or key after the reset without a value", label));
    endtask

    logic [63:0] value_one;
    logic [63:0] value_two;
    logic [63:0] value_three;
    logic [63:0] value_next;
    integer      flips_before;
    integer      quiet_cycles;
    integer      urgent_cycles;
    integer      pull_wait;
    integer      epoch;

    initial begin
        rst = 1'b1;
        ref_seen = 1'b0;
        cfg_epoch_refs = 16'd6;
        cfg_unswap_margin = 16'd3;
        walker_done = 1'b1;
        ent_valid = 1'b0;
        ent_data = '0;
        value_one = {$urandom, $urandom};
        value_two = {$urandom, $urandom};
        value_three = {$urandom, $urandom};
        repeat (3) @(negedge clk);
        check(ent_pull === 1'b0 && key_valid === 1'b0 && flip === 1'b0, "outputs active in reset");
        rst = 1'b0;

        // first value keys epoch 1 at once
        @(negedge clk);
        @(negedge clk);
        check(ent_pull === 1'b1, "no pull after reset");
        check(epoch_key === 64'd0 && key_valid === 1'b0, "key not zero before the first value");
        refresh(8);
        check(flips == 0, "flip before the first value");
        answer(value_one, 5);
        expect_flip(value_one, 1'b1, 1, "first value");
        check(key_valid === 1'b1, "key_valid low after the first value");

        // second value is held, the pull drops in between
        check(ent_pull === 1'b1, "second pull not started");
        answer(value_two, 3);
        @(negedge clk);
        check(ent_pull === 1'b0, "pull while a value is held");
        check(epoch_key === value_one, "held value used early");

        // REF count, margin and the walker hold
        walker_done = 1'b0;
        refresh(2);
        @(negedge clk);
        check(refs_left === 16'd4, $sformatf("refs_left %0d after 2 REFs", refs_left));
        check(walker_urgent === 1'b0, "walker_urgent with 4 REFs left");
        refresh(2);
        @(negedge clk);
        check(refs_left === 16'd2 && walker_urgent === 1'b1, $sformatf("refs_left %0d, walker_urgent %b", refs_left, walker_urgent));
        flips_before = flips;
        refresh(4);
        repeat (5) @(negedge clk);
        check(flips == flips_before, "flip while the walker is busy");
        check(refs_left === 16'd0, "refs_left not zero after the count");
        walker_done = 1'b1;
        expect_flip(value_two, 1'b0, 2, "second epoch");
        check(refs_left === 16'd6 || refs_left === 16'd0, "refs_left not restarted");
        repeat (2) @(negedge clk);
        check(refs_left === 16'd6, $sformatf("refs_left %0d at the epoch start", refs_left));

        // count reached before the next value arrives
        refresh(7);
        repeat (4) @(negedge clk);
        check(flips == flips_before + 1, "flip without a held value");
        answer(value_three, 2);
        expect_flip(value_three, 1'b1, 3, "late value");

        // reset in the middle of a pull returns to the zero key
        repeat (3) @(negedge clk);
        check(ent_pull === 1'b1, "no pull after the late value");
        rst = 1'b1;
        repeat (2) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        check(epoch_key === 64'd0 && key_valid === 1'b0 && epoch_count === 32'd0 && epoch_bit === 1'b0, "state kept over reset");
        @(negedge clk);
        check(ent_pull === 1'b1, "no pull after the second reset");
        answer(value_two, 0);
        expect_flip(value_two, 1'b1, 1, "first value after reset");

        // a reset first sampled in the cycle of the first value
        rst = 1'b1;
        repeat (16) @(negedge clk);
        rst = 1'b0;
        while (ent_pull !== 1'b1)
            @(negedge clk);
        ent_valid = 1'b1;
        ent_data = value_one;
        reset_quiet("reset with the first value");
        answer(value_three, 1);
        expect_flip(value_three, 1'b1, 1, "first value after the abandoned one");

        // a reset first sampled in the cycle of a flip
        answer(value_one, 0);
        walker_done = 1'b0;
        refresh(6);
        repeat (2) @(negedge clk);
        check(flip === 1'b0 && refs_left === 16'd0, "flip before the walker is done");
        walker_done = 1'b1;
        reset_quiet("reset with a flip");
        answer(value_two, 0);
        expect_flip(value_two, 1'b1, 1, "first value after the abandoned flip");

        // EPOCH_REFS 0 acts as 1
        rst = 1'b1;
        cfg_epoch_refs = 16'd0;
        cfg_unswap_margin = 16'd1;
        walker_done = 1'b1;
        repeat (16) @(negedge clk);
        rst = 1'b0;
        answer(value_one, 0);
        expect_flip(value_one, 1'b1, 1, "first value with EPOCH_REFS 0");
        flips_before = flips;
        answer(value_two, 0);
        repeat (3) @(negedge clk);
        check(refs_left === 16'd1, $sformatf("EPOCH_REFS 0: refs_left %0d before a REF, expected 1", refs_left));
        check(walker_urgent === 1'b0, "EPOCH_REFS 0: walker_urgent with 1 REF left and margin 1");

        // no flip without a REF, with the source answering every pull
        urgent_cycles = 0;
        pull_wait = 0;
        for (quiet_cycles = 0; quiet_cycles < 2000; quiet_cycles++) begin
            @(negedge clk);
            ent_valid = 1'b0;
            if (ent_pull === 1'b1)
                pull_wait++;
            if (pull_wait == 4) begin
                ent_valid = 1'b1;
                ent_data = {$urandom, $urandom};
                pull_wait = 0;
            end
            if (walker_urgent !== 1'b0 || refs_left !== 16'd1)
                urgent_cycles++;
        end
        @(negedge clk);
        ent_valid = 1'b0;
        check(flips == flips_before, $sformatf("EPOCH_REFS 0: %0d flips in 2000 cycles without a REF", flips - flips_before));
        check(urgent_cycles == 0, $sformatf("EPOCH_REFS 0: refs_left or walker_urgent wrong in %0d cycles without a REF", urgent_cycles));
        check(ent_pull === 1'b0 && epoch_key === value_one, "EPOCH_REFS 0: held value used without a REF");

        // one flip per REF
        value_next = value_two;
        for (epoch = 2; epoch < 6; epoch++) begin
            flips_before = flips;
            refresh(1);
            expect_flip(value_next, epoch % 2 == 1, epoch, $sformatf("EPOCH_REFS 0, REF %0d", epoch - 1));
            check(flips == flips_before + 1, $sformatf("EPOCH_REFS 0: %0d flips for REF %0d", flips - flips_before, epoch - 1));
            value_next = {$urandom, $urandom};
            answer(value_next, 2);
            repeat (200) @(negedge clk);
            check(flips == flips_before + 1, $sformatf("EPOCH_REFS 0: flip after REF %0d without a new REF", epoch - 1));
            check(refs_left === 16'd1 && walker_urgent === 1'b0,
                  $sformatf("EPOCH_REFS 0: refs_left %0d, walker_urgent %b at the epoch start", refs_left, walker_urgent));
        end

        if (errors == 0)
            $display("PASS rrs_epoch: %0d checks", checks);
        else
            $display("FAIL rrs_epoch: %0d errors in %0d checks", errors, checks);
        $finish;
    end

endmodule
