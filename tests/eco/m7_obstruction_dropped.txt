# ==============================================================================
# m7_obstruction_dropped.txt  Change-list line that opens a reserved M7 track
# ==============================================================================
# Deliberate test damage: added to a change list, it removes the first M7
# obstruction of the release, which no metal-only change may do.
unobstruct M7
