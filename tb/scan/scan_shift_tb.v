// -----------------------------------------------------------------------------
// scan_shift_tb.v  Scan shift through every chain of the netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS     = 17;
  localparam CLK_CHAINS = 16;
  localparam MAX_SHIFTS = 65536;

  // Both clocks shift at 100 MHz
  localparam real PERIOD    = 10.0;
  localparam real REG_PHASE = 3.0;

  // ---------------------------------------------------------------------------
  // Clocks and shift mode pins
  // ---------------------------------------------------------------------------

  reg clk       = 1'b0;
  reg clk_reg   = 1'b0;
  reg rst_n     = 1'b1;
  reg rst_reg_n = 1'b1;
  reg test_mode = 1'b1;
  reg test_se   = 1'b1;

  reg  [CLK_CHAINS-1:0] core_si = {CLK_CHAINS{1'b0}};
  reg                   reg_si  = 1'b0;
  wire [CHAINS-1:0]     test_so;

  always #(PERIOD / 2) clk = ~clk;

  // The register clock is offset by 3 ns, so no edge of the two clocks
  // coincides in this zero-delay run.
  initial begin
    #(REG_PHASE);
    forever #(PERIOD / 2) clk_reg = ~clk_reg;
  end

  // Functional inputs are left open. With test_se high no scan flop takes
  // its D pin, so they reach no chain.
  sparrow_rrs dut (
    .clk       (clk),
    .clk_reg   (clk_reg),
    .rst_n     (rst_n),
    .rst_reg_n (rst_reg_n),
    .test_mode (test_mode),
    .test_se   (test_se),
    .test_si   ({reg_si, core_si}),
    .test_so   (test_so)
  );

  // ---------------------------------------------------------------------------
  // Chain table and pattern
  // ---------------------------------------------------------------------------

  // Each table word holds a chain's length above its inversion bit
  reg [31:0]       chain_table [0:CHAINS-1];
  integer          length      [0:CHAINS-1];
  reg              invert      [0:CHAINS-1];
  integer          mismatches  [0:CHAINS-1];
  integer          unknowns    [0:CHAINS-1];
  integer          first_error [0:CHAINS-1];
  reg [CHAINS-1:0] pattern     [0:MAX_SHIFTS-1];

  reg [8*512-1:0] table_file;
  reg [63:0]      state;
  integer         shifts;
  integer         longest;
  integer         i;
  reg             setup_fault;

  initial begin
    setup_fault = 1'b0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL bench: no chain table given (+chains=FILE)");
      setup_fault = 1'b1;
    end else begin
      $readmemh(table_file, chain_table);
    end

    longest = 0;
    for (i = 0; i < CHAINS; i = i + 1) begin
      length[i]      = chain_table[i][31:1];
      invert[i]      = chain_table[i][0];
      mismatches[i]  = 0;
      unknowns[i]    = 0;
      first_error[i] = -1;
      if (^chain_table[i] === 1'bx || length[i] < 1) begin
        $display("FAIL bench: chain %0d has no length in the table", i);
        setup_fault = 1'b1;
      end else if (length[i] > longest) begin
        longest = length[i];
      end
    end

    // Every chain is compared over at least twice the longest chain
    shifts = 3 * longest;
    if (shifts > MAX_SHIFTS) begin
      $display("FAIL bench: %0d shifts exceed the bench's %0d", shifts, MAX_SHIFTS);
      setup_fault = 1'b1;
    end

    // xorshift64 sequence, one bit per chain and shift
    state = 64'h9E37_79B9_7F4A_7C15;
    for (i = 0; i < shifts && i < MAX_SHIFTS; i = i + 1) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      pattern[i] = state[40 +: CHAINS];
    end
  end

  // ---------------------------------------------------------------------------
  // Output compare
  // ---------------------------------------------------------------------------

  // After `count` rising edges the chain output holds the bit that went in
  // `length` edges earlier, inverted once for every QN stage and inverter.
  task check;
    input integer chain;
    input integer count;
    reg expected;
    reg observed;
    begin
      if (count >= length[chain]) begin
        expected = pattern[count - length[chain]][chain] ^ invert[chain];
        observed = test_so[chain];
        if (observed !== expected) begin
          if (observed !== 1'b0 && observed !== 1'b1)
            unknowns[chain] = unknowns[chain] + 1;
          else
            mismatches[chain] = mismatches[chain] + 1;
          if (first_error[chain] < 0)
            first_error[chain] = count;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift in both clock domains
  // ---------------------------------------------------------------------------

  // Inputs change and outputs are sampled on the falling edge, away from the
  // rising edge that shifts.
  reg core_done = 1'b0;
  reg reg_done  = 1'b0;

  initial begin : core_shift
    integer count;
    integer chain;
    #1;
    if (!setup_fault) begin
      for (chain = 0; chain < CLK_CHAINS; chain = chain + 1)
        core_si[chain] = pattern[0][chain];
      for (count = 1; count <= shifts; count = count + 1) begin
        @(negedge clk);
        for (chain = 0; chain < CLK_CHAINS; chain = chain + 1) begin
          check(chain, count);
          if (count < shifts)
            core_si[chain] = pattern[count][chain];
        end
      end
    end
    core_done = 1'b1;
  end

  initial begin : reg_shift
    integer count;
    #1;
    if (!setup_fault) begin
      reg_si = pattern[0][CHAINS-1];
      for (count = 1; count <= shifts; count = count + 1) begin
        @(negedge clk_reg);
        check(CHAINS - 1, count);
        if (count < shifts)
          reg_si = pattern[count][CHAINS-1];
      end
    end
    reg_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  integer failed;

  initial begin
    wait (core_done && reg_done);
    failed = 0;
    if (!setup_fault) begin
      for (i = 0; i < CHAINS; i = i + 1) begin
        if (mismatches[i] == 0 && unknowns[i] == 0) begin
          $display("PASS chain %2d  clock %s  length %5d  %0d bits compared", i,
                   i < CLK_CHAINS ? "clk    " : "clk_reg", length[i], shifts - length[i] + 1);
        end else begin
          failed = failed + 1;
          $display("FAIL chain %2d  clock %s  length %5d  %0d wrong and %0d unknown bits, first at shift %0d", i,
                   i < CLK_CHAINS ? "clk    " : "clk_reg", length[i], mismatches[i], unknowns[i], first_error[i]);
        end
      end
    end
    if (setup_fault)
      $display("FAIL scan shift: bench setup");
    else if (failed)
      $display("FAIL scan shift: %0d of %0d chains, %0d shifts", failed, CHAINS, shifts);
    else
      $display("PASS scan shift: %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
