# ==============================================================================
# ame_top_compact.toml        Sign-off of the compact layout at 1.125 GHz
# ==============================================================================

include = ["signoff/ame_top_compact.limits.toml", "signoff/ame_top_block.toml"]
design  = "design_compact.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
# The build folders can be moved with -D build=FOLDER and -D synth=FOLDER.
# Synthesis runs once, in ame_top's build folder, for both layouts.
[vars]
build = "build/ame_top_compact"
synth = "build/ame_top/synth"

[files]
synth = "$synth/ame_top.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The compact layout is closed at 889 ps, its only grade.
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
committed = "views/ame_top_compact.lef"
built     = "$build/views/ame_top_compact.lef"

[[rebuilt]]
committed = "views/ame_top_compact_SS.lib"
built     = "$build/views/ame_top_compact_SS.lib"

[[rebuilt]]
committed = "views/ame_top_compact_FF.lib"
built     = "$build/views/ame_top_compact_FF.lib"

[[rebuilt]]
committed = "views/ame_top_compact_func.sdc"
built     = "$build/views/ame_top_compact_func.sdc"

[[rebuilt]]
committed = "views/ame_top_compact_shift.sdc"
built     = "$build/views/ame_top_compact_shift.sdc"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "load_from_ns"
to_ns    = "load_to_ns"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# The planted faults run in the ame_top configuration.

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
