# ==============================================================================
# post_pdn.tcl                Steps on the finished power grid
# ==============================================================================

set flow_dir [file dirname [info script]]

source $flow_dir/m7_landings.tcl
source $flow_dir/spare_cells.tcl
