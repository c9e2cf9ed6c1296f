# ------------------------------------------------------------------------------
# chains_scan_enable.tcl  First flop of chain 4 enabled from test_mode
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set loads [scan_loads [[$block findBTerm {test_si[4]}] getNet]]
set flop  [lindex [lsearch -inline -index 0 $loads flop] 1]

set pin [$flop findITerm SE]
$pin disconnect
$pin connect [[$block findBTerm test_mode] getNet]
puts "INFO SE of [$flop getName] moved to test_mode"
