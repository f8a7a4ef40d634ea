# Instance figures for the B0 table

# Measure the worst hold slack at an instance's pins and the worst slew on its data nets
# Clock nets are left out, because the clock tree is frozen and has a limit of its own.
set net_slews [dict create]
proc figures {name} {
  global net_slews
  set instance [sta::find_instance $name]
  if {$instance eq "NULL" || $instance eq ""} {
    return {"" ""}
  }
  set hold ""
  set slew ""
  foreach pin [get_pins -of_objects $instance] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($hold eq "" || $slack < $hold)} {
      set hold $slack
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq "" || [sta::is_clock $pin]} {
      continue
    }
    set net_name [get_full_name $net]
    if {![dict exists $net_slews $net_name]} {
      set worst 0.0
      foreach net_pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $net_pin slew_max])}]
      }
      dict set net_slews $net_name $worst
    }
    set net_slew [dict get $net_slews $net_name]
    if {$slew eq "" || $net_slew > $slew} {
      set slew $net_slew
    }
  }
  return [list $hold $slew]
}

# List the drivers of data nets over a slew limit
proc slew_drivers {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    # A port is found as a pin too, but its net only through the database
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 217 "The slew report names $name, which is neither a pin nor a port"
    }
    if {[$pin is_top_level_port]} {
      set net [sta::find_net [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
    } elseif {[sta::is_clock $pin]} {
      continue
    } else {
      set net [get_nets -of_objects $pin]
    }
    if {$net eq ""} {
      utl::error FLW 217 "The slew report names $name, whose net was not found"
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [$driver instance]] $name
    }
  }
  return $drivers
}

# Take the worst slew over the pins of a net
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
