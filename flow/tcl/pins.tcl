# ------------------------------------------------------------------------------
# pins.tcl  Port edges by interface
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ::ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# Channel of a table: between its mirrored west column and its east column
proc ::channel {stem} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp "(?:^|\[./\])${stem}0(?:\[./\]|\$)" [$inst getName]]} { set west [$inst getBBox] }
        if {[regexp "(?:^|\[./\])${stem}2(?:\[./\]|\$)" [$inst getName]]} { set east [$inst getBBox] }
    }
    return [list [expr {[$west xMax] / double($dbu)}] [expr {[$east xMin] / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Scheduler, north edge over the RIT and tracker channels
# ------------------------------------------------------------------------------

set scheduler [ports_like sch_*]
set half [expr {[llength $scheduler] / 2}]
lassign [channel u_rit_ram] rit_west rit_east
lassign [channel u_trk_ram] trk_west trk_east
set_io_pin_constraint -pin_names [lrange $scheduler 0 [expr {$half - 1}]] \
    -region [format "top:%.2f-%.2f" [expr {$rit_west + 2}] [expr {$rit_east - 2}]]
set_io_pin_constraint -pin_names [lrange $scheduler $half end] \
    -region [format "top:%.2f-%.2f" [expr {$trk_west + 2}] [expr {$trk_east - 2}]]

# ------------------------------------------------------------------------------
# PHY side, east edge
# ------------------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports_like phy_*] -region right:*

# ------------------------------------------------------------------------------
# Clocks and resets, southwest corner
# ------------------------------------------------------------------------------

set_io_pin_constraint -pin_names {clk clk_reg rst_n rst_reg_n} -region bottom:1-8

# ------------------------------------------------------------------------------
# Register and test ports, south edge
# ------------------------------------------------------------------------------

set south [concat [ports_like reg_*] [ports_like test_*]]
set_io_pin_constraint -pin_names $south -region [format "bottom:10-%.2f" $trk_east]
