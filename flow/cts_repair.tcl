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

# Each SRAM's gate takes its clock from the net ahead of the nearest register
# leaf, so the SRAM is clocked at about the registers' latency, the gate
# standing where a leaf buffer would. A late SRAM clock costs hold at the
# SRAM's inputs, which need 50 ps, and an early one costs setup on the reads.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_gates {
  lassign $entry name gate_name root
  set inst [$block findInst $name]
  set gate [$block findInst $gate_name]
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
  [$gate findITerm CLK] connect $parent

  # The pins face a channel, so the gate stands a few microns out in it.
  set core   [$block getCoreArea]
  set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  set x [expr {$pin_x < $centre ? $pin_x - 3 * $dbu : $pin_x + $dbu}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  $gate setLocation $x [expr {max($pin_y, [$core yMin])}]
  $gate setPlacementStatus PLACED
  puts [format "SRAM clock: %s behind %s, beside %s %.1f um away" $name $gate_name \
          [$leaf_driver getName] [expr {$best_distance / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Constraints with the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints read again once the tree stands.
set ::clock_tree_built 1
source $::env(MODE_SDC_FILE)
set_propagated_clock [all_clocks]

# Hold at the SRAM inputs (50 ps in their Liberty) came out up to 21 ps
# worse after extraction than on the estimates that the repair works from,
# 9 ps at the 95th percentile on the branches of the SRAM clock schedule,
# so the repair keeps 3 ps more there than on the register paths, and the
# ECO stage takes the rest. The stage constraints carry this on to the
# repair after global routing; sign-off reads the committed ones.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
set_clock_uncertainty -hold 11 $sram_clock_pins

# Hold from the data inputs came out up to 15 ps worse at sign-off, which
# times each corner alone against its own mean clock arrival, than in these
# repairs with both corners loaded. The repairs see the inputs 15 ps early.
set_input_delay {*}[at_mean_arrival clk] -min -15 \
  [get_ports {desc_valid desc_data[*] ref_valid ref_data[*] org_valid org_data[*] res_ready}]
set_input_delay {*}[at_mean_arrival pclk] -min -15 \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Register clock arrivals
# ------------------------------------------------------------------------------
# Flop clock pins behind a net, through buffers and clock gates
proc tree_flop_pins {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst   [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ASYNC)} $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master] && [[$term getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $pins
}

# Mean arrival of a clock edge at the pins, midway between early and late,
# in the given scene or the first.
proc mean_clock_arrival_ps {pins {scene ""}} {
  if {$scene eq ""} { set scene [lindex [lmap scene [sta::scenes] { $scene name }] 0] }
  set total 0.0
  set count 0
  foreach name $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $name]]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 954 "no clock arrival found at [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

set core_root ""
foreach inst [$block getInsts] {
  if {[string match *u_cg_core*u_icg [$inst getName]]} { set core_root [[$inst findITerm GCLK] getNet] }
}
set core_pins {}
set core_index 0
foreach name [tree_flop_pins $core_root] {
  if {[incr core_index] % 16 == 0} { lappend core_pins $name }
}
set free_root [$block findInst free_clock_root]
set free_pins [tree_flop_pins [$block findNet free_clock]]

set core_mean [mean_clock_arrival_ps $core_pins]

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------
# The net one buffer or two inverters nearer the root, or "" at the root
proc tree_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} { return [[$inst findITerm A] getNet] }
  if {![regexp {^(INV|CKINV)} $master]} { return "" }
  set above [[[$inst findITerm A] getNet] getFirstOutput]
  if {$above eq "NULL" || ![regexp {^(INV|CKINV)} [[[$above getInst] getMaster] getName]]} { return "" }
  return [[[$above getInst] findITerm A] getNet]
}

# ------------------------------------------------------------------------------
# Late gated branches
# ------------------------------------------------------------------------------
# On the compact outline the tree builder hung the gates of the registers in
# the channels two leaves down the tree, behind subtrees of their own, and
# those registers came out 60 to 80 ps after the register mean, 62 port
# registers among them. The ungated registers there hang on leaves at the
# end of chains of single BUFx2. Where the layout's settings give a window,
# each register gate and each leaf buffer moves up the tree like the SRAM
# gates while the mean of its registers is later than the window, and stops
# before it would be as much early.
proc in_tree_of {net root} {
  while {$net ne ""} {
    if {$net eq $root} { return 1 }
    set net [tree_parent $net]
  }
  return 0
}

if {[info exists ::env(CTS_GATE_WINDOW_PS)]} {
  set gate_window $::env(CTS_GATE_WINDOW_PS)
  set sram_gate_names [lmap entry $::sram_gates { lindex $entry 1 }]
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[$inst getName] in $sram_gate_names} continue
      set gate_clock [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } elseif {[string match BUF* $master] && [string match clkbuf_leaf_* [$inst getName]]} {
      set gate_clock [$inst findITerm A]
      set output [$inst findITerm Y]
    } else {
      continue
    }
    set start [$gate_clock getNet]
    if {$start eq "NULL" || $start eq $core_root || ![in_tree_of $start $core_root]} continue
    set pins [lrange [tree_flop_pins [$output getNet]] 0 7]
    if {![llength $pins]} continue
    set late [expr {[mean_clock_arrival_ps $pins] - $core_mean}]
    set steps 0
    while {$late > $gate_window} {
      set current [$gate_clock getNet]
      set parent [tree_parent $current]
      if {$parent eq "" || $parent eq $core_root} break
      $gate_clock disconnect
      $gate_clock connect $parent
      estimate_parasitics -placement
      set earlier [expr {[mean_clock_arrival_ps $pins] - $core_mean}]
      if {$earlier < -$gate_window} {
        $gate_clock disconnect
        $gate_clock connect $current
        estimate_parasitics -placement
        break
      }
      set late $earlier
      incr steps
    }
    if {$steps} {
      incr moved
      puts [format "Late branch: %s %.1f ps from the register mean, %d steps up from %s to %s" \
              [$inst getName] $late $steps [$start getName] [[$gate_clock getNet] getName]]
    }
  }
  puts "Late branches: $moved gates and leaves moved up the tree, window $gate_window ps"
}

