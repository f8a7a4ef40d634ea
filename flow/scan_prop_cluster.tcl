# Scan stitching of the cluster

source [file dirname [info script]]/open.tcl
read_db $build_dir/4_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_net [[$block findBTerm clk] getNet]
set cfg_clk_net [[$block findBTerm cfg_clk] getNet]

# Find the tiles from west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(BLOCK_NAMES)} {
    set box [$inst getBBox]
    lappend tiles [list $inst [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set tiles [lmap entry [lsort -integer -index 1 $tiles] {lindex $entry 0}]
set tile_centres [lmap tile $tiles {expr {([[$tile getBBox] xMin] + [[$tile getBBox] xMax]) / 2}}]

# Sort the scan flops by clock and by the stretch between tile centres
# Stretch 0 lies west of tile 0, stretch k between tiles k-1 and k, and stretch 4 east of tile 3.
set cfg_flops {}
set stretches [lrepeat [expr {[llength $tiles] + 1}] {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq $cfg_clk_net} {
    lappend cfg_flops [list $inst $x $y]
  } elseif {$net eq $clk_net} {
    set stretch 0
    foreach centre $tile_centres {
      if {$x > $centre} {
        incr stretch
      }
    }
    lset stretches $stretch [concat [lindex $stretches $stretch] [list [list $inst $x $y]]]
  } else {
    utl::error FLW 84 "[$inst getName] is clocked by [$net getName], neither clk nor cfg_clk"
  }
}
set chains [expr {$scan_chains - 1}]
utl::info FLW 80 "[llength $cfg_flops] cfg_clk flops for chain $chains, clk flops by stretch: [lmap s $stretches {llength $s}]"

# Order flops by a walk to the nearest next one, from a start point
# The walk starts at the scan_in pin, whose input budget is the tightest path into a chain, or at
# tile 3's scan_out pin beside the east strip.
proc nearest_walk {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $flops $best] inst x y
    lappend order $inst
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Put every stretch but the east one ahead of tile 0
# A tile's scan_out comes from its lockup latch about 70% into the period and meets only the next
# tile's scan_in, which the budgets were made for. Threaded between the tiles, the channel flops
# were up to 90 um from the scan_out pins and missed setup by 112 ps (R15).
set stretches [list [concat {*}[lrange $stretches 0 end-1]] {*}[lrepeat [expr {[llength $tiles] - 1}] {}] \
  [lindex $stretches end]]

# Split each stretch into bands of equal count, south to north, one for each clk chain
set pieces {}
foreach flops $stretches {
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set bands {}
  for {set i 0} {$i < $chains} {incr i} {
    lappend bands [lrange $flops [expr {$i * $count / $chains}] [expr {($i + 1) * $count / $chains - 1}]]
  }
  lappend pieces $bands
}

# Find where each band starts: the scan_in pin, or the scan_out pin of the tile before it
proc pin_centre {iterm_or_bterm} {
  if {[string match *dbBTerm* $iterm_or_bterm]} {
    set box [[lindex [$iterm_or_bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$iterm_or_bterm getAvgXY] found x y
  return [list $x $y]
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

# Thread flops from a net, SI from the previous QN, and return the last net
proc thread {previous flops} {
  foreach inst $flops {
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [output_net $inst QN]
  }
  return $previous
}

# Buffer a scan_in port at its pin
proc scan_input {i} {
  global block buffer_master
  set port [$block findBTerm "scan_in\[$i\]"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master scan_input_$i]
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block scan_input_${i}_net]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$pin_box xMin] [$pin_box yMax]
  $buffer setPlacementStatus PLACED
  return $net
}

# End a chain at its scan_out port buffer
# The cluster's chains end in no lockup latch. A latch opens on the falling edge, which reaches the
# end of the trunk about 90 ps after the rising one at the slow corner, and that put it outside
# the port skew window. The tiles' chains keep theirs.
proc scan_output {i previous} {
  global block
  set port_net [[$block findBTerm "scan_out\[$i\]"] getNet]
  set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    utl::error FLW 82 "scan_out\[$i\] has [llength $drivers] drivers, expected its port buffer"
  }
  set buffer_in [[[lindex $drivers 0] getInst] findITerm A]
  $buffer_in disconnect
  $buffer_in connect $previous
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set channel [open $report_dir/scan_chains.rpt w]
puts $channel [format "%-6s %8s %6s  %s" chain top_flops tiles last]

# Stitch chains 0 to 3 through the top flops of each stretch and the tiles between them
for {set i 0} {$i < $chains} {incr i} {
  set previous [scan_input $i]
  set flops 0
  set tail ""
  for {set k 0} {$k < [llength $pieces]} {incr k} {
    if {$k == 0} {
      set start [pin_centre [$block findBTerm "scan_in\[$i\]"]]
    } else {
      set start [pin_centre [[lindex $tiles [expr {$k - 1}]] findITerm "scan_out\[$i\]"]]
    }
    set band [nearest_walk [lindex $pieces $k $i] {*}$start]
    set previous [thread $previous $band]
    incr flops [llength $band]
    if {[llength $band] > 0} {
      set tail [[lindex $band end] getName]
    }
    if {$k < [llength $tiles]} {
      set tile [lindex $tiles $k]
      set tile_in [$tile findITerm "scan_in\[$i\]"]
      $tile_in disconnect
      $tile_in connect $previous
      set previous [output_net $tile "scan_out\[$i\]"]
      set tail [$tile getName]
    }
  }
  if {[string match -nocase *sync* $tail]} {
    utl::error FLW 81 "Chain $i would end on the synchronizer flop $tail"
  }
  scan_output $i $previous
  puts $channel [format "%-6d %8d %6d  %s" $i $flops [llength $tiles] $tail]
}

# Stitch chain 4 through the cfg_clk flops
set flops [nearest_walk $cfg_flops {*}[pin_centre [$block findBTerm "scan_in\[$chains\]"]]]

# Move the last flop that is no synchronizer stage to the end of the walk
# The walk follows placement, and in the derivative's first top it ended on a synchronizer (R33).
set index [llength $flops]
while {[incr index -1] > 0 && [string match -nocase *sync* [[lindex $flops $index] getName]]} {}
if {$index < [llength $flops] - 1} {
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}
set tail [[lindex $flops end] getName]
if {[string match -nocase *sync* $tail]} {
  utl::error FLW 81 "Chain $chains would end on the synchronizer flop $tail"
}
scan_output $chains [thread [scan_input $chains] $flops]
puts $channel [format "%-6d %8d %6d  %s" $chains [llength $flops] 0 $tail]
close $channel

# Give every constant load its own tie cell
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Buffer the long chain wires, then legalize and check
# The clock nets are left to the tree builder.
set_dont_use $repair_dont_use
estimate_parasitics -placement
set_max_transition $max_transition_ps [current_design]
set clock_nets [get_nets [list [$clk_net getName] [$cfg_clk_net getName]]]
set_dont_touch $clock_nets
repair_design
unset_dont_touch $clock_nets
detailed_placement
check_placement -verbose -report_file_name $report_dir/check_scan.rpt
estimate_parasitics -placement
puts [exec cat $report_dir/scan_chains.rpt]
report_stage 4_2_scan
write_db $build_dir/4_2_scan.odb
