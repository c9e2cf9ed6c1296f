# ------------------------------------------------------------------------------
# chains_sync_end.tcl  Last flop of chain 0 made a synchronizer stage
# ------------------------------------------------------------------------------

# The flop before test_so[0] takes its D straight from the test_mbist pin,
# which makes it a first stage that the chain must not end on.

set block [ord::get_db_block]
set net   [[$block findBTerm {test_so[0]}] getNet]
while {[set source [driver $net]] ne ""} {
    set inst [$source getInst]
    if {[string match SDFH* [master_of $inst]]} break
    set net [[$inst findITerm A] getNet]
}

set pin [$inst findITerm D]
$pin disconnect
$pin connect [[$block findBTerm test_mbist] getNet]
puts "INFO D of [$inst getName] moved to test_mbist"
