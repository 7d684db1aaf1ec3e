# ==============================================================================
# timing_readout.tcl          Worst paths, clock latency and skew, one corner
# ==============================================================================

set out_dir $::env(READOUT_DIR)
set corner  $::env(READOUT_CORNER)

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
# One corner a session, so that no clock latency mixes two corners.
set libs $::env(READOUT_LIBS)
foreach file $libs {
  read_liberty $file
}
read_db $::env(READOUT_ODB)
read_spef -name routed $::env(READOUT_SPEF)

set_mode func
set_mode shift
define_scene func  -mode func  -liberty $libs -spef routed
define_scene shift -mode shift -liberty $libs -spef routed

set ::clock_tree_built 1
read_sdc -mode func  constraints/ame_top_func.sdc
read_sdc -mode shift constraints/ame_top_shift.sdc
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Functional mode
# ------------------------------------------------------------------------------
report_checks -scenes func -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format json > [file join $out_dir func_setup_$corner.json]
report_checks -scenes func -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format json > [file join $out_dir func_hold_$corner.json]
report_clock_latency -scenes func -digits 1 > [file join $out_dir clock_latency_$corner.rpt]
report_clock_skew -scenes func -setup -digits 1 > [file join $out_dir clock_skew_setup_$corner.rpt]
report_clock_skew -scenes func -hold -digits 1 > [file join $out_dir clock_skew_hold_$corner.rpt]

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
report_checks -scenes shift -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
  -format json > [file join $out_dir shift_setup_$corner.json]
report_checks -scenes shift -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
  -format json > [file join $out_dir shift_hold_$corner.json]
