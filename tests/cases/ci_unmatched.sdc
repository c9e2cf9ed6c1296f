# ------------------------------------------------------------------------------
# ci_unmatched.sdc  Flow constraints plus a name that matches nothing
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/sdc/flow.sdc

# No port of this name exists, so the CI checks must stop
set_false_path -to [get_ports sch_grant]
