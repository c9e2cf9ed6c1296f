# ------------------------------------------------------------------------------
# eco_route.tcl  Detailed routing and fill after the post-route repair
# ------------------------------------------------------------------------------

set stream [open $::env(RESULTS_DIR)/5_4_eco_changed.txt]
set changed [string trim [read $stream]]
close $stream
if {$changed eq "met"} {
    utl::info FLW 958 "eco_route: the repair found the design met, 6_1_fill.odb stands"
    exit 0
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_grt.odb 5_route.sdc

# The repair's nets have no wires and the others keep theirs, patches
# included, so the router routes the repair's nets and mends only what
# they disturb. On run r10 the repair's session extracted the design
# before it wrote the database, which dropped every patch rectangle. The
# router then found minimum-area and spacing violations everywhere and
# routed all nets again beside their old wires (3.2 million violations in
# its first pass, 42 GB). Extraction now runs in a process of its own.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(ECO_ROUTE_END_ITER) -verbose 1]
if {$changed > 0} {
    detailed_route {*}$route_args
    source $::env(FLOW_DIR)/tcl/route_fix.tcl
    route_fix $::env(RESULTS_DIR)/route_fix_eco $route_args
} else {
    utl::info FLW 956 "eco_route: the repair changed no net, nothing to route"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Written before extraction, which drops the patch rectangles
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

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
