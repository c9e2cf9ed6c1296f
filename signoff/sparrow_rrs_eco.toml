# ------------------------------------------------------------------------------
# sparrow_rrs_eco.toml  Sign-off configuration of the IR ECO
# ------------------------------------------------------------------------------

# The closed design's drop, written by make ir-eco, is the goals' reference
include = ["signoff/sparrow_rrs.limits.toml", "signoff/sparrow_rrs.bumps.toml",
           "build/flow/results/asap7/sparrow_rrs/ir_eco/ir_before.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/sparrow_rrs/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/sparrow_rrs/ir_eco/6_final.odb"
gds   = "build/flow/results/asap7/sparrow_rrs/ir_eco/6_final.gds"

# ------------------------------------------------------------------------------
# What the ECO may change
# ------------------------------------------------------------------------------

# The start is make ir-eco's copy of the closed design's final database.
# The ECO adds supply straps and vias on M7 to M9, which no kind below
# covers, and routes the nets that they cut again. Only the tree's and the
# trunk's buffers in the hot-spot windows move (eco/ir_eco_settings.tcl,
# buffer_names). Their new arrival times can break hold, so a round of the
# post-route repair then inserts hold buffers and delay cells alone, named
# ir_eco_hold_ (flow/tcl/eco.tcl, ECO_REPAIR=hold). Each such buffer
# changes its sink's connection, so the netlist is not kept; logic is, which
# lets sizes and buffers differ but no function. On a copy of run r12's ECO
# with 44 hold buffers, logic, placement and clock_tree passed and netlist
# named the 44 sinks. Fill is left out of the exceptions: on run r12's ECO
# the check passed with the fill of the windows removed and placed again.
[frozen]
start  = "build/flow/results/asap7/sparrow_rrs/ir_eco/6_0_start.odb"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["clkbuf_*", "clk_tap_*"]
reason = "the IR ECO spreads crowded clock buffers at the hot spots and buffers the hold paths that their moves break"

# ------------------------------------------------------------------------------
# IR targets
# ------------------------------------------------------------------------------

# After the ECO the worst drop at 1.25 times the power-virus power lies at
# least 0.10 points of the supply below the figure before it, and at least
# as far below the specification's 3% (Design Specification, IR ECO margin).
# ir_before_pct, at the workload's own power, comes from the included file.
[[goal]]
figure = "ir_gain_pct"
value  = "1.25 * (ir_before_pct - ir_drop_pct)"
min    = 0.10

[[goal]]
figure = "ir_drop_125_pct"
value  = "1.25 * ir_drop_pct"
max    = 2.90

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/sdc/mbist.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The project's own models write rather than OR, as the kit's documentation
# of these macros describes. The Liberty views are the kit's typical ones
# without their placeholder power (make macro-lib), so the macros draw the
# specification's power alone.
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]
lib   = { slow = "build/macro_lib/fakeram7_256x256.lib", typical = "build/macro_lib/fakeram7_256x256.lib", fast = "build/macro_lib/fakeram7_256x256.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
lib   = { slow = "build/macro_lib/fakeram_256x64.lib", typical = "build/macro_lib/fakeram_256x64.lib", fast = "build/macro_lib/fakeram_256x64.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { test_se = 0, test_mode = 0 }
ports  = ["test_si*", "test_so*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# The feed points are generated from the floorplan by make bumps
[[rebuilt]]
committed = "signoff/sparrow_rrs.bumps.toml"
built     = "build/flow/bumps.toml"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals on M1 to M7, M8 and M9 for the supply alone
[routing]
top_layer = "M7"

# ------------------------------------------------------------------------------
# Test ports in the functional modes
# ------------------------------------------------------------------------------

# The specification gives test ports a budget only in scan shift. In func
# and mbist they take the PHY side's 500 ps, which the constraints give them.
[[timing.port]]
name      = "test_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Engine commands on the second slot are ACT, RD, WR and PRE (codes 1 to 4),
# and their bursts start on 16-column boundaries
[[allow]]
what   = "constant_output"
names  = ["phy_cmd1[3]", "phy_cmd1[26]", "phy_cmd1[27]", "phy_cmd1[28]", "phy_cmd1[29]"]
reason = "command codes of the second slot never set bit 3, and its bursts are aligned to 16 columns"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
          "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable field, the swap threshold, has 19 bits; higher write data bits are ignored"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.sync_stage1", "u_rst_sync.sync_stage2"]
reason = "core reset, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_rst_reg_sync.sync_stage1", "u_rst_reg_sync.sync_stage2"]
reason = "register reset, asserted asynchronously and released through two stages"

[[crossing]]
scheme = "reset"
from   = ["u_rst_sync.dist_stage2"]
to     = ["u_reg_bridge.u_sync_core_reset.stage1"]
reason = "the register bridge sees the core reset through its own synchronizer and drops a pending request"

[[crossing]]
scheme = "synchroniser"
from   = ["test_mbist"]
to     = ["u_mbist_pin_sync.stage1"]
reason = "the MBIST start pin is asynchronous"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request", "u_reg_bridge.done", "u_ent_bridge.pull", "u_ent_bridge.offered"]
reason = "four-phase handshakes of the register and entropy bridges, one rrs_sync each way"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.hold_addr", "u_reg_bridge.hold_wdata", "u_reg_bridge.hold_we"]
reason = "held from the register request until the core's done returns, and read only once the request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.rdata_hold"]
to     = ["u_reg_bridge.reg_rdata"]
reason = "read data held by the core until the register side has seen done and acknowledged"

[[crossing]]
scheme = "qualified"
from   = ["u_ent_bridge.captured"]
to     = ["u_ent_bridge.ent_data"]
reason = "entropy word held from the offer until the core withdraws its pull"
