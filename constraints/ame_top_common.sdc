# ==============================================================================
# ame_top_common.sdc          Constraints common to both modes
# ==============================================================================
# Units are ps and fF. Each mode file creates the clocks and holds the test
# controls before it sources this file.

# ------------------------------------------------------------------------------
# Clock uncertainty
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Every SRAM macro of the kit has a typical view only, so its cells take 10%
# each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
# An output drives one register input and 20 um of wire: 0.549 fF for the D pin
# of DFFHQNx1 (LVT, SS) plus 20 um at the kit's 0.1733 fF/um of signal wire
# gives 4.02 fF.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.02 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers, so they hold
# before and after the clock tree. Minimum delays are 0.
source /opt/signoff/sdc.tcl

set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

proc port_budget {clock_words budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay  {*}$clock_words -max $budget [get_ports $inputs]
    set_input_delay  {*}$clock_words -min 0       [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock_words -max $budget [get_ports $outputs]
    set_output_delay {*}$clock_words -min 0       [get_ports $outputs]
  }
}

# The interfaces keep the same budgets in both modes.
#           clock         budget  inputs                                 outputs
port_budget $clk_outside  350     {desc_valid desc_data[*]}              {desc_ready}
port_budget $clk_outside  400     {ref_valid ref_data[*]}                {ref_ready}
port_budget $clk_outside  400     {org_valid org_data[*]}                {org_ready}
port_budget $clk_outside  445     {res_ready}                            {res_valid res_data[*]}
port_budget $pclk_outside 4000    {apb_psel apb_penable apb_pwrite
                                   apb_paddr[*] apb_pwdata[*]}           {apb_prdata[*] apb_pready apb_pslverr}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n and presetn are asserted asynchronously and reach the registers only
# through their reset synchronizers (or the test bypass), so each is bounded
# to one core period of the grade and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------
# The two clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer or in a register that a synchronized handshake holds stable,
# so it is bounded to one core period of the grade instead of one edge of
# either clock.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]

# Between asynchronous clocks a hold check has no edge to refer to; the
# synchronizer resolves any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
