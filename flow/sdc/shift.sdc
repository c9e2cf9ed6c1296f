# ------------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints
# ------------------------------------------------------------------------------

if {[info exists ::env(FLOW_DIR)]} { set sdc_dir $::env(FLOW_DIR)/sdc } else { set sdc_dir flow/sdc }

# Both clocks shift at 100 MHz
set clk_period     10000
set clk_reg_period 10000
source $sdc_dir/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The reset synchronizers take their pins straight through
set_case_analysis 1 [get_ports test_mode]

# Every scan flop takes its scan input
set_case_analysis 1 [get_ports test_se]

# Both resets are held inactive while the chains shift. With test_mode set
# the reset pins bypass their synchronizers, so a free reset would make a
# combinational path from the pin to every output that the reset gates.
set_case_analysis 1 [get_ports {rst_n rst_reg_n}]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every port takes 20% of the shift period
set sch_delay      2000
set phy_delay      2000
set reg_delay      2000
set test_delay     2000
set test_reg_delay 2000
source $sdc_dir/interfaces.sdc
