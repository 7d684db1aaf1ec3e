# ==============================================================================
# ame_top_g125.toml           Sign-off of ame_top at 1.25 GHz
# ==============================================================================

include = ["signoff/ame_top_g125.limits.toml", "signoff/ame_top_block.toml"]
design  = "design_g125.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
# The build folder can be moved with -D build=FOLDER.
[vars]
build = "build/ame_top"

[files]
synth = "$build/synth/ame_top.v"
def   = "$build/final.def"
gds   = "$build/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The layout is closed at this grade's 800 ps.
[[mode]]
name = "func"
sdc  = ["constraints/ame_top_func.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/ame_top_shift.sdc"]
vars = { CLK_PERIOD_PS = "800" }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# make views writes these from the routed layout, and a rebuild must give the
# committed ones.
[[rebuilt]]
committed = "views/ame_top.lef"
built     = "$build/views/ame_top.lef"

[[rebuilt]]
committed = "views/ame_top_SS.lib"
built     = "$build/views/ame_top_SS.lib"

[[rebuilt]]
committed = "views/ame_top_FF.lib"
built     = "$build/views/ame_top_FF.lib"

[[rebuilt]]
committed = "views/ame_top_g125_func.sdc"
built     = "$build/views/ame_top_g125_func.sdc"

[[rebuilt]]
committed = "views/ame_top_g125_shift.sdc"
built     = "$build/views/ame_top_g125_shift.sdc"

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
# The planted faults run in the 1.125 GHz configuration, on the same build.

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
