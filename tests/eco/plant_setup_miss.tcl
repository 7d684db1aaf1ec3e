# ==============================================================================
# plant_setup_miss.tcl        Setup miss planted in a routed database copy
# ==============================================================================
# Deliberate test damage: every cell on the ten worst setup paths at the
# slow corner takes the weakest drive of its function, and the changed nets
# are routed again, so the ECO stage has a miss to repair on a clean layout.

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
# Weakest drives
# ------------------------------------------------------------------------------
set db [ord::get_db]
proc weakest_of {db name} {
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?(_ASAP7_75t_(L|SL))$} $name -> function suffix]} { return "" }
  if {[regexp {^(DFF|SDF|ICG)} $function]} { return "" }
  set weakest ""
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp "^${function}x\[0-9p\]+f?${suffix}\$" [$master getName]]} continue
      if {$weakest eq "" || [$master getWidth] < [$weakest getWidth]} { set weakest $master }
    }
  }
  return $weakest
}

set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]]
puts [format "Plant: worst setup slack %.2f ps before" $worst]

# The ten worst paths, each cell of their data paths at its weakest drive.
remove_fillers
global_route -start_incremental
set done {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1] {
  foreach pin [[$path path] pins] {
    if {[sta::is_clock $pin]} continue
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [$inst getName] in $done} continue
    set name [[$inst getMaster] getName]
    set weakest [weakest_of $db $name]
    if {$weakest ne "" && [$weakest getName] ne $name && [$inst swapMaster $weakest]} {
      puts "Plant: [$inst getName] $name -> [$weakest getName]"
      lappend done [$inst getName]
    }
  }
}
set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0] slack]]
puts [format "Plant: %d cells weakened, worst setup slack %.2f ps" [llength $done] $worst]
if {$worst >= 0} {
  utl::error FLW 970 "The planted damage left no setup miss"
}

detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(PLANT_OUTPUT)
