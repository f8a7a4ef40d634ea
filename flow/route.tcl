# Routing

source [file dirname [info script]]/open.tcl
read_db $build_dir/5_1_cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
file mkdir $build_dir/objects

# Route globally, failing on overflow
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -guide_file $build_dir/objects/route.guide -congestion_iterations 30 \
  -congestion_report_file $report_dir/5_2_congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_stage 5_2_global_route

# Check antennas
# The kit's LEF has no antenna rules and the library no diode cell, so there is nothing for
# repair_antennas to do. The check still runs and must stay empty.
check_antennas -report_file $report_dir/5_2_antenna.rpt

# Route in detail within the signal layers
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1

# Count the remaining violations
set violations 0
if {[file exists $report_dir/5_2_route_drc.rpt]} {
  set channel [open $report_dir/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if {$violations > 0} {
  utl::warn FLW 100 "$violations routing violations remain, listed in $report_dir/5_2_route_drc.rpt"
} else {
  utl::info FLW 101 "Detailed routing is clean"
}

# Fill the rows and connect the fillers
# A gap takes fillers of its neighbours' threshold flavour, so each filler goes in all three.
set fillers {}
foreach cell $fill_cells {
  foreach flavour {R L SL} {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose -report_file_name $report_dir/check_route.rpt

write_db $build_dir/5_2_route.odb
