# ------------------------------------------------------------------------------
# clock_tree.mk  Clock tree settings of the row-swap engine
# ------------------------------------------------------------------------------

# Included by config.mk. Only the clock tree stage reads these, so the
# stage hashes of the root Makefile count this file from that stage on.

# SLVT buffers throughout. Leaf clusters of 30 flops cut a level of the
# tree (trial on run r03: bulk of the flops 360 to 380 ps at SS against 380
# to 420 with the default clusters and BUFx4 leaves). Clusters up to 80 um
# across left leaf nets with two sink groups 40 um apart, whose far sinks
# were the latest and broke the clock slew limit; at 40 um, trial T1 on run
# r08's placement read clk at SS 503.2 ps and 177.8 ps of skew at global
# route against 535.7 and 210.7. -balance_levels is obsolete (CTS-0132).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
                                -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                                -root_buf BUFx24_ASAP7_75t_SL
export PRE_CTS_TCL            = $(FLOW_DIR)/tcl/cts_pre.tcl

# Trunk from the pin to the root, and a tap for each floorplan region, cut
# where longer than CLOCK_TAP_SPAN um, at its group's centre and fed from
# a repeater at the root and further ones at most TAP_BRANCH_SPACING um
# apart (clock_trunk.tcl). At 80 um the last wire of a branch reached its
# tap with a slew of over 100 ps at global route, and at 40 um each extra
# repeater added to the insertion delay (trials T14 to T18).
# Clock gates are cloned to drive local groups directly. The choices come
# from tree trials T0 to T18 (runs/c01_clock_tree_trials.rst). Each gate
# and clone is an ICGx8DC, whose output slew at TT is half an ICGx4's at
# 46 fF: the window's groups of 20 flops within 30 um read up to 73.7 ps at
# their clock pins behind an ICGx4 once routed (sign-off of commit
# 9529d0a), against 60 ps at TT.
export TRUNK_CELL             = BUFx24_ASAP7_75t_SL
export TRUNK_SPACING          = 120
export CLOCK_TAP_SPAN         = 90
export TAP_CELL               = BUFx24_ASAP7_75t_SL
export TAP_BRANCH_SPACING     = 60
export CLOCK_GATE_CELL        = ICGx8DC_ASAP7_75t_SL
export CLOCK_GATE_SINKS       = 24
export CLOCK_GATE_SPAN        = 30

# After the tree, taps whose earliest sink lies more than TAP_SKEW_PS before
# the latest sink of all are delayed by buffers of this cell, each tap only
# as far as its own latest sink stays at or before that, and then each leaf
# buffer or clock gate in the same way (post_cts.tcl)
export TAP_SKEW_PS            = 30
export TAP_DELAY_CELL         = BUFx4f_ASAP7_75t_SL

# SRAM clock pins farther than this from every leaf buffer get a tap of
# their own at the root, with repeaters to the pin (post_cts.tcl)
export MACRO_TAP_DISTANCE     = 70
export MACRO_TAP_SPACING      = 60
export MACRO_REPEATER_CELL    = BUFx12_ASAP7_75t_SL

# The SDC is read again once the tree is built, so port budgets follow it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/tcl/post_cts.tcl
