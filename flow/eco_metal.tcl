# ==============================================================================
# eco_metal.tcl               Metal-only change on a routed database
# ==============================================================================

set eco_dir  $::env(ECO_METAL_DIR)
set failures {}

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------
set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
foreach file [lsort -unique [concat $slow_libs $fast_libs]] {
  read_liberty $file
}
read_db $::env(ECO_METAL_INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source $::env(LAYER_PARASITICS_FILE)
source flow/routing_layers.tcl

# The database escapes the slashes and brackets of flat names; the change list
# writes them as the netlist prints them.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set inst_by_name {}
foreach inst [$block getInsts] {
  dict set inst_by_name [plain [$inst getName]] $inst
}
set net_by_name {}
foreach net [$block getNets] {
  dict set net_by_name [plain [$net getName]] $net
}

proc fail {message} {
  lappend ::failures $message
  puts "ECO-METAL FAIL: $message"
}

# ------------------------------------------------------------------------------
# Pins, drivers and roles
# ------------------------------------------------------------------------------
proc is_iterm {object} {
  return [string match *_dbITerm $object]
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend found $bterm }
  }
  return $found
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
  }
  return $found
}

proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {($direction eq "out") == [$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

proc is_tie {inst} {
  return [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]
}

# A spare is told by its connections: every input on a net that a tie cell
# alone drives, and every output open.
proc role {inst} {
  if {[is_tie $inst]} { return tie }
  foreach iterm [signal_pins $inst out] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [loads $net]]} { return logic }
  }
  set inputs [signal_pins $inst in]
  foreach iterm $inputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return logic }
    set source [drivers $net]
    if {[llength $source] != 1 || ![is_iterm $source] || ![is_tie [$source getInst]]} { return logic }
  }
  return [expr {[llength $inputs] ? "spare" : "logic"}]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by) / $::units}]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# The chain file gives each flop with the inversion of the link that leaves it.
set chain_file [expr {[info exists ::env(ECO_METAL_CHAINS)] ? $::env(ECO_METAL_CHAINS) : ""}]
set chain_lines {}
set chains {}
if {$chain_file ne ""} {
  set channel [open $chain_file]
  set chain_lines [split [string trimright [read $channel] \n] \n]
  close $channel
  foreach line $chain_lines {
    if {[string match "#*" $line] || [lindex $line 0] eq "chain"} continue
    lassign $line chain position flop inversion
    dict lappend chains $chain [list $flop $inversion]
  }
}

proc chain_of {flop} {
  dict for {chain flops} $::chains {
    set index [lsearch -exact -index 0 $flops $flop]
    if {$index >= 0} { return [list $chain $index] }
  }
  return ""
}

# The scan path from a flop to the next one's SI, walked back through the
# repair's hold buffers: the pin that takes the flop's output, and how many
# inverters stand on the way.
proc scan_path {previous next} {
  set out_net [[lindex [signal_pins $previous out] 0] getNet]
  set iterm [$next findITerm SI]
  set inverters 0
  for {set step 0} {[$iterm getNet] ne $out_net} {incr step} {
    set source [drivers [$iterm getNet]]
    if {$step > 50 || [llength $source] != 1 || ![is_iterm $source]
        || [llength [signal_pins [$source getInst] in]] != 1} {
      error "the scan path from [plain [$previous getName]] to [plain [$next getName]] is not a buffer chain"
    }
    if {[string match INV* [[[$source getInst] getMaster] getName]]} { incr inverters }
    set iterm [lindex [signal_pins [$source getInst] in] 0]
  }
  return [list $iterm $inverters]
}

# ------------------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------------------
# One action a line:
#   create NET
#   connect INSTANCE PIN NET        moves the pin off any net it is on
#   disconnect INSTANCE PIN
#   scan SPARE after FLOP           stitches a spare flop behind FLOP
#   move INSTANCE DX DY             in um; the stage then fails, for tests only
#   unobstruct LAYER                drops the first obstruction on LAYER, for
#                                   tests only
#   strip NET                       drops the first shape of supply NET, for
#                                   tests only
#   antenna_rules RATIO             after routing, gives every routing layer
#                                   a side-area ratio of RATIO and every input
#                                   pin a gate area, for tests only
# An instance may be written {driver NET}, the cell that drives NET, and a net
# {pin INSTANCE PIN}, the net on that pin; both are looked up in the start
# database before anything changes.
proc find_inst {ref where} {
  if {[llength $ref] == 2 && [lindex $ref 0] eq "driver"} {
    set source [drivers [find_net [lindex $ref 1] $where]]
    if {[llength $source] != 1 || ![is_iterm $source]} {
      error "$where: net [lindex $ref 1] has no single driving cell"
    }
    return [$source getInst]
  }
  if {![dict exists $::inst_by_name $ref]} {
    error "$where: no instance $ref"
  }
  return [dict get $::inst_by_name $ref]
}

