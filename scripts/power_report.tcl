# ==============================================================================
# power_report.tcl            Vector-based power of ame_top at TT
# ==============================================================================

set top      $::env(DESIGN_NAME)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set out      $::env(POWER_REPORT)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The SRAM macros have a typical view only, which is the corner of this report.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
}
foreach macro $::env(POWER_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_verilog $::env(POWER_NETLIST)
link_design $top
read_sdc $::env(POWER_SDC)

# Parasitics come with the routed netlist, whose clock tree then sets the
# clock slews. Without them the clocks stay ideal, because a tree-less clock
# net would give every flop the slew of one driver and thousands of loads.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out.annotation.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_power -digits 6 > $out.total.rpt
report_power -digits 6 -instances [get_cells *] > $out.instances.rpt
