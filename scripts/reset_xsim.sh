#!/bin/sh
# ------------------------------------------------------------------------------
# reset_xsim.sh  Four-state reset check of the netlist
# ------------------------------------------------------------------------------

# scripts/reset_xsim.sh DATABASE_OR_NETLIST [EDIT_TCL]
# A database (.odb) is written out as a netlist first, after EDIT_TCL if given.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${RESET_XSIM_BUILD:-$root/build/xsim}
time_limit=${RESET_XSIM_TIMEOUT:-300}
check_cycles=${RESET_XSIM_CYCLES:-600}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "FAIL $1"
    echo "RESET_X FAIL"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

[ $# -ge 1 ] || fail "no database or netlist given"
design=$(realpath -e "$1" 2>/dev/null) || fail "input $1 is missing"
edit=""
if [ $# -ge 2 ]; then
    edit=$(realpath -e "$2" 2>/dev/null) || fail "edit $2 is missing"
fi

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in AO INVBUF OA SIMPLE SEQ; do
    ls "$kit"/asap7sc7p5t_${file}_RVT_*.v > /dev/null 2>&1 || fail "kit model $file is missing"
done

mkdir -p "$build"
cd "$root"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Cells without signal pins (taps, fill, decap) are left out
case "$design" in
*.odb)
    command -v openroad > /dev/null || fail "openroad is not on PATH"
    name=$(basename "$design" .odb)
    [ -n "$edit" ] && name=${name}_$(basename "$edit" .tcl)
    netlist=$build/$name.v
    rm -f "$netlist"
    cat > "$build/write_netlist.tcl" <<'TCL'
read_db $::env(XSIM_DB)
if {$::env(XSIM_EDIT) ne ""} {
    source $::env(XSIM_EDIT)
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(XSIM_NETLIST)
TCL
    XSIM_DB=$design XSIM_EDIT=$edit XSIM_NETLIST=$netlist \
        openroad -no_splash -threads 1 -exit "$build/write_netlist.tcl" > "$build/$name.write.log" 2>&1
    status=$?
    grep "^INFO\|^ERROR" "$build/$name.write.log"
    if [ $status -ne 0 ] || [ ! -s "$netlist" ] || grep -q "^\[ERROR" "$build/$name.write.log"; then
        fail "netlist not written, see $build/$name.write.log"
    fi
    ;;
*)
    [ -n "$edit" ] && fail "an edit needs a database, not a netlist"
    name=$(basename "$design" .v)
    netlist=$design
    ;;
esac
echo "netlist $netlist"

# ------------------------------------------------------------------------------
# Cell and macro models
# ------------------------------------------------------------------------------

# The kit models carry RVT names only, so each flavour gets a renamed copy.
# Flop and latch outputs get 10 ps, because in a zero-delay netlist a flop
# behind a clock gate would otherwise race the data from an ungated flop.
for flavour in L SL; do
    for file in AO INVBUF OA SIMPLE SEQ; do
        cat "$kit"/asap7sc7p5t_${file}_RVT_*.v
    done | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
               -e 's/^\(\s*\)buf (Q/\1buf #0.01 (Q/' > "$build/cells_$flavour.v"
done

# Every flop and memory must start unknown
macros=""
for model in tb/models/*.v; do
    copy=$build/$(basename "$model")
    sed 's/^endmodule/    reset_x_macro_probe probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));\nendmodule/' \
        "$model" > "$copy"
    macros="$macros $copy"
done
if grep -lw initial "$build/cells_L.v" "$build/cells_SL.v" tb/models/*.v; then
    fail "a cell or macro model sets an initial value"
fi
[ -n "$macros" ] || fail "no macro models in tb/models"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

# The kit models carry specify blocks that Icarus reports as unsupported
log=$build/$name.log
iverilog -o "$build/$name.vvp" -s reset_x_tb tb/gate/reset_x_tb.v "$netlist" \
    "$build/cells_L.v" "$build/cells_SL.v" $macros > "$build/$name.compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$build/$name.compile.log"
[ $status -eq 0 ] || fail "iverilog stopped with status $status"

timeout "$time_limit" vvp -n "$build/$name.vvp" +check_cycles="$check_cycles" > "$log" 2>&1
status=$?
grep -v "\$finish called" "$log"
[ $status -eq 124 ] && fail "simulation ran past $time_limit s"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
grep -qi "error" "$log" && fail "simulator reported an error"
[ "$(grep -c '^FAIL' "$log")" -eq 0 ] || exit 1
[ "$(grep -v '\$finish called' "$log" | tail -1)" = "RESET_X PASS" ] || fail "no summary line in $log"
