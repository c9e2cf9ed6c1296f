#!/bin/sh
# -----------------------------------------------------------------------------
# run_window_seq.sh  Unit test of the window and swap sequencer
# -----------------------------------------------------------------------------

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${WINDOW_SEQ_BUILD:-$root/build/rtl_core2}
mkdir -p "$build"
cd "$root"

# Plain model of the LVT clock gate, written for the build only
cat > "$build/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

seq_rtl=${SWAP_SEQ_RTL:-rtl/rrs_swap_seq.v}
log=$build/rrs_swap_seq_tb.log
if iverilog -g2012 -o "$build/rrs_swap_seq_tb.vvp" -s rrs_swap_seq_tb \
     tb/unit/rrs_swap_seq_tb.sv rtl/rrs_req_in.v rtl/rrs_window.v rtl/rrs_bank_table.v \
     rtl/rrs_timing.v "$seq_rtl" rtl/rrs_partner.v rtl/rrs_copy_buf.v \
     rtl/rrs_clock_gate.v rtl/rrs_sram_256x64.v tb/models/fakeram_256x64.v \
     "$build/icg_model.v" > "$log" 2>&1 &&
   timeout 600 vvp -n "$build/rrs_swap_seq_tb.vvp" >> "$log" 2>&1 &&
   grep -q '^PASS' "$log" && ! grep -q '^FAIL\|^ERROR' "$log"; then
  echo "PASS rrs_swap_seq_tb"
else
  echo "FAIL rrs_swap_seq_tb (see $log)"
  exit 1
fi
