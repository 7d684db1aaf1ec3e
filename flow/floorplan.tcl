# ==============================================================================
# floorplan.tcl               Outline of ame_top from its synthesized area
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
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio       $::env(CORE_ASPECT_RATIO)
set margin      $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# Die height h with die width h/ratio and a core that is the die less the margin:
# (h/ratio - 2m)(h - 2m) = core area.
set a [expr {1.0 / $ratio}]
set b [expr {-2.0 * $margin * (1.0 + 1.0 / $ratio)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_width  [expr {$die_height / $ratio}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The core starts and ends on the site and row grid. Its south edge also lies
# on the M4 track grid, so that a macro flush with it has its M4 pins on tracks.
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set rows [expr {int(ceil($margin / $row_height))}]
while {[expr {round($rows * $row_height * $dbu)}] % $m4_pitch != 0} { incr rows }
set margin_x [expr {round($margin / $site_width) * $site_width}]
set margin_y [expr {$rows * $row_height}]
set core_width  [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]

# The outline goes on as DIE_AREA and CORE_AREA, so that the die rather than
# the core keeps the aspect ratio; CORE_UTILIZATION must then be cleared, as
# the floorplan step takes exactly one way of sizing.
set die_x [expr {$core_width + 2 * $margin_x}]
set die_y [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_x $die_y]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
        $cell_area $macro_area $core_width $core_height $die_x $die_y]
puts [format "Floorplan: utilization %.2f%%, die aspect %.4f" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$die_x / $die_y}]]
