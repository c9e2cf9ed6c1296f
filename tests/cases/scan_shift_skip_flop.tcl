# ------------------------------------------------------------------------------
# scan_shift_skip_flop.tcl  Chain 12 bypasses its 200th flop
# ------------------------------------------------------------------------------

# The 201st flop takes its SI from the 199th, so chain 12 shifts one stage
# short and without that stage's inversion.

set before [chain_flop 12 199]
set after  [chain_flop 12 201]
set pin    [$after findITerm SI]
$pin disconnect
$pin connect [[$before findITerm QN] getNet]
puts "INFO [$after getName] takes its SI from [$before getName]"
