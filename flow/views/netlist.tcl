# ==============================================================================
# netlist.tcl                 Final netlists with and without physical cells
# ==============================================================================
read_db $::env(ODB_FILE)

# Physical cells (taps, fill, decap) are the masters without a signal pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}

write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST_FILE)
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