proc find_net {ref where} {
  if {[llength $ref] == 3 && [lindex $ref 0] eq "pin"} {
    set iterm [find_iterm [find_inst [lindex $ref 1] $where] [lindex $ref 2] $where]
    if {[$iterm getNet] eq "NULL"} {
      error "$where: pin [lindex $ref 1]/[lindex $ref 2] is on no net"
    }
    return [$iterm getNet]
  }
  if {![dict exists $::net_by_name $ref]} {
    error "$where: no net $ref"
  }
  return [dict get $::net_by_name $ref]
}

proc find_iterm {inst pin where} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$where: [plain [$inst getName]] has no pin $pin"
  }
  return $iterm
}

set change_file $::env(ECO_METAL_CHANGES)
set arity   {create 2 connect 4 disconnect 3 scan 4 move 4 unobstruct 2 strip 2 antenna_rules 2}
set new_nets {}
set actions {}
set number 0
set channel [open $change_file]
foreach line [split [read $channel] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set where "$change_file:$number"
  if {![string is list $line]} {
    error "$where: cannot read the line"
  }
  set verb [lindex $line 0]
  if {![dict exists $arity $verb] || [llength $line] != [dict get $arity $verb]} {
    error "$where: unknown action or wrong number of words: $line"
  }
  switch $verb {
    create {
      set name [lindex $line 1]
      if {[dict exists $net_by_name $name] || $name in $new_nets} {
        error "$where: net $name exists already"
      }
      lappend new_nets $name
      lappend actions [list create $name]
    }
    connect {
      set iterm [find_iterm [find_inst [lindex $line 1] $where] [lindex $line 2] $where]
      set ref [lindex $line 3]
      set target [expr {$ref in $new_nets ? [list new $ref] : [find_net $ref $where]}]
      lappend actions [list connect $iterm $target]
    }
    disconnect {
      lappend actions [list disconnect [find_iterm [find_inst [lindex $line 1] $where] [lindex $line 2] $where]]
    }
    scan {
      if {[lindex $line 2] ne "after"} { error "$where: write scan SPARE after FLOP" }
      set spare    [find_inst [lindex $line 1] $where]
      set previous [find_inst [lindex $line 3] $where]
      set place [chain_of [plain [$previous getName]]]
      if {$place eq ""} { error "$where: no scan chain holds [lindex $line 3]" }
      lassign $place chain index
      set next [dict get $inst_by_name [lindex [dict get $chains $chain] [expr {$index + 1}] 0]]
      lappend actions [list scan $spare $previous $next {*}[scan_path $previous $next] $chain $index]
    }
    move {
      lappend actions [list move [find_inst [lindex $line 1] $where] {*}[lrange $line 2 3]]
    }
    unobstruct {
      set layer [lindex $line 1]
      set found ""
      foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer} { set found $obstruction; break }
      }
      if {$found eq ""} { error "$where: no obstruction on $layer" }
      lappend actions [list unobstruct $found]
    }
    strip {
      set net [$block findNet [lindex $line 1]]
      if {$net eq "NULL" || ![$net isSpecial] || ![llength [$net getSWires]]} {
        error "$where: no supply net [lindex $line 1]"
      }
      lappend actions [list strip [lindex [[lindex [$net getSWires] 0] getWires] 0]]
    }
    antenna_rules {
      set antenna_ratio [lindex $line 1]
    }
  }
}
close $channel

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
proc cells {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}

proc wires {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set data {}
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set result [$net getName] $data
  }
  return $result
}

proc obstructions {} {
  set result {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    lappend result [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $result]
}

proc supply_shapes {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set result [$net getName] [lsort $shapes]
  }
  return $result
}

set cells_before        [cells]
set wires_before        [wires]
set obstructions_before [obstructions]
set supply_before       [supply_shapes]
set antennas_before     [check_antennas]

