# ------------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pin, layer and scan targets
# ------------------------------------------------------------------------------

# openroad -exit scripts/check_floorplan.tcl, with CHECK_DB (placed database),
# CHECK_SYNTH_DB (synthesized database) and CHECK_SETTINGS (flow settings).

set failures 0
proc pass {text} { puts "PASS $text" }
proc fail {text} { incr ::failures; puts "FAIL $text" }
proc judge {ok text} { if {$ok} { pass $text } else { fail $text } }

# Targets of the specification
set target_ratio     1.2
set ratio_tolerance  0.01
set target_util      54.0
set util_tolerance   1.0
set signal_layers    {M1 M2 M3 M4 M5 M6 M7}
set supply_layers    {M8 M9}
set clk_chains       16
set chain_balance    0.02

foreach name {CHECK_DB CHECK_SYNTH_DB CHECK_SETTINGS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "input $name is missing"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set settings {}
set handle [open $::env(CHECK_SETTINGS)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $handle

proc setting {key} {
    if {![dict exists $::settings $key]} {
        fail "setting $key is not in $::env(CHECK_SETTINGS)"
        return ""
    }
    return [dict get $::settings $key]
}

set ratio_setting [setting FLOORPLAN_RATIO]
judge [expr {$ratio_setting ne "" && abs($ratio_setting - $target_ratio) < 1e-9}] \
    "setting FLOORPLAN_RATIO $ratio_setting, target $target_ratio"
set util_setting [setting FLOORPLAN_UTIL]
judge [expr {$util_setting ne "" && abs($util_setting - $target_util) < 1e-9}] \
    "setting FLOORPLAN_UTIL $util_setting, target $target_util"
set top_setting [setting MAX_ROUTING_LAYER]
judge [expr {$top_setting eq [lindex $signal_layers end]}] \
    "setting MAX_ROUTING_LAYER $top_setting, target [lindex $signal_layers end]"
set bottom_setting [setting MIN_ROUTING_LAYER]
judge [expr {$bottom_setting in $signal_layers}] "setting MIN_ROUTING_LAYER $bottom_setting"
set halo_setting [setting MACRO_HALO]

# ------------------------------------------------------------------------------
# Starting utilization, from the synthesized netlist
# ------------------------------------------------------------------------------

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(CHECK_SYNTH_DB)
set synth_block [[$synth_db getChip] getBlock]
set dbu [$synth_block getDbUnitsPerMicron]
set start_area 0.0
foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    set start_area [expr {$start_area + [$master getWidth] * double([$master getHeight])}]
}
set start_area [expr {$start_area / $dbu / $dbu}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set die  [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {[$die dx] / double([$die dy])}]
judge [expr {abs($ratio / $target_ratio - 1) <= $ratio_tolerance}] \
    [format "outline %.3f x %.3f um, ratio %.4f, target %.1f within 1%%" [um [$die dx]] [um [$die dy]] $ratio $target_ratio]

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_util [expr {100.0 * $start_area / $core_area}]
judge [expr {abs($start_util - $target_util) <= $util_tolerance}] \
    [format "starting utilization %.2f%% (%.0f um2 of cells and macros), target %.0f%%" $start_util $start_area $target_util]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO placed utilization %.2f%% (%.0f um2)" [expr {100.0 * $placed_area / $core_area}] $placed_area]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
judge [expr {[llength $macros] == 13}] "[llength $macros] macros, planned 13"

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }

set core_box [box $core]
set boxes {}
foreach inst $macros {
    dict set boxes [$inst getName] [box [$inst getBBox]]
}

set probe [expr {round(5.0 * $dbu)}]
foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    lassign [dict get $boxes $name] x0 y0 x1 y1

    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "$name placement status [$inst getPlacementStatus]"
    judge [expr {$x0 >= [lindex $core_box 0] && $y0 >= [lindex $core_box 1] &&
                 $x1 <= [lindex $core_box 2] && $y1 <= [lindex $core_box 3]}] "$name inside the core"

    set clear 1
    dict for {other other_box} $boxes {
        if {$other ne $name && [overlaps [list $x0 $y0 $x1 $y1] $other_box]} { set clear 0 }
    }
    judge $clear "$name overlaps no other macro"

    # The pins are on the master's west edge: R0 keeps them west, MY east
    judge [expr {$orient in {R0 MY}}] "$name orientation $orient, pins on a vertical edge"
    if {$orient eq "R0"} {
        set facing [list [expr {$x0 - $probe}] $y0 $x0 $y1]
    } else {
        set facing [list $x1 $y0 [expr {$x1 + $probe}] $y1]
    }
    set open [expr {[lindex $facing 0] >= [lindex $core_box 0] && [lindex $facing 2] <= [lindex $core_box 2]}]
    dict for {other other_box} $boxes {
        if {$other ne $name && [overlaps $facing $other_box]} { set open 0 }
    }
    judge $open "$name pins face a channel"

    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        fail "$name has no halo"
    } else {
        set least [um [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]]
        judge [expr {$least >= $halo_setting - 1e-6}] [format "$name halo %.2f um, setting %s" $least $halo_setting]
    }

    set margin [expr {round($halo_setting * $dbu)}]
    set keepout [list [expr {$x0 - $margin + 1}] [expr {$y0 - $margin + 1}] [expr {$x1 + $margin - 1}] [expr {$y1 + $margin - 1}]]
    set rows_clear 1
    foreach row [$block getRows] {
        if {[overlaps [box [$row getBBox]] $keepout]} { set rows_clear 0 }
    }
    judge $rows_clear "$name keep-out holds no row"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { return unplaced }
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $::signal_layers} { return "on $layer" }
            if {[$shape yMax] >= [$die yMax]} { return north }
            if {[$shape xMax] >= [$die xMax]} { return east }
            if {[$shape yMin] <= [$die yMin]} { return south }
            if {[$shape xMin] <= [$die xMin]} { return west }
        }
    }
    return inside
}

