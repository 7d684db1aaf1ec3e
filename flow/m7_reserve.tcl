# ==============================================================================
# m7_reserve.tcl              M7 tracks reserved for the encoder top
# ==============================================================================

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]
set die   [$block getDieArea]
set half  [expr {[$layer getWidth] / 2}]

# Every third M7 track over the whole outline belongs to the encoder top. Each
# gets an obstruction exactly one minimum-width wire wide, so the router keeps
# the rule's spacing to the wire that the top will draw there.
set tracks [[$block findTrackGrid $layer] getGridX]
set count 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
  incr count
}
puts "M7 reservation: $count of [llength $tracks] tracks"
