# ==============================================================================
# ame_top_func.sdc            Functional mode constraints for ame_top
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk  -period 889   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# Outside test the encoder top holds scan_en and test_mode low, which selects
# the functional data of every scan flop and the reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The encoder top holds scan_in low outside test; with scan_en low it reaches
# no register.
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/ame_top_common.sdc
