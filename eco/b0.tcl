# B0 ECO on the routed level

source [file join [file dirname [info script]] .. flow open.tcl]
set a0_dir $::env(A0_DIR)
read_db $a0_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $build_dir/objects

# Annotate every corner from the routed level's own extraction
# Repair then estimates only the nets that it changes, from placement, and keeps the SPEF on the rest.
foreach corner $corners {
  read_spef -corner $corner $a0_dir/6_final.spef
}
est::set_parasitics_src placement

source [file join [file dirname [info script]] figures.tcl]

# List every instance with its cell and place
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Count the instances that the budget is measured against
# Taps and fillers are left out, as in the level's netlist.
proc is_physical {master} {
  return [expr {[regexp {WELLTAP|SPACER|ANTENNA|ENDCAP} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}
set a0_count 0
foreach inst [$block getInsts] {
  if {![is_physical [$inst getMaster]]} {
    incr a0_count
  }
}

# Record the state before the ECO
remove_fillers
set before [snapshot]
set before_figures [dict create]
dict for {name entry} $before {
  dict set before_figures $name [figures $name]
}
utl::info FLW 200 "A0: $a0_count instances"

# Release the hard keep-outs behind the hold bands
# The floorplan keeps each of them for B0 alone. A hard blockage that abuts a soft band on its long
# side is such a keep-out. The blockages between the tiles stay.
set soft_bands {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft_bands [$blockage getBBox]
  }
}
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach band $soft_bands {
    if {([$box xMin] == [$band xMax] || [$box xMax] == [$band xMin])
        && [$box yMin] == [$band yMin] && [$box yMax] == [$band yMax]} {
      odb::dbBlockage_destroy $blockage
      incr released
      break
    }
  }
}
utl::info FLW 201 "Released $released keep-outs for the ECO's cells"

# Take the B0 margins of this level
# Sign-off extracts as the flow does (the tile's worst A0 pin read 92.2 ps in both), so the slew
# margin covers only the rerouted nets, which repair sees by placement estimates. The tile is mended
# to 6 ps over the hold uncertainty, because flat timing at the top reads hold inside a block 4 to
# 6 ps worse than the block alone. Sign-off read setup on the A0 tile 3.8 ps worse than the flow.
set slew_target_ps [dict get {prop_tile 68 prop_cluster 65} $::env(LEVEL)]
set b0_hold_margin_ps [dict get {prop_tile 6 prop_cluster 4} $::env(LEVEL)]
set b0_setup_margin_ps 10
set b0_setup_room_ps 20

# Keep the flops as they are
# A resized flop is a clock sink whose clock wire must be routed again, and the clock tree is frozen.
set_dont_use [concat $repair_dont_use SDF*]

# Keep a partition's routing within the extent of A0
# The partition's abstract blocks each layer over the extent of its shapes, so a wire outside it
# would change the abstract that the top was routed against. The full routing of run R25 put M2
# and M3 wires of the tile up to 114.399 um, above the 114.233 um of A0's abstract, and the top's
# sign-off then found the B0 tile's LEF other than the one in the top's database. The strips of
# the die outside the obstructions of A0's abstract are therefore blocked on every routing layer
# until the ECO is routed.
set extent_obstructions {}
if {$::env(BLOCK_NAMES) eq ""} {
  set dbu [$block getDbUnitsPerMicron]
  set lef $a0_dir/$::env(LEVEL).lef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obstructions]} {
    utl::error FLW 215 "$lef has no obstructions to take the extent from"
  }
  set extent {}
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $obstructions] {
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    if {$extent eq ""} {
      set extent $box
    } else {
      set extent [list [expr {min([lindex $extent 0], [lindex $box 0])}] [expr {min([lindex $extent 1], [lindex $box 1])}] \
        [expr {max([lindex $extent 2], [lindex $box 2])}] [expr {max([lindex $extent 3], [lindex $box 3])}]]
    }
  }
  if {$extent eq ""} {
    utl::error FLW 215 "$lef has no obstruction rectangle to take the extent from"
  }
  lassign $extent ex0 ey0 ex1 ey1
  set die [$block getDieArea]
  set strips [list \
    [list [$die xMin] $ey1 [$die xMax] [$die yMax]] \
    [list [$die xMin] [$die yMin] [$die xMax] $ey0] \
    [list [$die xMin] [$die yMin] $ex0 [$die yMax]] \
    [list $ex1 [$die yMin] [$die xMax] [$die yMax]]]
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        lappend extent_obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      }
    }
    utl::info FLW 214 [format "Routing blocked outside A0's extent from (%.3f, %.3f) to (%.3f, %.3f) um" \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
}

