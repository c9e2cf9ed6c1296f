# ------------------------------------------------------------------------------
# load_tree.tcl  A database at one corner with the built tree, for the trials
# ------------------------------------------------------------------------------
# Sourced by the tree trial scripts, with CHECK_DB and CORNER set. Reads the
# design, the cell and SRAM views of the corner and the func SDC of the
# built tree, and the best parasitics that the database has: extracted once
# routed, then global route, then placement. A script that sets
# placement_parasitics to 1 first always gets the placement estimate, as
# post_cts.tcl balances the taps. Sets corner and parasitics.

set corner $::env(CORNER)
source [file join [file dirname [info script]] .. read_corner.tcl]

read_db $::env(CHECK_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::env(FLOW_DIR) [pwd]/flow
set ::clock_tree_built 1
source flow/sdc/func.sdc

if {[info exists placement_parasitics] && $placement_parasitics} {
    set parasitics placement
    estimate_parasitics -placement
} elseif {[grt::have_detailed_route [ord::get_db_block]]} {
    set parasitics extracted
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    # The timer sees extracted wires only through a SPEF
    close [file tempfile spef sparrow_rrs.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} elseif {[grt::have_routes]} {
    set parasitics global-route
    estimate_parasitics -global_routing
} else {
    set parasitics placement
    estimate_parasitics -placement
}
