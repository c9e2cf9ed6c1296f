# ------------------------------------------------------------------------------
# clock_trunk.tcl  Gate clones, trunk and region taps of clk
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set ::core_x [$core xMin]
set ::core_y [$core yMin]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Load pins of a net with their centres in core microns
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm [um [expr {$x - $::core_x}]] [um [expr {$y - $::core_y}]]]
    }
    return $loads
}

proc place_cell {inst x y} {
    $inst setLocation [expr {$::core_x + [dbu $x]}] [expr {$::core_y + [dbu $y]}]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Clock gate clones
# ------------------------------------------------------------------------------

# A gate that drives a few hundred flops across a column needs a tree of its
# own below it, two or three levels deeper than its free neighbours. Each
# gate is cloned instead, so that every copy drives one local group of flops
# directly and stands at the level of a leaf buffer. The copies share the
# gate's enable and test enable, so each flop keeps its clock function.
set gate_sinks  $::env(CLOCK_GATE_SINKS)
set gate_span   $::env(CLOCK_GATE_SPAN)

proc split_group {loads max_count max_span} {
    set xs [lsort -real [lmap load $loads {lindex $load 1}]]
    set ys [lsort -real [lmap load $loads {lindex $load 2}]]
    set x_span [expr {[lindex $xs end] - [lindex $xs 0]}]
    set y_span [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $loads] <= $max_count && max($x_span, $y_span) <= $max_span} {
        return [list $loads]
    }
    set index [expr {$x_span >= $y_span ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
                   [split_group [lrange $sorted $half end] $max_count $max_span]]
}

proc centroid {loads} {
    set x 0.0
    set y 0.0
    foreach load $loads {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set clones 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set gated [[$gate findITerm GCLK] getNet]
    set groups [split_group [net_loads $gated] $gate_sinks $gate_span]

    lassign [centroid [lindex $groups 0]] x y
    place_cell $gate $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
        set net   [odb::dbNet_create $block "[$gated getName]_clone$index"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        lassign [centroid $group] x y
        place_cell $clone $x $y
        incr clones
    }
}
utl::info FLW 951 "clock_trunk: [llength $gates] clock gates, $clones clones of at most\
    $gate_sinks flops within $gate_span um"

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# The floorplan's regions: the south strip under the table columns, the RIT
# and tracker columns with their channels, and the window, sequencer and
# copy path east of them. Their edges come from the placed macros.
set table_bottom 1e9
set table_east 0
set buffer_west 1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[string match *u_buf_ram* $name]} {
        set buffer_west [expr {min($buffer_west, [um [expr {[$box xMin] - $::core_x}]])}]
    } else {
        set table_bottom [expr {min($table_bottom, [um [expr {[$box yMin] - $::core_y}]])}]
        set table_east   [expr {max($table_east,   [um [expr {[$box xMax] - $::core_x}]])}]
    }
}
set ::region_edges [list $table_bottom [expr {$table_east / 2.0}] $table_east]
utl::info FLW 954 [format "clock_trunk: south strip below %.1f um, RIT and tracker columns split at %.1f um, east of %.1f um" \
    {*}$::region_edges]

proc region_of {x y} {
    lassign $::region_edges bottom middle east
    if {$y < $bottom} { return south }
    if {$x < $middle} { return rit }
    if {$x < $east}   { return tracker }
    return east
}
set regions {south rit tracker east}

# The root stands at the centroid of every flop that clk reaches, gated
# or free
set clk_net [[$block findBTerm clk] getNet]
set flops {}
foreach load [net_loads $clk_net] {
    set inst [[lindex $load 0] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set flops [concat $flops [net_loads [[$inst findITerm GCLK] getNet]]]
    } else {
        lappend flops $load
    }
}
lassign [centroid $flops] root_x root_y

set members [dict create]
foreach load [net_loads $clk_net] {
    dict lappend members [region_of [lindex $load 1] [lindex $load 2]] $load
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# The trunk runs from the pin east along the south strip, clear of the
# macros, then north to the root, with a buffer every TRUNK_SPACING um.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $::core_x}]]
set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $::core_y}]]
set trunk_y [expr {max($pin_y, 0.0) + 4.0}]

set spacing $::env(TRUNK_SPACING)
set path_length [expr {abs($root_x - $pin_x) + abs($root_y - $trunk_y)}]
set stages [expr {max(1, int(ceil($path_length / $spacing)))}]
set step [expr {$path_length / $stages}]

set trunk_master [$db findMaster $::env(TRUNK_CELL)]
set ::trunk_nets {}
set driver_net $clk_net
for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$stage * $step}]
    set horizontal [expr {abs($root_x - $pin_x)}]
    if {$along <= $horizontal} {
        set x [expr {$pin_x + ($root_x > $pin_x ? $along : -$along)}]
        set y $trunk_y
    } else {
        set x $root_x
        set y [expr {$trunk_y + ($root_y > $trunk_y ? 1 : -1) * ($along - $horizontal)}]
    }
    set buffer [odb::dbInst_create $block $trunk_master "clk_trunk_$stage"]
    set net    [odb::dbNet_create $block "clk_trunk_net_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    place_cell $buffer $x $y
    lappend ::trunk_nets $net
    set driver_net $net
}

# ------------------------------------------------------------------------------
# Region taps
# ------------------------------------------------------------------------------

