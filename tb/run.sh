#!/bin/sh
# =============================================================================
# run.sh  Build the testbench and run every test
# =============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${RRS_TB_BUILD:-$root/build/tb}
mkdir -p "$build"
cd "$root"

# The kit's clock gate model is the RVT cell with timing checks, so a plain
# model of the LVT cell is written for the build
cat > "$build/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# design sources and macro models
design=${RRS_DESIGN:-"rtl/*.v"}
models="$build/icg_model.v"
for f in tb/models/*.v; do
  [ -f "$f" ] && models="$models $f"
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --threads 1 \
  --top-module sparrow_rrs_tb -Itb -Mdir "$build/obj" -o sparrow_rrs_tb \
  tb/rrs_tb_pkg.sv tb/rrs_tb_scheduler.sv tb/rrs_tb_dram.sv tb/rrs_tb_monitor.sv \
  tb/rrs_tb_entropy.sv tb/sparrow_rrs_tb.sv $models $design > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "build failed, no run made"
  exit 1
}

# the runs of design.json, each list run in one simulation
runs=${RRS_TB_RUNS:-"workload latency swap,claim_queue_slot capacity epoch,walker_moved_resident
  regs,mbist,mbist_pin_reset reset_core reset_reg,resets_min timing,slot1_earliest_issue,pre_closed_bank,closed_bank_row,ref_spacing
  stall,reserved_code_hold,full_rate_depth tracker_dropped_act,epoch_refs_zero,walker_urgent_first reg_w1c_repeat,wr_lat_high"}

passed=0
failed=0
for test in $runs; do
  log=$build/$(echo "$test" | tr , _).log
  start=$(date +%s.%N)
  timeout 120 "$build/obj/sparrow_rrs_tb" +test=$test +period_ns=1 > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  # Verilator ends the log with its own report lines, which start with "- "
  last=$(grep -v '^- ' "$log" | tail -1)
  seconds=$(echo "$end - $start" | bc)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-34s PASS %6.2f s\n' "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-34s FAIL %6.2f s  %s\n' "$test" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || echo "exit status $status, last line: $last")"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
