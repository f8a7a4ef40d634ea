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
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
remove_fillers
set a0_pins [dict create]
foreach net [$block getNets] {
  dict set a0_pins [$net getName] [net_pins $net]
}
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
set slew_target_ps [dict get {prop_tile 68 prop_cluster 60} $::env(LEVEL)]
set b0_hold_margin_ps [dict get {prop_tile 6 prop_cluster 4} $::env(LEVEL)]
set b0_setup_margin_ps 10
set b0_setup_room_ps 20

# Keep the flops as they are
# A resized flop is a clock sink whose clock wire must be routed again, and the clock tree is frozen.
set_dont_use [concat $repair_dont_use SDF*]

# Keep a partition's routing within the extent of A0
source [file join [file dirname [info script]] b0_extent.tcl]
source [file join [file dirname [info script]] b0_wires.tcl]
set extent_obstructions [block_outside_a0_extent $block $a0_dir/$::env(LEVEL).lef]

# Follow the changes in the global routes
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# Give the drivers of slow data nets a larger size first
# An upsized driver touches one instance and adds no cell beside the dense macros, where a buffer
# adds a cell and splits the net. The first size that brings the net and the driver's input nets
# under the target is kept, and a driver that no size mends keeps its cell for repair_design.
proc drive_size {master} {
  if {![regexp {^(.*)x(\d*)(?:p(\d+))?f?_ASAP7_75t_(R|L|SL)$} $master -> base whole fraction flavour]} {
    return ""
  }
  set size [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : double("0.$fraction"))}]
  return [list $base $size $flavour]
}
proc is_repair_dont_use {master} {
  global repair_dont_use
  foreach pattern $repair_dont_use {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}
proc upsize_slow_drivers {target} {
  set upsized 0
  set tried 0
  set kept_cells 0
  set drivers [slew_drivers $target]
  dict for {name load} $drivers {
    set instance [sta::find_instance $name]
    set inst [sta::sta_to_db_inst $instance]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      incr kept_cells
      continue
    }
    set output_nets {}
    set input_nets {}
    foreach pin [get_pins -of_objects $instance] {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend output_nets $net
      } else {
        lappend input_nets $net
      }
    }
    set sizes [dict create]
    set parsed [drive_size $master]
    if {$parsed eq ""} {
      continue
    }
    lassign $parsed base size flavour
    foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
      set other [drive_size [get_name $cell]]
      if {$other ne "" && [lindex $other 0] eq $base && [lindex $other 1] > $size && ![is_repair_dont_use [get_name $cell]]} {
        dict set sizes [get_name $cell] [lindex $other 1]
      }
    }
    incr tried
    set kept ""
    foreach {cell size} [lsort -real -index 1 -stride 2 $sizes] {
      replace_cell $instance [lindex [get_lib_cells */$cell] 0]
      set worst 0.0
      foreach net [concat $output_nets $input_nets] {
        set worst [expr {max($worst, [net_slew $net])}]
      }
      if {$worst <= $target} {
        set kept $cell
        break
      }
    }
    if {$kept eq ""} {
      replace_cell $instance [lindex [get_lib_cells */$master] 0]
    } else {
      incr upsized
    }
  }
  utl::info FLW 216 "[dict size $drivers] drivers of nets over $target ps: $upsized of $tried upsized,\
    $kept_cells registers and macros kept"
  return $upsized
}
set_max_transition $slew_target_ps [current_design]
upsize_slow_drivers $slew_target_ps
set after_upsize [snapshot]

# Buffer the nets that upsizing left over the target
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

