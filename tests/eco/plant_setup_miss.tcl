# ==============================================================================
# plant_setup_miss.tcl        Setup miss planted in a routed database copy
# ==============================================================================
# Deliberate test damage: every cell on the worst setup path at the slow
# corner takes the weakest drive of its function, and the changed nets are
# routed again, so the ECO stage has a miss to repair on a clean layout.

foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(PLANT_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc constraints/ame_top_func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# ------------------------------------------------------------------------------
# Weakest drive on the worst path
# ------------------------------------------------------------------------------
set db   [ord::get_db]
set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
puts [format "Plant: worst setup slack %.2f ps before" [sta::time_sta_ui [$path slack]]]

remove_fillers
global_route -start_incremental
set done {}
foreach pin [[$path path] pins] {
  if {[sta::is_clock $pin]} continue
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL" || [$inst getName] in $done} continue
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?(_ASAP7_75t_(L|SL))$} $name -> function suffix]} continue
  if {[string match DFF* $function] || [string match SDF* $function] || [string match ICG* $function]} continue
  set weakest ""
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {![regexp "^${function}x\[0-9p\]+f?${suffix}\$" $other]} continue
      if {$weakest eq "" || [$master getWidth] < [$weakest getWidth]} { set weakest $master }
    }
  }
  if {$weakest ne "" && [$weakest getName] ne $name && [$inst swapMaster $weakest]} {
    puts "Plant: [$inst getName] $name -> [$weakest getName]"
    lappend done [$inst getName]
  }
}
if {![llength $done]} {
  utl::error FLW 970 "No cell on the worst path could be weakened"
}
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(PLANT_OUTPUT)
