# ------------------------------------------------------------------------------
# bumps_wrong_net.tcl  One VDD feed point listed under VSS
# ------------------------------------------------------------------------------

# The bump check must reject this. The first VDD point keeps its place on a
# VDD strap in a VDD pad, but is read as a VSS source.
set index [lsearch -index 0 $points VDD]
lset points $index 0 VSS
puts "INFO test case moved the VDD point of line [lindex $points $index 4] to VSS"