# ------------------------------------------------------------------------------
# SRAM clock trunk
# ------------------------------------------------------------------------------
# The macros ask 50 ps of hold at every input at every corner, and a macro
# clocked with the registers that launch into it needed two to five hold
# cells an input. Each macro clock is therefore brought earlier than the
# mean of its launch registers, by as much as a branch from the core gate's
# output gives: branches climbing from each macro's nearest leaf reached
# their amounts (SRAM_EARLY_PS, set in the specification) nowhere below it.
# One trunk of its own serves every macro gate: a tap beside the core gate,
# a wire down to the macro row's top edge, repeaters along that edge and
# one drop buffer above each macro's channel. Separate branches from the
# core gate cost 0.35 mW of clock power at full load, more than the hold
# cells that they saved. The gates are sized for the macros' 25 fF clock
# pins and stay beside them.
proc scene_named {pattern} {
  foreach scene [sta::scenes] {
    if {[string match $pattern [$scene name]]} { return [$scene name] }
  }
  utl::error FLW 955 "no scene matches $pattern"
}
set fast_scene [scene_named *fast*]
set slow_scene [scene_named *slow*]

proc launch_clock_pins {macro} {
  set inputs [lsearch -all -inline -not -glob \
                [lmap pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] { get_full_name $pin }] */clk]
  set pins {}
  foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[string match */CLK $name]} { lappend pins $name }
  }
  return [lsort -unique $pins]
}

proc pin_slew_ps {name} {
  return [expr {[get_property [get_pins $name] slew_max] * 1.0}]
}

# A clock buffer at a place, fed from a net. A net never takes a cell's
# name, because a netlist reader refuses a wire and a cell of one name.
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

if {![info exists ::env(SRAM_EARLY_PS)]} {
  utl::error FLW 956 "SRAM_EARLY_PS gives no early amount for the SRAM clocks"
}
set early [dict create {*}[string map {= " "} $::env(SRAM_EARLY_PS)]]
set trunk_spacing [expr {$::env(SRAM_TRUNK_SPACING) * $dbu}]
set trunk_master [[ord::get_db] findMaster $::env(SRAM_TRUNK_CELL)]
set drop_master  [[ord::get_db] findMaster $::env(SRAM_DROP_CELL)]
set gate_master  [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]

