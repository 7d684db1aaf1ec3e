# ==============================================================================
# lef.tcl                     LEF abstract of the routed block
# ==============================================================================
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m7    [$tech findLayer M7]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc lef_rect {rect} {
  return "      RECT  [join [lmap value $rect { microns $value }] { }] ;"
}

# ------------------------------------------------------------------------------
# Pins from the abstract writer
# ------------------------------------------------------------------------------
# Only the header and pins are kept. The writer's obstructions would cover M7
# and M9 whole, the M7 reservation of the block included.
set raw $::env(LEF_FILE).raw
write_abstract_lef -bloat_occupied_layers $raw
set stream [open $raw]
set lines [split [read $stream] \n]
close $stream
file delete $raw

set head  [lsearch -exact $lines "  OBS"]
if {$head < 0} { error "the abstract has no OBS section" }
set macro [lrange $lines 0 [expr {$head - 1}]]

# ------------------------------------------------------------------------------
# Holes for the pins
# ------------------------------------------------------------------------------
# A whole-layer obstruction would cover the pins on M4 to M6, so each pin gets
# a hole of one track pitch round it, and the top's wire reaches the pin with
# the layer's spacing kept.
set holes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      dict lappend holes [$layer getName] [list \
        [expr {max([$box xMin] - $pitch, [$die xMin])}] [expr {max([$box yMin] - $pitch, [$die yMin])}] \
        [expr {min([$box xMax] + $pitch, [$die xMax])}] [expr {min([$box yMax] + $pitch, [$die yMax])}]]
    }
  }
}

# The die less the holes, as rectangles in vertical slabs; equal neighbouring
# slabs are joined.
proc free_rects {die holes} {
  set x_lo [$die xMin]
  set x_hi [$die xMax]
  set xs [list $x_lo $x_hi]
  foreach hole $holes { lappend xs [lindex $hole 0] [lindex $hole 2] }
  set xs [lsort -integer -unique $xs]

  set rects {}
  set open {}
  for {set index 0} {$index < [llength $xs] - 1} {incr index} {
    set x0 [lindex $xs $index]
    set x1 [lindex $xs $index+1]
    set cut {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $x0 && $hx1 >= $x1} { lappend cut [list $hy0 $hy1] }
    }
    set spans {}
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $cut] {
      lassign $span y0 y1
      if {$y0 > $y} { lappend spans [list $y $y0] }
      set y [expr {max($y, $y1)}]
    }
    if {$y < [$die yMax]} { lappend spans [list $y [$die yMax]] }

    set next {}
    foreach span $spans {
      set start [expr {[dict exists $open $span] ? [dict get $open $span] : $x0}]
      dict set next $span $start
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} { lappend rects [list $start [lindex $span 0] $x0 [lindex $span 1]] }
    }
    set open $next
  }
  dict for {span start} $open { lappend rects [list $start [lindex $span 0] $x_hi [lindex $span 1]] }
  return [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
}

# ------------------------------------------------------------------------------
# M7 shapes of the block
# ------------------------------------------------------------------------------
proc via_shapes {via x y layer} {
  set origin [$via getBBox]
  set found {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $layer} continue
    lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $found
}

set m7_rects {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set bbox [$via getBBox]
        set x [expr {[$shape xMin] - [$bbox xMin]}]
        set y [expr {[$shape yMin] - [$bbox yMin]}]
        lappend m7_rects {*}[via_shapes $via $x $y $m7]
      } elseif {[$shape getTechLayer] eq $m7} {
        lappend m7_rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach part $boxes {
        if {[$part getTechLayer] ne $m7} continue
        lappend m7_rects [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
      }
    }
  }
}
if {![llength $m7_rects]} { error "the block has no M7 shapes" }

# Shapes of one column that overlap or touch become one rectangle.
set columns {}
foreach rect $m7_rects {
  lassign $rect x0 y0 x1 y1
  dict lappend columns [list $x0 $x1] [list $y0 $y1]
}
set m7_rects {}
foreach column [lsort -integer -index 0 [dict keys $columns]] {
  lassign $column x0 x1
  set low  {}
  set high {}
  foreach span [lsort -integer -index 0 [dict get $columns $column]] {
    lassign $span y0 y1
    if {$high ne {} && $y0 <= $high} {
      set high [expr {max($high, $y1)}]
      continue
    }
    if {$high ne {}} { lappend m7_rects [list $x0 $low $x1 $high] }
    set low  $y0
    set high $y1
  }
  lappend m7_rects [list $x0 $low $x1 $high]
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
set out [open $::env(LEF_FILE) w]
foreach line $macro {
  if {[string match "#*" $line]} continue
  puts $out $line
}

puts $out "  OBS"
set counts {}
foreach name {M1 M2 M3 M4 M5 M6 M8} {
  set rects [free_rects $die [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]]
  puts $out "    LAYER $name ;"
  foreach rect $rects { puts $out [lef_rect $rect] }
  dict set counts $name [llength $rects]
}
puts $out "    LAYER M7 ;"
foreach rect $m7_rects { puts $out [lef_rect $rect] }
dict set counts M7 [llength $m7_rects]
puts $out "  END"
puts $out "END [$block getName]"
puts $out ""
puts $out "END LIBRARY"
close $out

puts "LEF abstract: [llength [$block getBTerms]] pins, obstructions [join [lmap {name count} $counts { list $name $count }] {, }]"
