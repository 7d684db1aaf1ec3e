# ==============================================================================
# post_global_place.tcl       Steps on the first global placement
# ==============================================================================

set flow_dir [file dirname [info script]]

source $flow_dir/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Sign-off wants a buffer between every port and its logic. With setup
# repaired to a margin, timing-driven placement and the later repairs put
# logic on the port side of a few of the buffers that placement inserts
# (org_data[40] ended on an AND2). Each port net is cut back to its buffer
# here, and the buffer and the port net are kept from then on.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
set moved 0
set kept 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]] || [$inst isDoNotTouch]} { set buffer $inst }
  }
  # Unread inputs and outputs on a tie cell need no buffer. Where placement
  # took a port's buffer out, a new one goes in beside the pin.
  if {$buffer eq ""} {
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] == 0} continue
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$added]
    set inner [odb::dbNet_create $block port_buffer_${added}_net]
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      $driver disconnect
      $driver connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  # The buffer's far side: its output for an input port, its input for an
  # output port.
  if {[$bterm getIoType] eq "INPUT"} {
    set far [[$buffer findITerm Y] getNet]
  } else {
    set far [[$buffer findITerm A] getNet]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer} continue
    if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} continue
    if {[$bterm getIoType] ne "INPUT" && [$iterm isOutputSignal]} {
      utl::error FLW 942 "Port [$bterm getName] is driven by [[$iterm getInst] getName] beside its buffer"
    }
    $iterm disconnect
    $iterm connect $far
    incr moved
  }
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr kept
}
global_connect
puts "Port buffers: $kept kept, $added of them new, $moved loads moved behind them"
