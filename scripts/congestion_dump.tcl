# ==============================================================================
# congestion_dump.tcl         Global-route usage and capacity per gcell
# ==============================================================================
# The global router saves its gcell grid in the database, with a capacity and
# a usage for each routing layer and gcell. The capacity is the layer's whole
# track count, and the usage counts the wires of the route together with the
# tracks that the router took away beforehand: the layer adjustment, the
# power grid and the obstructions. To tell the two apart, the router is run
# a second time on the same database with every net left out, and the usage
# of that empty route is written as the blocked tracks.

read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "[file tail $::env(ODB_FILE)] holds no global route"
}
set columns [$grid getGridX]
set rows [$grid getGridY]

# ------------------------------------------------------------------------------
# Die, grid, layers and macros
# ------------------------------------------------------------------------------
set dump [open $::env(DUMP_FILE) w]
set die [$block getDieArea]
puts $dump "dbu [$block getDefUnits]"
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $dump "gcell_x $columns"
puts $dump "gcell_y $rows"

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set capacity 0
  for {set x 0} {$x < [llength $columns]} {incr x} {
    for {set y 0} {$y < [llength $rows]} {incr y} {
      set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
    }
  }
  if {$capacity > 0} {
    lappend layers $layer
    puts $dump "layer [$layer getName] [$layer getDirection] [format %.3f [$layer getLayerAdjustment]]"
  }
}
if {[llength $layers] == 0} {
  error "the saved global route has no capacity on any layer"
}

# Each macro with the box of its signal pins, from which the picture finds
# the pin face.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {$pins eq ""} {
      set pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $pins x0 y0 x1 y1
      set pins [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
                     [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
  }
  puts $dump "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
              [$box xMin] [$box yMin] [$box xMax] [$box yMax] pins $pins"
}

# ------------------------------------------------------------------------------
# Saved route, then the empty route
# ------------------------------------------------------------------------------
proc write_rows {dump grid layers kind} {
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  foreach layer $layers {
    for {set y 0} {$y < $rows} {incr y} {
      set values {}
      for {set x 0} {$x < $columns} {incr x} {
        if {$kind eq "capacity"} {
          lappend values [expr {int([$grid getCapacity $layer $x $y])}]
        } else {
          lappend values [expr {int([$grid getUsage $layer $x $y])}]
        }
      }
      puts $dump "$kind [$layer getName] $y $values"
    }
  }
}

write_rows $dump $grid $layers capacity
write_rows $dump $grid $layers usage

# A fanout limit of 0 leaves every net with a load unrouted, so the usage
# that remains is what the router blocked.
global_route -skip_large_fanout_nets 0 -allow_congestion
set grid [$block getGCellGrid]
if {[$grid getGridX] ne $columns || [$grid getGridY] ne $rows} {
  error "the empty route has another gcell grid than the saved route"
}
write_rows $dump $grid $layers blocked
puts $dump "end"
close $dump
