# ------------------------------------------------------------------------------
# interfaces.sdc  Port budgets, crossings and asynchronous inputs
# ------------------------------------------------------------------------------

# A mode file sets these delays in ps, after its case analysis:
#   sch_delay phy_delay reg_delay test_delay test_reg_delay

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set reg_clock  [at_mean_arrival clk_reg]

# ------------------------------------------------------------------------------
# Scheduler, north edge
# ------------------------------------------------------------------------------

set sch_inputs  [get_ports {sch_valid sch_req[*]}]
set sch_outputs [get_ports sch_ready]
set_input_delay  {*}$core_clock -max $sch_delay $sch_inputs
set_input_delay  {*}$core_clock -min 0          $sch_inputs
set_output_delay {*}$core_clock -max $sch_delay $sch_outputs
set_output_delay {*}$core_clock -min 0          $sch_outputs

# ------------------------------------------------------------------------------
# PHY side, east edge
# ------------------------------------------------------------------------------

set phy_inputs  [get_ports {phy_rd_valid phy_rd_data[*]}]
set phy_outputs [get_ports {phy_cmd0_valid phy_cmd0[*] phy_cmd1_valid phy_cmd1[*] phy_wr_valid phy_wr_data[*]}]
set_input_delay  {*}$core_clock -max $phy_delay $phy_inputs
set_input_delay  {*}$core_clock -min 0          $phy_inputs
set_output_delay {*}$core_clock -max $phy_delay $phy_outputs
set_output_delay {*}$core_clock -min 0          $phy_outputs

# ------------------------------------------------------------------------------
# Register and entropy ports, south edge
# ------------------------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ent_ack reg_ent_data[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_ent_req}]
set_input_delay  {*}$reg_clock -max $reg_delay $reg_inputs
set_input_delay  {*}$reg_clock -min 0          $reg_inputs
set_output_delay {*}$reg_clock -max $reg_delay $reg_outputs
set_output_delay {*}$reg_clock -min 0          $reg_outputs

# ------------------------------------------------------------------------------
# Test ports, south edge
# ------------------------------------------------------------------------------

# Chains 0 to 15 shift on clk and chain 16 on clk_reg
set test_inputs      [get_ports {test_si[0] test_si[1] test_si[2] test_si[3] test_si[4] test_si[5] test_si[6] test_si[7] test_si[8] test_si[9] test_si[10] test_si[11] test_si[12] test_si[13] test_si[14] test_si[15]}]
set test_outputs     [get_ports {test_so[0] test_so[1] test_so[2] test_so[3] test_so[4] test_so[5] test_so[6] test_so[7] test_so[8] test_so[9] test_so[10] test_so[11] test_so[12] test_so[13] test_so[14] test_so[15] test_mbist_done test_mbist_fail}]
set test_reg_inputs  [get_ports {test_si[16]}]
set test_reg_outputs [get_ports {test_so[16]}]
set_input_delay  {*}$core_clock -max $test_delay     $test_inputs
set_input_delay  {*}$core_clock -min 0               $test_inputs
set_output_delay {*}$core_clock -max $test_delay     $test_outputs
set_output_delay {*}$core_clock -min 0               $test_outputs
set_input_delay  {*}$reg_clock  -max $test_reg_delay $test_reg_inputs
set_input_delay  {*}$reg_clock  -min 0               $test_reg_inputs
set_output_delay {*}$reg_clock  -max $test_reg_delay $test_reg_outputs
set_output_delay {*}$reg_clock  -min 0               $test_reg_outputs

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# clk and clk_reg are asynchronous. Every crossing passes rrs_sync or is
# held stable by its handshake, so it is bounded to one core cycle for setup
# and has no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks clk_reg]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# The resets assert asynchronously and release through rrs_reset_sync, and
# test_mbist passes rrs_sync, so each is bounded to one core cycle for setup
# and has no hold relation. The zero input delay only gives the pin an
# arrival, without which the bound would time nothing.
set async_inputs [get_ports {rst_n rst_reg_n test_mbist}]
set_input_delay 0 {*}$core_clock [get_ports {rst_n test_mbist}]
set_input_delay 0 {*}$reg_clock  [get_ports rst_reg_n]
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
