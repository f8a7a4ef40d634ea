# B0 scope count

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
set block_view_dir [setting BLOCK_VIEW_DIR build/prop_tile]
set report_dir [setting REPORT_DIR build/work/timing/$level]
set corners [setting CORNERS "slow typical fast"]
set modes [setting MODES "func shift capture"]
set slew_limit [setting B0_SLEW_LIMIT 75]
set hold_uncertainty [setting B0_HOLD_UNCERTAINTY 10]
set share [setting B0_SHARE 8]
set threads [setting NUM_THREADS 4]

# Check the inputs
set inputs [list $netlist $spef]
foreach mode $modes {
  lappend inputs $sdc_dir/$level.$mode.sdc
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

# Run one session for each corner and mode, then merge their lists
if {![info exists ::env(B0_SESSION)]} {
  puts "B0 scope of $level: $netlist with $spef"
  puts "data nets over $slew_limit ps, hold endpoints failing with $hold_uncertainty ps of uncertainty"
  puts "corners $corners, modes $modes, reports in $report_dir"
  file mkdir $report_dir
  set instances 0
  set failures {}
  set rows {}
  foreach corner $corners {
    foreach mode $modes {
      puts "\[$corner $mode\] started"
      set ::env(B0_SESSION) "$corner $mode"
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
        continue
      }
      puts "\[$corner $mode\] done in $seconds s"
      lappend rows [list $corner $mode {*}$result]
      set instances [lindex $result 0]
    }
  }
  unset ::env(B0_SESSION)
  if {[llength $failures] > 0} {
    puts "ERROR B0 count: [llength $failures] sessions did not run ([join $failures {, }])"
    exit 1
  }

  # Merge the nets and endpoints of every session
  set drivers {}
  set endpoints {}
  set a0_endpoints {}
  foreach row $rows {
    lassign $row corner mode
    set channel [open $report_dir/b0_counts.$corner.$mode.txt]
    while {[gets $channel line] >= 0} {
      lassign $line kind name detail
      switch $kind {
        net { dict set drivers $detail 1 }
        hold { dict set endpoints $name 1 }
        a0_hold { dict set a0_endpoints $name 1 }
      }
    }
    close $channel
  }

  # Summarize
  puts ""
  puts [format "%-8s %-8s %10s %9s %12s %12s %10s" corner mode "slew nets" "worst ps" "hold (B0)" "hold (A0)" "worst ps"]
  foreach row $rows {
    lassign $row corner mode count nets worst_slew holds a0_holds worst_hold
    puts [format "%-8s %-8s %10d %9.1f %12d %12d %10.1f" $corner $mode $nets $worst_slew $holds $a0_holds $worst_hold]
  }
  set touched [expr {[dict size $drivers] + [dict size $endpoints]}]
  set allowed [expr {$share * $instances / 100.0}]
  puts ""
  puts "instances in $level: $instances, $share% is [format %.0f $allowed]"
  puts "drivers of data nets over $slew_limit ps, every corner and mode: [dict size $drivers]"
  puts "hold endpoints failing with $hold_uncertainty ps: [dict size $endpoints] (with the SDC's own uncertainty: [dict size $a0_endpoints])"
  puts [format "instances a B0 change would touch: at least %d, %.2f%% of %d, against %s%%" \
    $touched [expr {100.0 * $touched / $instances}] $instances $share]
  if {$touched > $allowed} {
    puts "B0 scope over $share% of the instances"
  } else {
    puts "B0 scope within $share% of the instances"
  }
  exit 0
}

lassign $::env(B0_SESSION) corner mode
set sdc $sdc_dir/$level.$mode.sdc
file mkdir $report_dir

