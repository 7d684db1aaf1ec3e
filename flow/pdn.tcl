# ==============================================================================
# pdn.tcl                     Power grid of ame_top
# ==============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# M5 straps between reserved M7 tracks
# ------------------------------------------------------------------------------
# Each M5 to M8 stack lands on M7 as one minimum-width column of cuts on a
# free track. pdngen drops a stack whose M5 strap overlaps a reserved track's
# obstruction, so every M5 strap is centred between the two free tracks of a
# group of three: VDD and VSS three tracks apart, and the pattern repeating
# every 84 tracks.
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set m7_first  [lindex $m7_tracks 0]
set m7_pitch  [expr {[lindex $m7_tracks 1] - $m7_first}]
set m5_width  0.12
set m5_space  [expr {3.0 * $m7_pitch / $dbu - $m5_width}]
set m5_pitch  [expr {84.0 * $m7_pitch / $dbu}]

set vdd_centre [expr {$m7_first + 1.5 * $m7_pitch}]
while {$vdd_centre < [$core xMin] + 10 * $m7_pitch} { set vdd_centre [expr {$vdd_centre + 3 * $m7_pitch}] }
# pdngen measures the offset to the centre line of the first strap.
set m5_offset [expr {($vdd_centre - [$core xMin]) / $dbu}]

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M9 straps are the block's supply pins, and M7 holds only the landings of the
# M5 to M8 stacks. pdngen stacks M5 to M8 only where no strap layer lies
# between them, so the M6 straps form a grid of their own.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_space -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8   -pitch 10.8   -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.776 -pitch 10.752 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# V6 and V7 cuts stand 78 nm apart, which keeps the deck's 45 nm cut spacing
# that pdngen's default pitch breaks. Two rows of cuts keep each stack's M6
# landing short, so it cuts few M6 tracks under the wide M8 straps.
add_pdn_connect -grid core -layers {M5 M8} -ongrid M7 -min_width_layers M7 -max_columns 1 -max_rows 2 \
  -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name middle -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid middle -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid middle -layers {M5 M6}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The core's M5 straps cross the macros' M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}
