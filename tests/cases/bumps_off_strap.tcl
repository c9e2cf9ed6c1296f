# ------------------------------------------------------------------------------
# bumps_off_strap.tcl  One VDD feed point moved off its strap
# ------------------------------------------------------------------------------

# The bump check must reject this. The first VDD point moves 3 um across
# the M9 strap towards its bump centre, so it stays inside the pad but
# leaves the 1.6 um strap.
set index [lsearch -index 0 $points VDD]
lassign [lindex $points $index] net layer x y number
set column [expr {round(($x - $die_x - $offset) / $pitch)}]
set shift  [expr {$x < [bump_x $column] ? 3.0 : -3.0}]
lset points $index 2 [expr {$x + $shift}]
puts [format "INFO test case moved the VDD point of line %d to (%.3f, %.3f)" $number [expr {$x + $shift}] $y]
