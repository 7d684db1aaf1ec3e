# ==============================================================================
# scan_order.tcl              Scan chains in order of clock arrival
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Chains of the placement
# ------------------------------------------------------------------------------
# The chains of the global placement give each chain its clock and length.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file

set chain_count 0
foreach line $chain_lines {
  if {[string match "#*" $line]} continue
  if {[lindex $line 0] eq "chain"} {
    lassign $line - chain - clock($chain)
    set members($chain) {}
    incr chain_count
    continue
  }
  lassign $line chain position flop
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "scan flop $flop of chain $chain is not in the design"
  }
  lappend members($chain) $inst
}

proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }
proc first_stage {inst} { return [string match *meta* [plain_name $inst]] }

# ------------------------------------------------------------------------------
# Clock arrival and leaf
# ------------------------------------------------------------------------------
# The early arrival at the fast corner, which hold is checked against, and
# the clock net that drives the flop.
proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

# ------------------------------------------------------------------------------
# Chains by leaf
# ------------------------------------------------------------------------------
# Every link between two leaves risks a capture later than its launch, and
# the placement's strips cut most leaves into several chains. The clk flops
# are dealt out again, leaf by leaf in the order of the leaves' centres from
# west to east, and cut into chains of the same lengths as before, so that
# only the leaves at a cut are shared by two chains.
set clk_chains {}
set clk_flops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$clock($chain) ne "clk"} continue
  lappend clk_chains $chain
  lappend clk_flops {*}$members($chain)
}
set by_leaf [dict create]
foreach inst $clk_flops {
  dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
}
proc compare_x {a b} { return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}] }
set placed_leaves {}
dict for {leaf flops} $by_leaf {
  set total 0
  foreach inst $flops { incr total [lindex [$inst getLocation] 0] }
  lappend placed_leaves [list [expr {$total / [llength $flops]}] [lsort -command compare_x $flops]]
}
set dealt {}
foreach entry [lsort -integer -index 0 $placed_leaves] {
  lappend dealt {*}[lindex $entry 1]
}
set count [llength $dealt]
set index 0
foreach chain $clk_chains {
  set first [expr {$index * $count / [llength $clk_chains]}]
  set last  [expr {($index + 1) * $count / [llength $clk_chains] - 1}]
  set members($chain) [lrange $dealt $first $last]
  incr index
}

# A synchronizer's second stage joins the chain of its first stage.
foreach chain $clk_chains {
  foreach inst $members($chain) {
    if {![regexp {^(.*)/meta\$[^/]*$} [plain_name $inst] -> prefix]} continue
    foreach other_chain $clk_chains {
      if {$other_chain == $chain} continue
      foreach other $members($other_chain) {
        if {![string match "$prefix/q\$*" [plain_name $other]]} continue
        set at [lsearch -exact $members($other_chain) $other]
        set members($other_chain) [lreplace $members($other_chain) $at $at]
        lappend members($chain) $other
      }
    }
  }
}

# The flop nearest a port, other than the synchronizer stages
proc nearest_flop {flops port skipped} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 0
  foreach inst $flops {
    if {[first_stage $inst] || $inst in $skipped} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  return $nearest
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# Hold on a scan link is short where the capturing flop is clocked after the
# launching one. Within one leaf the flops share all but the last wire of
# the tree, so they follow each other latest first with almost no skew or
# derate between them. The leaves follow each other latest first as well,
# so that a link between leaves captures before it launches wherever the
# leaves' arrivals allow.
set links_between_leaves 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set leaves [dict create]
  foreach inst $members($chain) {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst [clock_arrival $inst]]
  }
  set ranked {}
  dict for {leaf flops} $leaves {
    set flops [lsort -real -decreasing -index 1 $flops]
    set total 0.0
    foreach entry $flops { set total [expr {$total + [lindex $entry 1]}] }
    lappend ranked [list [expr {$total / [llength $flops]}] [lmap entry $flops { lindex $entry 0 }]]
  }
  set sequence {}
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lappend sequence {*}[lindex $entry 1]
  }

  # Second stages of synchronizers follow their first stage.
  set seconds [dict create]
  foreach inst $sequence {
    if {![regexp {^(.*)/meta\$[^/]*$} [plain_name $inst] -> prefix]} continue
    foreach other $sequence {
      if {[string match "$prefix/q\$*" [plain_name $other]]} { dict set seconds $inst $other }
    }
  }
  dict for {first second} $seconds {
    set index [lsearch -exact $sequence $second]
    set sequence [lreplace $sequence $index $index]
    set sequence [linsert $sequence [expr {[lsearch -exact $sequence $first] + 1}] $second]
  }

  # Ends beside the scan ports, which stand on the north edge, so that the
  # chain's wires from scan_in and to scan_out stay short. scan_out is
  # timed in functional mode.
  set head [nearest_flop $sequence "scan_in\[$chain\]" [dict values $seconds]]
  set index [lsearch -exact $sequence $head]
  set sequence [concat [list $head] [lreplace $sequence $index $index]]
  set tail [nearest_flop [lrange $sequence 1 end] "scan_out\[$chain\]" [dict values $seconds]]
  set index [lsearch -exact $sequence $tail]
  set sequence [concat [lreplace $sequence $index $index] [list $tail]]
  set order($chain) $sequence

  set previous ""
  foreach inst $sequence {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr links_between_leaves }
    set previous $leaf
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# Cells that the placement's repair put on a link drive nothing once the
# links change, and go.
set link_cells {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach inst $order($chain) {
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] &&
           ![string match scan_in_buffer_* [[$driver getInst] getName]]} {
      lappend link_cells [$driver getInst]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
}

set report [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
puts $report "# chain  position  flop  inversion"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $report "chain $chain clock $clock($chain) length [llength $order($chain)] in scan_in\[$chain\] out scan_out\[$chain\]"
  set link [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set position 0
  foreach inst $order($chain) {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    set link [[$inst findITerm QN] getNet]
    puts $report "$chain $position [plain_name $inst] 1"
    incr position
  }
  # The scan port buffers are kept from the repairs.
  set out_buffer [$block findInst scan_out_buffer_$chain]
  $out_buffer setDoNotTouch 0
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $link
  $out_buffer setDoNotTouch 1
}
close $report

set removed 0
foreach inst [lreverse $link_cells] {
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

estimate_parasitics -placement
puts "Scan order: $chain_count chains by clock arrival, $links_between_leaves links between leaves, $removed link buffers removed"
