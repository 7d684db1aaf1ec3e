# ==============================================================================
# scan_swap.tcl               Scan flops and test enables of ame_top
# ==============================================================================

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 930 "No scan_en net"
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
# Each DFFHQN gives way to the SDFH of the same drive and Vt under the same
# name, on the same D, CLK and QN nets. The database swaps masters only
# between cells with the same pins, so the scan flop is a new instance. SI
# stays open until the chains are stitched after global placement. The reset
# synchronizers' DFFASRHQN have no scan twin and stay as they are.
set swapped 0
set plain   {}
set registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} { lappend registers [list $inst $master] }
}
foreach entry $registers {
  lassign $entry inst master
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      utl::error FLW 931 "No scan twin of $master"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SE] connect $scan_en
    incr swapped
  } else {
    lappend plain "[$inst getName] $master"
  }
}

foreach entry $plain {
  if {![string match DFFASRHQN* [lindex $entry 1]]} {
    utl::error FLW 932 "Register without a scan twin: $entry"
  }
}

# ------------------------------------------------------------------------------
# Clock-gate test enables
# ------------------------------------------------------------------------------
# Inferred gates come with SE on a tie-low cell. Every SE goes to scan_en, and
# a tie that is left without loads is removed.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set rewired 0
foreach inst $gates {
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $scan_en} continue
  $pin disconnect
  $pin connect $scan_en
  incr rewired
  if {$net eq "NULL"} continue
  set loads 0
  set ties {}
  foreach term [$net getITerms] {
    if {[string match TIELO* [[[$term getInst] getMaster] getName]]} {
      lappend ties [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}

puts "Scan swap: $swapped flops to SDFH, [llength $plain] left plain,\
  $rewired of [llength $gates] clock-gate test enables moved to scan_en"
