# ------------------------------------------------------------------------------
# ir_eco.tcl  IR hot-spot straps and clock buffer spreading
# ------------------------------------------------------------------------------

# Run by make ir-eco through ORFS's run target, on the copy IR_ECO_DB of
# the closed design's database, with IR_ECO_MAPS holding its sign-off drop
# maps. Writes 6_1_fill.odb of the ir_eco variant.

source [file dirname [info script]]/ir_eco_settings.tcl
source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(IR_ECO_DB)
set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set reports $::env(REPORTS_DIR)

proc dbu {um} {
    return [expr {round($um * $::dbu)}]
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# ------------------------------------------------------------------------------
# Hot spots
# ------------------------------------------------------------------------------

# Worst drop of each instance from a voltage map of sign-off's ir check,
# hottest first: {drop_mv x y name}
proc read_drops {path volts} {
    set stream [open $path]
    set header [split [gets $stream] ,]
    foreach column {Instance "X location" "Y location" Voltage} {
        set index($column) [lsearch -exact $header $column]
        if {$index($column) < 0} {
            error "ir_eco: $path has no column '$column'"
        }
    }
    set worst [dict create]
    set line 1
    while {[gets $stream row] >= 0} {
        incr line
        set fields [split $row ,]
        set name [string map {\\ {}} [lindex $fields $index(Instance)]]
        set x [lindex $fields $index(X location)]
        set y [lindex $fields $index(Y location)]
        set voltage [lindex $fields $index(Voltage)]
        if {![string is double -strict $x] || ![string is double -strict $y]
            || ![string is double -strict $voltage]} {
            error "ir_eco: line $line of $path is not parsed: $row"
        }
        set drop [expr {abs($voltage - $volts) * 1e3}]
        if {![dict exists $worst $name] || [lindex [dict get $worst $name] 0] < $drop} {
            dict set worst $name [list $drop $x $y $name]
        }
    }
    close $stream
    if {[dict size $worst] == 0} {
        error "ir_eco: no voltages in $path"
    }
    return [lsort -real -decreasing -index 0 [dict values $worst]]
}

# Windows of each rail: one on its hottest cell, then one on each hot cell
# that no window holds yet
set windows {}
set report [open $reports/ir_eco_windows.rpt w]
foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
    set drops [read_drops $::env(IR_ECO_MAPS)/$net_name.voltage.csv $volts]
    set worst [lindex $drops 0 0]
    set half  [expr {$window_side / 2.0}]
    set count 0
    foreach cell $drops {
        lassign $cell drop x y name
        if {$drop < $hot_share * $worst} break
        set held 0
        foreach window $windows {
            lassign $window net x0 y0 x1 y1
            if {$net eq $net_name && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set held 1
                break
            }
        }
        if {$held} continue
        if {$count == $window_limit} {
            error "ir_eco: $net_name has hot cells outside $window_limit windows ($name, $drop mV)"
        }
        set x0 [expr {max([um [$core xMin]], $x - $half)}]
        set y0 [expr {max([um [$core yMin]], $y - $half)}]
        set x1 [expr {min([um [$core xMax]], $x + $half)}]
        set y1 [expr {min([um [$core yMax]], $y + $half)}]
        lappend windows [list $net_name $x0 $y0 $x1 $y1]
        incr count
        puts $report [format "%-4s window %d  (%.1f, %.1f) to (%.1f, %.1f) um  around %s  %.2f mV (%.3f%%)" \
            $net_name $count $x0 $y0 $x1 $y1 $name $drop [expr {$drop / $supply_volts / 10.0}]]
    }
    puts $report [format "%-4s worst %.2f mV, hot from %.2f mV" $net_name $worst [expr {$hot_share * $worst}]]
}
close $report
puts [exec cat $reports/ir_eco_windows.rpt]

# ------------------------------------------------------------------------------
# Grid as built
# ------------------------------------------------------------------------------

