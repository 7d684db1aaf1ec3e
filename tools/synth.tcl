# ==============================================================================
# synth.tcl                   Synthesis of ame_top with gatesyn
# ==============================================================================

set top       $::env(DESIGN_NAME)
set out_dir   $::env(SYNTH_DIR)
set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM

file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT is read first, so it sets the units and is the flavour of choice; SLVT
# follows for late paths. The SRAM views come last because their unit is ns.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set macros $::env(SYNTH_MACROS)
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Scan flops wait for the scan step, DFFHQx4 has no scan twin, fractional
# drives crowd the routing, and ICGx1 is the one clock gate to infer.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG*}
unset_dont_use {ICGx1_ASAP7_75t_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set parameters {}
foreach setting [split [string trim $::env(SYNTH_PARAMETERS)]] {
  if {$setting ne ""} { lappend parameters -parameter $setting }
}
set defines {}
foreach name [split [string trim $::env(SYNTH_DEFINES)]] {
  if {$name ne ""} { lappend defines -define $name }
}
read_rtl -top $top {*}$parameters {*}$defines {*}$::env(VERILOG_FILES)
set_flatten_separator /

# Registers pair by name with the RTL for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_L

link_design

# Clock gates that the RTL instantiates stay, even where an enable is constant.
set rtl_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $rtl_gates]} { set_dont_touch $rtl_gates }

# The revision tie pairs stay whole, the unconnected cell of each pair too.
set revision_cells [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $revision_cells] != 16} {
  error "expected the 16 revision tie cells, found [llength $revision_cells]"
}
set_dont_touch $revision_cells

# ------------------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The inner stages and hints guide the equivalence checker; they leave the
# netlist as it is.
synthesize -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
report_results              > $out_dir/results.txt
report_cell_usage           > $out_dir/cells.txt
report_estimate             > $out_dir/estimate.txt
report_checks -path_count 5 > $out_dir/paths.txt

set total 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($total, 1)}]
set summary [open $out_dir/vt_share.txt w]
puts $summary [format "cells %d slvt %d slvt_pct %.1f" $total $slvt $share]
close $summary
puts [format "SLVT share: %d of %d cells (%.1f%%)" $slvt $total $share]
