# ------------------------------------------------------------------------------
# vt_slvt_swap.tcl  Every second LVT logic cell swapped to SLVT
# ------------------------------------------------------------------------------

# The Vt check must reject this. The swap happens in memory only and leaves
# the SLVT share near one half of the cells.
set block [ord::get_db_block]
set database [ord::get_db]
set swapped 0
set turn 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} continue
    set twin [$database findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [incr turn] % 2} continue
    if {[$inst swapMaster $twin]} { incr swapped }
}
puts "INFO test case swapped $swapped LVT cells to SLVT"
