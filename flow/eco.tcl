# ==============================================================================
# eco.tcl                     Timing repair on the routed database
# ==============================================================================

set eco_dir      $::env(ECO_DIR)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------
# Every library is read once, and each scene names its corner's libraries.
set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
foreach file [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $file
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Parasitics, modes and scenes
# ------------------------------------------------------------------------------
# The extraction rules have one corner, so both corners take the same
# parasitics. Against the sign-off's own extraction they read setup a few
# picoseconds worse and hold within about a picosecond.
proc extract_routed {name} {
  set spef [file join $::eco_dir $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -name $name $spef
}
extract_routed before

set_mode func
set_mode shift
define_scene func_slow  -mode func  -liberty $slow_libs -spef before
define_scene func_fast  -mode func  -liberty $fast_libs -spef before
define_scene shift_slow -mode shift -liberty $slow_libs -spef before
define_scene shift_fast -mode shift -liberty $fast_libs -spef before
set scenes {func_slow func_fast shift_slow shift_fast}

# Port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc -mode func  constraints/ame_top_func.sdc
read_sdc -mode shift constraints/ame_top_shift.sdc
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
# Worst setup and hold slack of one scene over its clock groups, in ps.
proc worst_slack {scene side} {
  with_output_to_variable text [list report_checks -scenes $scene -path_delay $side \
                                     -format slack_only -group_path_count 1]
  set worst ""
  foreach {- slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    utl::error FLW 960 "No slack found for $scene ($side)"
  }
  return $worst
}

proc figures {} {
  set result {}
  foreach scene $::scenes {
    dict set result $scene setup [worst_slack $scene max]
    dict set result $scene hold  [worst_slack $scene min]
  }
  dict set result limits slew        [sta::max_slew_violation_count]
  dict set result limits capacitance [sta::max_capacitance_violation_count]
  dict set result limits fanout      [sta::max_fanout_violation_count]
  return $result
}

proc misses {result} {
  set found {}
  foreach scene $::scenes {
    if {[dict get $result $scene setup] < $::setup_margin} { lappend found "$scene setup" }
    if {[dict get $result $scene hold] < $::hold_margin} { lappend found "$scene hold" }
  }
  dict for {limit count} [dict get $result limits] {
    if {$count > 0} { lappend found "$count $limit" }
  }
  return $found
}

proc cells {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $result
}

proc write_figures {channel title result} {
  puts $channel $title
  puts $channel [format "  %-12s %10s %10s" scene setup hold]
  foreach scene $::scenes {
    puts $channel [format "  %-12s %10.2f %10.2f" $scene [dict get $result $scene setup] [dict get $result $scene hold]]
  }
  dict for {limit count} [dict get $result limits] {
    puts $channel [format "  %-12s %10d violations" $limit $count]
  }
}

set before  [figures]
set report  [open [file join $eco_dir eco.rpt] w]
puts $report "ECO on $::env(ECO_INPUT)"
puts $report [format "Margins: setup %s ps, hold %s ps" $setup_margin $hold_margin]
write_figures $report "Before:" $before
set cells_before [cells]

# ------------------------------------------------------------------------------
# Threshold voltage recovery
# ------------------------------------------------------------------------------
# The repairs of the flow draw on SLVT wherever it is faster, also where the
# routed paths turn out to have slack, and an SLVT cell leaks about ten times
# as much as its LVT twin. On the routed wires each SLVT cell of the data
# paths goes back to LVT at the same size, from the one with the most slack
# down, and stays there if the worst path through it keeps the recovery
# margin. Every path whose delay the swap changes runs through that cell, so
# its own slack decides. The twins share their footprint and pins, so the
# wires stay, and an LVT cell is slower, so hold only gains. The recovery
# comes ahead of the repair, so that the hold repair sees the slower cells:
# after the repair it left hold buffers on paths that it then slowed.
set vt_margin $::env(ECO_VT_MARGIN)

proc slvt_count {} {
  set count 0
  foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $inst ref_name]]} { incr count }
  }
  return $count
}

