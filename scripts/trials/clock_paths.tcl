# ------------------------------------------------------------------------------
# clock_paths.tcl  Latest and earliest clock sinks with their paths from the pin
# ------------------------------------------------------------------------------
# CHECK_DB=database CORNER=SS|TT|FF openroad -exit scripts/trials/clock_paths.tcl
# Optional: CHECK_OUT (a file for the per-sink table), PATHS (how many of the
# latest and earliest sinks to trace, default 12).
#
# Each sink of clk (register and SRAM clock pins) is given its rising and
# falling arrival. The latest and earliest sinks are traced back to the pin,
# stage by stage: driver cell, fanout, the half-perimeter of the net's pins,
# wire capacitance, and arrival and slew at the stage's input.

set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 12}]
source [file join [file dirname [info script]] load_tree.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

puts "clock_paths: $corner, $parasitics parasitics"

set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc net_box {net} {
    global dbu origin_x origin_y
    set x_low 1e9; set x_high -1e9; set y_low 1e9; set y_high -1e9
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        set x [expr {($x - $origin_x) / double($dbu)}]
        set y [expr {($y - $origin_y) / double($dbu)}]
        set x_low [expr {min($x_low, $x)}]; set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]; set y_high [expr {max($y_high, $y)}]
    }
    return [list $x_low $y_low $x_high $y_high]
}

# Wire capacitance of a net as the timer sees it, in fF
proc wire_cap {net} {
    with_output_to_variable text [list report_net -digits 1 [$net getName]]
    if {[regexp {Wire capacitance:\s*([0-9.]+)} $text match cap]} { return $cap }
    return "?"
}

# ------------------------------------------------------------------------------
# Walk the tree from the port, recording each sink's driving net
# ------------------------------------------------------------------------------

# The falling edge leaves the pin half a period after the rising one
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
set sinks {}
set parent [dict create]
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] || ([string match ICG* [$master getName]] && $name eq "CLK")} {
            set out_net [[$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]] getNet]
            if {$out_net ne "NULL"} {
                dict set parent [$out_net getName] [list $net $iterm]
                lappend queue $out_net
            }
            continue
        }
        set pin [pin_of $iterm]
        lappend sinks [list [$inst getName]/$name [$master getName] \
            [format %.1f [sta::pin_property $pin arrival_max_rise]] \
            [format %.1f [expr {[sta::pin_property $pin arrival_max_fall] - $half_period}]] $net]
    }
}

puts "sinks: [llength $sinks]"

# Histogram of the falling arrival
set bins [dict create]
foreach sink $sinks {
    set bin [expr {int([lindex $sink 3] / 10) * 10}]
    dict incr bins $bin
}
puts "\nfalling arrival histogram (10 ps bins):"
foreach bin [lsort -integer [dict keys $bins]] {
    puts [format "  %4d %6d" $bin [dict get $bins $bin]]
}

proc trace {sink} {
    global parent half_period
    lassign $sink name master rise fall net
    puts "\n$name ($master) rise $rise fall $fall"
    set chain {}
    while {1} {
        set box [net_box $net]
        set driver_text "port"
        if {[dict exists $parent [$net getName]]} {
            lassign [dict get $parent [$net getName]] up iterm
            set pin [pin_of $iterm]
            set inst [$iterm getInst]
            set driver_text [format "%-40s %-22s in %6.1f/%6.1f slew %5.1f/%5.1f" [$inst getName] \
                [[$inst getMaster] getName] \
                [sta::pin_property $pin arrival_max_rise] [expr {[sta::pin_property $pin arrival_max_fall] - $half_period}] \
                [sta::pin_property $pin slew_max_rise] [sta::pin_property $pin slew_max_fall]]
        }
        lassign $box x0 y0 x1 y1
        set chain [linsert $chain 0 [format "  %s | net %-28s fanout %3d box (%.0f,%.0f)-(%.0f,%.0f) wire %s fF" \
            $driver_text [$net getName] [expr {[llength [$net getITerms]] - 1}] $x0 $y0 $x1 $y1 [wire_cap $net]]]
        if {![dict exists $parent [$net getName]]} break
        set net $up
    }
    foreach line $chain { puts $line }
}

set sorted [lsort -real -index 3 $sinks]
puts "\n=== latest sinks (falling arrival)"
foreach sink [lrange $sorted end-[expr {$paths - 1}] end] { trace $sink }
puts "\n=== earliest sinks (falling arrival)"
foreach sink [lrange $sorted 0 [expr {$paths / 3}]] { trace $sink }

if {[info exists ::env(CHECK_OUT)]} {
    set out [open $::env(CHECK_OUT) w]
    foreach sink $sinks { puts $out [join [lrange $sink 0 3] ,] }
    close $out
}
