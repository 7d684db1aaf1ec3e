# ==============================================================================
# post_global_route.tcl       Timing repair on the global routes
# ==============================================================================

# The stock repair of this stage is skipped (SKIP_INCREMENTAL_REPAIR), since
# it repairs hold in the same call as setup, to one margin for every path,
# and with the hold cells off its list. The steps below follow its order.
proc reroute_changes {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
}

# ------------------------------------------------------------------------------
# Design rules and setup
# ------------------------------------------------------------------------------
repair_design_helper
reroute_changes congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
# On the global routes hold reads within a few picoseconds of the routed
# layout, so this repair keeps the ECO stage's 11 ps and 2 ps more, where
# the tree's repair kept 17 ps against the larger loss from the placement's
# estimates. The scan links, repaired to their own margin after the tree,
# are left to the ECO stage.
set hold_cells [get_lib_cells [lmap cell $::env(HOLD_CELLS) { string cat */ $cell }]]
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
unset_dont_use $hold_cells
set_false_path -hold -to $scan_inputs
set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_ROUTE_MARGIN)
repair_timing_helper -hold
unset_path_exceptions -hold -to $scan_inputs
set_dont_use $hold_cells

reroute_changes congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
