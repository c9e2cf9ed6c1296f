# ------------------------------------------------------------------------------
# bumps_strap_gap.tcl  One VDD strap of the bump mesh taken out
# ------------------------------------------------------------------------------

# The bump check must reject this. The middle M9 strap of VDD is removed from
# the database in memory, so two of its neighbours stand a whole bump pitch
# apart where the mesh puts them half a pitch apart.
set net    [$block findNet VDD]
set shapes {}
foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $top_layer} {
            lappend shapes [list [expr {[$shape xMin] + [$shape yMin]}] $shape]
        }
    }
}
set shapes [lsort -integer -index 0 $shapes]
set shape  [lindex $shapes [expr {[llength $shapes] / 2}] 1]
puts [format "INFO test case removed the VDD strap at (%.3f, %.3f)" \
    [um [$shape xMin]] [um [$shape yMin]]]
odb::dbSBox_destroy $shape
