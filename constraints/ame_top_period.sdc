# ==============================================================================
# ame_top_period.sdc          Core clock period of the speed grade
# ==============================================================================
# CLK_PERIOD_PS comes from the environment or from a variable of the same
# name: 889 for the 1.125 GHz grade, 800 for the 1.25 GHz grade. A missing
# or other value stops the constraints, so no grade is timed by default.

if {[info exists CLK_PERIOD_PS]} {
  set clk_period $CLK_PERIOD_PS
} elseif {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} else {
  error "CLK_PERIOD_PS is not set: give 889 or 800"
}

if {$clk_period != 889 && $clk_period != 800} {
  error "CLK_PERIOD_PS is $clk_period: the grades are 889 and 800"
}
