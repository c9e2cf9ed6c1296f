# ------------------------------------------------------------------------------
# mbist.sdc  Memory test mode constraints
# ------------------------------------------------------------------------------

if {[info exists ::env(FLOW_DIR)]} { set sdc_dir $::env(FLOW_DIR)/sdc } else { set sdc_dir flow/sdc }

set clk_period     1000
set clk_reg_period 5000
source $sdc_dir/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Memory test runs, scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]
source $sdc_dir/mbist_flag.sdc
set_case_analysis $mbist_on $mbist_active

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set sch_delay      400
set phy_delay      500
set reg_delay      2200
set test_delay     500
set test_reg_delay 2200
source $sdc_dir/interfaces.sdc
