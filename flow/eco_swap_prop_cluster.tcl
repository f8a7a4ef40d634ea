# Threshold swaps on the routed cluster

source [file dirname [info script]]/open.tcl
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set eco_swap_setup_ps 20

# Slew target and hold guard, which a product's settings may set
# The released top was laid out and signed off with a guard that only negative hold slack tripped,
# so that any cell with positive hold slack could take its faster twin; it keeps that guard of 0 ps.
if {![info exists eco_swap_slew_ps]} {
  set eco_swap_slew_ps 90
}
if {![info exists eco_swap_hold_guard_ps]} {
  set eco_swap_hold_guard_ps 0
}

# Annotate each corner from the ECO's extraction
# Extracting here would drop the router's patches from the database that this stage writes, as
# it did in run R20 (1,759 spacing faults and a wire missing from the GDS). The ECO leaves the
# routing of this level as it is, so the SPEF that it extracted in a session of its own holds.
foreach corner $corners {
  read_spef -corner $corner $build_dir/objects/5_3_eco_before.spef
}

# Balance the tile clock pins by threshold
# The routed legs of the tile tree differ in their neighbours. At double spacing the west pair of
# pins still arrived 9.3 ps after the east pair at SS (run R22), against the plan's 10 ps. Each
# round gives its faster twin to the one buffer of the tree that narrows the spread most, at SS
# (late arrivals) and FF (early arrivals), until the spread is within the target or no swap helps.
# A twin has the footprint and pins of its cell, so the routing stands.
set tile_clock_target_ps 3.0
set tile_clock_pins {}
set tile_tree_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $::env(BLOCK_NAMES)} {
    lappend tile_clock_pins [get_pins [string map {\\ ""} $name]/clk]
  } elseif {[regexp {^clkbuf_trunk_(tiles_west|tiles_east|g_tile)_} $name]} {
    lappend tile_tree_buffers $name
  }
}
proc tile_clock_spread {} {
  sta::arrivals_invalid
  set late {}
  set early {}
  foreach pin $::tile_clock_pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [expr {max([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late],
    [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}]
}
proc faster_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base flavour]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get {R L L SL} $flavour]] 0]
}
set channel [open $report_dir/5_3_eco_swaps.rpt w]
set spread [tile_clock_spread]
utl::info FLW 132 [format "Tile clock pins %.1f ps apart before balancing" $spread]
puts $channel [format "tile clock pins: %.1f ps apart" $spread]
for {set round 1} {$round <= 6 && $spread > $tile_clock_target_ps} {incr round} {
  set best ""
  set best_spread $spread
  foreach name $tile_tree_buffers {
    set instance [get_cells $name]
    set master [get_property $instance ref_name]
    set twin [faster_twin $master]
    if {$twin eq ""} {
      continue
    }
    replace_cell $instance $twin
    set trial [tile_clock_spread]
    replace_cell $instance [lindex [get_lib_cells */$master] 0]
    if {$trial < $best_spread - 0.2} {
      set best [list $name $master $twin]
      set best_spread $trial
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best name master twin
  replace_cell [get_cells $name] $twin
  set spread [tile_clock_spread]
  puts $channel [format "tile clock round %d: %s from %s to %s, pins %.1f ps apart" $round $name $master \
    [get_name $twin] $spread]
  utl::info FLW 133 [format "Round %d: %s to %s, tile clock pins %.1f ps apart" $round $name [get_name $twin] $spread]
}

# Give a cell its faster twin, if the library has one and hold allows
# An LVT or SLVT twin has the same footprint and pins, so the routing stands as it is. A faster
# cell also shortens the hold paths through it, so a cell with less than the hold guard of slack
# at any pin stays, and so do registers and the cells of the clock network.
proc swap_faster {instance} {
  global eco_swap_hold_guard_ps
  set inst [sta::sta_to_db_inst $instance]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base flavour]} {
    return ""
  }
  set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get {R L L SL} $flavour]] 0]
  if {$twin eq ""} {
    return ""
  }
  foreach pin [get_pins -of_objects $instance] {
    set hold [get_property $pin slack_min]
    if {[string is double -strict $hold] && $hold < $eco_swap_hold_guard_ps} {
      return ""
    }
  }
  replace_cell $instance $twin
  return [get_name $twin]
}

# Swap the cells of the paths that come near the setup limit
# Sign-off read 2.5 ps short of setup on three paths of the first scaler in run R19, so every
# path under the margin gets its cells swapped.
set swapped [dict create]
for {set round 1} {$round <= 3} {incr round} {

  # List the cells first, because a swap invalidates the paths found before it
  set candidates [dict create]
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $eco_swap_setup_ps \
      -group_path_count 200 -endpoint_path_count 1] {
    set label [format "endpoint %s, %.1f ps" [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
    foreach pin [[$end path] pins] {
      set instance [$pin instance]
      set name [get_full_name $instance]
      if {$name ne "" && ![dict exists $swapped $name] && ![dict exists $candidates $name]} {
        dict set candidates $name [list $instance $label]
      }
    }
  }
  set count 0
  dict for {name entry} $candidates {
    lassign $entry instance label
    set twin [swap_faster $instance]
    if {$twin ne ""} {
      dict set swapped $name setup
      puts $channel [format "round %d setup: %s to %s (%s)" $round $name $twin $label]
      incr count
    }
  }

  # Time the design again from scratch
  # After replace_cell the incremental update kept stale arrivals, so that this stage's end report
  # read -918.0 ps of setup where a fresh session on the same database read -48.6 ps (run R21).
  sta::arrivals_invalid
  utl::info FLW 130 "Round $round: $count cells swapped on paths under $eco_swap_setup_ps ps"
  if {$count == 0} {
    break
  }
}

# Swap the drivers of nets that come near the slew limit
# The kit's Liberty limits slew at 100 ps, and sign-off read two pins at 100.1 to 101.4 ps that
# the flow had repaired to 70 ps before routing (run R19).
set_max_transition $eco_swap_slew_ps [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set drivers [dict create]
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set instance [$driver instance]
    set driver_name [get_full_name $instance]
    if {$driver_name ne "" && ![dict exists $swapped $driver_name]} {
      dict set drivers $driver_name [list $instance $name]
    }
  }
}
set count 0
dict for {driver_name entry} $drivers {
  lassign $entry instance name
  set twin [swap_faster $instance]
  if {$twin ne ""} {
    dict set swapped $driver_name slew
    puts $channel [format "slew: %s to %s (load %s)" $driver_name $twin $name]
    incr count
  }
}
close $channel
sta::arrivals_invalid
utl::info FLW 131 "$count drivers swapped on nets over $eco_swap_slew_ps ps, [dict size $swapped] cells in all"

report_stage 5_3_eco_swap
write_db $build_dir/5_3_eco.odb
