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
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 90 "Took [llength $sram_pins] SRAM clock pins off [$clock_net getName]"

# Build the tree with M5 wire values
# The kit's clock wire estimate is that of the lower layers, about three times M5.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Hang each SRAM clock pin on the nearest leaf of the ungated register tree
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
set leaf_nets {}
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
    lappend leaf_nets [list $net {*}[$driver getLocation]]
  }
}
foreach pin $sram_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach leaf $leaf_nets {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 91 [format "%s/%s on %s, %.1f um from its buffer" $inst_name $pin_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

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

# Repair setup at the slow corner and hold at the fast one
# The delay cells are freed for hold only. The tile keeps its own 30 ps at the ports by the
# constraints, and the hold margin here covers the few ps that flat timing at the top reads worse.
repair_timing -setup -setup_margin $setup_margin_ps
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps
set_dont_use $hold_cells
detailed_placement
estimate_parasitics -placement

# Mend the hold misses that repair leaves
# A chain head whose clock comes late at the fast corner and early at the slow one has a narrow
# window at its scan_in port, and repair_timing gives up on it (RSZ-0064). One small delay cell
# in front of the pin per round closes it with setup to spare.
for {set round 1} {$round <= 3} {incr round} {
  set misses [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 50 -endpoint_path_count 1]
  if {[llength $misses] == 0} {
    break
  }
  foreach path $misses {
    set pin [$path pin]
    set name [get_full_name $pin]
    utl::info FLW 95 [format "Round %d, delay cell before %s (hold slack %.1f ps)" $round $name \
      [sta::time_sta_ui [$path slack]]]
    insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins $pin -buffer_name hold_mend_${round}_[incr mended]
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
