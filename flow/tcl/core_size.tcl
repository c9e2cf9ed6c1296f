# ------------------------------------------------------------------------------
# core_size.tcl  Outline derived from the synthesized area
# ------------------------------------------------------------------------------

# The core holds the synthesized cells and the macros at the starting
# utilization, and the die adds CORE_MARGIN on every side, so that the outer
# rails keep their vias. The die is FLOORPLAN_RATIO times as wide as tall:
#
#   area   = (cell area + macro area) / (FLOORPLAN_UTIL / 100)
#   step   = 2 margin (ratio - 1)
#   height = (sqrt(step^2 + 4 ratio area) - step) / (2 ratio)
#   width  = ratio height + step
#
# which solves width x height = area and (width + 2 margin) / (height + 2
# margin) = ratio for the core. Width is rounded to the site and height to the
# row. CORE_WIDTH and CORE_HEIGHT, once set, fix the core in place of this.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {$site eq "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set ratio  $::env(FLOORPLAN_RATIO)
set margin $::env(CORE_MARGIN)
set util  [expr {$::env(FLOORPLAN_UTIL) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $util}]

if {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]} {
    set width  $::env(CORE_WIDTH)
    set height $::env(CORE_HEIGHT)
} else {
    set step   [expr {2 * $margin * ($ratio - 1)}]
    set height [expr {(sqrt($step ** 2 + 4 * $ratio * $core_area) - $step) / (2 * $ratio)}]
    set width  [expr {$ratio * $height + $step}]
    set height [expr {round($height / $row_height) * $row_height}]
    set width  [expr {round($width / $site_width) * $site_width}]
}

set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

puts [format "core_size: cells %.1f um2, macros %.1f um2, target %.1f um2" $cell_area $macro_area $core_area]
puts [format "core_size: core %.3f x %.3f um, die %.3f x %.3f um, ratio %.4f, utilization %.2f%%" \
    $width $height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
