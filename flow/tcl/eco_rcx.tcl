# ------------------------------------------------------------------------------
# eco_rcx.tcl  Extraction of the routed design for the post-route repair
# ------------------------------------------------------------------------------

# Runs in a process of its own, started by eco.tcl. Extraction orders every
# net's wire again and drops the router's patch rectangles from it (on run
# r10 the repaired design's database had none of the 178,886 of its main
# route), so the repair's own session must not extract the wires that it
# keeps. This process reads the routed database, extracts it and writes
# only the parasitics.

read_db $::env(ECO_RCX_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RCX_SPEF)
