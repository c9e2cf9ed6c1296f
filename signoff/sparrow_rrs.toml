# ------------------------------------------------------------------------------
# sparrow_rrs.toml  Sign-off configuration of the row-swap engine
# ------------------------------------------------------------------------------

include = ["signoff/sparrow_rrs.limits.toml", "signoff/sparrow_rrs.bumps.toml"]
design  = "design.json"
patience = 4

# The final database; -D stage=3_place reads the placed one while the
# back end runs
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/sparrow_rrs/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/sparrow_rrs/base/$stage.odb"
gds   = "build/flow/results/asap7/sparrow_rrs/base/6_final.gds"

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
