# ==============================================================================
# two_drivers.txt             Change-list line that gives a net two drivers
# ==============================================================================
# Deliberate test damage: added to a change list, it joins a spare buffer's
# output to the D net of a result register, which already has a driver.
connect spare_17_0_buf0 Y {pin u_seq/res_data[127]$_DFFE_PP_ D}