# ------------------------------------------------------------------------------
# Timing before
# ------------------------------------------------------------------------------
# Both corners take the one set of extraction rules, as in the timing ECO.
proc extract_routed {name} {
  set spef [file join $::eco_dir $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -name $name $spef
}

proc define_scenes {spef} {
  foreach scene $::scenes {
    set mode [expr {[string match func* $scene] ? "func" : "shift"}]
    set libs [expr {[string match *slow $scene] ? $::slow_libs : $::fast_libs}]
    define_scene $scene -mode $mode -liberty $libs -spef $spef
  }
}

# Worst slack of a scene and its endpoint, in ps.
proc worst {scene side} {
  set path [lindex [find_timing_paths -scenes $scene -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    utl::error FLW 980 "No path found for $scene ($side)"
  }
  return [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}

proc figures {} {
  set result {}
  foreach scene $::scenes {
    dict set result $scene setup [worst $scene max]
    dict set result $scene hold  [worst $scene min]
  }
  return $result
}

set scenes {func_slow func_fast shift_slow shift_fast}
extract_routed before
set_mode func
set_mode shift
define_scenes before
set ::clock_tree_built 1
read_sdc -mode func  constraints/ame_top_func.sdc
read_sdc -mode shift constraints/ame_top_shift.sdc
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set timing_before [figures]

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------
# What the floorplan protected is freed for the edit and protected again
# after it.
proc free {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::protected $object
  }
}

proc note_role {inst} {
  if {![dict exists $::joined [$inst getName]]} { dict set ::joined [$inst getName] [role $inst] }
}

proc attach {iterm net} {
  note_role [$iterm getInst]
  free [$iterm getInst]
  free $net
  if {[$iterm getNet] ne "NULL"} {
    free [$iterm getNet]
    lappend ::touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
}

global_route -start_incremental

set protected {}
set touched   {}
set joined    {}
set created   {}
set inserts   {}
foreach action $actions {
  switch [lindex $action 0] {
    create {
      dict set created [lindex $action 1] [odb::dbNet_create $block [lindex $action 1]]
    }
    connect {
      lassign $action - iterm target
      attach $iterm [expr {[lindex $target 0] eq "new" ? [dict get $created [lindex $target 1]] : $target}]
    }
    disconnect {
      set iterm [lindex $action 1]
      note_role [$iterm getInst]
      if {[$iterm getNet] ne "NULL"} {
        free [$iterm getInst]
        free [$iterm getNet]
        lappend touched [$iterm getNet]
        $iterm disconnect
      }
    }
    scan {
      # The spare takes the previous flop's output and scan enable, and drives
      # the rest of the old path, hold buffers and all, to the next flop.
      lassign $action - spare previous next path_pin inverters chain index
      set output [lindex [signal_pins $spare out] 0]
      if {[$output getNet] eq "NULL"} {
        attach $output [odb::dbNet_create $block "[plain [$spare getName]]_scan"]
      }
      attach [$spare findITerm SE] [[$previous findITerm SE] getNet]
      set previous_net [[lindex [signal_pins $previous out] 0] getNet]
      attach $path_pin [$output getNet]
      attach [$spare findITerm SI] $previous_net
      lappend inserts [list $chain $index [plain [$spare getName]] [expr {(1 + $inverters) % 2}] \
                         [plain [$previous getName]] [plain [$next getName]]]
    }
    unobstruct {
      odb::dbObstruction_destroy [lindex $action 1]
    }
    strip {
      odb::dbSBox_destroy [lindex $action 1]
    }
    move {
      lassign $action - inst dx dy
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + round($dx * $units)}] [expr {$y + round($dy * $units)}]
      foreach iterm [signal_pins $inst in] { lappend touched [$iterm getNet] }
      foreach iterm [signal_pins $inst out] { lappend touched [$iterm getNet] }
    }
  }
}
# Every touched net keeps one driver for its loads, and loses its wires; a
# net left with no pin goes.
set touched_names {}
set removed {}
foreach net [lsort -unique [lsearch -all -inline -not -exact $touched NULL]] {
  set name [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    lappend removed $net
    lappend touched_names "$name (removed, no pin left)"
    continue
  }
  if {[llength [loads $net]] && [llength [drivers $net]] != 1} {
    fail "net [plain $name] has [llength [drivers $net]] drivers for its [llength [loads $net]] loads"
  }
  lappend touched_names $name
}
foreach object [lsort -unique $protected] {
  if {$object ni $removed} { $object setDoNotTouch 1 }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
global_route -end_incremental
detailed_route -output_drc [file join $eco_dir route_drc.rpt] -droute_end_iter 64 -verbose 1

set violations 0
if {[file exists [file join $eco_dir route_drc.rpt]]} {
  set channel [open [file join $eco_dir route_drc.rpt]]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {$violations} {
  fail "the router left $violations violations"
}
# The kit's LEF holds no antenna rule and no gate area, so on its own the
# check counts nothing. A planted rule shows that a rise fails the stage.
if {[info exists antenna_ratio]} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      set rule [$layer createDefaultAntennaRule]
      $rule setPAR $antenna_ratio
      $rule setPSR $antenna_ratio
    }
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
          [$mterm createDefaultAntennaModel] addGateAreaEntry 0.01
        }
      }
    }
  }
}
set antennas_after [check_antennas]
if {$antennas_after > $antennas_before} {
  fail "antenna violations rose from $antennas_before to $antennas_after"
}

