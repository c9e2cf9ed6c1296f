// -----------------------------------------------------------------------------
// rrs_sram_256x64.v  256 x 64 SRAM macro with MBIST access
// -----------------------------------------------------------------------------

module rrs_sram_256x64 (
    input         clk,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata,
    input         bist_active,
    input         bist_ce,
    input         bist_we,
    input  [7:0]  bist_addr,
    input         bist_wdata
);

    // MBIST access mux
    wire        macro_ce    = bist_active ? bist_ce : ce;
    wire        macro_we    = bist_active ? bist_we : we;
    wire [7:0]  macro_addr  = bist_active ? bist_addr : addr;
    wire [63:0] macro_wdata = bist_active ? {64{bist_wdata}} : wdata;

    fakeram_256x64 u_macro (
        .rd_out  (rdata),
        .addr_in (macro_addr),
        .we_in   (macro_we),
        .wd_in   (macro_wdata),
        .clk     (clk),
        .ce_in   (macro_ce)
    );

endmodule
