# B0 threshold swaps on the routed ECO

source [file join [file dirname [info script]] .. flow open.tcl]
read_db $build_dir/objects/5_3_b0_routed.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source $build_dir/objects/b0_touched.tcl
source $build_dir/objects/b0_a0_cells.tcl
source $build_dir/objects/b0_rounds.tcl
source [file join [file dirname [info script]] figures.tcl]

# Read the routed nets by placement estimates, as repair saw them
estimate_parasitics -placement
set estimated [dict create]
foreach name [dict keys $routed_round] {
  set net [get_nets -quiet $name]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    dict set estimated $name [net_slew $net]
  }
}

# Annotate the extraction of the routed ECO
foreach corner $corners {
  read_spef -corner $corner $build_dir/objects/5_3_b0_routed.spef
}

# Measure the spread between estimate and extraction on the routed nets
# The slew targets of repair leave this spread below the 75 ps limit.
set spreads {}
set channel [open $report_dir/5_3_b0_slew_spread.rpt w]
puts $channel "net estimated_ps extracted_ps spread_ps"
dict for {name slew} $estimated {
  set extracted [net_slew [get_nets $name]]
  lappend spreads [list $name [expr {$extracted - $slew}] $slew $extracted]
}
set spreads [lsort -real -decreasing -index 1 $spreads]
foreach entry $spreads {
  lassign $entry name spread slew extracted
  puts $channel [format "%s %.1f %.1f %.1f" $name $slew $extracted $spread]
}
close $channel
if {[llength $spreads] == 0} {
  utl::error FLW 234 "No routed net to measure the slew spread on"
}
set values [lsort -real [lmap entry $spreads {lindex $entry 1}]]
set count [llength $values]
utl::info FLW 235 [format "Slew spread on %d routed nets, extraction less estimate: median %.1f ps, 99th percentile %.1f ps, worst %.1f ps (%s), %d nets over 0" \
  $count [lindex $values [expr {$count / 2}]] [lindex $values [expr {int(0.99 * ($count - 1))}]] \
  [lindex $values end] [lindex $spreads 0 0] [llength [lmap value $values {if {$value > 0} {set value} else continue}]]]
set swap_slew_ps 72
set swap_hold_guard_ps 8
set swap_setup_ps 6
set test_pins [get_ports {scan_en test_mode}]

# Give a cell its faster twin, if the library has one and hold allows
# A twin of another threshold has the same footprint and pins, so the routing stands. Clock cells,
# cells with less than the hold guard of slack at a pin, and registers unless registers is 1 stay
# as they are. A register keeps its name, place and clock pin; only its threshold changes. The
# top's ECO of run R43 left three pins at 75.2 ps on a net that a register drives, because this
# stage then took no register.
proc swap_faster {instance {registers 0}} {
  global swap_hold_guard_ps
  set inst [sta::sta_to_db_inst $instance]
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isSequential] && !$registers)} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && !([$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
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
    if {[string is double -strict $hold] && abs($hold) < 1e6 && $hold < $swap_hold_guard_ps} {
      return ""
    }
  }
  replace_cell $instance $twin
  return [get_name $twin]
}

# The database's name of an instance, which the tables of touched instances use
# The timer gives register names without the escapes of their brackets.
proc db_name {name} {
  return [[sta::sta_to_db_inst [sta::find_instance $name]] getName]
}

# Swap the drivers of nets that the extraction reads near the slew limit
# Repair saw the rerouted nets by placement estimates, which read a 40-load net of the tile
# 11 ps faster than the extraction did.
set channel [open $report_dir/5_3_b0_swaps.rpt w]
set swapped [dict create]
for {set round 1} {$round <= 2} {incr round} {
  set count 0
  dict for {name load} [slew_drivers $swap_slew_ps] {
    set twin [swap_faster [sta::find_instance $name] 1]
    if {$twin ne ""} {
      dict set swapped [db_name $name] slew
      puts $channel "round $round slew: $name to $twin (load $load)"
      incr count
    }
  }
  utl::info FLW 230 "Round $round: $count drivers swapped on nets over $swap_slew_ps ps"
  if {$count == 0} {
    break
  }
}

# Swap the cells of paths near the setup limit, with the test pins at 0 as in the functional mode
# Sign-off read setup on the A0 tile 3.8 ps worse than this extraction, so paths under 6 ps count.
for {set round 1} {$round <= 3} {incr round} {
  set_case_analysis 0 $test_pins
  set candidates [dict create]
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $swap_setup_ps \
      -group_path_count 100 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set name [get_full_name [$pin instance]]
      if {$name ne "" && ![dict exists $swapped [db_name $name]]} {
        dict set candidates $name [get_full_name [$end pin]]
      }
    }
  }
  set count 0
  dict for {name endpoint} $candidates {
    set twin [swap_faster [sta::find_instance $name]]
    if {$twin ne ""} {
      dict set swapped [db_name $name] setup
      puts $channel "round $round setup: $name to $twin (endpoint $endpoint)"
      incr count
    }
  }
  unset_case_analysis $test_pins
  utl::info FLW 231 "Round $round: $count cells swapped on paths under $swap_setup_ps ps"
  if {$count == 0} {
    break
  }
}
close $channel

# Report what is left over the B0 limit
set left [slew_drivers 75]
if {[dict size $left] > 0} {
  utl::warn FLW 232 "[dict size $left] drivers still over 75 ps: [lrange [dict keys $left] 0 9]"
}

# Add the swapped cells to the touched instances
set listed [dict create]
foreach entry $touched {
  dict set listed [lindex $entry 0] 1
}
dict for {name reason} $swapped {
  if {![dict exists $listed $name]} {
    lassign [dict get $a0_cells $name] master hold slew
    lappend touched [list $name "swapped for $reason" $master "" $hold $slew]
  }
}
set channel [open $build_dir/objects/b0_touched.tcl w]
puts $channel [list set a0_count $a0_count]
puts $channel [list set touched $touched]
close $channel
utl::info FLW 233 "[dict size $swapped] cells swapped, [llength $touched] instances touched"

write_db $build_dir/5_3_eco.odb