# Gates by their place along the row
set row_top 0
set gates {}
foreach entry $::sram_gates {
  lassign $entry name gate_name root
  set plain_name [string map {\\/ /} $name]
  if {![dict exists $early $plain_name]} {
    utl::error FLW 957 "SRAM_EARLY_PS has no amount for $plain_name"
  }
  set gate [$block findInst $gate_name]
  replace_cell [get_cells $gate_name] [get_lib_cells */[$gate_master getName]]
  [$gate findITerm CLK] disconnect
  set row_top [expr {max($row_top, [[[$block findInst $name] getBBox] yMax])}]
  lappend gates [list [lindex [$gate getLocation] 0] $entry]
}
set trunk_y [expr {$row_top + 2 * $dbu}]

# Tap and the wire down to the row
set core_driver [[$core_root getFirstOutput] getInst]
lassign [$core_driver getLocation] core_x core_y
set tap_x [expr {$core_x + [[$core_driver getMaster] getWidth]}]
set tap_net   [clock_buffer sram_clock_tap $trunk_master $core_root $tap_x $core_y]
set trunk_net [clock_buffer sram_clock_trunk_0 $trunk_master $tap_net $tap_x $trunk_y]
set trunk_count 1

# Along the row each way from the wire, a repeater wherever the next drop
# lies more than the spacing beyond the last one.
set east {}
set west {}
foreach item $gates {
  if {[lindex $item 0] >= $tap_x} { lappend east $item } else { lappend west $item }
}
set drop_count 0
foreach {sign side_gates} [list 1 [lsort -integer -index 0 $east] -1 [lsort -integer -decreasing -index 0 $west]] {
  set net $trunk_net
  set x $tap_x
  foreach item $side_gates {
    lassign $item gate_x entry
    lassign $entry name gate_name root
    while {abs($gate_x - $x) > $trunk_spacing} {
      set x [expr {$x + $sign * $trunk_spacing}]
      set net [clock_buffer sram_clock_trunk_$trunk_count $trunk_master $net $x $trunk_y]
      incr trunk_count
    }
    set drop [clock_buffer sram_clock_drop_$drop_count $drop_master $net $gate_x $trunk_y]
    incr drop_count
    [[$block findInst $gate_name] findITerm CLK] connect $drop
  }
}
estimate_parasitics -placement

foreach entry $::sram_gates {
  lassign $entry name gate_name root
  set plain_name [string map {\\/ /} $name]
  set sram_pin "$name/clk"
  set launch_pins [launch_clock_pins $name]
  if {![llength $launch_pins]} {
    utl::error FLW 958 "no register launches into $name"
  }
  set core_time [mean_clock_arrival_ps [list "[$core_driver getName]/GCLK"] $fast_scene]
  set macro  [mean_clock_arrival_ps [list $sram_pin] $fast_scene]
  set launch [mean_clock_arrival_ps $launch_pins $fast_scene]
  set wanted [expr {[dict get $early $plain_name] + 0.05 * (($macro - $core_time) + ($launch - $core_time))}]
  set slow_amount [expr {[mean_clock_arrival_ps $launch_pins $slow_scene] - [mean_clock_arrival_ps [list $sram_pin] $slow_scene]}]
  puts [format "SRAM clock: %s %.1f ps before its %d launch registers at FF (%.1f ps wanted), %.1f ps at SS, slew %.1f ps" \
          $plain_name [expr {$launch - $macro}] [llength $launch_pins] $wanted $slow_amount [pin_slew_ps $sram_pin]]
}
puts [format "SRAM clock trunk: tap, %d trunk buffers and %d drops at y %.1f um" $trunk_count $drop_count [expr {$trunk_y / double($dbu)}]]

