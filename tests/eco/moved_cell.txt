# ==============================================================================
# moved_cell.txt              Change-list line that moves one cell
# ==============================================================================
# Deliberate test damage: added to a change list, it shifts a register of the
# result word one site west, which no metal-only change may do.
move u_seq/res_data[127]$_DFFE_PP_ -0.054 0
