# ==============================================================================
# spare_cells.tcl             Spare clusters and revision pairs, placed fixed
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set site_height [$site getHeight]

# The flow sources this file inside a procedure, so the procedures below
# share these as globals.
set ::spare_block $block
set ::spare_dbu   $dbu
set ::spare_site  [list $site_width $site_height]

proc microns {value} { return [expr {double($value) / $::spare_dbu}] }
proc dbu {value} { return [expr {round($value * $::spare_dbu)}] }

# ------------------------------------------------------------------------------
# Free regions
# ------------------------------------------------------------------------------
# The logic band spans the core above the macro row. Below it, rows stand in
# the channels, the end slots and over the original's shorter macro. Each
# region is x_low x_high y_low y_high in microns.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[microns [$box xMin]] - $halo_x}] [expr {[microns [$box xMax]] + $halo_x}] \
                       [expr {[microns [$box yMax]] + $halo_y}]]
}
set macros [lsort -real -index 0 $macros]

set core_x_low  [microns [$core xMin]]
set core_x_high [microns [$core xMax]]
set core_y_low  [microns [$core yMin]]
set core_y_high [microns [$core yMax]]

set band_low $core_y_low
foreach macro $macros { set band_low [expr {max($band_low, [lindex $macro 2])}] }

set below {}
set x $core_x_low
foreach macro $macros {
  lassign $macro x_low x_high top
  if {$x_low > $x + 0.5} { lappend below [list $x $x_low $core_y_low $band_low] }
  if {$top < $band_low - 0.5} { lappend below [list $x_low $x_high $top $band_low] }
  set x $x_high
}
if {$core_x_high > $x + 0.5} { lappend below [list $x $core_x_high $core_y_low $band_low] }

# ------------------------------------------------------------------------------
# Cluster grid
# ------------------------------------------------------------------------------
# Every site must lie within 15 um of a cluster centre. The grid is derived
# for 14.7 um, which leaves 0.3 um for a centre that sits off its grid point
# because cells stand on sites and rows.
set radius 14.7

# The band takes the regular grid with the fewest clusters whose cells have
# a half diagonal within the radius.
set band_width  [expr {$core_x_high - $core_x_low}]
set band_height [expr {$core_y_high - $band_low}]
set best {}
for {set rows 1} {$rows <= 8} {incr rows} {
  set half_y [expr {$band_height / (2.0 * $rows)}]
  if {$half_y >= $radius} continue
  set columns [expr {int(ceil($band_width / (2.0 * sqrt($radius ** 2 - $half_y ** 2))))}]
  if {$best eq "" || $columns * $rows < [lindex $best 0]} {
    set best [list [expr {$columns * $rows}] $columns $rows]
  }
}
lassign $best count band_columns band_rows
set centres {}
for {set column 0} {$column < $band_columns} {incr column} {
  for {set row 0} {$row < $band_rows} {incr row} {
    lappend centres [list [expr {$core_x_low + $band_width * ($column + 0.5) / $band_columns}] \
                          [expr {$band_low + $band_height * ($row + 0.5) / $band_rows}]]
  }
}
puts [format "Spares: band %.3f x %.3f um, %d x %d clusters" $band_width $band_height $band_columns $band_rows]

# Sample points of a region at every fourth site and every row, edges
# included.
proc region_points {region} {
  lassign $region x_low x_high y_low y_high
  set step_x [expr {4.0 * [microns [lindex $::spare_site 0]]}]
  set step_y [microns [lindex $::spare_site 1]]
  set points {}
  for {set y [expr {$y_low + $step_y / 2}]} {$y < $y_high} {set y [expr {$y + $step_y}]} {
    for {set x [expr {$x_low + $step_x / 2}]} {$x < $x_high} {set x [expr {$x + $step_x}]} {
      lappend points [list $x $y]
    }
    lappend points [list [expr {$x_high - [microns [lindex $::spare_site 0]] / 2}] $y]
  }
  return $points
}

proc nearest {point centres} {
  lassign $point x y
  set best 1e9
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
  }
  return $best
}

# A region below the band takes one column of clusters on its centre line,
# spaced evenly from its south edge up to the highest point that the
# clusters so far leave uncovered, as few as cover it.
foreach region $below {
  lassign $region x_low x_high y_low y_high
  set points [region_points $region]
  set known {}
  foreach centre $centres {
    lassign $centre cx cy
    if {$cx > $x_low - 2 * $radius && $cx < $x_high + 2 * $radius && $cy < $y_high + 2 * $radius} {
      lappend known $centre
    }
  }
  set top $y_low
  foreach point $points {
    if {[nearest $point $known] > $radius} { set top [expr {max($top, [lindex $point 1])}] }
  }
  for {set count 1} {$count < 20} {incr count} {
    set added {}
    for {set index 0} {$index < $count} {incr index} {
      lappend added [list [expr {($x_low + $x_high) / 2}] [expr {$y_low + ($top - $y_low) * ($index + 0.5) / $count}]]
    }
    set worst 0.0
    foreach point $points { set worst [expr {max($worst, [nearest $point [concat $known $added]])}] }
    if {$worst <= $radius} break
  }
  lappend centres {*}$added
  puts [format "Spares: region x %.3f to %.3f, y %.3f to %.3f, %d clusters" $x_low $x_high $y_low $y_high $count]
}
puts "Spares: [llength $centres] clusters"

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Taps and end caps stand in the rows already; placed cells are kept by row.
array unset ::spare_taken
proc take {y x_low x_high} {
  lappend ::spare_taken($y) [list $x_low $x_high]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $site_height} { take $y [$box xMin] [$box xMax] }
}

# The row at height y that holds x, as origin and end.
proc row_at {y x} {
  foreach row [$::spare_block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x} {
      return [list [$box xMin] [$box xMax]]
    }
  }
  return {}
}

