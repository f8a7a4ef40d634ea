# Scan stitching

source [file dirname [info script]]/open.tcl
read_db $build_dir/4_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
utl::info FLW 80 "$flop_count scan flops to stitch into $scan_chains chains"

# Split the flops into horizontal bands of equal count, south to north
# Chain i takes band i, because scan_in[i] and scan_out[i] rise with i along the west and east edges.
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set first [expr {$i * $flop_count / $scan_chains}]
  set last [expr {($i + 1) * $flop_count / $scan_chains - 1}]
  lappend chains [lrange $flops $first $last]
}

# Order each band west to east in columns, up one column and down the next
set column [expr {round($scan_column_um * $dbu)}]
set ordered {}
foreach chain $chains {
  set keyed {}
  foreach flop $chain {
    lassign $flop inst x y
    set index [expr {$x / $column}]
    set height [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $height $inst]
  }
  lappend ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Stop if a chain would end on a synchronizer first stage
foreach chain $ordered {
  set tail [[lindex $chain end] getName]
  if {[string match -nocase *sync* $tail]} {
    utl::error FLW 81 "Chain would end on the synchronizer flop $tail"
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set tie_net ""
set channel [open $report_dir/scan_chains.rpt w]
puts $channel [format "%-6s %6s %10s  %-40s %s" chain flops wire_um first last]

for {set i 0} {$i < $scan_chains} {incr i} {
  set chain [lindex $ordered $i]

  # Buffer scan_in at its pin
  set port [$block findBTerm "scan_in\[$i\]"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master scan_input_$i]
  [$buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block scan_input_${i}_net]
  [$buffer findITerm Y] connect $previous
  place_near $buffer [$pin_box xMax] [$pin_box yMin]

  # Thread the flops, SI from the previous QN
  set wire 0
  set last_x [$pin_box xMax]
  set last_y [$pin_box yMin]
  foreach inst $chain {
    set scan_in [$inst findITerm SI]
    if {$tie_net eq ""} {
      set tie_net [$scan_in getNet]
    }
    $scan_in disconnect
    $scan_in connect $previous
    set previous [output_net $inst QN]
    set box [$inst getBBox]
    set wire [expr {$wire + abs([$box xMin] - $last_x) + abs([$box yMin] - $last_y)}]
    set last_x [$box xMin]
    set last_y [$box yMin]
  }

  # Find the scan_out port buffer
  set port_net [[$block findBTerm "scan_out\[$i\]"] getNet]
  set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    utl::error FLW 82 "scan_out\[$i\] has [llength $drivers] drivers, expected its port buffer"
  }
  set port_buffer [[lindex $drivers 0] getInst]

  # End the chain in a lockup latch beside the port buffer
  # The latch runs on the root clock and sits at the port, so that the half-period path from the
  # latch to scan_out stays short. The last flop has the whole period to reach it.
  set tail [lindex $chain end]
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$i]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$block findBTerm clk] getNet]
  set latch_out [odb::dbNet_create $block scan_lockup_${i}_net]
  [$latch findITerm Q] connect $latch_out
  set buffer_in [$port_buffer findITerm A]
  $buffer_in disconnect
  $buffer_in connect $latch_out
  lassign [$port_buffer getLocation] x y
  place_near $latch $x $y

  puts $channel [format "%-6d %6d %10.1f  %-40s %s" $i [llength $chain] [expr {$wire / double($dbu)}] \
    [[lindex $chain 0] getName] [$tail getName]]
}
close $channel

# Count the constant loads left on the tie net
set tie_loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
utl::info FLW 83 "The scan tie net keeps [llength $tie_loads] functional loads"

# Give every constant load its own tie cell
# Synthesis leaves one tie cell of each kind for the whole tile, and repair_design leaves tie nets
# alone, so the shared nets reached the SRAM mask inputs with a slew of over 2 ns.
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Buffer the long chain wires, then legalize and check
set_dont_use $repair_dont_use
estimate_parasitics -placement
set_max_transition $max_transition_ps [current_design]
repair_design
detailed_placement
check_placement -verbose -report_file_name $report_dir/check_scan.rpt
estimate_parasitics -placement
puts [exec cat $report_dir/scan_chains.rpt]
report_stage 4_2_scan
write_db $build_dir/4_2_scan.odb
