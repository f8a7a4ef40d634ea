# Slew repair on the global routes, the derivative's top

# The flow repairs slew on placement estimates, which read long nets of the south channel too fast.
# In the derivative's top of R50, the 68 um net from place18145 to place18144 read under 50 ps at the
# end of the tree stage, 81.8 ps on the global routes and 89.2 ps after detailed routing, against
# 75 ps, and the swap stage could not mend it, since its driver was SLVT already. This stage routes
# the tree stage's database globally, repairs slew on those routes to 62 ps, so that the 9% that
# detailed routing added there stays under the swap stage's 72 ps, and writes the database back for
# the routing stage, which routes it again from the start.
source [file dirname [info script]]/open.tcl
read_db $build_dir/5_1_cts.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set gr_repair_transition_ps 62

# Route globally, as the routing stage does
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations 30 -congestion_report_file $report_dir/5_1_gr_repair_congestion.rpt
estimate_parasitics -global_routing

# List the pins over the target before the repair
proc slew_violators {target} {
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  return [regexp -all -inline -line {^\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report]
}
set before [slew_violators $gr_repair_transition_ps]
utl::info FLW 150 "[llength $before] pins over $gr_repair_transition_ps ps on the global routes"

# Repair, legalize and time again on the global routes
set_max_transition $gr_repair_transition_ps [current_design]
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_gr_repair_congestion_after.rpt
estimate_parasitics -global_routing
set after [slew_violators $gr_repair_transition_ps]
set channel [open $report_dir/5_1_gr_repair.slew.rpt w]
puts $channel "before the repair:\n[join $before \n]\n\nafter the repair:\n[join $after \n]"
close $channel
utl::info FLW 151 "[llength $after] pins over $gr_repair_transition_ps ps after the repair, listed in $report_dir/5_1_gr_repair.slew.rpt"
check_placement -verbose -report_file_name $report_dir/check_gr_repair.rpt
report_stage 5_1_gr_repair
write_db $build_dir/5_1_cts.odb
