# ==============================================================================
# scan_stitch.tcl             Scan chains of ame_top by location
# ==============================================================================

set block [ord::get_db_block]

set clk_chains 15
set chains     16

proc plain_name {object} { return [string map {\\ {}} [$object getName]] }

# Port of the clock that reaches a net, through clock gates and buffers.
proc clock_source {net} {
  global clock_of
  set key [$net getName]
  if {[info exists clock_of($key)]} { return $clock_of($key) }
  set source ""
  if {[llength [$net getBTerms]]} {
    set source [[lindex [$net getBTerms] 0] getName]
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set source [clock_source [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set source [clock_source [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_of($key) $source
  return $source
}

# An unused spare has every input on a tie cell and every output open. A
# spare that a change has put to use is a flop like any other.
proc unused_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { return 0 }
    } else {
      if {$net eq "NULL"} { return 0 }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { return 0 }
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
set flops(clk)  {}
set flops(pclk) {}
set by_name [dict create]
set unused_spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[unused_spare $inst]} {
    incr unused_spares
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk pclk}} {
    utl::error FLW 940 "[plain_name $inst]: clock source '$clock' is neither clk nor pclk"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst $x $y]
  dict set by_name [plain_name $inst] $inst
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# A chain takes a strip of flops in x order. It runs south along the strip's
# west half and north along its east half, so that both of its ends lie at
# the north edge, where the scan ports are.
proc strip_order {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set south [lsort -integer -decreasing -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set north [lsort -integer -index 2 [lrange $entries $half end]]
  return [lmap entry [concat $south $north] { lindex $entry 0 }]
}

set sorted [lsort -integer -index 1 $flops(clk)]
set count  [llength $sorted]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last  [expr {($chain + 1) * $count / $clk_chains - 1}]
  set order($chain) [strip_order [lrange $sorted $first $last]]
}
set order($clk_chains) [strip_order $flops(pclk)]

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------
# The second stage of each two-flop synchronizer follows its first stage, so
# the first stage feeds only that flop. No chain ends on a flop named meta,
# whose output would then leave the block, and the flop that is moved to the
# end never follows one.
proc first_stage {inst} { return [string match *meta* [plain_name $inst]] }

dict for {name inst} $by_name {
  if {![regexp {^(.*)/meta\$[^/]*$} $name -> prefix]} continue
  set pattern "[string map {* \\* ? \\? \[ \\\[ \] \\\]} $prefix]/q\$*"
  set seconds [dict keys $by_name $pattern]
  if {[llength $seconds] != 1} continue
  set second [dict get $by_name [lindex $seconds 0]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lsearch -exact $order($chain) $second]
    if {$index >= 0} { set order($chain) [lreplace $order($chain) $index $index] }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lsearch -exact $order($chain) $inst]
    if {$index >= 0} { set order($chain) [linsert $order($chain) [expr {$index + 1}] $second] }
  }
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set index [expr {[llength $order($chain)] - 1}]
  while {$index > 0 && ([first_stage [lindex $order($chain) $index]] ||
                        [first_stage [lindex $order($chain) [expr {$index - 1}]]])} { incr index -1 }
  set tail [lindex $order($chain) $index]
  set order($chain) [concat [lreplace $order($chain) $index $index] [list $tail]]
  if {[first_stage $tail]} {
    utl::error FLW 941 "Chain $chain can only end on a synchronizer's first stage"
  }
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Buffers stand at the pins, so that every scan port has a cell of its own
# and the repair can build trees behind them. They are kept from the repair,
# which takes buffers on nets under case analysis out.
proc pin_location {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 500)}]
  return [list $x $y]
}

proc add_buffer {name input output location} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

# scan_en is held by case analysis in the functional constraints, so the
# stock port buffering passes over it.
set scan_en      [$block findNet scan_en]
set scan_en_tree [odb::dbNet_create $block scan_en_buffered]
foreach term [$scan_en getITerms] {
  $term disconnect
  $term connect $scan_en_tree
}
add_buffer scan_en_buffer $scan_en $scan_en_tree [pin_location [$block findBTerm scan_en]]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# SDFH has QN alone, so every flop inverts what it shifts on. The file lists
# each chain's flops in shift order with the inversion of the link that
# leaves each one; the link from scan_in to the first flop inverts nothing.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain  position  flop  inversion"
for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain < $clk_chains ? "clk" : "pclk"}]
  puts $report "chain $chain clock $clock length [llength $order($chain)] in scan_in\[$chain\] out scan_out\[$chain\]"

  set port_in  [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set link [odb::dbNet_create $block scan_in_${chain}_buffered]
  add_buffer scan_in_buffer_$chain [$port_in getNet] $link [pin_location $port_in]

  set position 0
  foreach inst $order($chain) {
    [$inst findITerm SI] connect $link
    set output [$inst findITerm QN]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_link_${chain}_$position]
      $output connect $link
    }
    puts $report "$chain $position [plain_name $inst] 1"
    incr position
  }

  # scan_out leaves the RTL tied low.
  set out_net [$port_out getNet]
  foreach term [$out_net getITerms] {
    if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$term getInst]
    }
  }
  if {[llength [$out_net getITerms]]} {
    utl::error FLW 942 "scan_out\[$chain\] has a driver besides its tie"
  }
  add_buffer scan_out_buffer_$chain $link $out_net [pin_location $port_out]
}
close $report

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} { lappend lengths [llength $order($chain)] }
puts "Scan chains: [llength $flops(clk)] clk and [llength $flops(pclk)] pclk flops, lengths $lengths, $unused_spares unused spares left off"

# The port buffers are new instances, so their supply pins join the grid here.
global_connect
