# ==============================================================================
# sram_clocks.tcl             SRAM clock arrival against the register mean
# ==============================================================================

foreach file $::env(READOUT_LIBS) { read_liberty $file }
read_db $::env(READOUT_ODB)
read_spef $::env(READOUT_SPEF)

set ::clock_tree_built 1
read_sdc constraints/ame_top_func.sdc
set_propagated_clock [all_clocks]

# Mean of the early and late rising arrival of clk at a pin
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set total 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
  set value [arrival $pin]
  if {$value eq ""} continue
  set total [expr {$total + $value}]
  incr count
}
if {$count == 0} { error "no register clock pin is reached by clk" }
set mean [expr {$total / $count}]
puts [format "SRAM clocks %s: register mean %.1f ps over %d clk registers" $::env(READOUT_CORNER) $mean $count]

set macros [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
if {[llength $macros] != $::env(SRAM_MACRO_COUNT)} {
  error "expected $::env(SRAM_MACRO_COUNT) SRAM clock pins, found [llength $macros]"
}
foreach pin $macros {
  set value [arrival $pin]
  if {$value eq ""} { error "clk does not reach [get_full_name $pin]" }
  puts [format "SRAM clocks %s: %-26s %6.1f ps, %+6.1f ps from the mean" $::env(READOUT_CORNER) \
          [get_full_name $pin] $value [expr {$value - $mean}]]
}
