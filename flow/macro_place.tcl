# ==============================================================================
# macro_place.tcl             SRAM row of ame_top along the south edge
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# Channels in data-flow order from west to east, as the layout's settings
# give them, each with the macros whose pin faces look into it (west member
# first) and its width. Backs of macros stand two halos apart, so no row
# survives between them.
set channels {}
foreach members $::env(MACRO_CHANNELS) {
  lappend channels [split $members +]
}
set widths $::env(MACRO_CHANNEL_WIDTHS)
if {[llength $widths] != [llength $channels]} {
  utl::error FLW 913 "MACRO_CHANNEL_WIDTHS gives [llength $widths] widths for [llength $channels] channels"
}
set back_gap [expr {2.0 * $::env(MACRO_ROWS_HALO_X)}]

# ------------------------------------------------------------------------------
# Macros by wrapper
# ------------------------------------------------------------------------------
# The database keeps the slash of a flat name escaped.
array set macro {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set wrapper [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
  if {[lsearch -exact [concat {*}$channels] $wrapper] < 0} {
    utl::error FLW 910 "Macro [$inst getName] belongs to no channel of the row"
  }
  set macro($wrapper) $inst
}

# ------------------------------------------------------------------------------
# Row width
# ------------------------------------------------------------------------------
set row_width 0.0
foreach members $channels channel $widths {
  foreach wrapper $members {
    if {![info exists macro($wrapper)]} {
      utl::error FLW 911 "No macro $wrapper"
    }
    set row_width [expr {$row_width + [microns [[$macro($wrapper) getMaster] getWidth]]}]
  }
  set row_width [expr {$row_width + $channel}]
  if {[llength $members] > 1 && $members ne [lindex $channels 0]} {
    set row_width [expr {$row_width + $back_gap}]
  }
}
set core_width [microns [$core dx]]
if {$row_width > $core_width} {
  utl::error FLW 912 [format "Macro row needs %.2f um, core is %.2f um wide" $row_width $core_width]
}

# The row is centred, so both end slots are equal.
set x [expr {[microns [$core xMin]] + ($core_width - $row_width) / 2.0}]

# ------------------------------------------------------------------------------
# Height of the row
# ------------------------------------------------------------------------------
# Every macro is flipped north to south, so that its read data pins, at the
# bottom of its face, sit next to the logic above the row, and the address,
# control and clock pins at the bottom of the row. Flipped, the pins fall
# half an M4 pitch off the track grid at the core's south edge; the row
# stands that far above the edge to bring them back onto the tracks.
set tech     [[ord::get_db] getTech]
set m4       [$tech findLayer M4]
set m4_pitch [$m4 getPitch]
set m4_first [lindex [[$block findTrackGrid $m4] getGridY] 0]
set y_low    [$core yMin]
set master   [$macro([lindex [lindex $channels 0] 0]) getMaster]
set pin      [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getBBox]
set center   [expr {[$master getHeight] - ([$pin yMin] + [$pin yMax]) / 2}]
set y_shift  0
while {($y_low + $y_shift + $center - $m4_first) % $m4_pitch != 0} { incr y_shift }
set y [microns [expr {$y_low + $y_shift}]]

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
# turned (R180), so its pin face looks east into the channel; the east
# macro and the single one are mirrored about the x axis (MX).
proc place_one {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return [expr {$x + [microns [[$inst getMaster] getWidth]]}]
}

foreach members $channels channel $widths {
  set first $macro([lindex $members 0])
  set top [expr {$y + [microns [[$first getMaster] getHeight]]}]
  if {[llength $members] == 1} {
    block_mouth $x [expr {$x + $channel}] $top $mouth_depth
    set x [expr {$x + $channel}]
    set x [place_one $first $x $y MX]
  } else {
    if {$members ne [lindex $channels 0]} { set x [expr {$x + $back_gap}] }
    set x [place_one $first $x $y R180]
    block_mouth $x [expr {$x + $channel}] $top $mouth_depth
    set x [expr {$x + $channel}]
    set x [place_one $macro([lindex $members 1]) $x $y MX]
  }
}
