# ==============================================================================
# ame_top.toml                Sign-off of ame_top at 1.125 GHz
# ==============================================================================

include = ["signoff/ame_top.limits.toml", "signoff/ame_top_block.toml"]
design  = "design.json"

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
# The layout is closed at 800 ps and timed here at this grade's 889 ps.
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
committed = "views/ame_top.lef"
built     = "$build/views/ame_top.lef"

[[rebuilt]]
committed = "views/ame_top_SS.lib"
built     = "$build/views/ame_top_SS.lib"

[[rebuilt]]
committed = "views/ame_top_FF.lib"
built     = "$build/views/ame_top_FF.lib"

[[rebuilt]]
committed = "views/ame_top_func.sdc"
built     = "$build/views/ame_top_func.sdc"

[[rebuilt]]
committed = "views/ame_top_shift.sdc"
built     = "$build/views/ame_top_shift.sdc"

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
# A signal wire on a reserved M7 track of the routed layout
[[fault]]
name    = "m7_wire_on_reserved_track"
build   = "python3 tests/faults/m7_wire_on_reserved_track.py build/ame_top/final.def"
command = "make --no-print-directory -o build/ame_top/final.def check-routed"
says    = "sits on the reserved track"
needs   = ["$build/final.def", "$build/floorplan.def"]

# Half of sa rounded up in the control-point update
[[fault]]
name  = "update_rounding"
patch = "tests/faults/update_rounding.patch"
fails = "bench"

# The second interpolator stage without its clock gate, caught on a fresh
# synthesis of the patched RTL
[[fault]]
name    = "interp_stage_gate_removed"
patch   = "tests/faults/interp_stage_gate_removed.patch"
build   = "make --no-print-directory synth"
command = "python3 scripts/check_clock_gating.py build/ame_top/synth/ame_top.v --min-gated-pct 90 --plan --columns 4 --macro-wrappers u_ref_l0_even u_ref_l0_odd u_ref_l1_even u_ref_l1_odd u_org u_rec_a_lo u_rec_a_hi u_rec_b_lo u_rec_b_hi"
says    = "no flop behind the interpolator stage u_interp/u_cg_second"
needs   = ["$build/synth/ame_top.v"]

# The descriptor port budget eased from 350 to 300 ps
[[fault]]
name  = "desc_budget_eased"
patch = "tests/faults/desc_budget_eased.patch"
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
