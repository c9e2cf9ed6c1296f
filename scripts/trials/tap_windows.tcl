# ------------------------------------------------------------------------------
# tap_windows.tcl  Arrival windows of each tap, gated and free sinks apart
# ------------------------------------------------------------------------------
# CHECK_DB=database CORNER=SS|TT|FF openroad -exit scripts/trials/tap_windows.tcl
#
# Reads the tree at placement parasitics, as post_cts.tcl balances it, and
# gives for each tap (and the clk_reg tree) the earliest and latest rising
# arrival of its free register sinks, of its gated sinks, of its SRAM
# clock pins and of its clock gates' CLK pins (kind icg), with the number
# of levels from the tap to each. Dummy loads of the tree builder
# (clkload*) count as free sinks.

set placement_parasitics 1
source [file join [file dirname [info script]] load_tree.tcl]

set block [ord::get_db_block]
set windows [dict create]
# Walk from the pin; the tap is the first cell named clk_tap_*
set queue [list [list [[$block findBTerm clk] getNet] "" 0 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net tap gated level
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set next_tap $tap
            if {$tap eq "" && [regexp {^clk_tap_(.*)$} [$inst getName] match name]} { set next_tap $name }
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend queue [list $out $next_tap $gated [expr {$tap eq "" ? 0 : $level + 1}]] }
            continue
        }
        if {[string match ICG* $master] && $pin_name eq "CLK"} {
            set clk_arrival [sta::pin_property [get_pins [$inst getName]/CLK] arrival_max_rise]
            dict lappend windows "$tap icg" [list $clk_arrival [expr {$level + 1}] "[$inst getName] $master"]
            set out [[$inst findITerm GCLK] getNet]
            if {$out ne "NULL"} { lappend queue [list $out $tap 1 [expr {$level + 1}]] }
            continue
        }
        set kind [expr {[[$inst getMaster] isBlock] ? "sram" : ($gated ? "gated" : "free")}]
        set arrival [sta::pin_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
        dict lappend windows "$tap $kind" [list $arrival $level "[$inst getName] $master"]
    }
}
puts [format "%-12s %-6s %6s %7s %7s %7s %s" tap kind sinks min mean max levels]
foreach key [lsort [dict keys $windows]] {
    set values [dict get $windows $key]
    set arrivals [lsort -real [lmap value $values {lindex $value 0}]]
    set levels [lsort -unique -integer [lmap value $values {lindex $value 1}]]
    set sum 0.0
    foreach a $arrivals { set sum [expr {$sum + $a}] }
    puts [format "%-12s %-6s %6d %7.1f %7.1f %7.1f %s" {*}$key [llength $arrivals] [lindex $arrivals 0] \
        [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] $levels]
}

# The three earliest sinks of each kind and tap
puts "\nearliest of each:"
foreach key [lsort [dict keys $windows]] {
    foreach value [lrange [lsort -real -index 0 [dict get $windows $key]] 0 2] {
        puts [format "  %-12s %-6s %7.1f L%-2d %s" {*}$key {*}$value]
    }
}
