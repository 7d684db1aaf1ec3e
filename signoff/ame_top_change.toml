# ==============================================================================
# ame_top_change.toml         Files and frozen layers of a metal-only change
# ==============================================================================
# Each grade's configuration of a metal-only change includes this file
# beside its own locked limits, so a change is held to the same frozen
# table at both grades. The change's folder and the release it starts from
# come from the including file's eco and release.

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
[files]
synth = "$eco/synth/ame_top.v"
def   = "$eco/final.def"
gds   = "$eco/final.gds"

# ------------------------------------------------------------------------------
# Frozen layers
# ------------------------------------------------------------------------------
[frozen]
start  = "$release/final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change of the release: cells, places, fill, pins and outline stay, and only wires and vias change"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
workload = "test=workload,cases=cases"
from_ns  = "load_from_ns"
to_ns    = "load_to_ns"

# ------------------------------------------------------------------------------
# Sleep and wake bench
# ------------------------------------------------------------------------------
[[extra_bench]]
top      = "ame_sleep_tb"
files    = ["tests/sleep/ame_sleep_tb.sv"]
plusargs = ["+test=idle_count +cases=$eco/cases/sleep_wake", "+test=wake_ports +cases=$eco/cases/sleep_wake",
            "+test=wake_edge +cases=$eco/cases/sleep_wake", "+test=backpressure +cases=$eco/cases/sleep_wake",
            "+test=core_reset +cases=$eco/cases/sleep_wake", "+test=apb_reset +cases=$eco/cases/sleep_wake",
            "+test=apb_sleep +cases=$eco/cases/sleep_wake"]
