# ------------------------------------------------------------------------------
# check_vt.tcl  Threshold-voltage mix of the standard cells
# ------------------------------------------------------------------------------

# openroad -exit scripts/check_vt.tcl, with CHECK_DB (database) and, for a
# test case, CHECK_EDIT (Tcl sourced on the loaded database before counting).

set failures 0
proc pass {text} { puts "PASS $text" }
proc fail {text} { incr ::failures; puts "FAIL $text" }
proc judge {ok text} { if {$ok} { pass $text } else { fail $text } }

# Target of the specification, in percent of the counted cells
set slvt_limit 32.0

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    fail "input CHECK_DB is missing"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

if {[info exists ::env(CHECK_EDIT)]} {
    if {![file exists $::env(CHECK_EDIT)]} {
        fail "test case $::env(CHECK_EDIT) is missing"
        exit 1
    }
    puts "INFO test case [file tail $::env(CHECK_EDIT)]"
    source $::env(CHECK_EDIT)
}

# ------------------------------------------------------------------------------
# Count by flavour
# ------------------------------------------------------------------------------

# Logic cells count, tie cells included, since they are netlist cells with a
# flavour of their own. Taps, fill and decap carry no logic and grow with the
# area, so they are left out to avoid diluting the share.
set counted_classes  {CORE CORE_TIEHIGH CORE_TIELOW}
set physical_classes {^(CORE_(WELLTAP|SPACER|ANTENNACELL|FEEDTHRU)|ENDCAP.*)$}
set flavours {SL SLVT L LVT R RVT}

set count     {SLVT 0 LVT 0 RVT 0}
set physical  0
set macros    0
set unsorted  {}
set unknown   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set class  [$master getType]
    if {[$master isBlock]} {
        incr macros
    } elseif {[regexp $physical_classes $class]} {
        incr physical
    } elseif {$class ni $counted_classes} {
        dict incr unsorted "$name ($class)"
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
        dict incr count [dict get $flavours $suffix]
    } else {
        dict incr unknown $name
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set total [tcl::mathop::+ {*}[dict values $count]]
puts "INFO database [file tail $::env(CHECK_DB)]"
puts [format "INFO %-8s %8s %8s" flavour cells share]
foreach flavour {SLVT LVT RVT} {
    set cells [dict get $count $flavour]
    set share [expr {$total ? 100.0 * $cells / $total : 0.0}]
    puts [format "INFO %-8s %8d %7.2f%%" $flavour $cells $share]
}
puts [format "INFO %-8s %8d" total $total]
puts "INFO not counted: $physical taps, fill and decap, $macros macros"

dict for {master cells} $unsorted {
    fail "master $master is neither a logic nor a physical-only cell ($cells cells)"
}
dict for {master cells} $unknown {
    fail "master $master has no flavour suffix ($cells cells)"
}
if {[dict get $count RVT]} {
    puts "NOTE [dict get $count RVT] RVT cells, outside the flow's LVT and SLVT libraries"
}

judge [expr {$total > 0}] "$total standard cells counted"
if {$total} {
    set slvt_share [expr {100.0 * [dict get $count SLVT] / $total}]
    judge [expr {$slvt_share <= $slvt_limit}] \
        [format "SLVT %.2f%% of cells (%d of %d), limit %.0f%%" \
            $slvt_share [dict get $count SLVT] $total $slvt_limit]
}

if {$failures} {
    puts "check_vt: FAIL ($failures)"
    exit 1
}
puts "check_vt: PASS"
