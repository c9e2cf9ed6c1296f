# ------------------------------------------------------------------------------
# eco_route.tcl  Detailed routing and fill after the post-route repair
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc

# The router takes every net that has a guide, and the database keeps the
# global route's guides for all nets. Beside their old wires it routed every
# net again over them (3.2 million violations in its first pass, 42 GB, run
# r10). With the guides of unchanged nets cleared it found no violations but
# grew to 36 GB within a fifth of the first pass. So every signal net is
# routed again from its guides, as in the main route.
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
}
utl::info FLW 955 "eco_route: wires of $rerouted nets removed, routed again from their guides"

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_END_ITER) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "eco: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
