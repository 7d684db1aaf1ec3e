# ==============================================================================
# ame_top.toml                Sign-off configuration of ame_top
# ==============================================================================

include = "signoff/ame_top.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
[files]
synth = "build/ame_top/synth/ame_top.v"
def   = "build/ame_top/final.def"
gds   = "build/ame_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ame_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ame_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
# Inputs are driven by a BUFx2 and outputs load one register pin and 20 um of
# wire, as the constraints derive.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.02

# Shift mode keeps the functional ports' budgets; the tightest is 350 ps.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit's behavioural model ORs write data into the array; these replace it.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "load_from_ns"
to_ns    = "load_to_ns"