set corner_reach [expr {round(15.0 * $dbu)}]
set pin_faults 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set where [side $bterm]
    switch -glob -- $name {
        sch_*  { set wanted north }
        phy_*  { set wanted east }
        reg_*  { set wanted south }
        test_* { set wanted south }
        default { set wanted corner }
    }
    if {$wanted eq "corner" && $where in {south west}} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set ok [expr {[$box xMin] - [$die xMin] <= $corner_reach && [$box yMin] - [$die yMin] <= $corner_reach}]
    } elseif {$wanted eq "corner"} {
        set ok 0
    } else {
        set ok [expr {$where eq $wanted}]
    }
    if {!$ok} {
        fail "pin $name is $where, planned $wanted"
        incr pin_faults
    }
}
judge [expr {$pin_faults == 0}] "[llength [$block getBTerms]] pins on their planned edges"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set high_signal 0
set supply_on_top 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            if {$layer in $supply_layers} {
                if {$supply} { incr supply_on_top } else { incr high_signal }
            }
        }
    }
    set wire [$net getWire]
    if {!$supply && $wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $signal_layers && ![$shape isVia]} { incr high_signal }
        }
    }
}
judge [expr {$high_signal == 0}] "no signal shape on [join $supply_layers { or }] ($high_signal found)"
judge [expr {$supply_on_top > 0}] "supply straps on [join $supply_layers { and }] ($supply_on_top shapes)"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set excluded [setting SCAN_EXCLUDE]
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        set allowed [string match DFFASRHQN* $master]
        foreach pattern $excluded {
            if {[string match $pattern [$inst getName]]} { set allowed 1 }
        }
        if {!$allowed} {
            fail "flop [$inst getName] ($master) is not a scan flop"
            incr plain_flops
        }
    }
}
judge [expr {$plain_flops == 0}] "[dict size $scan_flops] scan flops, no other flop outside the reset synchronizers"

# A chain runs from test_si[k] through SI pins to test_so[k]. Repair may put
# a tree of buffers or inverters on any net of it, so each step searches the
# tree below the net for the next SI pin or the port.
proc search_below {net want} {
    set queue [list $net]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        if {[string match test_so* $want]} {
            foreach bterm [$net getBTerms] { if {[$bterm getName] eq $want} { return $bterm } }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$want eq "SI" && [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
            if {[regexp {^(BUF|INV|HB)} $master]} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    return ""
}
proc next_flop {net} { search_below $net SI }
proc reaches_port {net port} { expr {[search_below $net $port] ne ""} }

# Unstitched, the scan outputs are still tied low, directly or through buffers
proc tied {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return 1 }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} { return 1 }
        if {![regexp {^(BUF|HB)} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}
set stitched [expr {![tied "test_so\[0\]"]}]
set chains [expr {$clk_chains + 1}]
set lengths {}
set seen {}
for {set k 0} {$k < $chains} {incr k} {
    set scan_in [$block findBTerm "test_si\[$k\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "chain $k has no test_si\[$k\]"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    while {[set flop [next_flop $net]] ne ""} {
        if {[dict exists $seen [$flop getName]]} {
            fail "chain $k passes [$flop getName] a second time"
            break
        }
        dict set seen [$flop getName] $k
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {$length == 0} {
        if {$stitched} { fail "chain $k is empty" }
        continue
    }
    judge [expr {$net ne "NULL" && [reaches_port $net "test_so\[$k\]"]}] "chain $k, $length flops, ends at test_so\[$k\]"
    if {$k < $clk_chains} { lappend lengths $length }
}

if {!$stitched} {
    puts "INFO scan chains are not stitched in this database"
} else {
    judge [expr {[dict size $seen] == [dict size $scan_flops]}] \
        "[dict size $seen] of [dict size $scan_flops] scan flops on a chain"
    if {[llength $lengths] == $clk_chains} {
        set longest  [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
        judge [expr {($longest - $shortest) / $mean <= $chain_balance}] \
            [format "clk chains %d to %d flops, spread %.1f%% of the mean, limit 2%%" $shortest $longest [expr {100.0 * ($longest - $shortest) / $mean}]]
    } else {
        fail "[llength $lengths] clk chains traced, planned $clk_chains"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all targets met"
