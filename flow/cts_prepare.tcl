# ==============================================================================
# cts_prepare.tcl             Clock roots and macro gates before the tree
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro clock gates off the tree
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own and
# clock them well ahead of the registers. Each SRAM's clock comes from its own
# gate, whose clock pin stays open while the tree is built; cts_repair.tcl
# hangs it on the register tree beside the SRAM.
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 950 "[$inst getName] has no clock"
  }
  set gate [[$net getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 952 "[$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  lappend ::sram_gates [list [$inst getName] [$gate getName] [[$gate_clock getNet] getName]]
  $gate_clock disconnect
}
puts "SRAM clock gates: [llength $::sram_gates] taken off the tree"

# ------------------------------------------------------------------------------
# Core gate and the always-on root
# ------------------------------------------------------------------------------
# The core gate stands beside the clk pin. Every other sink of clk (the
# always-on flops and the gates of the descriptor slot and the crossings)
# moves behind one root buffer beside it, so that the tree of the always-on
# group hangs from a single point that cts_repair.tcl can delay to the
# core's latency.
set clock_pin [$block findBTerm clk]
set clock_net [$clock_pin getNet]
set core_gate ""
foreach term [$clock_net getITerms] {
  if {[string match *u_cg_core*u_icg [[$term getInst] getName]]} {
    set core_gate [$term getInst]
  }
}
if {$core_gate eq ""} {
  utl::error FLW 953 "no core clock gate on clk"
}

# Both stand on sites of the fourth row below the core's north edge and are
# fixed there, since the tree builder moves a clock gate towards its sinks.
set pin_box [lindex [[lindex [$clock_pin getBPins] 0] getBoxes] 0]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core    [$block getCoreArea]
set site    [[lindex [$block getRows] 0] getSite]
set site_w  [$site getWidth]
set row_y   [expr {[$core yMax] - 4 * [$site getHeight]}]
proc on_site {x} {
  upvar core core site_w site_w
  expr {[$core xMin] + (($x - [$core xMin]) / $site_w) * $site_w}
}
set row_orient R0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $row_y} { set row_orient [$row getOrient] }
}
$core_gate setOrient $row_orient
$core_gate setLocation [on_site [expr {$pin_x - 2 * $dbu}]] $row_y
$core_gate setPlacementStatus FIRM

set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set root        [odb::dbInst_create $block $root_master free_clock_root]
set free_net    [odb::dbNet_create $block free_clock]
$free_net setSigType CLOCK
foreach term [$clock_net getITerms] {
  if {[$term getInst] eq $core_gate} continue
  $term disconnect
  $term connect $free_net
}
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $free_net
$root setOrient $row_orient
$root setLocation [on_site [expr {$pin_x + 2 * $dbu}]] $row_y
$root setPlacementStatus FIRM
puts "Always-on clock: [llength [$free_net getITerms]] pins behind [$root getName]"
