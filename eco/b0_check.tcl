# B0 check of the routed ECO against the held wires

source [file join [file dirname [info script]] .. flow open.tcl]
read_db $build_dir/objects/5_3_b0_routed.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source [file join [file dirname [info script]] b0_wires.tcl]
source $build_dir/objects/b0_rounds.tcl
set all_routed [dict keys $routed_round]
set release_file $build_dir/objects/b0_release.tcl
set final [expr {[info exists ::env(B0_CHECK_FINAL)] && $::env(B0_CHECK_FINAL) eq "1"}]

# Check every window that holds a wire of any round, with every wire as a regular wire
# The router sees the held wires as fixed special wiring, and on R26's tile it passed 18 corner
# spacing and end-of-line faults between held and routed wires that sign-off found (run R27).
# The same checker flags some hundreds of shapes on A0's clean routing, and on the ECO's tile it
# flagged a corner between two routed nets that sign-off passed. Only faults between two nets
# that the router saw in different rounds are therefore taken: a net of A0 (round 0) against a
# routed one, or nets of two rounds, the earlier of which the later round held as fixed shapes.
# A check of the last round's nets alone left aside a fault between an A0 net and a net of the
# first round on the top of run R43, which sign-off found. The whole tile took 24 GB in one
# check, so the level is checked in windows of 40 um that overlap by 2 um, and a fault that two
# windows report is counted once.
set window 40000
set overlap 2000
set die [$block getDieArea]
set marked [dict create]
foreach name $all_routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape -> via x0 y0
      set x1 $x0
      set y1 $y0
    } else {
      lassign $shape -> layer x0 y0 x1 y1
    }
    for {set x [expr {($x0 - [$die xMin]) / $window}]} {$x <= ($x1 - [$die xMin]) / $window} {incr x} {
      for {set y [expr {($y0 - [$die yMin]) / $window}]} {$y <= ($y1 - [$die yMin]) / $window} {incr y} {
        dict set marked $x,$y 1
      }
    }
  }
}
set report $report_dir/5_3_b0_check_drc.rpt
set text ""
set windows 0
foreach key [lsort [dict keys $marked]] {
  lassign [split $key ,] x y
  set x0 [expr {max([$die xMin], [$die xMin] + $x * $window - $overlap)}]
  set y0 [expr {max([$die yMin], [$die yMin] + $y * $window - $overlap)}]
  set x1 [expr {min([$die xMax], [$die xMin] + ($x + 1) * $window + $overlap)}]
  set y1 [expr {min([$die yMax], [$die yMin] + ($y + 1) * $window + $overlap)}]
  set part $report.$x.$y
  file delete -force $part
  drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $part
  if {![file exists $part]} {
    utl::error FLW 250 "The design rule check of window ($x0 $y0 $x1 $y1) wrote no report"
  }
  set channel [open $part]
  append text [read $channel]
  close $channel
  file delete $part
  incr windows
}
set channel [open $report w]
puts -nonewline $channel $text
close $channel
utl::info FLW 256 "$windows windows of [dict size $marked] checked around the nets of every round"
proc net_round {name} {
  global routed_round
  if {[dict exists $routed_round $name]} {
    return [dict get $routed_round $name]
  }
  return 0
}

# Sort the faults between two nets
set faults 0
set pairs 0
set held [dict create]
set fault_pairs {}
set seen [dict create]
foreach {-> type sources box layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n[^\n]*?bbox = (\([^\n]*\)) on Layer (\S+)} $text] {
  if {[dict exists $seen "$type $sources $box $layer"]} {
    continue
  }
  dict set seen "$type $sources $box $layer" 1
  incr faults
  # The report gives the database's names, escapes included, which a Tcl list would drop
  set nets {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.*)$} $source -> name]} {
      lappend nets $name
    }
  }
  if {[llength $nets] != 2} {
    continue
  }
  lassign $nets first second
  if {[net_round $first] == [net_round $second] || [lsearch -exact $nets VDD] >= 0 || [lsearch -exact $nets VSS] >= 0} {
    continue
  }
  incr pairs
  # The net of the earlier round was held when the later one was routed
  if {[net_round $first] > [net_round $second]} {
    lassign [list $second $first] first second
  }
  dict set held $first 1
  lappend fault_pairs [list $first $second "$type on $layer with $second at $box"]
}
if {$faults == 0 && [regexp {violation type} $text]} {
  utl::error FLW 251 "The design rule report $report could not be read"
}
utl::info FLW 252 "$faults faults in all, $pairs between nets of different rounds, [dict size $held] held nets among them"

# Check the spacing of the held nets' non-default rules on M3 and above
# The design rule check above does not read the rules, and the router applies none to held nets.
# On R28's B0 databases this found 77 faults at the top and 33 in the tile, and none on A0 with
# every net taken as routed.
set ndr_faults [ndr_spacing_faults $block $all_routed]
set channel [open $report_dir/5_3_b0_check_ndr.rpt w]
foreach entry $ndr_faults {
  puts $channel [join $entry " : "]
}
close $channel
foreach entry $ndr_faults {
  lassign $entry name partner reason
  dict set held $name 1
  lappend fault_pairs [list $name $partner $reason]
  incr pairs
}
utl::info FLW 258 "[llength $ndr_faults] places where a routed net runs closer than a held net's non-default rule"

# Stop after the last round, or name the nets of each fault for the next one
# A held clock net keeps its wires, so only the routed net of its fault is routed again.
if {$final && $pairs > 0} {
  utl::error FLW 253 "$pairs faults between nets of different rounds are left after the last routing, listed in $report and $report_dir/5_3_b0_check_ndr.rpt"
}
set clock_names [clock_net_names]
set release {}
foreach entry $fault_pairs {
  lassign $entry name partner reason
  if {![dict exists $clock_names $name]} {
    lappend release [list $name $reason]
  }
  lappend release [list $partner "routed again for its fault with $name"]
}
set channel [open $release_file.new w]
puts $channel [list set release $release]
close $channel
file rename -force $release_file.new $release_file
set channel [open $report_dir/5_3_b0_released.rpt a]
foreach entry $release {
  puts $channel [join $entry " : "]
}
close $channel
utl::info FLW 255 "[dict size $held] held nets in faults, [llength $release] nets named for the next round in $release_file"
