# ==============================================================================
# sram_readout.tcl            SRAM clocks and paths, one corner and mode
# ==============================================================================

set corner $::env(READOUT_CORNER)
set mode   $::env(SRAM_MODE)
if {$corner ni {slow fast}} {
  utl::error FLW 990 "READOUT_CORNER is $corner: give slow or fast"
}
if {$mode ni {func shift}} {
  utl::error FLW 991 "SRAM_MODE is $mode: give func or shift"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach file $::env(READOUT_LIBS) {
  read_liberty $file
}
read_db $::env(READOUT_ODB)

set ::clock_tree_built 1
read_sdc constraints/ame_top_$mode.sdc
set_propagated_clock [all_clocks]

# A stage database before routing has its wires estimated from the
# placement, as the repairs see them.
if {$::env(READOUT_SPEF) ne ""} {
  read_spef $::env(READOUT_SPEF)
} else {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc ps {seconds} { return [format %.2f [expr {$seconds * 1e12}]] }

# Early and late rising arrival of clk at a pin, empty where clk does not
# reach it
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return ""
}

# Count, mean, early and late means, least and greatest of a pin list
proc arrival_stats {pins} {
  set count 0
  set sums {0.0 0.0}
  set values {}
  foreach pin $pins {
    set pair [arrival $pin]
    if {$pair eq ""} continue
    lassign $pair early late
    lset sums 0 [expr {[lindex $sums 0] + $early}]
    lset sums 1 [expr {[lindex $sums 1] + $late}]
    lappend values [expr {($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} { return "" }
  set values [lsort -real $values]
  lassign $sums early late
  set early [expr {$early / $count}]
  set late  [expr {$late / $count}]
  return [list $count [expr {($early + $late) / 2.0}] $early $late [lindex $values 0] [lindex $values end]]
}

proc is_flop {inst} {
  set master [get_property $inst ref_name]
  return [expr {[string match SDFH* $master] || [string match DFF* $master]}]
}

# The worst path of a search, or empty
proc worst {ends} {
  set best ""
  foreach end $ends {
    if {$best eq "" || [$end slack] < [$best slack]} { set best $end }
  }
  return $best
}

proc row {args} {
  puts $::out [join $args "\t"]
}

# Hold cells on a path (named hold<N> or of a HB master) and the delay
# through them, as a list of cell, instance and delay
proc hold_cells {end} {
  set cells {}
  set previous ""
  foreach point [$end points] {
    set pin [$point pin]
    if {$previous ne "" && [string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[regexp {^hold[0-9]+$} $name] || [string match HB* [get_property $inst ref_name]]} {
        lappend cells $name $inst [expr {[$point arrival] - [$previous arrival]}]
      }
    }
    set previous $point
  }
  return $cells
}

# One setup row: the worst path's slack, its startpoint or, for the read
# paths, its endpoint, and the hold cells on it
proc setup_row {unit item count end side} {
  if {$end eq ""} {
    row setup $unit $item $count - - - - - none - -
    return
  }
  set names {}
  set delay 0.0
  foreach {name inst cell_delay} [hold_cells $end] {
    lappend names $name
    set delay [expr {$delay + $cell_delay}]
  }
  set point [expr {$side eq "end" ? [get_full_name [$end pin]] : [get_full_name [[lindex [$end points] 0] pin]]}]
  row setup $unit $item $count [ps [$end slack]] - - - - $point [ps $delay] \
    [expr {[llength $names] ? [join $names ,] : "-"}]
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
# Written under a second name and moved at the end, so that a session that
# stops early leaves no read-out behind.
set out [open $::env(SRAM_OUT).part w]
row kind macro item count value early late min max name delay cells
row session - corner - - - - - - $corner - -
row session - mode - - - - - - $mode - -
row session - period - $::env(CLK_PERIOD_PS) - - - - - - -

# ------------------------------------------------------------------------------
# Register clock arrival
# ------------------------------------------------------------------------------
set flops [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ DFF*"]
set registers [arrival_stats [get_pins -of_objects $flops -filter "name == CLK"]]
if {$registers eq ""} {
  utl::error FLW 992 "clk reaches no register clock pin"
}
lassign $registers count mean early late low high
row arrival - registers $count [format %.2f $mean] [format %.2f $early] [format %.2f $late] \
  [format %.2f $low] [format %.2f $high] - - -

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend macros [get_full_name $cell]
}
set macros [lsort $macros]
if {[llength $macros] != $::env(SRAM_MACRO_COUNT)} {
  utl::error FLW 993 "Expected $::env(SRAM_MACRO_COUNT) SRAM macros, found [llength $macros]"
}

set repair_cells {}
foreach macro $macros {
  set unit [file dirname $macro]
  set clock_pin [get_pins $macro/clk]
  set inputs [get_pins $macro/* -filter "direction == input && name != clk"]

  # Pin classes
  set classes {}
  foreach pin $inputs {
    regsub {\[.*} [get_property $pin name] {} class
    dict lappend classes $class $pin
  }
  dict for {class pins} $classes {
    row pins $unit $class [llength $pins] - - - - - - - -
  }

  # The macro's own gate drives its clk pin directly.
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set gate [get_cells -of_objects $driver]
  if {[llength $driver] != 1 || ![string match ICG* [get_property $gate ref_name]]
      || [get_property $driver name] ne "GCLK"} {
    utl::error FLW 994 "$macro/clk is not driven by a clock gate's GCLK"
  }
  set gate [get_full_name $gate]

  # Clock arrivals
  foreach {item pin name} [list clk $clock_pin $macro gate [get_pins $gate/CLK] $gate] {
    set pair [arrival $pin]
    if {$pair eq ""} {
      utl::error FLW 995 "clk does not reach [get_full_name $pin]"
    }
    lassign $pair early late
    set value [expr {($early + $late) / 2.0}]
    row arrival $unit $item 1 [format %.2f $value] [format %.2f $early] [format %.2f $late] \
      [format %.2f $value] [format %.2f $value] $name - -
  }

  # Launch registers: every flop whose clock pin starts a path to an input
  set starts {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[string first / [get_full_name $pin]] < 0} continue
    set inst [get_cells -of_objects $pin]
    if {[get_property $pin name] eq "CLK" && [is_flop $inst]} { lappend starts $pin }
  }
  set launch [arrival_stats $starts]
  if {$launch eq ""} {
    utl::error FLW 996 "No launch register reached by clk for $macro"
  }
  lassign $launch count mean early late low high
  row arrival $unit launch $count [format %.2f $mean] [format %.2f $early] [format %.2f $late] \
    [format %.2f $low] [format %.2f $high] - - -

  # Hold at every input
  # The hold cells' delay is read off the routed path, so the bare slack
  # that follows from it keeps the wire load of the cells taken out.
  if {$corner eq "fast"} {
    set ends [find_timing_paths -path_delay min -to $inputs -group_path_count 100000 -endpoint_path_count 1]
    set by_pin {}
    foreach end $ends {
      set name [get_full_name [$end pin]]
      if {![dict exists $by_pin $name] || [$end slack] < [[dict get $by_pin $name] slack]} {
        dict set by_pin $name $end
      }
    }
    foreach pin $inputs {
      set name [get_full_name $pin]
      set item [get_property $pin name]
      if {![dict exists $by_pin $name]} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set source [expr {[llength $driver] == 1 ? [get_property [get_cells -of_objects $driver] ref_name] : "undriven"}]
        row hold $unit $item - - - - - - none:$source - -
        continue
      }
      set end [dict get $by_pin $name]
      set names {}
      set delay 0.0
      foreach {cell inst cell_delay} [hold_cells $end] {
        lappend names $cell
        dict set repair_cells $cell $inst
        set delay [expr {$delay + $cell_delay}]
      }
      row hold $unit $item [llength $names] [ps [$end slack]] - - - - \
        [get_full_name [[lindex [$end points] 0] pin]] [ps $delay] [expr {[llength $names] ? [join $names ,] : "-"}]
    }
  }

  # Setup by pin class, at the gate's enable and from the read data
  if {$corner eq "slow"} {
    dict for {class pins} $classes {
      set end [worst [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1]]
      setup_row $unit $class [llength $pins] $end start
    }
    set end [worst [find_timing_paths -path_delay max -to [get_pins $gate/ENA] -group_path_count 1 -endpoint_path_count 1]]
    setup_row $unit enable 1 $end start
    set outputs [get_pins $macro/rd_out*]
    set end [worst [find_timing_paths -path_delay max -through $outputs -group_path_count 1 -endpoint_path_count 1]]
    setup_row $unit read [llength $outputs] $end end
  }
}

# ------------------------------------------------------------------------------
# Hold cells on the macros' paths
# ------------------------------------------------------------------------------
# Every path end that each cell reaches, and which of them are macro inputs.
# A cell that also reaches another end is still needed there.
dict for {name inst} $repair_cells {
  set ends [get_fanout -from [get_pins -of_objects $inst -filter "direction == output"] -endpoints_only -flat]
  set macro_ends {}
  foreach pin $ends {
    if {[string first / [get_full_name $pin]] < 0} continue
    set owner [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $owner ref_name]]} {
      lappend macro_ends [file dirname [get_full_name $owner]]:[get_property $pin name]
    }
  }
  set others [expr {[llength $ends] - [llength $macro_ends]}]
  set listed [expr {[llength $macro_ends] ? [join [lsort $macro_ends] ,] : "-"}]
  row cell - $name [llength $ends] $others - - - - [get_property $inst ref_name] - $listed
}

close $out
file rename -force $::env(SRAM_OUT).part $::env(SRAM_OUT)
puts "SRAM read-out: [llength $macros] macros, corner $corner, mode $mode, $::env(SRAM_OUT)"