# Straps of a net on a layer: {x0 y0 x1 y1}
proc straps {net_name layer_name} {
    set layer [$::tech findLayer $layer_name]
    set result {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend result [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $result
}

proc block_via {pattern} {
    foreach via [$::block getVias] {
        if {[string match $pattern [$via getName]]} {
            return $via
        }
    }
    error "ir_eco: the grid has no via $pattern"
}

set vertical [dict create M6 0 M7 1 M8 0 M9 1]
foreach layer_name {M6 M7 M8 M9} {
    foreach net_name {VDD VSS} {
        set grid($net_name,$layer_name) [straps $net_name $layer_name]
    }
}

# Centres of a net's straps at least min_width wide, in x on upright
# layers and in y on level ones
proc centres {net_name layer_name {min_width 0}} {
    set upright [dict get $::vertical $layer_name]
    set result {}
    foreach box $::grid($net_name,$layer_name) {
        lassign $box x0 y0 x1 y1
        if {($upright ? $x1 - $x0 : $y1 - $y0) >= $min_width} {
            lappend result [expr {$upright ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        }
    }
    return [lsort -integer -unique $result]
}

# The mesh's own straps and M7 straps, before any are added
foreach net_name {VDD VSS} {
    set mesh($net_name,M8) [centres $net_name M8 [dbu 1.0]]
    set mesh($net_name,M9) [centres $net_name M9 [dbu 1.0]]
    set mesh($net_name,M7) [centres $net_name M7]
}

# A strap clears every supply strap on its layer that runs beside it
proc clear_of {layer_name box clearance} {
    set upright [dict get $::vertical $layer_name]
    lassign $box x0 y0 x1 y1
    foreach net_name {VDD VSS} {
        foreach other $::grid($net_name,$layer_name) {
            lassign $other ox0 oy0 ox1 oy1
            if {$upright} {
                if {$oy1 <= $y0 || $oy0 >= $y1} continue
                set gap [expr {max($ox0 - $x1, $x0 - $ox1)}]
            } else {
                if {$ox1 <= $x0 || $ox0 >= $x1} continue
                set gap [expr {max($oy0 - $y1, $y0 - $oy1)}]
            }
            if {$gap < $clearance} {
                return 0
            }
        }
    }
    return 1
}

# Points of the mesh's half pitch from half a pitch before its first strap
# to half a pitch after its last, within low and high
proc half_pitch {positions low high} {
    set pitch [expr {[lindex $positions 1] - [lindex $positions 0]}]
    set result {}
    for {set position [expr {[lindex $positions 0] - $pitch / 2}]} \
        {$position <= [lindex $positions end] + $pitch / 2} {incr position [expr {$pitch / 2}]} {
        if {$position >= $low && $position <= $high && [lsearch -exact $positions $position] < 0} {
            lappend result $position
        }
    }
    return $result
}

# Nearest of the positions at or below low, and at or above high
proc span {positions low high} {
    set below [lindex $positions 0]
    set above [lindex $positions end]
    foreach position $positions {
        if {$position <= $low} { set below $position }
        if {$position >= $high && $position < $above} { set above $position }
    }
    return [list $below $above]
}

# ------------------------------------------------------------------------------
# Straps over the windows
# ------------------------------------------------------------------------------

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set mesh_half [expr {[dbu $mesh_width] / 2}]
set m7_half   [expr {[dbu $m7_width] / 2}]
set track_origin 16
set track_step   64
foreach tracks [$block getTrackGrids] {
    if {[[$tracks getTechLayer] getName] eq "M7"} {
        lassign [$tracks getGridPatternX 0] track_origin - track_step
    }
}

# New straps: {net layer x0 y0 x1 y1}
set new_straps {}
proc add_strap {net_name layer_name box} {
    set swire [lindex [[$::block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $swire [$::tech findLayer $layer_name] {*}$box STRIPE
    lappend ::grid($net_name,$layer_name) $box
    lappend ::new_straps [list $net_name $layer_name {*}$box]
}

foreach window $windows {
    lassign $window net_name x0 y0 x1 y1
    set x0 [dbu $x0]
    set y0 [dbu $y0]
    set x1 [dbu $x1]
    set y1 [dbu $y1]

    # M8 rows and M9 columns on the mesh's half pitch, beyond its last
    # straps too where a window reaches the core's edge
    set rows [half_pitch $mesh($net_name,M8) [expr {max($y0, $core_y0 + $mesh_half)}] \
        [expr {min($y1, $core_y1 - $mesh_half)}]]
    set columns [half_pitch $mesh($net_name,M9) [expr {max($x0, $core_x0 + $mesh_half)}] \
        [expr {min($x1, $core_x1 - $mesh_half)}]]
    set all_rows    [lsort -integer [concat $mesh($net_name,M8) $rows]]
    set all_columns [lsort -integer [concat $mesh($net_name,M9) $columns]]

    # Each new row runs between the columns of its net beyond the window,
    # and each new column between the rows, so both ends land on the mesh
    lassign [span $all_columns $x0 $x1] row_x0 row_x1
    lassign [span $all_rows $y0 $y1] column_y0 column_y1
    foreach y $rows {
        set box [list [expr {$row_x0 - $mesh_half}] [expr {$y - $mesh_half}] \
            [expr {$row_x1 + $mesh_half}] [expr {$y + $mesh_half}]]
        if {[clear_of M8 $box [dbu $mesh_clearance]]} {
            add_strap $net_name M8 $box
        }
    }
    foreach x $columns {
        set box [list [expr {$x - $mesh_half}] [expr {$column_y0 - $mesh_half}] \
            [expr {$x + $mesh_half}] [expr {$column_y1 + $mesh_half}]]
        if {[clear_of M9 $box [dbu $mesh_clearance]]} {
            add_strap $net_name M9 $box
        }
    }

    # M7 straps across the window at divisions of the grid's 25 um pitch,
    # each centred on a track as the layer's on-grid rule wants
    set reference [lindex $mesh($net_name,M7) 0]
    set step [dbu $m7_pitch]
    for {set k [expr {int(ceil(($x0 - $reference) / double($step)))}]} {$reference + $k * $step <= $x1} {incr k} {
        set x [expr {$reference + $k * $step}]
        set x [expr {$track_origin + round(($x - $track_origin) / double($track_step)) * $track_step}]
        set box [list [expr {$x - $m7_half}] $y0 [expr {$x + $m7_half}] $y1]
        if {[clear_of M7 $box [dbu $m7_clearance]]} {
            add_strap $net_name M7 $box
        }
    }
}

# ------------------------------------------------------------------------------
# Vias
# ------------------------------------------------------------------------------

# Each new strap gets a via array wherever it crosses a strap of its net on
# the next layer up or down and the array fits inside both
set via_of [dict create M6,M7 [block_via via6_7_544_288_*] M7,M8 [block_via via7_8_544_2000_*] \
    M8,M9 [block_via via8_9_2000_2000_*]]
set placed [dict create]
set added [dict create M7 0 M8 0 M9 0 V6 0 V7 0 V8 0]
foreach strap $new_straps {
    lassign $strap net_name layer_name x0 y0 x1 y1
    dict incr added $layer_name
    set level [string range $layer_name 1 end]
    foreach other_level [list [expr {$level - 1}] [expr {$level + 1}]] {
        set pair [expr {$level < $other_level ? "M$level,M$other_level" : "M$other_level,M$level"}]
        if {![dict exists $via_of $pair]} continue
        set via [dict get $via_of $pair]
        set via_box [$via getBBox]
        set half_x [expr {[$via_box getDX] / 2}]
        set half_y [expr {[$via_box getDY] / 2}]
        foreach other $grid($net_name,M$other_level) {
            lassign $other ox0 oy0 ox1 oy1
            if {[dict get $vertical $layer_name]} {
                set x [expr {($x0 + $x1) / 2}]
                set y [expr {($oy0 + $oy1) / 2}]
            } else {
                set x [expr {($ox0 + $ox1) / 2}]
                set y [expr {($y0 + $y1) / 2}]
            }
            set fits 1
            foreach box [list [list $x0 $y0 $x1 $y1] $other] {
                lassign $box bx0 by0 bx1 by1
                if {$x - $half_x < $bx0 || $x + $half_x > $bx1 || $y - $half_y < $by0 || $y + $half_y > $by1} {
                    set fits 0
                }
            }
            if {!$fits || [dict exists $placed $pair,$x,$y]} continue
            odb::dbSBox_create [lindex [[$block findNet $net_name] getSWires] 0] $via $x $y STRIPE
            dict set placed $pair,$x,$y 1
            dict incr added "V[expr {min($level, $other_level)}]"
        }
    }
}
puts "ir_eco: added [dict get $added M7] M7 straps, [dict get $added M8] M8 rows, [dict get $added M9] M9 columns,\
    [dict get $added V6] V6, [dict get $added V7] V7 and [dict get $added V8] V8 arrays"

# ------------------------------------------------------------------------------
# Nets that the M7 straps cut
# ------------------------------------------------------------------------------

# Signal wires on M7, and V6 vias whose top lands on M7, within the halo
# of a new strap
set halo [dbu $cut_halo]
set cut_boxes {}
foreach strap $new_straps {
    lassign $strap - layer_name x0 y0 x1 y1
    if {$layer_name eq "M7"} {
        lappend cut_boxes [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
}

proc touches {shape boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            return 1
        }
    }
    return 0
}

set cut_nets {}
set path_itr [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $path_itr begin [$net getWire]
    set cut 0
    while {!$cut && [$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {[[$via getTopLayer] getName] ne "M7"} continue
            } elseif {[[$shape getTechLayer] getName] ne "M7"} {
                continue
            }
            if {[touches $shape $cut_boxes]} {
                set cut 1
                break
            }
        }
    }
    if {$cut} {
        lappend cut_nets $net
    }
}
set stream [open $reports/ir_eco_cut_nets.rpt w]
foreach net $cut_nets {
    puts $stream [$net getName]
}
close $stream
utl::info FLW 961 "ir_eco: [llength $cut_nets] signal nets cut by the new M7 straps"

# ------------------------------------------------------------------------------
# Incremental global routing
# ------------------------------------------------------------------------------

# Fill comes out of the windows first, so that the buffers find free sites.
# The router starts after the straps are in, so their tracks are taken from
# its capacity, and before the buffers move, so that it sees their nets
# change.
set reach [dbu [expr {$buffer_move_limit + 2.0}]]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window - x0 y0 x1 y1
        if {[$box xMax] > [dbu $x0] - $reach && [$box xMin] < [dbu $x1] + $reach
            && [$box yMax] > [dbu $y0] - $reach && [$box yMin] < [dbu $y1] + $reach} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
utl::info FLW 965 "ir_eco: $removed fill cells taken out of the windows"
source $::env(FLOW_DIR)/tcl/grt_pre.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock buffers spread apart
# ------------------------------------------------------------------------------

# Buffers of the clock tree and trunk by name, on a clock net
proc clock_buffer {inst} {
    set named 0
    foreach pattern $::buffer_names {
        if {[string match $pattern [$inst getName]]} {
            set named 1
        }
    }
    if {!$named} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set buffers {}
foreach inst [$block getInsts] {
    if {![clock_buffer $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach window $windows {
        lassign $window - x0 y0 x1 y1
        if {$x >= [dbu $x0] && $x <= [dbu $x1] && $y >= [dbu $y0] && $y <= [dbu $y1]} {
            lappend buffers [list $inst $x $y]
            break
        }
    }
}

# Pairs closer than the spacing push each other apart, by halves of the
# shortfall, for a few rounds
set spacing [dbu $buffer_spacing]
set limit   [dbu $buffer_move_limit]
set count   [llength $buffers]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $buffers $i] - start_x($i) start_y($i)
    set pos_x($i) $start_x($i)
    set pos_y($i) $start_y($i)
}
for {set round 0} {$round < 20} {incr round} {
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set dx [expr {$pos_x($j) - $pos_x($i)}]
            set dy [expr {$pos_y($j) - $pos_y($i)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance >= $spacing} continue
            if {$distance == 0} {
                set dx 1.0
                set distance 1.0
            }
            set push [expr {($spacing - $distance) / 2.0 / $distance}]
            set pos_x($i) [expr {$pos_x($i) - $dx * $push}]
            set pos_y($i) [expr {$pos_y($i) - $dy * $push}]
            set pos_x($j) [expr {$pos_x($j) + $dx * $push}]
            set pos_y($j) [expr {$pos_y($j) + $dy * $push}]
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        set dx [expr {$pos_x($i) - $start_x($i)}]
        set dy [expr {$pos_y($i) - $start_y($i)}]
        set moved [expr {hypot($dx, $dy)}]
        if {$moved > $limit} {
            set pos_x($i) [expr {$start_x($i) + $dx * $limit / $moved}]
            set pos_y($i) [expr {$start_y($i) + $dy * $limit / $moved}]
        }
    }
}

set moved_insts {}
set stream [open $reports/ir_eco_moved.rpt w]
for {set i 0} {$i < $count} {incr i} {
    set inst [lindex $buffers $i 0]
    if {hypot($pos_x($i) - $start_x($i), $pos_y($i) - $start_y($i)) < [dbu 0.5]} continue
    set master [$inst getMaster]
    $inst setLocation [expr {round($pos_x($i)) - [$master getWidth] / 2}] \
        [expr {round($pos_y($i)) - [$master getHeight] / 2}]
    lappend moved_insts $inst
}

# Only the moved buffers are free while they are legalized
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $moved_insts $inst] >= 0} continue
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend held [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
check_placement -verbose

# Legalization can put a buffer back where it stood
set pushed [llength $moved_insts]
set moved_insts {}
for {set i 0} {$i < $count} {incr i} {
    set inst [lindex $buffers $i 0]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x == $start_x($i) && $y == $start_y($i)} continue
    lappend moved_insts $inst
    puts $stream [format "%-48s %-22s (%s, %s) to (%s, %s) um" [$inst getName] [[$inst getMaster] getName] \
        [um $start_x($i)] [um $start_y($i)] [um $x] [um $y]]
}
close $stream
utl::info FLW 962 "ir_eco: $pushed of $count clock buffers in the windows pushed apart, [llength $moved_insts] moved once legalized"

# ------------------------------------------------------------------------------
# Routing again
# ------------------------------------------------------------------------------

# The global router takes up again only nets whose pins moved, those of the
# moved buffers. The cut nets keep their guides, in which the straps take a
# few tracks of a GCell, and the detailed router routes them again there.
set rerouted [dict create]
foreach net $cut_nets {
    dict set rerouted [$net getName] $net
}
foreach inst $moved_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 963 "ir_eco: [dict size $rerouted] nets to route again"

global_route -end_incremental -verbose -congestion_report_file $reports/congestion_ir_eco.rpt

if {$::env(IR_ECO_DETAILED_ROUTE) == 0} {
    global_connect
    write_db $::env(RESULTS_DIR)/6_0_ir_eco_grt.odb
    utl::info FLW 964 "ir_eco: stopped after global routing, as IR_ECO_DETAILED_ROUTE=0 asks"
    exit
}

# Every other net keeps its wire, patches included, and the router routes
# only the nets without one. On run r10 the repair after routing had
# dropped every patch rectangle by extracting the design in the session
# that wrote its database, and the router then routed all nets again
# beside their old wires (3.2 million violations in its first pass).
set route_args [list -output_drc $reports/6_0_ir_eco_drc.rpt \
    -droute_end_iter $::env(IR_ECO_ROUTE_END_ITER) -verbose 1]
detailed_route {*}$route_args

source $::env(FLOW_DIR)/tcl/route_fix.tcl
route_fix $::env(RESULTS_DIR)/route_fix_ir_eco $route_args

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

filler_placement -prefix IR_ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
