# ==============================================================================
# hold_readout.tcl            Hold paths of one mode at one corner
# ==============================================================================

set mode      $::env(HOLD_MODE)
set slack_max $::env(HOLD_SLACK_MAX)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# One corner and one mode a session, as sign-off times them.
foreach file $::env(HOLD_LIBS) {
  read_liberty $file
}
read_db $::env(HOLD_ODB)

set ::clock_tree_built 1
read_sdc constraints/ame_top_$mode.sdc
set_propagated_clock [all_clocks]

# The stage databases have no extraction: their wires are estimated from
# the placement, as the repairs see them.
if {$::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Bare paths
# ------------------------------------------------------------------------------
# For the first read of a layout: the hold cells named in a file are taken
# out again, so that the paths that they served show their bare slack.
if {[info exists ::env(HOLD_REMOVE)] && $::env(HOLD_REMOVE) ne ""} {
  set handle [open $::env(HOLD_REMOVE)]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  if {![llength $names]} {
    utl::error FLW 960 "$::env(HOLD_REMOVE) names no cell to take out"
  }
  set cells [get_cells $names]
  if {[llength $cells] != [llength $names]} {
    utl::error FLW 961 "[llength $names] cells named, [llength $cells] found"
  }
  remove_buffers {*}$names
  estimate_parasitics -placement
  puts "Bare paths: [llength $names] hold cells taken out"
}

# ------------------------------------------------------------------------------
# Hold paths
# ------------------------------------------------------------------------------
# One line a path end: its slack, the clock arrivals at both ends and the
# cells on the data path, with the hold repair's cells and their delay.
proc ps {seconds} { return [format %.2f [expr {$seconds * 1e12}]] }

set out [open $::env(HOLD_OUT) w]
puts $out [join {endpoint startpoint slack skew launch capture crpr cells hold_cells hold_delay hold_names} "\t"]
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
foreach end $ends {
  set points [$end points]
  set first [lindex $points 0]
  set launch [$first arrival]
  if {[string first / [get_full_name [$first pin]]] >= 0} {
    set clock_pin [[[$first pin] instance] find_pin CLK]
    if {$clock_pin ne "NULL" && $clock_pin ne ""} { set launch [expr {[get_property $clock_pin arrival_min_rise] * 1e-12}] }
  }
  set capture_early [$end target_clk_arrival]
  if {[string first / [get_full_name [$end pin]]] >= 0} {
    set capture_pin [[[$end pin] instance] find_pin CLK]
    if {$capture_pin ne "NULL" && $capture_pin ne ""} { set capture_early [expr {[get_property $capture_pin arrival_min_rise] * 1e-12}] }
  }
  set cells 0
  set hold_cells {}
  set hold_delay 0.0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    if {$previous ne "" && [string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
      set inst [$pin instance]
      set name [get_full_name $inst]
      incr cells
      if {[regexp {^hold[0-9]+$} $name] || [string match HB* [get_property $inst ref_name]]} {
        lappend hold_cells $name
        set hold_delay [expr {$hold_delay + [$point arrival] - [$previous arrival]}]
      }
    }
    set previous $point
  }
  puts $out [join [list [get_full_name [$end pin]] [get_full_name [$first pin]] [ps [$end slack]] \
                   [ps [expr {$capture_early - $launch}]] [ps $launch] [ps [$end target_clk_arrival]] [ps [$end crpr]] $cells \
                   [llength $hold_cells] [ps $hold_delay] [join $hold_cells ,]] "\t"]
}
close $out
puts "Hold paths: [llength $ends] ends within $slack_max ps, mode $mode"
