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

# Leaf buffers of clk: tree buffers that drive flop clock pins and reach
# clk without passing a clock gate
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set flops 0
    foreach iterm [$net getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops && [ungated_clk_leaf $net]} { lappend leaves $inst }
}
if {![llength $leaves]} {
    utl::error FLW 941 "post_cts: no ungated leaf buffer of clk found"
}

# Each SRAM gets a buffer of its own at its clock pin, a twin of the
# nearest leaf buffer fed from that leaf's input net. Its pin then sees the
# leaf level's arrival over a short stub, where a shared leaf would drive
# the 25 fF pin over up to 100 um and come late.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach name $::macro_clock_pins {
    set pin [[$block findInst $name] findITerm clk]
    lassign [pin_centre $pin] pin_x pin_y
    set best "NULL"
    set best_distance ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 942 "post_cts: $name clk from [$buffer getName] on [$parent getName],\
        twin of [$best getName] [format %.1f [expr {$best_distance / double($dbu)}]] um away"
    incr index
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
