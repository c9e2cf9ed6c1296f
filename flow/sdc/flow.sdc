# ------------------------------------------------------------------------------
# flow.sdc  Implementation constraints, test pins free
# ------------------------------------------------------------------------------

if {[info exists ::env(FLOW_DIR)]} { set sdc_dir $::env(FLOW_DIR)/sdc } else { set sdc_dir flow/sdc }

set clk_period     1000
set clk_reg_period 5000
source $sdc_dir/clocks.sdc

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set sch_delay      400
set phy_delay      500
set reg_delay      2200
set test_delay     500
set test_reg_delay 2200
source $sdc_dir/interfaces.sdc

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# test_mode and test_se stay free here, so that placement and repair see the
# shift paths at the core clock and hold is repaired on them. The sign-off
# modes hold both by case analysis.
set test_controls [get_ports {test_mode test_se}]
set_input_delay {*}$core_clock -max $test_delay $test_controls
set_input_delay {*}$core_clock -min 0           $test_controls
