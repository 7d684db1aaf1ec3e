# ==============================================================================
# m7_landings.tcl             Check of the grid's M7 shapes
# ==============================================================================

set block  [ord::get_db_block]
set m7     [[[ord::get_db] getTech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set first  [lindex $tracks 0]
set pitch  [expr {[lindex $tracks 1] - $first}]
set width  [$m7 getWidth]

# Every M7 shape of the grid must be one minimum-width column on a track that
# the reservation leaves free.
set count  0
set faults {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach shape $shapes {
        if {[$shape getTechLayer] ne $m7} continue
        incr count
        set track [expr {(([$shape xMin] + [$shape xMax]) / 2.0 - $first) / $pitch}]
        if {[$shape xMax] - [$shape xMin] != $width || $track != round($track) || int($track) % 3 == 0} {
          lappend faults [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
}
if {$count == 0} {
  utl::error FLW 921 "The power grid has no M7 landings"
}
if {[llength $faults]} {
  utl::error FLW 920 "[llength $faults] of $count M7 grid shapes break the reservation, first [lindex $faults 0]"
}
puts "M7 landings: $count, each one minimum-width column on a free track"
