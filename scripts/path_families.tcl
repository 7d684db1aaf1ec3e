# ==============================================================================
# path_families.tcl           Failing setup paths of a stage, slow corner
# ==============================================================================

set libs $::env(FAMILY_LIBS)
foreach file $libs {
  read_liberty $file
}
read_db $::env(FAMILY_ODB)

# ------------------------------------------------------------------------------
# Parasitics and clocks
# ------------------------------------------------------------------------------
# Before routing the wires are estimated from the placement; after the tree
# the clocks are propagated.
source flow/layer_rc.tcl
if {[info exists ::env(FAMILY_SPEF)] && $::env(FAMILY_SPEF) ne ""} {
  read_spef $::env(FAMILY_SPEF)
} else {
  estimate_parasitics -placement
}

if {$::env(FAMILY_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc constraints/ame_top_func.sdc
if {$::env(FAMILY_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
# One path an endpoint, every endpoint below the slack limit.
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack \
  -slack_max $::env(FAMILY_SLACK_MAX) -format json > $::env(FAMILY_JSON)
report_tns
report_wns
