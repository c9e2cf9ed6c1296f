#!/bin/sh
# ------------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation through every chain
# ------------------------------------------------------------------------------

# scripts/scan_shift.sh DB_OR_NETLIST
#
# Chain lengths come from check_chains.tcl on the database. A netlist needs
# SCAN_CHAINS, the check_chains log of its database. SCAN_EDIT names a Tcl
# edit that changes the netlist copy only, SCAN_SIM is verilator (default)
# or icarus, and SCAN_TIMEOUT limits each step (seconds).

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${SCAN_WORK:-$root/build/scan/shift}
simulator=${SCAN_SIM:-verilator}
limit=${SCAN_TIMEOUT:-600}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
chains=17

fail() {
  echo "FAIL $*"
  echo "scan_shift: FAIL"
  exit 1
}

# Step under the time limit
step() {
  name=$1
  log=$2
  shift 2
  timeout "$limit" "$@" > "$log" 2>&1
  status=$?
  [ "$status" -eq 124 ] && fail "$name: time-out after $limit s, see $log"
  [ "$status" -ne 0 ] && fail "$name: exit status $status, see $log"
  return 0
}

absolute() {
  echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}

input=${1:-}
[ -n "$input" ] && [ -r "$input" ] || fail "input: '$input' is not readable (scan_shift.sh DB_OR_NETLIST)"
input=$(absolute "$input")
if [ -n "${SCAN_EDIT:-}" ]; then
  [ -r "$SCAN_EDIT" ] || fail "input: SCAN_EDIT '$SCAN_EDIT' is not readable"
  export SCAN_EDIT=$(absolute "$SCAN_EDIT")
fi
if [ -n "${SCAN_CHAINS:-}" ]; then
  [ -r "$SCAN_CHAINS" ] || fail "input: SCAN_CHAINS '$SCAN_CHAINS' is not readable"
  SCAN_CHAINS=$(absolute "$SCAN_CHAINS")
fi
case $simulator in
  verilator|icarus) ;;
  *) fail "input: SCAN_SIM '$simulator' is neither verilator nor icarus" ;;
esac
mkdir -p "$work"
work=$(absolute "$work")
rm -rf "$work/obj" "$work/cells" "$work/netlist.v" "$work/chains.hex" "$work/scan_shift_tb.vvp" "$work"/*.log
mkdir -p "$work/cells"
cd "$root"

# ------------------------------------------------------------------------------
# Netlist and chain table
# ------------------------------------------------------------------------------

case $input in
  *.odb)
    table=$work/check_chains.log
    step "chain table" "$table" env -u CHECK_EDIT CHECK_DB="$input" \
      openroad -no_splash -threads 4 -exit scripts/check_chains.tcl
    step netlist "$work/netlist.log" env SCAN_DB="$input" SCAN_NETLIST="$work/netlist.v" \
      openroad -no_splash -threads 4 -exit scripts/scan_shift/write_netlist.tcl
    grep '^INFO' "$work/netlist.log"
    ;;
  *.v)
    [ -z "${SCAN_EDIT:-}" ] || fail "input: SCAN_EDIT applies to a database, not a netlist"
    [ -n "${SCAN_CHAINS:-}" ] || fail "chain table: a netlist needs SCAN_CHAINS, the check_chains log of its database"
    table=$work/check_chains.log
    cp "$SCAN_CHAINS" "$table"
    cp "$input" "$work/netlist.v"
    ;;
  *)
    fail "input: $input is neither a database (.odb) nor a netlist (.v)"
    ;;
esac

grep -q '^PASS check_chains' "$table" || fail "chain table: $table holds no PASS line of check_chains"

# One word per chain, its length above its inversion bit
awk -v chains=$chains '
  $1 == "chain" && $3 == "clock" && $5 == "length" && $7 == "inversions" {
    if ($2 in word) { print "FAIL chain table: chain " $2 " appears twice"; bad = 1 }
    word[$2] = sprintf("%08x", $6 * 2 + $8 % 2)
  }
  END {
    for (k = 0; k < chains; k++) {
      if (!(k in word)) { print "FAIL chain table: chain " k " is missing"; bad = 1 }
      else print word[k] > table_out
    }
    exit bad
  }' table_out="$work/chains.hex" "$table" || fail "chain table: $table is incomplete"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit's models carry RVT names. Every flavour that the netlist uses gets
# renamed copies of the combinational models and of the bench's own
# sequential models.
flavours=$(grep -o '_ASAP7_75t_[A-Z]*\b' "$work/netlist.v" | sort -u | sed 's/_ASAP7_75t_//')
[ -n "$flavours" ] || fail "netlist: no ASAP7 cell in $work/netlist.v"
for flavour in $flavours; do
  for group in AO OA SIMPLE INVBUF; do
    model=$kit/asap7sc7p5t_${group}_RVT_TT_201020.v
    [ -r "$model" ] || fail "cell models: $model is missing"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$work/cells/${group}_$flavour.v"
  done
  sed "s/_ASAP7_75t_L\b/_ASAP7_75t_$flavour/g" tb/scan/scan_cells.v > "$work/cells/sequential_$flavour.v"
done
sources="tb/scan/scan_shift_tb.v $work/cells/*.v tb/models/fakeram7_256x256.v tb/models/fakeram_256x64.v $work/netlist.v"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# Verilator has two states only, so unknown values become random ones at
# start-up and an open or uninitialized stage shows as wrong bits. Icarus
# reports them as unknown.
if [ "$simulator" = verilator ]; then
  step build "$work/build.log" verilator --binary --timing -j 4 --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-assign unique --x-initial unique \
    --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_tb $sources
  step simulation "$work/sim.log" "$work/obj/scan_shift_tb" +chains="$work/chains.hex" \
    +verilator+rand+reset+2 +verilator+seed+11
else
  step build "$work/build.log" iverilog -g2005 -s scan_shift_tb -o "$work/scan_shift_tb.vvp" $sources
  step simulation "$work/sim.log" vvp -n "$work/scan_shift_tb.vvp" +chains="$work/chains.hex"
fi

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

grep -E '^(PASS|FAIL)' "$work/sim.log"
grep -qiE '^%?(error|fatal)|^ERROR' "$work/sim.log" && fail "simulation: simulator error, see $work/sim.log"
reported=$(grep -cE '^(PASS|FAIL) chain ' "$work/sim.log")
[ "$reported" -eq $chains ] || fail "simulation: $reported of $chains chains reported, see $work/sim.log"
grep -q '^FAIL' "$work/sim.log" && { echo "scan_shift: FAIL"; exit 1; }
grep -q '^PASS scan shift:' "$work/sim.log" || fail "simulation: no verdict line in $work/sim.log"
echo "scan_shift: PASS"
