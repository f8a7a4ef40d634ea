# Threshold swaps on the routed tile of the derivative (PRODUCT=m3)

# A twin of another threshold has the footprint and pins of its cell, so the routing stands as it
# is and no net is routed again. The derivative's tile of run R42 missed sign-off by small amounts
# that the post-route hold ECO does not mend: setup by 2.2 ps at SS on the injection queue, hold by
# 2.5 ps at SS and 0.3 ps at TT at the chain head scan_in[0] (which the ECO left for want of its
# 60 ps of setup room), 75.8 ps of transition on the port cfg_out_data[29], and 60.2 ps of clock
# slew at one leaf buffer against the project's 60 ps. The flow's extraction read each of them
# within 0.2 ps of sign-off. This stage runs at the three corners, as sign-off does.
set ::env(CORNERS) "slow typical fast"
source [file dirname [info script]]/open.tcl
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Annotate each corner from the ECO's extraction
# Extracting here would drop the router's patches from the database that this stage writes.
foreach corner $corners {
  read_spef -corner $corner $build_dir/objects/5_3_eco_before.spef
}

# The targets, in ps
# Each swap is judged at every corner: a faster cell shortens hold paths, a slower one setup paths.
set swap_setup_ps 6
set swap_hold_ps 3
set swap_slew_ps 72
set swap_clock_slew_ps 58
set swap_hold_guard_ps 8
set swap_setup_guard_ps 25
set test_pins [get_ports {scan_en test_mode}]

# Worst slack of a pin over every corner
proc pin_slack {pin kind} {
  set worst 1e9
  set value [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
  if {[string is double -strict $value] && abs($value) < 1e6} {
    set worst $value
  }
  return $worst
}

# The twin of a cell one threshold faster (+1) or slower (-1), or ""
proc twin_of {master_name step} {
  set order {R L SL}
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_[lindex $order $index]] 0]
}

# Swap a cell to its twin if the guards allow
# A faster cell needs the hold guard at every pin, a slower one the setup guard. Registers, macros
# and cells of the clock network stay, unless clock is 1, which allows a buffer of the clock tree.
proc swap_cell {instance step {clock 0}} {
  global swap_hold_guard_ps swap_setup_guard_ps
  set inst [sta::sta_to_db_inst $instance]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return ""
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock != $clock} {
    return ""
  }
  set twin [twin_of [$master getName] $step]
  if {$twin eq ""} {
    return ""
  }
  if {!$clock} {
    foreach pin [get_pins -of_objects $instance] {
      if {$step > 0 && [pin_slack $pin hold] < $swap_hold_guard_ps} {
        return ""
      }
      if {$step < 0 && [pin_slack $pin setup] < $swap_setup_guard_ps} {
        return ""
      }
    }
  }
  replace_cell $instance $twin
  sta::arrivals_invalid
  return [get_name $twin]
}

proc worst {kind} {
  set worst 1e9
  foreach corner $::corners {
    set value [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] [expr {$kind eq "setup" ? "max" : "min"}]]]
    set worst [expr {min($worst, $value)}]
  }
  return $worst
}

set channel [open $report_dir/5_3_eco_swaps.rpt w]
set_case_analysis 0 $test_pins
utl::info FLW 140 [format "Before the swaps: setup %.1f ps, hold %.1f ps over the corners" [worst setup] [worst hold]]

# Give the driver of each clock net with a pin over the clock slew target its faster twin
# This comes first, so that the data swaps below see the clock as it ends.
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set pin [sta::find_pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set load [get_full_name $pin]
      }
    }
  }
  if {$worst <= $swap_clock_slew_ps} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set instance [sta::find_instance [string map {\\ ""} [[$iterm getInst] getName]]]
      set twin [swap_cell $instance 1 1]
      if {$twin ne ""} {
        puts $channel [format "clock slew: %s to %s (%s at %.1f ps)" [get_full_name $instance] $twin $load $worst]
        incr count
      }
    }
  }
}
utl::info FLW 141 "$count clock buffers swapped on nets over $swap_clock_slew_ps ps"