# Keep the ECO's cells off the sites under clock wires on the pin layers
# A clock wire on M1 or M2, or a via down to M1, over a new cell takes the tracks that the cell's
# pins need, and every clock wire stays as A0 drew it. The keep-outs reach one site further on
# each side and are lifted once the cells stand.
set clock_nets [clock_net_names]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clock_keepouts {}
dict for {name -} $clock_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach box [pin_layer_boxes [$net getWire]] {
    lassign $box x0 y0 x1 y1
    lappend clock_keepouts [odb::dbBlockage_create $block [expr {$x0 - $site_width}] $y0 [expr {$x1 + $site_width}] $y1]
  }
}
utl::info FLW 244 "[llength $clock_keepouts] keep-outs under the wires of [dict size $clock_nets] clock nets"
detailed_placement
foreach blockage $clock_keepouts {
  odb::dbBlockage_destroy $blockage
}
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
  if {[string match resized* $action] && [lindex [dict get $after_upsize $name] 0] ne $master_before} {
    set action [regsub resized $action "upsized for slew"]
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

# Drop the wires of every net on a touched instance or with other pins than in A0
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
    dict set reroute [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $a0_pins $name] || [dict get $a0_pins $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}

# Route again the untouched nets whose wires cross an ECO cell on the pin layers
# Their M1 and M2 wires, or vias down to M1, stand over the new, resized or moved cell and take
# the tracks that its pins need. Each such net is listed with the cell it crosses.
set footprints [dict create]
set bin 2000
foreach entry $touched {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set footprint [list [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]]
  for {set x [expr {[lindex $footprint 0] / $bin}]} {$x <= [lindex $footprint 2] / $bin} {incr x} {
    for {set y [expr {[lindex $footprint 1] / $bin}]} {$y <= [lindex $footprint 3] / $bin} {incr y} {
      dict lappend footprints $x,$y [list [$inst getName] {*}$footprint]
    }
  }
}
proc crossed_cell {boxes} {
  global footprints bin
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        if {![dict exists $footprints $x,$y]} {
          continue
        }
        foreach footprint [dict get $footprints $x,$y] {
          lassign $footprint name fx0 fy0 fx1 fy1
          if {$x1 > $fx0 && $x0 < $fx1 && $y1 > $fy0 && $y0 < $fy1} {
            return $name
          }
        }
      }
    }
  }
  return ""
}
set crossing {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $reroute $name]} {
    continue
  }
  set cell [crossed_cell [pin_layer_boxes [$net getWire]]]
  if {$cell eq ""} {
    continue
  }
  if {[dict exists $clock_nets $name]} {
    utl::error FLW 245 "Clock net $name crosses the ECO's cell $cell on the pin layers"
  }
  dict set reroute $name $net
  lappend crossing [list $name $cell]
}
set channel [open $report_dir/5_3_b0_crossing.rpt w]
puts $channel "# Untouched nets routed again because their M1 or M2 wires cross an ECO cell"
puts $channel "net cell"
foreach entry $crossing {
  puts $channel [join $entry " "]
}
close $channel
utl::info FLW 246 "[llength $crossing] untouched nets cross an ECO cell on the pin layers and are routed again"

dict for {name net} $reroute {
  if {[dict exists $clock_nets $name]} {
    utl::error FLW 205 "The ECO changed clock net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr routed_nets
  }
}

# Give the changed nets their global routes
# The router runs in a session of its own, which reads these guides from the database.
global_route -end_incremental -congestion_report_file $report_dir/5_3_b0_congestion.rpt

# List every net that has no wire now, with those that the incremental global route took up
# The global router drops the wires of other nets that it routes again, and the detailed router
# routes every net without a wire. On the top's ECO of run R43, 85 such nets were routed and
# not listed, so that the check held them as A0's wires and left aside a fault between one of
# them and an A0 net, which sign-off then found.
set unlisted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [dict exists $reroute $name]
      || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[dict exists $clock_nets $name]} {
    utl::error FLW 259 "The incremental global route took up the wires of clock net $name"
  }
  dict set reroute $name $net
  lappend unlisted $name
}
utl::info FLW 260 "[llength $unlisted] more nets lost their wires in the incremental global route and are routed again"
set channel [open $build_dir/objects/b0_reroute.tcl w]
puts $channel [list set reroute [lsort [dict keys $reroute]]]
close $channel
utl::info FLW 206 [format "%d of %d nets to route again (%.2f%%)" [dict size $reroute] $routed_nets \
  [expr {100.0 * [dict size $reroute] / $routed_nets}]]
foreach obstruction $extent_obstructions {
  odb::dbObstruction_destroy $obstruction
}
write_db $build_dir/objects/5_3_b0_placed.odb
