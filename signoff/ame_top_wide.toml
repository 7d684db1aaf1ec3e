# ==============================================================================
# ame_top_wide.toml           Sign-off of the seven-macro layout at 1.125 GHz
# ==============================================================================

include = ["signoff/ame_top_wide.limits.toml", "signoff/ame_top_block.toml"]
design  = "design_wide.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
# The build folder can be moved with -D build=FOLDER. The layout has its
# own synthesis, of the RTL with the 256x256 record store.
[vars]
build = "build/ame_top_wide"

[files]
synth = "$build/synth/ame_top.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The layout is closed at 889 ps, its only grade.
[[mode]]
name = "func"
sdc  = ["constraints/ame_top_func.sdc"]
vars = { CLK_PERIOD_PS = "889" }

[[mode]]
name = "shift"
sdc  = ["constraints/ame_top_shift.sdc"]
vars = { CLK_PERIOD_PS = "889" }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make views writes these from the routed layout, and a rebuild must give the
# committed ones.
[[rebuilt]]
committed = "views/ame_top_wide.lef"
built     = "$build/views/ame_top_wide.lef"

[[rebuilt]]
committed = "views/ame_top_wide_SS.lib"
built     = "$build/views/ame_top_wide_SS.lib"

[[rebuilt]]
committed = "views/ame_top_wide_FF.lib"
built     = "$build/views/ame_top_wide_FF.lib"

[[rebuilt]]
committed = "views/ame_top_wide_func.sdc"
built     = "$build/views/ame_top_wide_func.sdc"

[[rebuilt]]
committed = "views/ame_top_wide_shift.sdc"
built     = "$build/views/ame_top_wide_shift.sdc"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "load_from_ns"
to_ns    = "load_to_ns"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# The other planted faults run in the ame_top configuration.

# One record macro timed at the standard cells' 5% derate
[[fault]]
name  = "wide_macro_derate_5pct"
patch = "tests/faults/wide_macro_derate_5pct.patch"
fails = "sdc"

# ------------------------------------------------------------------------------
# Sleep and wake bench
# ------------------------------------------------------------------------------
# Core sleep and wake at the ports, with vectors in tests/cases/sleep_wake, then
# short core resets and the update and rounding rules (tests/cases/refine_rules)
[[extra_bench]]
top      = "ame_sleep_tb"
files    = ["tests/sleep/ame_sleep_tb.sv"]
plusargs = ["+test=idle_count", "+test=wake_ports", "+test=wake_edge", "+test=backpressure",
            "+test=core_reset", "+test=apb_reset", "+test=apb_sleep", "+test=short_core_reset",
            "+test=bi_refine", "+test=half_way_vectors"]
