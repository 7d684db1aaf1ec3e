# ==============================================================================
# cts_prepare.tcl             SRAM clock pins off the clock tree
# ==============================================================================

# The tree builder would put the nine SRAMs on a macro tree of their own and
# clock them well ahead of the registers. Their clock pins stay open while
# the tree is built, and cts_repair.tcl hangs them on the register tree.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 950 "[$inst getName] has no clock"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "SRAM clocks: [llength $::sram_clocks] pins taken off the tree"
