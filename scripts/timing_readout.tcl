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
# Sleep and macro gates
# ------------------------------------------------------------------------------
# The core gate's enable, the macro gates' enables, the wake logic into
# the ready outputs, and hold from the always-on group into the gated core.
set always_on {}
set core_flops {}
foreach cell [get_cells -hierarchical -filter "is_sequential"] {
  set name [get_full_name $cell]
  if {[string match *u_cg_* $name]} continue
  if {[string match u_wake/* $name] || [string match u_apb/* $name]} {
    lappend always_on $cell
  } elseif {![string match u_core_reset/* $name] && ![string match u_apb_reset/* $name]} {
    lappend core_flops $cell
  }
}
set macro_gates [get_pins -hierarchical {u_ref_*/u_cg_macro/*/ENA u_org/u_cg_macro/*/ENA u_rec_*/u_cg_macro/*/ENA}]
report_checks -scenes func -path_delay max -to [get_pins -hierarchical u_cg_core/*/ENA] -format json \
  > [file join $out_dir core_gate_setup_$corner.json]
report_checks -scenes func -path_delay max -to $macro_gates \
  -group_path_count 9 -endpoint_path_count 1 -format json > [file join $out_dir macro_gate_setup_$corner.json]
report_checks -scenes func -path_delay max -from [get_cells u_wake/*] -to [get_ports {desc_ready ref_ready org_ready}] \
  -group_path_count 3 -endpoint_path_count 1 -format json > [file join $out_dir wake_ready_setup_$corner.json]
report_checks -scenes func -path_delay min -from $always_on -to $core_flops -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -format json > [file join $out_dir always_on_hold_$corner.json]

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
report_checks -scenes shift -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
  -format json > [file join $out_dir shift_setup_$corner.json]
report_checks -scenes shift -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack \
  -format json > [file join $out_dir shift_hold_$corner.json]