# ------------------------------------------------------------------------------
# Always-on latency
# ------------------------------------------------------------------------------
# The always-on tree hangs from free_clock_root and is far shallower than the
# core's tree behind u_cg_core. A chain of buffers ahead of the root brings
# the always-on flops to the core flops' mean latency, since both groups
# hold port registers and exchange ordinary register paths. It runs after
# the SRAM branches, whose tap on the core gate's output delays every core
# flop.
set chain_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set clock_net    [[$block findBTerm clk] getNet]
lassign [$free_root getLocation] root_x root_y
set chain {}
for {set round 0} {$round < 4} {incr round} {
  set core_mean [mean_clock_arrival_ps $core_pins]
  set free_mean [mean_clock_arrival_ps $free_pins]
  set gap [expr {$core_mean - $free_mean}]
  puts [format "Always-on latency: core %.1f ps over %d flops, always-on %.1f ps over %d, gap %.1f ps, chain %d" \
          $core_mean [llength $core_pins] $free_mean [llength $free_pins] $gap [llength $chain]]
  if {abs($gap) < 8} break
  if {$gap > 0} {
    set step [expr {max(1, int($gap / 20.0))}]
    for {set i 0} {$i < $step} {incr i} {
      set buffer [odb::dbInst_create $block $chain_master free_clock_delay_[llength $chain]]
      set net    [odb::dbNet_create $block free_clock_delay_[llength $chain]_net]
      $net setSigType CLOCK
      set input [$free_root findITerm A]
      set upstream [$input getNet]
      $input disconnect
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      $input connect $net
      $buffer setLocation [expr {$root_x + (3 + 2 * [llength $chain]) * $dbu / 4}] $root_y
      $buffer setPlacementStatus PLACED
      lappend chain $buffer
    }
  } elseif {[llength $chain]} {
    # one buffer too many: take the last one out again
    set buffer [lindex $chain end]
    set input  [$free_root findITerm A]
    set net    [$input getNet]
    set upstream [[$buffer findITerm A] getNet]
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set chain [lrange $chain 0 end-1]
  } else {
    break
  }
  estimate_parasitics -placement
}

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
# Scan order
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_order.tcl]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The scan controls are freed for this repair, so that the scan chains get
# their hold repair too. Shift mode times the links between flops at these
# same clock edges. The scan inputs take the shift budget's early delay for
# the hold into the first flop of each chain, seen 15 ps early like the data
# inputs above: with the first flop of a chain in the always-on group, the
# routed layout came out 8 ps under the ECO stage's hold margin there. With
# their case analysis back in place, that delay times nothing in functional
# mode.
set clk_scan_in {}
for {set chain 0} {$chain < 15} {incr chain} { lappend clk_scan_in "scan_in\[$chain\]" }
set_input_delay {*}[at_mean_arrival clk]  -min -15 [get_ports $clk_scan_in]
set_input_delay {*}[at_mean_arrival pclk] -min -15 [get_ports {scan_in[15]}]

unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_timing_helper -setup

# Hold by path class. The scan links lost 2.8 ps of hold from the tree to
# sign-off at the 95th percentile, where the register paths lost 6 ps, so
# they are left out of the first pass and repaired to their own margin in
# the second. Both passes may use the layout's hold cells.
set hold_cells [get_lib_cells [lmap cell $::env(HOLD_CELLS) { string cat */ $cell }]]
unset_dont_use $hold_cells

set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
set_false_path -hold -to $scan_inputs
repair_timing_helper -hold
unset_path_exceptions -hold -to $scan_inputs

set register_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_SCAN_MARGIN)
repair_timing_helper -hold
set ::env(HOLD_SLACK_MARGIN) $register_margin
set_dont_use $hold_cells

set_case_analysis 0 [get_ports {scan_en scan_in[*]}]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Stock port buffering draws the buffers from the SLVT library, and they are
# kept from the first global placement on, so no repair resizes them. Each
# goes back to LVT where its port path keeps 5 ps more than the repair's
# margin. The ECO stage recovers the other SLVT cells on the routed wires.
set port_margin [expr {$::env(SETUP_SLACK_MARGIN) + 5}]
set swapped 0
set kept_slvt 0
foreach inst [get_cells -filter "ref_name =~ BUF*_ASAP7_75t_SL"] {
  set db_inst [$block findInst [get_full_name $inst]]
  if {![$db_inst isDoNotTouch]} continue
  set slvt_master [get_property $inst ref_name]
  set lvt_master  [string map {_ASAP7_75t_SL _ASAP7_75t_L} $slvt_master]
  $db_inst setDoNotTouch 0
  replace_cell $inst [lindex [get_lib_cells */$lvt_master] 0]
  set slack [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]
  if {$slack < $port_margin} {
    replace_cell $inst [lindex [get_lib_cells */$slvt_master] 0]
    incr kept_slvt
  } else {
    incr swapped
  }
  $db_inst setDoNotTouch 1
}
puts "Port buffers: $swapped back to LVT, $kept_slvt kept in SLVT for their port paths"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
