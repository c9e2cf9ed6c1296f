#!/bin/sh
# -----------------------------------------------------------------------------
# run_misc_units.sh  Unit tests of the wrappers, bridges, registers and MBIST
# -----------------------------------------------------------------------------

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/rtl_misc
mkdir -p "$build"
cd "$root"

# Clock gate model: the kit's RVT cell, renamed to the LVT cell that the RTL
# instantiates. The copy stays under build/.
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch \(/ { copy = 1 } copy { print } /^endprimitive/ && copy { exit }' "$kit_cells"
  awk '/^module ICGx1_ASAP7_75t_R /,/^endmodule/' "$kit_cells" |
    sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
} > "$build/icg_model.v"

models="tb/models/fakeram7_256x256.v tb/models/fakeram_256x64.v $build/icg_model.v"

passed=0
failed=0

# run NAME PLUSARGS SOURCES...
run() {
  name=$1
  plusargs=$2
  shift 2
  log=$build/$name.log
  if iverilog -g2012 -o "$build/$name.vvp" -s "${name%%.*}" "$@" > "$log" 2>&1 &&
     timeout 300 vvp -n "$build/$name.vvp" $plusargs >> "$log" 2>&1 &&
     grep -q '^PASS' "$log" && ! grep -q '^FAIL\|^ERROR' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name $plusargs"
  else
    failed=$((failed + 1))
    echo "FAIL $name $plusargs (see $log)"
  fi
}

run rrs_reset_sync_tb "" tb/unit/rrs_reset_sync_tb.sv rtl/rrs_reset_sync.v

for phase in 0 130 370 620 910; do
  run rrs_reg_bridge_tb.$phase "+phase_ps=$phase" tb/unit/rrs_reg_bridge_tb.sv \
    rtl/rrs_reg_bridge.v rtl/rrs_regs.v rtl/rrs_reset_sync.v rtl/rrs_sync.v
  run rrs_ent_bridge_tb.$phase "+phase_ps=$phase" tb/unit/rrs_ent_bridge_tb.sv \
    rtl/rrs_ent_bridge.v rtl/rrs_reset_sync.v rtl/rrs_sync.v
done

run rrs_mbist_tb "" tb/unit/rrs_mbist_tb.sv rtl/rrs_mbist.v rtl/rrs_clock_gate.v \
  rtl/rrs_sram_256x256.v rtl/rrs_sram_256x64.v $models

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
