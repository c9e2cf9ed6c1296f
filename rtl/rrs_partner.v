// -----------------------------------------------------------------------------
// rrs_partner.v  Partner row LFSR
// -----------------------------------------------------------------------------

module rrs_partner (
    input  wire        clk,
    input  wire        rst,
    input  wire        seed_load,
    input  wire [63:0] seed,
    output wire [16:0] row
);

    reg  [63:0] lfsr;

    // x^64 + x^63 + x^61 + x^60 + 1, Fibonacci form
    wire feedback = lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59];

    // An all-zero state would lock the register, so a zero seed loads 1.
    wire seed_zero = ~(|seed);

    always @(posedge clk) begin
        if (rst)
            lfsr <= 64'd1;
        else if (seed_load)
            lfsr <= seed_zero ? 64'd1 : seed;
        else
            lfsr <= {lfsr[62:0], feedback};
    end

    assign row = lfsr[16:0];

endmodule
