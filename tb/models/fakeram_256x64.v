// -----------------------------------------------------------------------------
// fakeram_256x64.v  Behavioural model of the kit SRAM macro
// -----------------------------------------------------------------------------

// A write replaces the word, and a read in the same cycle returns the old
// word. With ce_in low rd_out keeps its value. The kit's own model drives
// unknown then, but the RTL never uses rd_out after a cycle without ce_in.

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [63:0]  rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [63:0]  wd_in;
    input              clk;
    input              ce_in;

    reg [63:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule
