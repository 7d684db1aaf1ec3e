# ==============================================================================
# write_netlist.tcl           Layout database to a flat Verilog netlist
# ==============================================================================
# Physical-only cells (taps, fill) are left out, so the netlist compares with
# the RTL.
read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
