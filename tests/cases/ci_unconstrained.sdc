# ------------------------------------------------------------------------------
# ci_unconstrained.sdc  Clocks alone, every port unconstrained
# ------------------------------------------------------------------------------

set clk_period     1000
set clk_reg_period 5000
source $::env(FLOW_DIR)/sdc/clocks.sdc
