# ------------------------------------------------------------------------------
# clock_levels.tcl  Clock tree arrivals by level and region
# ------------------------------------------------------------------------------
# CHECK_DB=database CORNER=SS|TT|FF openroad -exit scripts/trials/clock_levels.tcl
# Optional: CHECK_OUT (a file for the per-sink table)

source [file join [file dirname [info script]] load_tree.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

puts "clock_levels: $corner, $parasitics parasitics"

# ------------------------------------------------------------------------------
# Regions of the floorplan
# ------------------------------------------------------------------------------

# Sinks are binned by the floorplan's regions, in core coordinates
proc region_of {x y} {
    if {$y < 57}  { return south }
    if {$x < 97}  { return rit }
    if {$x < 194} { return tracker }
    if {$x < 236} { return east }
    return copy
}

proc arrival {pin} {
    return [expr {[sta::pin_property $pin arrival_max_rise]}]
}

# ------------------------------------------------------------------------------
# Walk the tree from the port
# ------------------------------------------------------------------------------

# Each stage records its driver, its level, the arrival at its input and
# at its output, and the bounding box of its loads.
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]

set sinks {}
set stages {}
set queue [list [list [[$block findBTerm clk] getNet] 0 "clk" "" 0.0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level path gate input_arrival
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
    }
    set x_low 1e9; set x_high -1e9; set y_low 1e9; set y_high -1e9
    foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        set x [expr {($x - $origin_x) / double($dbu)}]
        set y [expr {($y - $origin_y) / double($dbu)}]
        set x_low [expr {min($x_low, $x)}]; set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]; set y_high [expr {max($y_high, $y)}]
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [[$iterm getMTerm] getName]
        set pin    [get_pins [$inst getName]/$name]
        set here   [arrival $pin]
        if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] || ([string match ICG* [$master getName]] && $name eq "CLK")} {
            set out_net [[$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]] getNet]
            if {$out_net ne "NULL"} {
                set next_gate $gate
                if {[string match ICG* [$master getName]]} { set next_gate [$inst getName] }
                lappend queue [list $out_net [expr {$level + 1}] "$path/[$master getName]" $next_gate $here]
            }
            continue
        }
        lappend sinks [list [$inst getName] [$master getName] $level [format %.1f $here] \
            [region_of $x $y] [format %.1f $x] [format %.1f $y] [$net getName] [expr {$gate ne ""}]]
    }
    if {[llength $loads]} {
        lappend stages [list $level [$net getName] [llength $loads] [format %.1f $input_arrival] \
            [format %.0f $x_low] [format %.0f $y_low] [format %.0f $x_high] [format %.0f $y_high]]
    }
}

# ------------------------------------------------------------------------------
# Summaries
# ------------------------------------------------------------------------------

puts "sinks: [llength $sinks]"
foreach key {region gated level} index {4 8 2} {
    set groups [dict create]
    foreach sink $sinks {
        dict lappend groups [lindex $sink $index] [lindex $sink 3]
    }
    puts "\nby $key:  count  min  mean  max (ps)"
    foreach group [lsort [dict keys $groups]] {
        set values [lsort -real [dict get $groups $group]]
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        puts [format "  %-10s %6d %6.1f %6.1f %6.1f" $group [llength $values] [lindex $values 0] \
            [expr {$sum / [llength $values]}] [lindex $values end]]
    }
}

# The earliest and latest sinks with their driving nets
set sorted [lsort -real -index 3 $sinks]
puts "\nearliest:"
foreach sink [lrange $sorted 0 9] { puts "  $sink" }
puts "latest:"
foreach sink [lrange $sorted end-19 end] { puts "  $sink" }

# Stages down to level 4 with their input arrival and load boxes
puts "\nstages to level 5: level net loads input_arrival box"
foreach stage [lsort -integer -index 0 $stages] {
    if {[lindex $stage 0] <= 5} { puts "  $stage" }
}

if {[info exists ::env(CHECK_OUT)]} {
    set out [open $::env(CHECK_OUT) w]
    foreach sink $sinks { puts $out [join $sink ,] }
    close $out
}
