# ==============================================================================
# constraints.tcl             Mode constraints as the timing views read them
# ==============================================================================
# The port's driving cell would be counted into every arc of the model, and
# the top drives the pin with its own cell, so set_driving_cell is skipped
# while the mode's SDC is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

read_sdc $::env(SDC_FILE)

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]

# The top derates the model's arcs as it derates its own cells, so the block's
# 5% derates (and the 10% of its typical-only SRAMs) stay out of the model.
unset_timing_derate
