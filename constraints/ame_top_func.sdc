# ==============================================================================
# ame_top_func.sdc            Functional mode constraints for ame_top
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The speed grade sets the core period: 889 ps for the 1.125 GHz grade and
# 800 ps for the 1.25 GHz grade. Every other line is shared.
source constraints/ame_top_period.sdc

create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000       [get_ports pclk]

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

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------
# Outside test each scan_out follows the last flop of its chain. The encoder
# top reads it only in shift, so here every chain takes the result port's
# budget (445 ps) against its own clock.
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_out "scan_out\[$chain\]"
}

#           clock         budget  inputs                                 outputs
port_budget $clk_outside  445     {}                                     $clk_scan_out
port_budget $pclk_outside 445     {}                                     {scan_out[15]}
