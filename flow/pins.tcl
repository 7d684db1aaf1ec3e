# ==============================================================================
# pins.tcl                    Port placement of ame_top by interface
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Ports of an interface, bus bits in index order.
proc interface_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] { lappend names [get_name $port] }
  }
  return [lsort -dictionary -unique $names]
}

# Spreads ports evenly over low..high (um) along an edge, on the given layers
# in turn, each pin on a free track of its layer.
proc place_edge_pins {ports edge layers low high} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  set count [llength $ports]
  if {$count == 0} return
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid  [$block findTrackGrid [$tech findLayer $layer]]
    set along [expr {$low + ($index + 0.5) * $step}]
    if {$edge in {west east}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set want  [expr {round($along * [$block getDbUnitsPerMicron])}]
    set track [lindex $tracks [nearest_track $tracks $want]]
    set along [microns $track]
    switch $edge {
      west  { set location [list [microns [$die xMin]] $along] }
      east  { set location [list [microns [$die xMax]] $along] }
      north { set location [list $along [microns [$die yMax]]] }
      south { set location [list $along [microns [$die yMin]]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

proc nearest_track {tracks want} {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $want} { set low $middle } else { set high $middle }
  }
  if {abs([lindex $tracks $high] - $want) < abs([lindex $tracks $low] - $want)} { return $high }
  return $low
}

# ------------------------------------------------------------------------------
# Logic band
# ------------------------------------------------------------------------------
# Fill, descriptor and result ports sit at the height of the logic band, which
# starts 4 um above the tallest macro, clear of its halo.
set macro_height 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { set macro_height [expr {max($macro_height, [$master getHeight])}] }
}
set band_low  [expr {[microns [$core yMin]] + [microns $macro_height] + 4.0}]
set band_high [expr {[microns [$core yMax]] - 2.0}]

# ------------------------------------------------------------------------------
# West and east edges
# ------------------------------------------------------------------------------
set west_ports [concat [interface_ports {desc_*}] [interface_ports {ref_*}] [interface_ports {org_*}]]
place_edge_pins [lreverse $west_ports] west {M4 M6} $band_low $band_high

set east_ports [interface_ports {res_*}]
place_edge_pins [lreverse $east_ports] east {M4 M6} $band_low $band_high

# ------------------------------------------------------------------------------
# North edge
# ------------------------------------------------------------------------------
# The outer tenth of the edge at each end stays free for the corners' routing.
set north_ports {}
foreach group {{scan_in*} {scan_en test_mode} {clk rst_n} {pclk presetn} {apb_*} {scan_out*}} {
  lappend north_ports {*}[interface_ports $group]
}
set north_low  [expr {[microns [$core xMin]] + 0.1 * [microns [$core dx]]}]
set north_high [expr {[microns [$core xMax]] - 0.1 * [microns [$core dx]]}]
place_edge_pins $north_ports north {M5} $north_low $north_high

# ------------------------------------------------------------------------------
# Completeness
# ------------------------------------------------------------------------------
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] in {NONE UNPLACED}} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 901 "Ports without a place: [lrange $unplaced 0 9]"
}
puts "Pins: [llength $west_ports] west, [llength $east_ports] east, [llength $north_ports] north"
