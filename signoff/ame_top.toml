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