if {[catch {
  source $root/flow/kit.tcl
  suppress_msg 1212 1111

  # Silence the common-period warning
  # clk and cfg_clk (943 and 8,000 ps) share no period. Every path between them is bounded by
  # set_max_delay in the SDC, so the warning that each path search repeats says nothing new.
  suppress_msg 1010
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

  # Link the netlist and count its instances
  read_verilog $netlist
  link_design $level
  set instances 0
  set unknown {}
  foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf]} continue
    incr instances
    if {[$instance liberty_cell] eq "NULL"} {
      lappend unknown [get_full_name $instance]
    }
  }
  if {[llength $unknown] > 0} {
    error "[llength $unknown] instances have no Liberty view, first [lindex $unknown 0]"
  }
  puts "linked $instances instances from $netlist"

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
  # The SDC counts its port budgets from the mean clock arrival at the registers, which sign-off
  # takes without the macros. sta counts the register files among the registers, so they are hidden
  # from the SDC's mean-arrival procedure while it runs.
  set ::clock_tree_built 1
  rename ::sta::all_registers ::sta::all_registers_kept
  proc ::sta::all_registers {args} {
    set found {}
    foreach object [::sta::all_registers_kept {*}$args] {
      if {"-clock_pins" ni $args || [[[$object instance] cell] name] ni {fakeregfile_128x64 fakeram_256x64}} {
        lappend found $object
      }
    }
    return $found
  }
  sta::redirect_string_begin
  set sdc_status [catch {read_sdc $sdc} sdc_error]
  set messages [sta::redirect_string_end]
  rename ::sta::all_registers {}
  rename ::sta::all_registers_kept ::sta::all_registers
  puts -nonewline $messages
  if {$sdc_status} {
    error "$sdc: $sdc_error"
  }
  set misses [regexp -all -inline -line {^.*(?:not found|matches nothing|no .* matched).*$} $messages]
  if {[llength $misses] > 0} {
    error "$sdc names objects that do not exist: [lindex $misses 0]"
  }
  set_propagated_clock [all_clocks]

  # Open the clock gates that the timer holds shut
  # With SE held at 1, as in scan shift, OpenSTA passes no rising edge through an ICG and leaves
  # every register behind it unclocked. Hold SE at 0 on those gates alone, which gives the clock
  # the same arc, and drop their enable checks, which the cell ignores while SE is high. Any
  # conflict in the SDC itself has been reported by then, so the timer's warning about the
  # override is silenced.
  set shut {}
  foreach instance [get_cells -hierarchical *] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || ![string match ICG* [$cell name]]} continue
    set clock_in [get_property [$instance find_pin CLK] arrival_max_rise]
    set clock_out [get_property [$instance find_pin GCLK] arrival_max_rise]
    if {![string match *INF* $clock_in] && [string match *INF* $clock_out]} {
      lappend shut $instance
    }
  }
  suppress_msg 1521
  foreach instance $shut {
    set_case_analysis 0 [$instance find_pin SE]
    set_disable_timing -from CLK -to ENA $instance
  }
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {[string match *INF* [get_property $pin arrival_max_rise]]
        && [string match *INF* [get_property $pin arrival_max_fall]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked] > 0} {
    error "[llength $unclocked] register clock pins get no clock, first [lindex $unclocked 0]"
  }
  puts "constraints read from $sdc, [llength $shut] clock gates opened for the timer"

  # Find the data nets over the B0 limit
  # Clock nets are left out, since the clock tree is frozen for B0 and has a limit of its own.
  set net_slews {}
  set top [sta::top_instance]
  set loads [get_pins -hierarchical * -filter "direction==input"]
  foreach port [get_ports * -filter "direction==output"] {
    lappend loads [$top find_pin [get_full_name $port]]
  }
  foreach pin $loads {
    if {[sta::is_clock $pin]} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      set name [get_full_name $net]
      if {![dict exists $net_slews $name] || [dict get $net_slews $name] < $slew} {
        dict set net_slews $name $slew
      }
    }
  }
  set output [open $report_dir/b0_counts.$corner.$mode.txt w]
  set worst_slew 0.0
  dict for {name slew} $net_slews {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      set owner "port:[get_full_name [get_ports -of_objects $net -filter direction==input]]"
    } else {
      set owner [get_full_name [$driver instance]]
    }
    puts $output [list net $name $owner [format %.1f $slew]]
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  puts [format "%s %s: %d data nets over %s ps, worst %.1f ps" $corner $mode [dict size $net_slews] \
    $slew_limit $worst_slew]

  # Count the hold endpoints that fail now and with the B0 uncertainty
  # Path ends are read out at once, because the next timing command frees them.
  set failing {}
  foreach uncertainty [list own $hold_uncertainty] {
    if {$uncertainty ne "own"} {
      set_clock_uncertainty -hold $uncertainty [all_clocks]
    }
    set ends {}
    foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$slack < 0} {
        lappend ends [list [get_full_name [$end pin]] $slack]
      }
    }
    dict set failing $uncertainty $ends
  }
  set worst_hold [worst_slack -min]
  foreach {uncertainty kind} [list own a0_hold $hold_uncertainty hold] {
    foreach end [dict get $failing $uncertainty] {
      puts $output [list $kind {*}$end]
    }
  }
  close $output
  set ends [dict get $failing $hold_uncertainty]
  puts [format "%s %s: %d hold endpoints fail with %s ps (%d with the SDC's own), worst %.1f ps" $corner $mode \
    [llength $ends] $hold_uncertainty [llength [dict get $failing own]] $worst_hold]
  foreach end [lrange $ends 0 4] {
    puts [format "  hold %7.1f ps  %s" [lindex $end 1] [lindex $end 0]]
  }
  puts "RESULT $instances [dict size $net_slews] $worst_slew [llength $ends] [llength [dict get $failing own]] $worst_hold"
} message]} {
  puts "ERROR $corner $mode: $message"
  puts [join [lrange [split $::errorInfo \n] 0 6] \n]
  exit 1
}
exit 0