set slvt_before [slvt_count]
set candidates {}
foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set db_inst [$block findInst [get_full_name $inst]]
  if {[$db_inst isDoNotTouch] || [string match ICG* [get_property $inst ref_name]]} continue
  set output [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $output] != 1 || [sta::is_clock $output]} continue
  set slack [get_property $output slack_max]
  if {$slack eq "" || $slack < $vt_margin} continue
  lappend candidates [list $slack $inst $output]
}
set recovered 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry slack inst output
  set slvt_master [get_property $inst ref_name]
  replace_cell $inst [lindex [get_lib_cells */[string map {_ASAP7_75t_SL _ASAP7_75t_L} $slvt_master]] 0]
  if {[get_property $output slack_max] < $vt_margin} {
    replace_cell $inst [lindex [get_lib_cells */$slvt_master] 0]
  } else {
    incr recovered
  }
}
puts $report [format "Threshold voltage recovery at %s ps: %d of %d SLVT cells back to LVT, %d SLVT left" \
                $vt_margin $recovered $slvt_before [slvt_count]]

set targets [misses [figures]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Fillers give way to the new and larger cells and come back once they stand.
if {[llength $targets]} {
  puts $report "Misses: [join $targets {, }]"
  remove_fillers
  global_route -start_incremental

  # The setup repair stopped up to 0.1 ps short of the slack that it aimed
  # at, so it aims 2 ps beyond the margin that the stage is judged by.
  repair_design -slew_margin 0 -cap_margin 0
  repair_timing -setup -setup_margin [expr {$setup_margin + 2}] -skip_last_gasp
  set hold_cells [get_lib_cells [lmap cell $::env(HOLD_CELLS) { string cat */ $cell }]]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin [expr {$setup_margin + 2}]
  set_dont_use $hold_cells

  # A hold cell's weak drive broke the slew limit on a few long nets, which
  # take a stronger buffer.
  repair_design -slew_margin 0 -cap_margin 0

  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc [file join $eco_dir eco_drc.rpt] -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_routed repaired
  foreach scene $scenes {
    set mode [expr {[string match func* $scene] ? "func" : "shift"}]
    set libs [expr {[string match *slow $scene] ? $slow_libs : $fast_libs}]
    define_scene $scene -mode $mode -liberty $libs -spef repaired
  }
} else {
  puts $report "No miss: no repair"
}

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------
set cells_after [cells]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name entry} $cells_after {
  if {[string match FILLER* $name]} continue
  if {![dict exists $cells_before $name]} {
    lappend added "$name [lindex $entry 0]"
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $entry 0]} {
    lappend resized "$name [lindex [dict get $cells_before $name] 0] -> [lindex $entry 0]"
  } elseif {[dict get $cells_before $name] ne $entry} {
    lappend moved $name
  }
}
dict for {name entry} $cells_before {
  if {![string match FILLER* $name] && ![dict exists $cells_after $name]} {
    lappend removed "$name [lindex $entry 0]"
  }
}

extract_routed after
foreach scene $scenes {
  set mode [expr {[string match func* $scene] ? "func" : "shift"}]
  set libs [expr {[string match *slow $scene] ? $slow_libs : $fast_libs}]
  define_scene $scene -mode $mode -liberty $libs -spef after
}
set after [figures]
write_figures $report "After:" $after
puts $report [format "Changes: %d added, %d resized, %d removed, %d moved" \
                [llength $added] [llength $resized] [llength $removed] [llength $moved]]
foreach {title entries} [list Added $added Resized $resized Removed $removed] {
  foreach entry $entries { puts $report "  $title $entry" }
}
set left [misses $after]
if {[llength $left]} {
  puts $report "ECO: misses left: [join $left {, }]"
} else {
  puts $report "ECO: every miss repaired"
}
close $report
write_db $::env(ECO_OUTPUT)
