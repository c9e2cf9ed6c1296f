# ------------------------------------------------------------------------------
# check_floorplan_bad_ratio.mk  Flow settings with a square outline
# ------------------------------------------------------------------------------

# The floorplan check must reject this: the outline is set 1:1, not 1.2:1.
export FLOORPLAN_RATIO      = 1.0
export FLOORPLAN_UTIL       = 54
export MACRO_HALO           = 2.16
export SCAN_EXCLUDE         = *u_rst_sync?sync_stage* *u_rst_reg_sync?sync_stage*
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
