# ==============================================================================
# post_floorplan.tcl          Steps on the new outline
# ==============================================================================

set flow_dir [file dirname [info script]]

source $flow_dir/m7_reserve.tcl
source $flow_dir/scan_swap.tcl

# The repair builds the scan_en tree only under a fanout limit. The limit
# goes on in the constraints that each stage writes for the next.
set_max_fanout 32 [current_design]