# ------------------------------------------------------------------------------
# Comparison with the start
# ------------------------------------------------------------------------------
set cells_after [cells]
set cell_changes {}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend cell_changes "[plain $name] added ($entry)"
  } elseif {[dict get $cells_before $name] ne $entry} {
    lappend cell_changes "[plain $name] changed from ([dict get $cells_before $name]) to ($entry)"
  }
}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name]} { lappend cell_changes "[plain $name] removed ($entry)" }
}
foreach change $cell_changes {
  fail "cell $change"
}

set obstructions_after [obstructions]
set m7_obstructions [llength [lsearch -all -index 0 $obstructions_after M7]]
if {$obstructions_after ne $obstructions_before} {
  fail "routing obstructions changed: [llength $obstructions_before] before, [llength $obstructions_after] after"
}
if {!$m7_obstructions} {
  fail "the database holds no M7 reservation"
}

set supply_after [supply_shapes]
dict for {name shapes} $supply_before {
  if {![dict exists $supply_after $name] || [dict get $supply_after $name] ne $shapes} {
    fail "supply net $name changed its shapes"
  }
}

set wires_after [wires]
set rerouted {}
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
  set old [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
  set new [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : ""}]
  if {$old ne $new} { lappend rerouted $name }
}

foreach name $touched_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    fail "touched net [plain $name] has no wires"
  }
}

# ------------------------------------------------------------------------------
# Timing after
# ------------------------------------------------------------------------------
extract_routed after
define_scenes after
set timing_after [figures]

# The paths that end at the registers and ports that the change joins.
set change_pins {}
dict for {name role} $joined {
  set inst [$block findInst $name]
  foreach iterm [signal_pins $inst out] {
    if {[$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] { lappend change_pins [get_ports [$bterm getName]] }
  }
  if {[$inst findITerm CLK] eq "NULL"} continue
  foreach pin {D SI} {
    if {[$inst findITerm $pin] ne "NULL"} { lappend change_pins [get_pins "[plain $name]/$pin"] }
  }
}
set change_slack {}
foreach scene [expr {[llength $change_pins] ? $scenes : {}}] {
  foreach side {max min} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $side -to [concat {*}$change_pins] \
                        -sort_by_slack -group_path_count 1] 0]
    dict set change_slack $scene $side [expr {$path eq "" ? {- -} :
      [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]}]
  }
}

# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------
# Each stitched spare follows its flop, whose own link now inverts once.
if {$chain_file ne ""} {
  foreach insert [lsort -integer -decreasing -index 1 $inserts] {
    lassign $insert chain index spare inversion
    set flops [dict get $chains $chain]
    set flops [lreplace $flops $index $index [list [lindex $flops $index 0] 1]]
    dict set chains $chain [linsert $flops [expr {$index + 1}] [list $spare $inversion]]
  }
  set channel [open [file join $eco_dir scan_chains.txt] w]
  foreach line $chain_lines {
    if {[string match "#*" $line]} {
      puts $channel $line
    } elseif {[lindex $line 0] eq "chain"} {
      set chain [lindex $line 1]
      set length [expr {[lsearch -exact $line length] + 1}]
      puts $channel [lreplace $line $length $length [llength [dict get $chains $chain]]]
      set position 0
      foreach flop [dict get $chains $chain] {
        puts $channel "$chain $position [lindex $flop 0] [lindex $flop 1]"
        incr position
      }
    }
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open [file join $eco_dir eco_metal.rpt] w]
puts $report "ECO-METAL on $::env(ECO_METAL_INPUT)"
puts $report "Change list $change_file, [llength $actions] actions"
puts $report ""

# Distances run from the cell's centre to the nearest cell or port on each net
# that is not itself part of the change.
puts $report "Cells joined, with their role in the start database and the distance in um to what each pin joins:"
dict for {name role} $joined {
  set inst [$block findInst $name]
  set here [centre $inst]
  set entries {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set nearest ""
    foreach other [$net getITerms] {
      if {[dict exists $joined [[$other getInst] getName]]} continue
      set gap [distance_um $here [centre [$other getInst]]]
      if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
    }
    foreach bterm [$net getBTerms] {
      set gap [distance_um $here [centre $bterm]]
      if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
    }
    set entry "[[$iterm getMTerm] getName] [plain [$net getName]]"
    if {$nearest ne ""} { append entry [format " (%.1f)" $nearest] }
    lappend entries $entry
  }
  if {![llength $entries]} { lappend entries "open" }
  lassign $here x y
  puts $report [format "  %-36s %-20s %-5s at %7.2f %7.2f  %s" [plain $name] [[$inst getMaster] getName] $role \
                  [expr {$x / $units}] [expr {$y / $units}] [join $entries ", "]]
}
puts $report ""

set clock_nets 0
set others 0
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { incr clock_nets }
  if {$name ni $touched_names} { incr others }
}
puts $report "Nets touched by the change list: [llength $touched_names]"
puts $report "nets_rerouted: [llength $rerouted] ($others not touched by the change list, $clock_nets clock nets)"
foreach name $rerouted {
  set net  [$block findNet $name]
  set kind [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set why  [expr {$name in $touched_names ? "changed" : "moved by the router"}]
  puts $report [format "  %-44s %-7s %s" [plain $name] $kind $why]
}
foreach name $touched_names {
  if {$name ni $rerouted} { puts $report [format "  %-44s %-7s %s" [plain $name] signal "changed, no wires"] }
}
puts $report ""

puts $report [format "Cells: %d before, %d after, %d added, removed, moved or turned" \
                [dict size $cells_before] [dict size $cells_after] [llength $cell_changes]]
puts $report [format "Obstructions: %d before, %d after, %d of them on M7, %s" [llength $obstructions_before] \
                [llength $obstructions_after] $m7_obstructions \
                [expr {$obstructions_after eq $obstructions_before ? "unchanged" : "changed"}]]
set supplies {}
dict for {name shapes} $supply_before {
  lappend supplies "$name [llength $shapes] shapes [expr {[dict get $supply_after $name] eq $shapes ? "unchanged" : "changed"}]"
}
puts $report "Supply nets: [join $supplies {, }]"
puts $report "Router violations: $violations"
puts $report "Antenna violations: $antennas_before before, $antennas_after after"
puts $report ""

puts $report "Worst slack in ps, with the endpoint after the change:"
puts $report [format "  %-12s %9s %9s %9s %9s  %s" scene "setup" "" "hold" "" ""]
puts $report [format "  %-12s %9s %9s %9s %9s  %s" "" before after before after endpoints]
foreach scene $scenes {
  lassign [dict get $timing_before $scene setup] setup_before
  lassign [dict get $timing_before $scene hold] hold_before
  lassign [dict get $timing_after $scene setup] setup_after setup_pin
  lassign [dict get $timing_after $scene hold] hold_after hold_pin
  puts $report [format "  %-12s %9.2f %9.2f %9.2f %9.2f  %s, %s" $scene $setup_before $setup_after \
                  $hold_before $hold_after $setup_pin $hold_pin]
}
puts $report ""

if {[llength $change_pins]} {
  puts $report "Worst slack in ps at the registers and ports that the change joins, after:"
  puts $report [format "  %-12s %9s %9s  %s" scene setup hold endpoints]
  foreach scene $scenes {
    lassign [dict get $change_slack $scene max] setup setup_pin
    lassign [dict get $change_slack $scene min] hold hold_pin
    if {$setup ne "-"} { set setup [format %.2f $setup] }
    if {$hold ne "-"} { set hold [format %.2f $hold] }
    puts $report [format "  %-12s %9s %9s  %s, %s" $scene $setup $hold $setup_pin $hold_pin]
  }
  puts $report ""
}

foreach insert $inserts {
  lassign $insert chain index spare - previous next
  puts $report "Scan: chain $chain takes $spare between $previous and $next, at position [expr {$index + 1}]"
}
if {[llength $failures]} {
  foreach message $failures { puts $report "  $message" }
  puts $report "ECO-METAL: FAIL, [llength $failures] problems"
} else {
  puts $report "ECO-METAL: PASS, metal only, [llength $rerouted] nets rerouted"
}
close $report

write_db $::env(ECO_METAL_OUTPUT)
if {[llength $failures]} {
  utl::error FLW 981 "[llength $failures] problems, see [file join $eco_dir eco_metal.rpt]"
}
