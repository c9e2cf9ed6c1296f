// -----------------------------------------------------------------------------
// rrs_clock_gate.v  Integrated clock gate wrapper
// -----------------------------------------------------------------------------

module rrs_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gclk
);

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
