# ------------------------------------------------------------------------------
# final_pre.tcl  Resistance of the bump mesh layers
# ------------------------------------------------------------------------------

# Values of the kit's extraction rules, per square
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
