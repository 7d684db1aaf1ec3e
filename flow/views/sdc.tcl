# ==============================================================================
# sdc.tcl                     Mode constraints of the routed block, resolved
# ==============================================================================
# The port budgets count from the mean clock arrival at the registers, so the
# mode is read as sign-off reads it, after the tree, at the slow corner.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $::env(OUT_FILE)