# Follow the changes in the global routes
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# Repair slew on the data nets
set_max_transition $slew_target_ps [current_design]
repair_design
set after_design [snapshot]

# Judge setup with the test pins at 0, as in the functional mode
# The flow leaves scan_en and test_mode free, and at the top their paths miss 943 ps by up to 49 ps
# in A0, where sign-off times them only at the test clock.
set test_pins [get_ports {scan_en test_mode}]
proc functional_setup {command} {
  global test_pins
  set_case_analysis 0 $test_pins
  set result [uplevel 1 $command]
  unset_case_analysis $test_pins
  return $result
}
proc functional_setup_wns {} {
  return [functional_setup {sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]}]
}

# Win back the setup that the new buffers took
# On the tile, buffers on a critical net took setup from 19.4 to 0.6 ps.
set setup_wns [functional_setup_wns]
utl::info FLW 211 [format "Setup WNS %.1f ps after slew repair" $setup_wns]
if {$setup_wns < $b0_setup_margin_ps} {
  functional_setup {repair_timing -setup -setup_margin $b0_setup_margin_ps -skip_buffer_removal}
}
set after_setup [snapshot]

# Repair hold with the B0 uncertainty, keeping setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $b0_hold_margin_ps -setup_margin $b0_setup_margin_ps

# Mend the hold misses that repair leaves
# repair_timing gives up on a few endpoints with a narrow window (RSZ-0064), so a delay cell goes in
# front of each such pin, as in the clock tree stage, where setup leaves room for it.
set mended 0
set left [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set misses [dict create]

  # Read the path ends out first, because the next timing query frees them
  set ends {}
  foreach scene $corners {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $b0_hold_margin_ps \
        -group_path_count 100 -endpoint_path_count 1] {
      lappend ends [list [get_full_name [$path pin]] $scene [sta::time_sta_ui [$path slack]]]
    }
  }

  # Keep the pins where setup leaves room
  foreach end $ends {
    lassign $end name scene hold
    if {[dict exists $misses $name] || [dict exists $left $name]} {
      continue
    }
    set setup [get_property [sta::find_pin $name] slack_max]
    if {$setup < $b0_setup_room_ps} {
      utl::warn FLW 212 [format "Hold at %s left at %.1f ps, setup has %.1f ps" $name $hold $setup]
      dict set left $name 1
      continue
    }
    dict set misses $name [list $scene $hold]
  }
  if {[dict size $misses] == 0} {
    break
  }
  dict for {name miss} $misses {
    utl::info FLW 202 [format "Round %d, delay cell before %s (hold slack %.1f ps at %s)" $round $name \
      [lindex $miss 1] [lindex $miss 0]]
    insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [sta::find_pin $name] \
      -buffer_name hold_b0_[incr mended] -net_name hold_b0_net_$mended
  }
}

set_dont_use $hold_cells

# Stop if setup went below zero
set setup_wns [functional_setup_wns]
if {$setup_wns < 0} {
  utl::error FLW 203 [format "Setup WNS %.1f ps after hold repair" $setup_wns]
}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  utl::info FLW 210 [format "After repair at %s: hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
utl::info FLW 213 [format "After repair at slow: setup WNS %.1f ps with the test pins at 0" $setup_wns]

# Sort the changed instances
set after_repair [snapshot]
set changed {}
dict for {name entry} $after_repair {
  if {![dict exists $before $name]} {
    lappend changed $name
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $entry 0]} {
    lappend changed $name
  }
}
set removed {}
dict for {name entry} $before {
  if {![dict exists $after_repair $name]} {
    lappend removed $name
  }
}

