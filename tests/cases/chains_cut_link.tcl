# ------------------------------------------------------------------------------
# chains_cut_link.tcl  Chain 5 cut after its first flop
# ------------------------------------------------------------------------------

# The second flop of chain 5 takes its SI from test_si[6], so chain 5 stops
# after one flop and chain 6 forks at its input.

set block  [ord::get_db_block]
set loads  [scan_loads [[$block findBTerm {test_si[5]}] getNet]]
set first  [lindex [lsearch -inline -index 0 $loads flop] 1]
set loads  [scan_loads [[$first findITerm QN] getNet]]
set second [lindex [lsearch -inline -index 0 $loads flop] 1]

set pin [$second findITerm SI]
$pin disconnect
$pin connect [[$block findBTerm {test_si[6]}] getNet]
puts "INFO SI of [$second getName] moved to test_si\[6\]"
