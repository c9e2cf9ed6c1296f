# ------------------------------------------------------------------------------
# post_cts.tcl  Macro clock pins, constraints and repair on the built tree
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# Walk from a clock net towards the port through buffers and inverters. A
# leaf qualifies only if it reaches clk without passing a clock gate.
proc ::ungated_clk_leaf {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

proc ::pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of clk: nets driven by a tree buffer whose loads are flop clock
# pins, with the place of each load
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks [pin_centre $iterm]
        }
    }
    if {![llength $sinks] || ![ungated_clk_leaf $net]} continue
    lappend leaves $net $sinks
}
if {![llength $leaves]} {
    utl::error FLW 941 "post_cts: no ungated leaf net of clk found"
}

# Each macro joins the leaf net with a flop clock pin nearest to its own,
# one macro to a net, so that its stub is short and no leaf drives two
set used {}
foreach name $::macro_clock_pins {
    set pin [[$block findInst $name] findITerm clk]
    lassign [pin_centre $pin] pin_x pin_y
    set best "NULL"
    set best_distance ""
    foreach {net sinks} $leaves {
        if {[dict exists $used [$net getName]]} continue
        foreach sink $sinks {
            lassign $sink x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 943 "post_cts: no free leaf net of clk for $name"
    }
    $pin connect $best
    dict set used [$best getName] $name
    utl::info FLW 942 "post_cts: $name clk on [$best getName], [format %.1f \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its nearest flop"
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only once the tree is built. ORFS has unset SDC_FILE by now, so the path
# comes from FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The SRAM inputs need about 50 ps of hold, several buffers each. The
# platform bars the HB delay cells with every *xp* cell, so they are freed
# here, where most hold repair happens.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

repair_timing_helper
detailed_placement
check_placement -verbose
