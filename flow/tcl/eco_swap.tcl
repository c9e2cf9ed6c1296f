# ------------------------------------------------------------------------------
# eco_swap.tcl  Flavor swaps of a repair round, made on its start database
# ------------------------------------------------------------------------------

# Runs in a process of its own, started by eco.tcl when a round only swapped
# cells to another threshold voltage in place. It reads the round's start
# database ECO_SWAP_DB, gives each cell of ECO_SWAP_LIST (lines of instance
# and master) its new master, and writes ECO_SWAP_OUT. No global router is
# loaded, so every net keeps its wire, patches included; a net of two or
# more pins without a wire stops the round.

read_db $::env(ECO_SWAP_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

proc unwired {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr count
        }
    }
    return $count
}

set before [unwired $block]
set stream [open $::env(ECO_SWAP_LIST)]
set count 0
while {[gets $stream line] >= 0} {
    if {[llength $line] != 2} {
        utl::error FLW 992 "eco_swap: unparsed line '$line'"
    }
    lassign $line name master_name
    set inst   [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 993 "eco_swap: no instance $name or no master $master_name"
    }
    if {![$inst swapMaster $master]} {
        utl::error FLW 994 "eco_swap: $name cannot take master $master_name"
    }
    incr count
}
close $stream

set after [unwired $block]
if {$after != $before} {
    utl::error FLW 995 "eco_swap: $after nets without wire after the swaps, $before before"
}
utl::info FLW 996 "eco_swap: $count cells swapped, $after nets without wire"
write_db $::env(ECO_SWAP_OUT)
