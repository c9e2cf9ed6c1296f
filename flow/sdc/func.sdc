# ------------------------------------------------------------------------------
# func.sdc  Functional mode constraints
# ------------------------------------------------------------------------------

if {[info exists ::env(FLOW_DIR)]} { set sdc_dir $::env(FLOW_DIR)/sdc } else { set sdc_dir flow/sdc }

set clk_period     1000
set clk_reg_period 5000
source $sdc_dir/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan is off. The MBIST active flag stays free: a register write starts a
# test and the end of the march drops it, both at the core clock, and it
# selects the macro inputs, enables the MBIST clock gates and feeds
# sch_ready, so the paths that it launches are timed here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set sch_delay      400
set phy_delay      500
set reg_delay      2200
set test_delay     500
set test_reg_delay 2200
source $sdc_dir/interfaces.sdc
