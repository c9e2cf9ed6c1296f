# ------------------------------------------------------------------------------
# post_cts.tcl  Constraints read again on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which exists
# only once the tree is built. ORFS has unset SDC_FILE by now, so the path
# comes from FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

repair_timing_helper
detailed_placement
