# ==============================================================================
# floorplan.tcl               Fixed outline of the layout and its measured area
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The stock floorplan step repairs timing before any step reads DONT_USE_CELLS,
# and its repair then sizes cells down to the barred fractional drives.
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Measured area
# ------------------------------------------------------------------------------
# Each flop counts at the size of the scan twin that replaces it right after
# the floorplan, so the 53% holds for the design as it starts placement.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Each layout states its die and core in its settings, on the site and row
# grid with the core's south edge on the M4 track grid. The measured area
# above is only reported.
set ::env(DIE_AREA)  $::env(FLOORPLAN_DIE_AREA)
set ::env(CORE_AREA) $::env(FLOORPLAN_CORE_AREA)

# The floorplan step takes exactly one way of sizing.
unset -nocomplain ::env(CORE_UTILIZATION)

lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, die %s um, core %s um" \
        $cell_area $macro_area [lrange $::env(DIE_AREA) 2 3] $::env(CORE_AREA)]
puts [format "Floorplan: utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ------------------------------------------------------------------------------
# Revision cells
# ------------------------------------------------------------------------------
# The floorplan step next removes cells that drive nothing and gives every tie
# load a tie cell of its own. Both would undo the revision pairs, whose
# unconnected halves must stay for a metal-only change.
set revision_cells 0
foreach inst [$block getInsts] {
  if {![string match {u_apb/u_revision/*} [string map {\\ {}} [$inst getName]]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
  }
  incr revision_cells
}
if {$revision_cells != 16} {
  utl::error FLW 913 "Expected 16 revision cells under u_apb/u_revision, found $revision_cells"
}
