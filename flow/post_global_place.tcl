# ==============================================================================
# post_global_place.tcl       Steps on the first global placement
# ==============================================================================

set flow_dir [file dirname [info script]]

source $flow_dir/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Sign-off wants a buffer between every port and its logic. With setup
# repaired to a margin, the repair after the tree took out the buffer of
# org_data[40], so the buffers that placement put at the ports are kept.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "Port buffers: $port_buffers kept"