# A region longer than CLOCK_TAP_SPAN um is cut in the middle of its long
# side, so that no tree spans a whole macro column.
proc split_span {loads max_span} {
    set xs [lsort -real [lmap load $loads {lindex $load 1}]]
    set ys [lsort -real [lmap load $loads {lindex $load 2}]]
    set x_span [expr {[lindex $xs end] - [lindex $xs 0]}]
    set y_span [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {max($x_span, $y_span) <= $max_span} {
        return [list $loads]
    }
    if {$x_span >= $y_span} {
        set index 1
        set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
    } else {
        set index 2
        set middle [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
    }
    set low {}
    set high {}
    foreach load $loads {
        if {[lindex $load $index] < $middle} { lappend low $load } else { lappend high $load }
    }
    return [concat [split_span $low $max_span] [split_span $high $max_span]]
}

set groups {}
foreach region $regions {
    if {![dict exists $members $region]} continue
    set parts [split_span [dict get $members $region] $::env(CLOCK_TAP_SPAN)]
    set index 0
    foreach part $parts {
        lappend groups [expr {[llength $parts] > 1 ? "${region}_[incr index]" : $region}] $part
    }
}
# One tap buffer for each group stands at the root and drives that group's
# loads. The tree builder builds one tree below each tap, with its first
# buffer near the group's centre, and post_cts.tcl delays the earlier taps
# so that the arrivals meet. Taps at the root keep the root's own net short,
# where one net to all the regions needed long-wire repair buffers.
#
# With TAP_BRANCH_SPACING set, each tap stands at its group's centre
# instead, fed from the root over repeaters of the trunk cell on an
# L-shaped path: the first at the root, the others spaced at most that far
# apart. The tree builder otherwise moves the taps towards their groups and
# leaves one net from the root across the die, which its long-wire repair
# buffers (run r10). Every tap has its repeater at the root, so that the
# root's own net carries no long wire, which would slow the edge at every
# tap and reach its own tap with a slew of over 100 ps.
set tap_master [$db findMaster $::env(TAP_CELL)]
set ::tap_nets {}
set ::tap_buffers {}
set ::branch_nets {}
set branch_spacing [expr {[info exists ::env(TAP_BRANCH_SPACING)] ? $::env(TAP_BRANCH_SPACING) : 0}]

proc place_branch {tap root_net region root_x root_y x y spacing} {
    set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set stages [expr {max(1, int(ceil($length / $spacing)))}]
    set parent $root_net
    set master [[ord::get_db] findMaster $::env(TRUNK_CELL)]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {$length * $stage / double($stages)}]
        set horizontal [expr {abs($x - $root_x)}]
        if {$along <= $horizontal} {
            set px [expr {$root_x + ($x > $root_x ? $along : -$along)}]
            set py $root_y
        } else {
            set px $x
            set py [expr {$root_y + ($y > $root_y ? 1 : -1) * ($along - $horizontal)}]
        }
        set repeater [odb::dbInst_create [ord::get_db_block] $master "clk_branch_${region}_$stage"]
        set net [odb::dbNet_create [ord::get_db_block] "clk_branch_net_${region}_$stage"]
        $net setSigType CLOCK
        [$repeater findITerm A] connect $parent
        [$repeater findITerm Y] connect $net
        place_cell $repeater $px $py
        lappend ::branch_nets $net
        set parent $net
    }
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $parent
    place_cell $tap $x $y
}
foreach {region group} $groups {
    set tap [odb::dbInst_create $block $tap_master "clk_tap_$region"]
    set net [odb::dbNet_create $block "clk_tap_net_$region"]
    $net setSigType CLOCK
    [$tap findITerm A] connect $driver_net
    [$tap findITerm Y] connect $net
    foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
    lassign [centroid $group] x y
    if {$branch_spacing > 0} {
        place_branch $tap $driver_net $region $root_x $root_y $x $y $branch_spacing
    } else {
        place_cell $tap $root_x $root_y
    }
    lappend ::tap_nets $net
    lappend ::tap_buffers $tap
    utl::info FLW 952 [format "clock_trunk: tap %-8s %5d loads around (%.1f, %.1f) um" $region [llength $group] $x $y]
}
utl::info FLW 953 [format "clock_trunk: %d trunk stages over %.0f um from the pin at (%.1f, %.1f) to the root at (%.1f, %.1f) um" \
    $stages $path_length $pin_x $pin_y $root_x $root_y]

# ------------------------------------------------------------------------------
# Wiring rule and tree builder arguments
# ------------------------------------------------------------------------------

# The trunk's stages carry the whole clock over long runs, so they get
# twice the spacing. Twice the width broke the deck's rule against wires at
# an even multiple of the minimum width (M4, M5 and M7 .W.3 on run r09), and
# the root's own net, which branches to every tap, keeps the default rule:
# on r09 its branches left six Rect Only markers, and the delay buffers
# inserted on it took its rule along.
create_ndr -name clk_trunk -spacing *2
foreach net [concat [lrange $::trunk_nets 0 end-1] $::branch_nets] {
    assign_ndr -ndr clk_trunk -net [$net getName]
}

# The tree builder works below the taps only; with the taps named it leaves
# the trunk as built. Once nets are named it builds nothing else, so the
# register clock's net is named too.
set tree_nets [lmap net $::tap_nets {$net getName}]
lappend tree_nets [[[$block findBTerm clk_reg] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
global_connect
