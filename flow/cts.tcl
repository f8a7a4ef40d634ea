# Clock tree

source [file dirname [info script]]/open.tcl
read_db $build_dir/4_2_scan.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a branch of their own, clocked well ahead of the flops,
# so they join the register tree after it is built.
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ni $::env(BLOCK_NAMES)} {
    lappend sram_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 90 "Took [llength $sram_pins] SRAM clock pins off [$clock_net getName]"

# Size up the clock gates
# Each gate drives the top of its own subtree, and the smallest gate gave up to 64 ps of slew there
# at the slow corner.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Build the tree with M5 wire values
# The kit's clock wire estimate is that of the lower layers, about three times M5.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Lay the level's own trunk, if it has one, and build trees only below its taps
set tree_args {}
if {[file exists $flow_dir/cts_$top_module.tcl]} {
  source $flow_dir/cts_$top_module.tcl
  set tree_args [list -clk_nets $clock_tap_nets]
}
clock_tree_synthesis {*}$tree_args -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets

# Move registers off the tree's inner buffers
# The tree builder left a few registers on buffers that also drive the next level of the tree. In
# the tile of run R21 five of 3,399 registers sat there at 275.7 to 283.9 ps at the slow corner,
# where every other register was clocked at 305.0 to 330.8 ps, which made 55.1 ps of the skew.
# Each such register goes to the nearest leaf buffer below its own buffer. Clock gates and the
# lockup latches stay where they are.
proc tree_loads {net} {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $name]} {
      lappend buffers [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      lappend registers $iterm
    }
  }
  return [list $buffers $registers]
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [tree_loads $net] buffers registers
  if {[llength $buffers] == 0 || [llength $registers] == 0} {
    continue
  }
  set leaves {}
  set queue $buffers
  while {[llength $queue] > 0} {
    set queue [lassign $queue buffer]
    set below [[$buffer findITerm Y] getNet]
    if {$below eq "NULL"} {
      continue
    }
    lassign [tree_loads $below] next_buffers next_registers
    if {[llength $next_buffers] > 0} {
      lappend queue {*}$next_buffers
    } elseif {[llength $next_registers] > 0} {
      lappend leaves $buffer
    }
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
  }
}
utl::info FLW 99 "Moved $moved registers from inner tree buffers to the nearest leaf buffer"

# Find the leaf buffers of the ungated register tree
proc on_root_tree {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![on_root_tree $net $clock_net]} {
    continue
  }
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0 && $driver ne ""} {
    lappend leaf_buffers $driver
  }
}

# Give each SRAM a clock buffer beside the leaf buffer's driver and one at each clock pin
# The pair hangs on the net above that driver, so the SRAM is clocked at leaf level. Hanging the
# pins on a leaf net stretched it by up to 21 um and broke the clock slew limit at its flops, and a
# single buffer beside the leaf gave 86 ps of slew at the slow corner over the wire to the SRAM.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set dbu [$block getDbUnitsPerMicron]
set sram_pins_by_inst [dict create]
foreach pin $sram_pins {
  dict lappend sram_pins_by_inst [lindex $pin 0] [lindex $pin 1]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set count 0
dict for {inst_name pin_names} $sram_pins_by_inst {
  set inst [$block findInst $inst_name]
  set x_sum 0
  set y_sum 0
  foreach pin_name $pin_names {
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  set x [expr {$x_sum / [llength $pin_names]}]
  set y [expr {$y_sum / [llength $pin_names]}]
  set best ""
  set best_distance inf
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # Step back from the leaf buffer to the driver of its net and the net above that
  set parent [net_driver [[$best findITerm A] getNet]]
  if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
    utl::error FLW 96 "The leaf buffer [$best getName] has no tree buffer above it"
  }
  set source_net [[$parent findITerm A] getNet]

  # Add a buffer beside the tree buffer, and one 2 um out from each SRAM clock pin
  # A 25 fF clock pin takes a buffer of its own to stay under the slew limit.
  set first [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_${count}]
  set middle_net [odb::dbNet_create $block clknet_sram_${count}]
  $middle_net setSigType CLOCK
  [$first findITerm A] connect $source_net
  [$first findITerm Y] connect $middle_net
  $first setLocation {*}[$parent getLocation]
  $first setPlacementStatus PLACED
  set box [$inst getBBox]
  set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -2.0 : 2.0}]
  foreach pin_name $pin_names {
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set second [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_${count}_$pin_name]
    set pin_net [odb::dbNet_create $block clknet_sram_${count}_$pin_name]
    $pin_net setSigType CLOCK
    [$second findITerm A] connect $middle_net
    [$second findITerm Y] connect $pin_net
    $iterm connect $pin_net
    $second setLocation [expr {$pin_x + round($outward * $dbu)}] $pin_y
    $second setPlacementStatus PLACED
  }
  utl::info FLW 91 [format "%s clocked from %s over clkbuf_sram_%d, leaf buffer %.1f um away" $inst_name \
    [$source_net getName] $count [expr {$best_distance / double($dbu)}]]
  incr count
}
global_connect