proc is_free {y x_low x_high} {
  if {![info exists ::spare_taken($y)]} { return 1 }
  foreach span $::spare_taken($y) {
    lassign $span low high
    if {$x_low < $high && $x_high > $low} { return 0 }
  }
  return 1
}

# Places masters side by side in the row at height y, centred on x as near
# as the row's free sites allow, and returns their locations.
proc place_run {y x widths} {
  set span [row_at $y $x]
  if {$span eq ""} { utl::error FLW 920 "No row at [microns $y] um holds x [microns $x] um" }
  lassign $span row_low row_high
  set total 0
  foreach width $widths { incr total $width }
  set first [expr {$row_low + round(($x - $total / 2.0 - $row_low) / [lindex $::spare_site 0]) * [lindex $::spare_site 0]}]
  for {set shift 0} {$shift < 200} {incr shift} {
    foreach sign {1 -1} {
      set start [expr {$first + $sign * $shift * [lindex $::spare_site 0]}]
      if {$start < $row_low || $start + $total > $row_high} continue
      if {[is_free $y $start [expr {$start + $total}]]} {
        set locations {}
        set left $start
        foreach width $widths {
          lappend locations $left
          incr left $width
        }
        take $y $start [expr {$start + $total}]
        return $locations
      }
    }
  }
  utl::error FLW 921 "No free sites for spares at [microns $x] um, [microns $y] um"
}

proc row_orient {y} {
  foreach row [$::spare_block getRows] {
    if {[[$row getBBox] yMin] == $y} { return [$row getOrient] }
  }
  return R0
}

# ------------------------------------------------------------------------------
# Revision pairs
# ------------------------------------------------------------------------------
# Eight rows from the sixth below the north edge, under the middle of the APB
# read data pins, each with its bit's TIEHI and TIELO abutting.
set pin_x {}
foreach bterm [$block getBTerms] {
  if {![string match {apb_prdata*} [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pair_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
# The database keeps the slashes and brackets of a flat name escaped.
array set revision {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_apb/u_revision/bit_pair\[([0-7])\]\.(u_high|u_low)$} $name -> bit half]} {
    set revision($bit,$half) $inst
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  foreach half {u_high u_low} {
    if {![info exists revision($bit,$half)]} {
      utl::error FLW 922 "No revision cell u_apb/u_revision/bit_pair\[$bit\].$half"
    }
    lappend pair $revision($bit,$half)
  }
  set y [expr {[$core yMax] - (6 + $bit) * $site_height}]
  set widths {}
  foreach inst $pair { lappend widths [[$inst getMaster] getWidth] }
  foreach inst $pair x [place_run $y $pair_x $widths] {
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
}
puts [format "Spares: revision pairs at x %.3f um" [microns $pair_x]]

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# Columns count west to east by centre, rows south to north in a column.
# Four rows of cells; NOR2 and OAI22 inputs go to the cluster's TIEHI, every
# other input to its TIELO, and outputs stay open.
set layout {
  {{flop SDFHx1} {nand NAND2x1} {nand NAND2x1} {tielo TIELOx1} {inv INVx1}}
  {{flop SDFHx1} {nand NAND2x1} {nand NAND2x1} {tiehi TIEHIx1} {inv INVx1}}
  {{nor NOR2x1} {nor NOR2x1} {nor NOR2x1} {nor NOR2x1} {xor XOR2x1} {buf BUFx2}}
  {{aoi AOI22x1} {aoi AOI22x1} {oai OAI22x1} {oai OAI22x1} {buf BUFx2}}
}
set high_kinds {nor oai}

set columns {}
foreach centre [lsort -real -index 0 $centres] {
  set x [format %.1f [lindex $centre 0]]
  if {![dict exists $columns $x]} { dict set columns $x {} }
  dict lappend columns $x $centre
}

set cluster_count 0
set spare_cells 0
set column_index 0
dict for {column_x members} $columns {
  set row_index 0
  foreach centre [lsort -real -index 1 $members] {
    lassign $centre cx cy
    set prefix [format "spare_%02d_%d" $column_index $row_index]
    set low  [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]

    # Rows of the cluster around the row edge nearest the centre.
    set edge [expr {[$core yMin] + round(([dbu $cy] - [$core yMin]) / double($site_height)) * $site_height}]
    set first_y [expr {$edge - 2 * $site_height}]

    array unset count_of
    set row 0
    foreach cells $layout {
      set y [expr {$first_y + $row * $site_height}]
      set insts {}
      set widths {}
      foreach cell $cells {
        lassign $cell kind stem
        if {![info exists count_of($kind)]} { set count_of($kind) 0 }
        set master [$db findMaster ${stem}_ASAP7_75t_L]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}$count_of($kind)]
        incr count_of($kind)
        lappend insts [list $kind $inst]
        lappend widths [$master getWidth]
      }
      foreach entry $insts x [place_run $y [dbu $cx] $widths] {
        lassign $entry kind inst
        $inst setOrient [row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} continue
          set mterm [$iterm getMTerm]
          if {$kind eq "tielo" && [$mterm getName] eq "L"} {
            $iterm connect $low
          } elseif {$kind eq "tiehi" && [$mterm getName] eq "H"} {
            $iterm connect $high
          } elseif {[$mterm getIoType] eq "INPUT"} {
            $iterm connect [expr {$kind in $high_kinds ? $high : $low}]
          }
        }
        # Flops stay free of dont-touch, which the tree builder refuses.
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
        incr spare_cells
      }
      incr row
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr cluster_count
    incr row_index
  }
  incr column_index
}
global_connect
puts "Spares: $cluster_count clusters, $spare_cells cells, in $column_index columns"
