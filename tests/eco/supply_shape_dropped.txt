# ==============================================================================
# supply_shape_dropped.txt    Change-list line that removes a VDD shape
# ==============================================================================
# Deliberate test damage: added to a change list, it removes the first shape
# of the VDD grid, which no metal-only change may do.
strip VDD