# Move each lockup latch one level up the tree
# A latch takes the falling edge, which leaves the tree about 50 ps after the rising one at the
# slow corner, and that put the latches outside the port skew window (R14).
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [net_driver [$clock_pin getNet]]
  if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
    $clock_pin disconnect
    $clock_pin connect [[$leaf findITerm A] getNet]
  }
}

# Buffer the clock port at its pin
# Sign-off drives every port with a small buffer, which gave 96 ps of slew at the root buffer's
# input over the wire from the pin.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
insert_buffer -net [get_nets clk] -buffer_cell $clock_port_buffer -buffer_name clkbuf_port -net_name clk_port \
  -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[$pin_box yMax] / double($dbu) + 1.0}]]

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Read the constraints again with propagated clocks
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report_dir/5_1_cts.skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/5_1_cts.skew.rpt
report_clock_min_period >> $report_dir/5_1_cts.skew.rpt
puts [exec cat $report_dir/5_1_cts.skew.rpt]

# Choose each chain's head by its window at scan_in
# A chain head's port path must meet setup at the slow corner and hold at the fast one, and a head
# whose clock comes early at the slow corner and late at the fast one, relative to the budget's
# reference register, has no window left once delay cells go in (R32, R34). Now that the clocks are
# known, each of the first flops of a chain is tried at its head, and the one that leaves the most
# setup after the delay cells its hold needs is kept. The flops ahead of it move behind it in order.
proc chain_si_nets {port_name count} {
  global block
  set port_net [[$block findBTerm $port_name] getNet]
  set net ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set flops {}
  while {$net ne "" && [llength $flops] < $count} {
    set found ""
    set queue [list $net]
    while {$found eq "" && [llength $queue] > 0} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set found $iterm
          break
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$found eq ""} {
      break
    }
    lappend flops $found
    set net [[[$found getInst] findITerm QN] getNet]
  }
  return $flops
}
proc permute_head {sis k} {
  # SI pins h0, hk and h(k+1) move round their three nets: pin -> hk -> h0 ... h(k-1) -> h(k+1)
  set h0 [lindex $sis 0]
  set hk [lindex $sis $k]
  set next [lindex $sis [expr {$k + 1}]]
  set n0 [$h0 getNet]
  set nk [$hk getNet]
  set nnext [$next getNet]
  foreach iterm [list $h0 $hk $next] {
    $iterm disconnect
  }
  $hk connect $n0
  $h0 connect $nnext
  $next connect $nk
}
proc unpermute_head {sis k} {
  set h0 [lindex $sis 0]
  set hk [lindex $sis $k]
  set next [lindex $sis [expr {$k + 1}]]
  set n0 [$hk getNet]
  set nnext [$h0 getNet]
  set nk [$next getNet]
  foreach iterm [list $h0 $hk $next] {
    $iterm disconnect
  }
  $h0 connect $n0
  $hk connect $nk
  $next connect $nnext
}
proc head_score {iterm} {
  global hold_margin_ps
  set pin [sta::find_pin [string map {\\ ""} "[[$iterm getInst] getName]/SI"]]
  set paths [find_timing_paths -path_delay max -scenes slow -to $pin]
  if {[llength $paths] == 0} {
    return -1e9
  }
  set setup [sta::time_sta_ui [[lindex $paths 0] slack]]
  set paths [find_timing_paths -path_delay min -scenes fast -to $pin]
  if {[llength $paths] == 0} {
    return -1e9
  }
  set hold [sta::time_sta_ui [[lindex $paths 0] slack]]
  return [expr {$setup - 2.0 * max(0.0, $hold_margin_ps - $hold)}]
}
proc capture_delay {inst side scene} {
  set pin [sta::find_pin [string map {\\ ""} "[$inst getName]/D"]]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set paths [find_timing_paths -path_delay $side -scenes $scene -to $pin]
  if {[llength $paths] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] target_clk_delay]]
}
if {[info exists chain_head_candidates] && $chain_head_candidates > 1} {
  for {set i 0} {$i < $scan_chains} {incr i} {
    set sis [chain_si_nets "scan_in\[$i\]" 100000]
    if {[llength $sis] < 3} {
      utl::warn FLW 130 "Chain $i: fewer than three flops found from scan_in\[$i\], head kept"
      continue
    }

    # Rank the flops near the port by their clocks
    # A head that is clocked later at the slow corner gains setup, and one clocked later at the fast
    # corner needs that much more delay, which costs about twice as much at the slow corner.
    set port_box [[lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0] getBBox]
    set ranked {}
    for {set k 1} {$k < [llength $sis] - 1} {incr k} {
      set inst [[lindex $sis $k] getInst]
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - [$port_box xMax]) + abs($y - [$port_box yMin])) / double($dbu)}]
      if {$distance > $chain_head_radius_um} {
        continue
      }
      set slow [capture_delay $inst max slow]
      set fast [capture_delay $inst min fast]
      if {$slow eq "" || $fast eq ""} {
        continue
      }
      lappend ranked [list $k [expr {$slow - 2.0 * $fast}]]
    }
    set ranked [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$chain_head_candidates - 1}]]

    # Try the best of them at the head
    set best 0
    set best_score [head_score [lindex $sis 0]]
    set first_score $best_score
    foreach entry $ranked {
      set k [lindex $entry 0]
      permute_head $sis $k
      estimate_parasitics -placement
      set score [head_score [lindex $sis $k]]
      unpermute_head $sis $k
      if {$score > $best_score} {
        set best $k
        set best_score $score
      }
    }
    if {$best > 0} {
      permute_head $sis $best
    }
    estimate_parasitics -placement
    utl::info FLW 131 [format "Chain %d: head %s (score %.1f ps, %d flops ranked), was %s (%.1f ps)" $i \
      [[[lindex $sis $best] getInst] getName] $best_score [llength $ranked] [[[lindex $sis 0] getInst] getName] \
      $first_score]
  }
}

