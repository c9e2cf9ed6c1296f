# ------------------------------------------------------------------------------
# scan_shift_open_si.tcl  Chain 3 cut open at its 100th flop
# ------------------------------------------------------------------------------

set flop [chain_flop 3 100]
[$flop findITerm SI] disconnect
puts "INFO SI of [$flop getName] left open"
