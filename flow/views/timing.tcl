# ==============================================================================
# timing.tcl                  Port timing of the routed block, one corner
# ==============================================================================
# Ports are timed as the model describes them, with input and output delays
# of 0 against the port's clock and no uncertainty or derates.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Port delays with a reference pin can't be replaced, so the SDC is read as
# before the tree, where they name the clock alone.
set ::clock_tree_built 0
source flow/views/constraints.tcl
set_clock_uncertainty 0 [all_clocks]

# ------------------------------------------------------------------------------
# Ports by interface
# ------------------------------------------------------------------------------
set interfaces {
  desc_ clk  {desc_valid desc_data[*]}                                          {desc_ready}
  ref_  clk  {ref_valid ref_data[*]}                                            {ref_ready}
  org_  clk  {org_valid org_data[*]}                                            {org_ready}
  res_  clk  {res_ready}                                                        {res_valid res_data[*]}
  apb_  pclk {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}       {apb_prdata[*] apb_pready apb_pslverr}
}
# Port paths are searched to and from registers only, which holds while no
# port reaches a macro pin without a register between them.
set macros [get_cells -filter "ref_name =~ fakeram*"]
if {![llength $macros]} { error "the block has no SRAM macro" }
set macro_inputs  [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
if {[llength [find_timing_paths -from [all_inputs] -to $macro_inputs -group_path_count 1]] ||
    [llength [find_timing_paths -from $macro_outputs -to [all_outputs] -group_path_count 1]]} {
  error "a port reaches an SRAM macro without a register between them"
}

# Worst path of the port to or from the registers, as slack in ps, or "" where
# there is none.
proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
set out [open $::env(TIMING_FILE) w]
puts $out "# corner\tslew_ps\tload_ff\tport\tinterface\tclock\tperiod_ps\tsetup_ps\thold_ps\tlate_ps\tearly_ps"
set unmatched {}
foreach {slew load} $::env(TIMING_POINTS) {
  set_input_transition $slew [all_inputs]
  set_load $load [all_outputs]

  foreach {interface clock inputs outputs} $interfaces {
    set_input_delay  0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
  }

  foreach {interface clock inputs outputs} $interfaces {
    set period     [get_property [get_clocks $clock] period]
    set data_pins  [all_registers -clock $clock -data_pins]
    set clock_pins [all_registers -clock $clock -clock_pins]
    foreach port [get_ports $inputs] {
      set name  [get_full_name $port]
      set setup [worst_slack max -from $port -to $data_pins]
      set hold  [worst_slack min -from $port -to $data_pins]
      if {$setup eq "" || $hold eq ""} { lappend unmatched $name; continue }
      puts $out [format "%s\t%g\t%g\t%s\t%s\t%s\t%g\t%.3f\t%.3f\t-\t-" $::env(CORNER) $slew $load $name \
                   $interface $clock $period [expr {$period - $setup}] [expr {-$hold}]]
    }
    foreach port [get_ports $outputs] {
      set name  [get_full_name $port]
      set late  [worst_slack max -from $clock_pins -to $port]
      set early [worst_slack min -from $clock_pins -to $port]
      if {$late eq "" || $early eq ""} { lappend unmatched $name; continue }
      puts $out [format "%s\t%g\t%g\t%s\t%s\t%s\t%g\t-\t-\t%.3f\t%.3f" $::env(CORNER) $slew $load $name \
                   $interface $clock $period [expr {$period - $late}] $early]
    }
  }
}
close $out

# Constant ports and those that only reach outputs have no register path. The
# check then finds no timed row for them, so they are listed here.
set unmatched [lsort -dictionary -unique $unmatched]
puts "Port timing: [llength $unmatched] ports of the interfaces without a register path"
puts "Without a register path: $unmatched"
