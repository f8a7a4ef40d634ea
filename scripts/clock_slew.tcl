# Clock network slew check

# Take the settings from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set level [setting LEVEL prop_tile]
set build_dir [setting BUILD_DIR build/$level]
set netlist [setting NETLIST $build_dir/6_final.v]
set spef [setting SPEF $build_dir/6_final.spef]
set sdc_dir [setting SDC_DIR $root/constraints]
set revision [setting REVISION a0]
set sdc_suffix [expr {$revision eq "a0" ? "" : ".$revision"}]
set block_view_dir [setting BLOCK_VIEW_DIR build/prop_tile]
set report_dir [setting REPORT_DIR build/work/timing/$level]
set corners [setting CORNERS "slow typical fast"]
set modes [setting MODES "func shift capture"]
set limit [setting CLOCK_SLEW_LIMIT 60]
set threads [setting NUM_THREADS 4]

# Check the inputs
set inputs [list $netlist $spef]
foreach mode $modes {
  lappend inputs $sdc_dir/$level.$mode$sdc_suffix.sdc
}
if {$level eq "prop_cluster"} {
  foreach corner $corners {
    lappend inputs $block_view_dir/prop_tile_$corner.lib
  }
}
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  puts "ERROR $level cannot be checked, missing inputs:"
  foreach file $missing {
    puts "  $file"
  }
  exit 1
}

# Run one session for each corner and mode
# A mode's SDC counts its port budgets from the clock arrival of that corner, so each pair is timed
# in a fresh session, as at sign-off.
if {![info exists ::env(CLOCK_SLEW_SESSION)]} {
  puts "clock slew of $level: $netlist with $spef, limit $limit ps"
  puts "corners $corners, modes $modes, reports in $report_dir"
  set results {}
  set failures {}
  foreach corner $corners {
    foreach mode $modes {
      puts "\[$corner $mode\] started"
      set ::env(CLOCK_SLEW_SESSION) "$corner $mode"
      set start [clock seconds]
      set channel [open |[list sta -no_init -no_splash -exit [file normalize [info script]] 2>@1] r]
      set result ""
      while {[gets $channel line] >= 0} {
        puts "  $line"
        regexp {^RESULT (.*)$} $line -> result
      }
      set status [catch {close $channel}]
      set seconds [expr {[clock seconds] - $start}]
      if {$status || $result eq ""} {
        puts "\[$corner $mode\] FAILED to run after $seconds s"
        lappend failures "$corner $mode"
      } else {
        puts "\[$corner $mode\] done in $seconds s"
        lappend results [list $corner $mode {*}$result]
      }
    }
  }
  unset ::env(CLOCK_SLEW_SESSION)

  # Summarize every session
  puts ""
  puts [format "%-8s %-8s %6s %9s %6s  %s" corner mode pins "worst ps" over "worst pin"]
  set over_total 0
  foreach row $results {
    lassign $row corner mode pins worst over pin
    puts [format "%-8s %-8s %6d %9.1f %6d  %s" $corner $mode $pins $worst $over $pin]
    incr over_total $over
  }
  foreach failure $failures {
    puts [format "%-8s %-8s did not run" {*}$failure]
  }
  if {[llength $failures] > 0} {
    puts "FAIL clock slew: [llength $failures] sessions did not run"
    exit 1
  }
  if {$over_total > 0} {
    puts "FAIL clock slew: pins over $limit ps in [llength [lsearch -all -not -index 4 $results 0]] of [llength $results] sessions"
    exit 1
  }
  puts "PASS clock slew: every clock pin at or under $limit ps"
  exit 0
}

lassign $::env(CLOCK_SLEW_SESSION) corner mode
set sdc $sdc_dir/$level.$mode$sdc_suffix.sdc
file mkdir $report_dir

