# ------------------------------------------------------------------------------
# grt_pre.tcl  Layer capacities for global routing
# ------------------------------------------------------------------------------

# The platform derates M2 to M7 by a quarter alike. Detailed routing of run
# r04 then stalled on M2 end-of-line and M3 spacing, with M5 to M7 little
# used. Derating M2 and M3 more moves wire up: trial r07b at global route
# on r06's tree cut the demand on M2 by 24% and on M3 by 21%, and, as the clock
# leaves no longer detour, hold at FF before repair went from -218 to -79 ps
# and the clock insertion delay at SS from 676 to 536 ps. The placer never
# sees these values, since they are set here and not at the floorplan.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15
