# ------------------------------------------------------------------------------
# chains_swap_clocks.tcl  One flop of chain 2 and one of chain 16 swap clocks
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set loads  [scan_loads [[$block findBTerm {test_si[2]}] getNet]]
set core   [lindex [lsearch -inline -index 0 $loads flop] 1]
set loads  [scan_loads [[$block findBTerm {test_si[16]}] getNet]]
set reg    [lindex [lsearch -inline -index 0 $loads flop] 1]

set core_clock [[$core findITerm CLK] getNet]
set reg_clock  [[$reg findITerm CLK] getNet]
[$core findITerm CLK] disconnect
[$reg findITerm CLK] disconnect
[$core findITerm CLK] connect $reg_clock
[$reg findITerm CLK] connect $core_clock
puts "INFO [$core getName] and [$reg getName] swap clock nets"
