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

# test_se stays free here, so that placement and repair see the shift paths
# at the core clock and hold is repaired on them. test_mode only switches the
# reset synchronizers to their pins, so it is held at 0: left free it makes
# paths from the reset pins through the bypass to every gated output, which
# exist in no mode at the core clock. The sign-off modes hold both by case
# analysis.
set_case_analysis 0 [get_ports test_mode]

# test_se changes only between shift and capture, at the 100 MHz shift rate.
# The sign-off modes hold it by case analysis (1 in shift, 0 in func and
# mbist), so these constraints are the only ones that time its edges. It
# gets the whole core period: timed with a port budget, its 15,000 loads
# would take repair away from the functional paths.
set_input_delay {*}$core_clock -max 0 [get_ports test_se]
set_input_delay {*}$core_clock -min 0 [get_ports test_se]