# Swap the cells of paths under the setup target, with the test pins at 0 as in the functional mode
for {set round 1} {$round <= 3} {incr round} {
  set candidates [dict create]
  foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $swap_setup_ps \
      -group_path_count 100 -endpoint_path_count 1] {
    set label [format "endpoint %s, %.1f ps" [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
    foreach pin [[$end path] pins] {
      set name [get_full_name [$pin instance]]
      if {$name ne "" && ![dict exists $candidates $name]} {
        dict set candidates $name [list [$pin instance] $label]
      }
    }
  }
  set count 0
  dict for {name entry} $candidates {
    lassign $entry instance label
    set twin [swap_cell $instance 1]
    if {$twin ne ""} {
      puts $channel "round $round setup: $name to $twin ($label)"
      incr count
    }
  }
  utl::info FLW 142 "Round $round: $count cells swapped on paths under $swap_setup_ps ps"
  if {$count == 0} {
    break
  }
}

# Give the driver of each data net over the slew target its faster twin, ports included
set_max_transition $swap_slew_ps [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes slow
set report [sta::redirect_string_end]
set count 0
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
  # A port is found as a pin too, but its net only through the database
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 143 "The slew report names $name, which is neither a pin nor a port"
  }
  if {[$pin is_top_level_port]} {
    set net [sta::find_net [[[$block findBTerm $name] getNet] getName]]
  } elseif {[sta::is_clock $pin]} {
    continue
  } else {
    set net [get_nets -of_objects $pin]
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set instance [$driver instance]
    set twin [swap_cell $instance 1]
    if {$twin ne ""} {
      puts $channel "slew: [get_full_name $instance] to $twin (load $name)"
      incr count
    }
  }
}
utl::info FLW 144 "$count drivers swapped on nets over $swap_slew_ps ps"

# Slow the data path of each endpoint under the hold target, one cell a round, where setup allows
# Each round takes, on the worst hold path, the cell nearest the endpoint that has a slower twin
# and the setup guard at every pin.
for {set round 1} {$round <= 12} {incr round} {
  # Each search frees the paths of the one before, so the worst is found again by its endpoint
  set worst_path ""
  set worst_slack 1e9
  foreach corner $corners {
    foreach end [find_timing_paths -path_delay min -scenes $corner -slack_max $swap_hold_ps \
        -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_path [list [get_full_name [$end pin]] $corner]
      }
    }
  }
  if {$worst_path eq ""} {
    break
  }
  lassign $worst_path endpoint corner
  set to [get_pins -quiet $endpoint]
  if {$to eq ""} {
    set to [get_ports $endpoint]
  }
  set end [lindex [find_timing_paths -path_delay min -scenes $corner -to $to \
    -group_path_count 1 -endpoint_path_count 1] 0]
  set label [format "endpoint %s, %.1f ps at %s" [get_full_name [$end pin]] $worst_slack $corner]
  set done ""
  foreach pin [lreverse [[$end path] pins]] {
    set instance [$pin instance]
    if {[get_full_name $instance] eq "" || ![$pin is_driver]} {
      continue
    }
    set twin [swap_cell $instance -1]
    if {$twin ne ""} {
      set done [get_full_name $instance]
      puts $channel "round $round hold: $done to $twin ($label)"
      break
    }
  }
  if {$done eq ""} {
    utl::warn FLW 145 "No cell of the hold path to [get_full_name [$end pin]] can be slowed ($label)"
    break
  }
}
close $channel

# Report what is left
unset_case_analysis $test_pins
set_case_analysis 0 $test_pins
set left_setup [worst setup]
set left_hold [worst hold]
utl::info FLW 146 [format "After the swaps: setup %.1f ps, hold %.1f ps over the corners" $left_setup $left_hold]
unset_case_analysis $test_pins
report_stage 5_3_eco_swap
write_db $build_dir/5_3_eco.odb
