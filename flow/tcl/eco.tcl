# ------------------------------------------------------------------------------
# eco.tcl  Post-route repair on extracted wires
# ------------------------------------------------------------------------------

# Sourced after density fill, with 5_route.odb loaded, and again by
# eco_again.tcl on the repaired design's 6_1_fill.odb for each further
# round (ECO_ROUNDS). Writes 5_4_eco_grt.odb for eco_route.tcl, which
# writes 6_1_fill.odb. ECO=0 leaves the routed design unchanged.
if {[info exists ::env(ECO)] && $::env(ECO) == 0} {
    return
}

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/5_4_eco_before.spef

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# Extraction runs in a process of its own on the routed database (see
# eco_rcx.tcl), since in this session it would drop the router's patch
# rectangles from the wires that the repair keeps.
if {![info exists ::env(ECO_START_DB)]} {
    set ::env(ECO_START_DB) $::env(RESULTS_DIR)/5_route.odb
}
set ::env(ECO_RCX_DB)   $::env(ECO_START_DB)
set ::env(ECO_RCX_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(FLOW_DIR)/tcl/eco_rcx.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc ::eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_check_types -max_slew -max_capacitance -violators
}
eco_report "before repair"

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

# Each signal net's pins and each instance's master and place, to find the
# nets whose wiring the repair invalidates
set ::eco_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set ::eco_pins [$net getName] [lsort $pins]
}
set ::eco_insts [dict create]
foreach inst [$block getInsts] {
    dict set ::eco_insts [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The fill step sets no cell list of its own, so the flow's barred cells
# are barred here again. Without them the slew repair of run r10 used
# HB1xp67 delay cells as long-wire buffers (356 to 393 ps of slew).
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
source $::env(FLOW_DIR)/tcl/grt_pre.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffer_removal -verbose

# HB delay cells are freed for hold only, as at the tree. On run r10 they
# served the slew repair, and setup fell from -54.7 to -188.0 ps once
# routed, since the new nets had only wire-load estimates in the repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $::eco_insts $name]
        && [lindex [dict get $::eco_insts $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Wiring of the changed nets
# ------------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    if {![dict exists $::eco_insts $name] || [dict get $::eco_insts $name] ne $now} {
        dict set moved $name 1
    }
}
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        lappend pins "$name/[[$iterm getMTerm] getName]"
        if {[dict exists $moved $name]} { set touched 1 }
    }
    set name [$net getName]
    if {!$touched && (![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [lsort $pins])} {
        set touched 1
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
utl::info FLW 951 "eco: [dict size $moved] cells new, resized or moved, $changed nets to route again"
set stream [open $::env(RESULTS_DIR)/5_4_eco_changed.txt w]
puts $stream $changed
close $stream

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router runs in a process of its own (eco_route.tcl). Beside this
# session's parasitics and timing data it took 46.8 GB on run r09 and
# stopped with signal 11. Every other net keeps its wire, patches included,
# and the router routes only the nets without one.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
