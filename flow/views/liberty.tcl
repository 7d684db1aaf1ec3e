# ==============================================================================
# liberty.tcl                 Timing model of the routed block, one corner
# ==============================================================================
# Only this corner's libraries are read, because with both corners in one
# session the fast model gets the slow clock-to-output times.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
# The SDC is read as sign-off reads it, after the tree.
set ::clock_tree_built 1
source flow/views/constraints.tcl

# The model carries the cell name of the layout, in a library of that name and
# the corner.
write_timing_model -library_name $::env(CELL_NAME)_$::env(CORNER) -cell_name $::env(CELL_NAME) $::env(LIB_FILE)
