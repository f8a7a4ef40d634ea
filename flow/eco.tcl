# Post-route hold ECO

source [file dirname [info script]]/open.tcl
read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source $build_dir/objects/5_3_eco_targets.tcl

# Keep the routed database when nothing needs mending, or when the level does not reroute
if {[dict size $eco_targets] == 0} {
  utl::info FLW 112 "No hold endpoint to mend"
  write_db $build_dir/5_3_eco.odb
  exit
}
if {[info exists eco_reroute] && !$eco_reroute} {
  utl::warn FLW 116 "[dict size $eco_targets] hold endpoints left unmended, because this level does not reroute"
  write_db $build_dir/5_3_eco.odb
  exit
}

# Hold the existing cells in place
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Put a delay cell in front of each pin
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
set touched {}
set count 0
set eco_cell [expr {[info exists hold_mend_cell] ? $hold_mend_cell : [lindex $hold_cells 0]}]
dict for {pin values} $eco_targets {
  set sta_pin [sta::find_pin $pin]
  lappend touched [[sta::sta_to_db_net [get_nets -of_objects $sta_pin]] getName]
  insert_buffer -buffer_cell $eco_cell -load_pins $sta_pin \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count

  # Stand the delay cell beside its load, so that its weak output drives a short wire
  # The cell is found as the driver of the load's new net, since insert_buffer may add a suffix to
  # the name that it is given.
  set load [sta::sta_to_db_pin $sta_pin]
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$load getAvgXY] found x y
      [$iterm getInst] setLocation $x $y
    }
  }
  lappend touched eco_hold_net_$count
  incr count
}
set_placement_padding -instances [get_cells eco_hold_*] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells eco_hold_*] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins changed, and route them again
foreach net_name $touched {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the changed nets
# The detailed router can stop with DRT-1231 on a net beside a new cell that was never touched.
# Dropping only that net's wires left 93 spacing faults after 60 iterations in a trial, so every
# signal wire goes then, and the router starts again from the global routes.
global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1} result]
set messages [utl::teeStringEnd]
if {$failed} {
  if {![regexp {DRT-1231} "$messages $result"]} {
    utl::error FLW 113 "Routing the ECO failed: $result"
  }
  utl::warn FLW 114 "A pin lost its access, so every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1
}

# Keep the routed database when the new routing breaks the rules
# Routed again in this session, the clock nets broke spacing to the rails on M1 and M2 around the
# clock gates in both trials (R13, R14), where the routing stage had left none.
set violations 0
if {[file exists $report_dir/5_3_eco_drc.rpt]} {
  set channel [open $report_dir/5_3_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {$violations > 0} {
  utl::warn FLW 115 "The ECO's routing left $violations violations, so the routed database is kept and its $count endpoints stay unmended"
  file copy -force $build_dir/5_2_route.odb $build_dir/5_3_eco.odb
  exit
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
check_placement -verbose -report_file_name $report_dir/check_eco.rpt
utl::info FLW 111 "Inserted $count delay cells"

write_db $build_dir/5_3_eco.odb
