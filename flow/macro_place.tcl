# ==============================================================================
# macro_place.tcl             SRAM row of ame_top along the south edge
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Groups in data-flow order from west to east. Backs of macros stand two halos
# apart, so no row survives between them.
set groups   {u_ref_l0 u_ref_l1 u_org u_rec_a u_rec_b}
set channel  12.0
set back_gap [expr {2.0 * $::env(MACRO_ROWS_HALO_X)}]

# ------------------------------------------------------------------------------
# Macros by group
# ------------------------------------------------------------------------------
# A macro's wrapper names its group and its side: u_rec_a_lo/u_ram is the west
# member of group u_rec_a. The database keeps the slash of a flat name escaped.
array set members {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set wrapper [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
  if {[regexp {^(.*)_(even|lo)$} $wrapper -> group]} {
    set side west
  } elseif {[regexp {^(.*)_(odd|hi)$} $wrapper -> group]} {
    set side east
  } else {
    set group $wrapper
    set side single
  }
  if {$group ni $groups} {
    utl::error FLW 910 "Macro [$inst getName] belongs to no group of the row"
  }
  lappend members($group) [list $side $inst]
}

# ------------------------------------------------------------------------------
# Row width
# ------------------------------------------------------------------------------
set row_width 0.0
foreach group $groups {
  if {![info exists members($group)]} {
    utl::error FLW 911 "No macro of group $group"
  }
  foreach member $members($group) {
    set row_width [expr {$row_width + [microns [[[lindex $member 1] getMaster] getWidth]]}]
  }
  set row_width [expr {$row_width + $channel}]
  if {[llength $members($group)] > 1 && $group ne [lindex $groups 0]} {
    set row_width [expr {$row_width + $back_gap}]
  }
}
set core_width [microns [$core dx]]
if {$row_width > $core_width} {
  utl::error FLW 912 [format "Macro row needs %.2f um, core is %.2f um wide" $row_width $core_width]
}

# The row is centred, so both end slots are equal.
set x [expr {[microns [$core xMin]] + ($core_width - $row_width) / 2.0}]
set y [microns [$core yMin]]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# A soft blockage over the top of each pin channel keeps the placer from
# filling the mouth through which the channel's buses leave on M5 and M6.
set mouth_depth 8.0
proc block_mouth {x_low x_high top depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x_low * $dbu)}] [expr {round(($top - $depth) * $dbu)}] \
                  [expr {round($x_high * $dbu)}] [expr {round($top * $dbu)}]]
  $blockage setSoft
}

# All pins of a macro lie on its west face. The west macro of a pair is
# mirrored, so both pin faces look into the channel between them; the single
# macro faces a channel of its own on its west side.
proc place_one {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return [expr {$x + [microns [[$inst getMaster] getWidth]]}]
}

foreach group $groups {
  array unset side_of
  foreach member $members($group) { set side_of([lindex $member 0]) [lindex $member 1] }
  if {[info exists side_of(single)]} {
    set top [expr {$y + [microns [[$side_of(single) getMaster] getHeight]]}]
    block_mouth $x [expr {$x + $channel}] $top $mouth_depth
    set x [expr {$x + $channel}]
    set x [place_one $side_of(single) $x $y R0]
  } else {
    if {$group ne [lindex $groups 0]} { set x [expr {$x + $back_gap}] }
    set top [expr {$y + [microns [[$side_of(west) getMaster] getHeight]]}]
    set x [place_one $side_of(west) $x $y MY]
    block_mouth $x [expr {$x + $channel}] $top $mouth_depth
    set x [expr {$x + $channel}]
    set x [place_one $side_of(east) $x $y R0]
  }
}
