# ==============================================================================
# ame_top_shift.sdc           Scan shift constraints for ame_top
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
source constraints/ame_top_period.sdc

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------
# Shift holds scan_en and test_mode high: every scan flop takes its scan
# input, every clock gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/ame_top_common.sdc

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Chains 0 to 14 hold clk flops and chain 15 the pclk flops.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_in  "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}

#           clock         budget  inputs                                 outputs
port_budget $clk_outside  4000    $clk_scan_in                           $clk_scan_out
port_budget $pclk_outside 4000    {scan_in[15]}                          {scan_out[15]}
