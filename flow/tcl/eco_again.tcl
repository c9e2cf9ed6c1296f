# ------------------------------------------------------------------------------
# eco_again.tcl  A further round of the post-route repair
# ------------------------------------------------------------------------------

# The repair meets its margins on the extracted wires, but the router's new
# wires move the repaired paths again: on run r11 the first round met setup
# at +10.6 ps and, once its 142 nets were routed, read setup -10.66 ps and
# hold -8.75 ps. A further round repairs the design as routed by the round
# before, from its 6_1_fill.odb, and eco_route.tcl routes its nets again.

# Skipped after a round that found the same database met
set changed_file $::env(RESULTS_DIR)/5_4_eco_changed.txt
if {[file exists $changed_file]
    && [file mtime $changed_file] > [file mtime $::env(RESULTS_DIR)/6_1_fill.odb]} {
    set stream [open $changed_file]
    set changed [string trim [read $stream]]
    close $stream
    if {$changed eq "met"} {
        utl::info FLW 957 "eco: the round before found 6_1_fill.odb met, nothing to repair"
        exit 0
    }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 5_route.sdc
set ::env(ECO_START_DB) $::env(RESULTS_DIR)/6_1_fill.odb
set ::eco_again 1
source $::env(FLOW_DIR)/tcl/eco.tcl
