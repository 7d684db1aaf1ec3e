# ==============================================================================
# cts_repair.tcl              SRAM clocks and timing repair after the tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------------------
# Leaf nets of a clock: nets behind buffers and an even count of inverters
# that reach register clock pins. Gated branches are left out.
proc register_leaves {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set registers 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "CLK"} {
        incr registers
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
    if {$registers && !$inverted} { lappend leaves $net }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# ahead of the nearest register leaf, so the SRAM is clocked at about the
# registers' latency without loading the leaf with a long wire. The buffer is
# the tree's strongest, because the SRAM pin has 25 fF and a late SRAM clock
# costs hold at the SRAM's inputs, which need 50 ps.
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach entry $::sram_clocks {
  lassign $entry name root
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  set box  [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net [register_leaves [$block findNet $root]] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "No register leaf of $root for $name"
  }

  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  set driver [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net    [odb::dbNet_create $block sram_clock_$index]
  [$driver findITerm A] connect $parent
  [$driver findITerm Y] connect $net
  $pin connect $net

  # The pins face a channel, so the buffer stands a few microns out in it.
  set core   [$block getCoreArea]
  set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  set x [expr {$pin_x < $centre ? $pin_x - 3 * $dbu : $pin_x + $dbu}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  $driver setLocation $x [expr {max($pin_y, [$core yMin])}]
  $driver setPlacementStatus PLACED
  puts [format "SRAM clock: %s behind %s, beside %s %.1f um away" $name [$driver getName] \
          [$leaf_driver getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints read again once the tree stands.
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

# Hold at the SRAM inputs (50 ps in their Liberty) came out up to 20 ps
# worse after extraction than on the estimates that the repair works from,
# so the repair keeps 20 ps more there. The stage constraints carry this on
# to the repair after global routing; sign-off reads the committed ones.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*"] -filter "name == clk"]
set_clock_uncertainty -hold 28 $sram_clock_pins

# Hold from the data inputs came out up to 15 ps worse at sign-off, which
# times each corner alone against its own mean clock arrival, than in these
# repairs with both corners loaded. The repairs see the inputs 15 ps early.
set_input_delay {*}[at_mean_arrival clk] -min -15 \
  [get_ports {desc_valid desc_data[*] ref_valid ref_data[*] org_valid org_data[*] res_ready}]
set_input_delay {*}[at_mean_arrival pclk] -min -15 \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Weak tree buffers
# ------------------------------------------------------------------------------
# The tree builder drove the few registers at the bottom of a macro channel
# through a BUFx2 on a long wire, 167 ps of slew where the rest of the tree
# stays under 75 ps, and put a port register there 68 ps past the mean clock
# arrival of the port registers. Each tree buffer over the limit takes the
# next drive up until its slew is under the limit.
set tree_slew_limit 80
set tree_drives {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
foreach inst [get_cells -filter "ref_name =~ BUF*"] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  if {![sta::is_clock $output]} continue
  set slew [get_property $output slew_max]
  while {$slew > $tree_slew_limit} {
    regexp {^(BUFx[0-9]+f?)_(.*)$} [get_property $inst ref_name] -> drive suffix
    set next [lindex $tree_drives [expr {[lsearch -exact $tree_drives $drive] + 1}]]
    if {$next eq ""} break
    replace_cell $inst [lindex [get_lib_cells */${next}_$suffix] 0]
    puts [format "Tree buffer %s: %s to %s, slew %.1f ps" [get_full_name $inst] $drive $next $slew]
    set slew [get_property $output slew_max]
  }
}

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The scan controls are freed for this repair, so that the scan chains get
# their hold repair too. Shift mode times the links between flops at these
# same clock edges. The scan inputs take the shift budget's early delay for
# the hold into the first flop of each chain; with their case analysis back
# in place, that delay times nothing in functional mode.
set clk_scan_in {}
for {set chain 0} {$chain < 15} {incr chain} { lappend clk_scan_in "scan_in\[$chain\]" }
set_input_delay {*}[at_mean_arrival clk]  -min 0 [get_ports $clk_scan_in]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[15]}]

unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_timing_helper
set_case_analysis 0 [get_ports {scan_en scan_in[*]}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