# Balance the level's own trunk
if {[info procs balance_trunk] ne ""} {
  foreach pass {1 2} {
    balance_trunk $pass
    detailed_placement
    estimate_parasitics -placement
  }
}

# Size up the tree buffers of nets whose slew comes near the limit
# The tree builder leaves a few nets of nine or ten leaf buffers over 60 ps at the slow corner.
set strong_master [[ord::get_db] findMaster $clock_strong_buffer]
set resized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set pin [sta::find_pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {$pin ne "NULL" && $pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  if {$driver ne "" && $worst > $clock_slew_target_ps && [[$driver getMaster] getName] in $clock_buffers} {
    $driver swapMaster $strong_master
    incr resized
  }
}
utl::info FLW 98 "Sized up $resized clock buffers to $clock_strong_buffer"
detailed_placement
estimate_parasitics -placement

# Repair slew and load on the data nets
# The larger clock gates load their enable nets, which reached 149 ps at the slow corner.
set_max_transition $max_transition_ps [current_design]
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one
# The delay cells are freed for hold only. The tile keeps its own 30 ps at the ports by the
# constraints, and the hold margin here covers the few ps that flat timing at the top reads worse.
repair_timing -setup -setup_margin $setup_margin_ps
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use $hold_cells
detailed_placement
estimate_parasitics -placement

# Repair the slew that the delay cells leave, where the level asks for it
# A delay cell drives its net weakly, and at a 75 ps limit their outputs read up to 110 ps after
# extraction (first pass of the derivative's tile, R32).
if {[info exists repair_design_after_hold] && $repair_design_after_hold} {
  repair_design
  detailed_placement
  estimate_parasitics -placement
}

# Mend the hold misses that repair leaves
# A chain head whose clock comes late at the fast corner and early at the slow one has a narrow
# window at its scan_in port, and repair_timing gives up on it (RSZ-0064). One small delay cell
# in front of the pin per round closes it with setup to spare.
# Both corners count, because the port budgets follow the mean arrival and a late flop at the slow
# corner has the narrower window. Extraction after routing read such endpoints up to 6 ps worse
# than the estimates here, so they are mended to 5 ps.
set mend_margin [expr {[info exists hold_mend_margin_ps] ? $hold_mend_margin_ps : 5}]
if {![info exists hold_mend_cell]} {
  set hold_mend_cell [lindex $hold_cells 0]
}
if {![info exists hold_mend_rounds]} {
  set hold_mend_rounds 3
}
for {set round 1} {$round <= $hold_mend_rounds} {incr round} {
  set misses [dict create]
  foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $mend_margin -group_path_count 50 \
        -endpoint_path_count 1] {
      set name [get_full_name [$path pin]]
      if {![dict exists $misses $name]} {
        dict set misses $name [list $scene [sta::time_sta_ui [$path slack]]]
      }
    }
  }
  if {[dict size $misses] == 0} {
    break
  }
  dict for {name miss} $misses {
    utl::info FLW 95 [format "Round %d, delay cell before %s (hold slack %.1f ps at %s)" $round $name \
      [lindex $miss 1] [lindex $miss 0]]
    insert_buffer -buffer_cell $hold_mend_cell -load_pins [sta::find_pin $name] \
      -buffer_name hold_mend_${round}_[incr mended] -net_name hold_mend_net_${round}_$mended
  }
  detailed_placement
  estimate_parasitics -placement
}

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/check_cts.rpt
estimate_parasitics -placement
report_stage 5_1_cts

# Report hold at the fast corner
set fast [sta::find_scene fast]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
utl::info FLW 92 [format "hold WNS at the fast corner %.1f ps" $hold_wns]
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/5_1_cts.hold.rpt

# Report the worst slew on the clock nets over both corners
set worst_slew 0.0
set worst_pin ""
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $max_clock_slew_ps} {
      incr over
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
  }
}
utl::info FLW 97 [format "clock net slew: worst %.1f ps at %s, %d pins over %d ps" \
  $worst_slew $worst_pin $over $max_clock_slew_ps]

# Count the hold cells
set hold_count 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_count
  }
}
utl::info FLW 93 "$hold_count hold cells"

# Hold the SLVT share to its cap
set slvt 0
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
    incr total
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set slvt_share [expr {$total ? 100.0 * $slvt / $total : 0}]
if {$slvt_share > $slvt_cap_percent} {
  utl::error FLW 94 [format "SLVT cells are %.1f%% of the cells, over the %d%% cap" $slvt_share $slvt_cap_percent]
}

write_db $build_dir/5_1_cts.odb
