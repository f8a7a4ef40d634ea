# B0 check of the routed ECO against the held wires

source [file join [file dirname [info script]] .. flow open.tcl]
read_db $build_dir/objects/5_3_b0_routed.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source [file join [file dirname [info script]] b0_wires.tcl]
source $build_dir/objects/b0_reroute.tcl
set release_file $build_dir/objects/b0_release.tcl
set final [expr {[file exists $release_file] && [info exists ::env(B0_CHECK_FINAL)] && $::env(B0_CHECK_FINAL) eq "1"}]

# Check the whole level with every wire as a regular wire
# The router sees the held wires as fixed special wiring, and on R26's tile it passed 18 corner
# spacing and end-of-line faults between held and routed wires that sign-off found (run R27).
# The same checker flags some hundreds of shapes on A0's clean routing, and on the ECO's tile it
# flagged a corner between two routed nets that sign-off passed. Only faults between a routed and
# a held net are therefore taken, which the router alone could not see.
set report $report_dir/5_3_b0_check_drc.rpt
file delete -force $report
drt::check_drc -output_file $report
if {![file exists $report]} {
  utl::error FLW 250 "The design rule check wrote no report"
}
set channel [open $report]
set text [read $channel]
close $channel
set routed [dict create]
foreach name $reroute {
  dict set routed $name 1
}
if {[file exists $release_file]} {
  source $release_file
  foreach entry $release {
    dict set routed [lindex $entry 0] 1
  }
} else {
  set release {}
}

# Sort the faults between two nets
set faults 0
set pairs 0
set held [dict create]
foreach {-> type sources box layer} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n[^\n]*?bbox = (\([^\n]*\)) on Layer (\S+)} $text] {
  incr faults
  set nets {}
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name]} {
      lappend nets [string map {\\ ""} $name]
    }
  }
  if {[llength $nets] != 2} {
    continue
  }
  set new {}
  foreach name $nets {
    if {[dict exists $routed $name]} {
      lappend new $name
    }
  }
  if {[llength $new] != 1 || [lsearch -exact $nets VDD] >= 0 || [lsearch -exact $nets VSS] >= 0} {
    continue
  }
  incr pairs
  foreach name $nets {
    if {![dict exists $routed $name]} {
      dict set held $name "$type on $layer with [lindex $new 0] at $box"
    }
  }
}
if {$faults == 0 && [regexp {violation type} $text]} {
  utl::error FLW 251 "The design rule report $report could not be read"
}
utl::info FLW 252 "$faults faults in all, $pairs between a routed and a held net, [dict size $held] held nets among them"

# Stop after the second routing, or release the held nets for it
if {$final} {
  if {$pairs > 0} {
    utl::error FLW 253 "$pairs faults between a routed and a held net are left after the second routing, listed in $report"
  }
  exit
}
set clock_names [clock_net_names]
set clock_nets {}
dict for {name reason} $held {
  if {[dict exists $clock_names $name]} {
    lappend clock_nets $name
  }
}
if {[llength $clock_nets]} {
  utl::error FLW 254 "Faults with the clock nets [lrange $clock_nets 0 9], whose wires must stay, are listed in $report"
}
set channel [open $release_file.new w]
puts $channel [list set release [lmap {name reason} $held {list $name $reason}]]
close $channel
file rename -force $release_file.new $release_file
utl::info FLW 255 "[dict size $held] held nets released for the second routing, listed in $release_file"