# Legalize the new and resized cells around the others
# Every other cell is locked, so that only the ECO's own cells move. A site of padding on each
# side leaves their pins room for access.
set changed_names [dict create]
foreach name $changed {
  dict set changed_names $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set changed_cells [lmap name $changed {sta::find_instance $name}]
if {[llength $changed_cells]} {
  set_placement_padding -instances $changed_cells -left 1 -right 1
}
detailed_placement
if {[llength $changed_cells]} {
  set_placement_padding -instances $changed_cells -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Tabulate every touched instance
set after [snapshot]
set touched {}
dict for {name entry} $after {
  lassign $entry master x y
  if {![dict exists $before $name]} {
    set action added
    set master_before ""
  } else {
    lassign [dict get $before $name] master_before x_before y_before
    set resized [expr {$master ne $master_before}]
    set moved [expr {$x != $x_before || $y != $y_before}]
    if {$resized && $moved} {
      set action "resized and moved"
    } elseif {$resized} {
      set action resized
    } elseif {$moved} {
      set action moved
    } else {
      continue
    }
  }
  if {$action eq "added"} {
    if {[dict exists $after_design $name]} {
      set action "added for slew"
    } elseif {[dict exists $after_setup $name]} {
      set action "added for setup"
    } else {
      set action "added for hold"
    }
  }
  set figures_before [expr {[dict exists $before_figures $name] ? [dict get $before_figures $name] : {"" ""}}]
  lappend touched [list $name $action $master_before $master {*}$figures_before]
}
foreach name $removed {
  lassign [dict get $before $name] master_before
  lappend touched [list $name removed $master_before "" {*}[dict get $before_figures $name]]
}
set channel [open $build_dir/objects/b0_touched.tcl w]
puts $channel [list set a0_count $a0_count]
puts $channel [list set touched $touched]
close $channel

# Keep the A0 cells and figures for the swaps after routing
set channel [open $build_dir/objects/b0_a0_cells.tcl w]
puts $channel "set a0_cells {"
dict for {name entry} $before {
  puts $channel [list $name [list [lindex $entry 0] {*}[dict get $before_figures $name]]]
}
puts $channel "}"
close $channel
set share [expr {100.0 * [llength $touched] / $a0_count}]
utl::info FLW 204 [format "%d instances touched, %.2f%% of %d" [llength $touched] $share $a0_count]

# Drop the wires of every net on a touched instance
# A clock net among them would break the frozen tree, so the ECO stops there.
set reroute [dict create]
foreach entry $touched {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      utl::error FLW 205 "The ECO touched [lindex $entry 0] on clock net [$net getName]"
    }
    dict set reroute [$net getName] $net
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 206 "[dict size $reroute] nets to route again"

# Route the ECO
# A partition routes every wire again but the power grid's, its clock nets' too, in one call of
# the router. On R23's tile, routing only the changed nets stopped with DRT-1231 on two untouched
# SI pins (run R23). A second call in the same session then left the same 195 faults whether it
# drew again every signal net but the clock nets (run R24) or every net (run R25), 112 of them
# on clock nets; the same placement with every wire destroyed before the first call was clean
# after 7 iterations in 16 minutes (run R25). The clock tree's cells, places and sinks stay, and
# its wires are drawn again with the same non-default rules. The top routes only the nets of the
# cells it touched, which routed clean on R21's and R23's tops, and keeps A0's wires elsewhere.
global_route -end_incremental -congestion_report_file $report_dir/5_3_b0_congestion.rpt
if {$::env(BLOCK_NAMES) eq ""} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 208 "All $count nets but the power grid's, the clock nets too, are routed again"
}
set drc_report $report_dir/5_3_b0_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

# Lift the blockages outside A0's extent
foreach obstruction $extent_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Stop on any routing violation
# A0 stays as it was, so a B0 database with violations is never written.
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {$violations > 0} {
  utl::error FLW 209 "The ECO's routing left $violations violations, listed in $report_dir/5_3_b0_drc.rpt"
}

# Fill the rows again
set fillers {}
foreach cell $fill_cells {
  foreach flavour {R L SL} {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $report_dir/check_b0_eco.rpt

write_db $build_dir/objects/5_3_b0_routed.odb