if {[catch {
  source $root/flow/kit.tcl
  suppress_msg 1212 1111
  sta::set_thread_count $threads

  # Read the cell and macro views of the corner
  define_corners $corner
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach lib [kit_libs $kit_corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }

  # Read the tile's view at the top
  if {$level eq "prop_cluster"} {
    read_liberty -corner $corner $block_view_dir/prop_tile_$corner.lib
  }

  # Link the netlist and fail on any cell without a view
  read_verilog $netlist
  link_design $level
  set unknown {}
  foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
      lappend unknown [get_full_name $instance]
    }
  }
  if {[llength $unknown] > 0} {
    error "[llength $unknown] instances have no Liberty view, first [lindex $unknown 0]"
  }
  puts "linked $netlist"

  # Annotate the parasitics and fail on a loaded net without them
  if {![read_spef -corner $corner $spef]} {
    error "could not read $spef"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin eq ""} continue
    set loaded 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_load] && ![$other is_hierarchical]} {
        set loaded 1
      }
    }
    $iterator finish
    if {$loaded} {
      incr unannotated
    }
  }
  if {$unannotated > 0} {
    error "$unannotated loaded nets have no parasitics in $spef"
  }
  puts "parasitics read from $spef"

  # Read the mode's constraints with the built clock tree
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set sdc_status [catch {read_sdc $sdc} sdc_error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$sdc_status} {
    error "$sdc: $sdc_error"
  }
  set misses [regexp -all -inline -line {^.*(?:not found|matches nothing|no .* matched).*$} $messages]
  if {[llength $misses] > 0} {
    error "$sdc names objects that do not exist: [lindex $misses 0]"
  }
  set_propagated_clock [all_clocks]
  puts "constraints read from $sdc"

  # Collect the clock network
  # The timer marks every pin that a clock reaches through buffers, inverters, gates and muxes,
  # up to and including the clock pins of registers, latches and macros.
  set top [sta::top_instance]
  set port_pins {}
  foreach port [get_ports *] {
    lappend port_pins [$top find_pin [get_full_name $port]]
  }
  set clock_pins {}
  foreach pin [concat $port_pins [get_pins -hierarchical *]] {
    if {[sta::is_clock $pin]} {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] == 0} {
    error "no clock network found"
  }

  # Read the slew at every clock pin
  set slews {}
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    lappend slews [list [get_full_name $pin] $slew $pin]
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  lassign [lindex $slews 0] worst_name worst_slew
  set over {}
  foreach row $slews {
    if {[lindex $row 1] > $limit} {
      lappend over $row
    }
  }
  puts [format "%s %s: %d clock pins, worst %.1f ps at %s, %d over %s ps" $corner $mode \
    [llength $slews] $worst_slew $worst_name [llength $over] $limit]

  # List the pins over the limit with their nets
  set scene [sta::find_scene $corner]
  set report_file $report_dir/clock_slew.$corner.$mode.rpt
  set report [open $report_file w]
  puts $report "clock slew at $corner in $mode mode, limit $limit ps, [llength $slews] clock pins"
  puts $report [format "%-60s %7s  %s" pin slew net]
  set nets {}
  foreach row $over {
    lassign $row name slew pin
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    puts $report [format "%-60s %7.1f  %s" $name $slew $net_name]
    dict lappend nets $net_name $slew
  }

  # Describe each net that has a pin over the limit
  puts $report ""
  puts $report "nets with pins over the limit"
  set net_lines {}
  dict for {net_name over_slews} $nets {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      set driver [get_ports -quiet -of_objects $net -filter "direction==input"]
      set driver_cell port
    } else {
      set driver_cell [[[$driver instance] cell] name]
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set load_cells {}
    foreach load $loads {
      dict incr load_cells [[[$load instance] cell] name]
    }
    set cells {}
    dict for {cell count} $load_cells {
      lappend cells "$count $cell"
    }
    set total [sta::capacitance_sta_ui [$net capacitance $scene max]]
    set wire [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
    lappend net_lines [list [tcl::mathfunc::max {*}$over_slews] [format \
      "%s: driver %s (%s, %.1f ps), fanout %d, %.1f fF (%.1f wire), %d pins over, worst %.1f ps, loads %s" \
      $net_name [get_full_name $driver] $driver_cell [get_property $driver slew_max] [llength $loads] \
      $total $wire [llength $over_slews] [tcl::mathfunc::max {*}$over_slews] [join $cells {, }]]]
  }
  foreach row [lsort -real -decreasing -index 0 $net_lines] {
    puts $report [lindex $row 1]
  }
  close $report

  # Print the first offenders
  set shown 20
  if {[llength $over] > 0} {
    foreach row [lrange $over 0 [expr {$shown - 1}]] {
      lassign $row name slew pin
      puts [format "  over %7.1f ps  %s" $slew $name]
    }
    if {[llength $over] > $shown} {
      puts "  and [expr {[llength $over] - $shown}] more"
    }
    foreach row [lsort -real -decreasing -index 0 $net_lines] {
      puts "  net [lindex $row 1]"
    }
  }
  puts "  report $report_file"
  puts "RESULT [llength $slews] $worst_slew [llength $over] $worst_name"
} message]} {
  puts "ERROR $corner $mode: $message"
  puts [join [lrange [split $::errorInfo \n] 0 6] \n]
  exit 1
}
exit 0
