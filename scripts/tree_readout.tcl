# ==============================================================================
# tree_readout.tcl            Port registers and port paths at a stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach file $::env(TREE_LIBS) {
  read_liberty $file
}
read_db $::env(TREE_ODB)

set ::clock_tree_built 1
read_sdc constraints/ame_top_func.sdc
set_propagated_clock [all_clocks]

if {$::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
} else {
  source flow/layer_rc.tcl
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Register clock arrivals
# ------------------------------------------------------------------------------
# Mean of the early and late rising arrival of clk, as the port budgets take it
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set port_registers {}
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
                    [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} continue
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
  lappend port_registers [get_full_name $cell]
}
set port_registers [lsort -unique $port_registers]
if {![llength $port_registers]} {
  utl::error FLW 980 "no port register found"
}

set out [open $::env(TREE_OUT) w]
puts $out [join {kind name value} "\t"]
set total 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DFF*"] -filter "name == CLK"] {
  set value [arrival $pin]
  if {$value eq ""} continue
  set total [expr {$total + $value}]
  incr count
  set register [get_full_name [get_cells -of_objects $pin]]
  if {$register in $port_registers} {
    puts $out [join [list port_register $register [format %.2f $value]] "\t"]
  }
}
if {$count == 0} {
  utl::error FLW 981 "clk reaches no register"
}
puts $out [join [list register_mean all [format %.2f [expr {$total / $count}]]] "\t"]

# ------------------------------------------------------------------------------
# Port paths and clock slew
# ------------------------------------------------------------------------------
proc worst_setup {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { return "" }
  set path [lindex $paths 0]
  return [list [format %.2f [expr {[$path slack] * 1e12}]] \
            "[get_full_name [[lindex [$path points] 0] pin]] -> [get_full_name [$path pin]]"]
}

foreach {kind arguments} [list \
    ref_valid_setup   [list -from [get_ports ref_valid]] \
    input_setup       [list -from [all_inputs -no_clocks]] \
    output_setup      [list -to [all_outputs]] \
    scan_out_setup    [list -to [get_ports scan_out*]] \
    worst_setup       {}] {
  set result [worst_setup {*}$arguments]
  if {$result eq ""} {
    utl::error FLW 982 "no setup path for $kind"
  }
  lassign $result slack name
  puts $out [join [list $kind $name $slack] "\t"]
}

set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DFF* || ref_name =~ fakeram* || ref_name =~ ICG*"] \
               -filter "name == CLK || name == clk"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $out [join [list clock_slew $worst_pin [format %.2f $worst_slew]] "\t"]
close $out
puts "Tree read-out: [llength $port_registers] port registers, $count registers"
