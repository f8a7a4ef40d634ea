# Tile abstract

# The constraints leave out set_driving_cell when this is set, because write_timing_model would
# count the clock port's driver into every arc.
set ::views_without_drivers 1

source [file dirname [info script]]/open.tcl
read_db $build_dir/4_place.odb
read_constraints
estimate_parasitics -placement

# Write the Liberty view of the one corner loaded
# write_timing_model adds the source latency to every arc, so zero it first.
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $build_dir/${top_module}_$corner.lib

# Write the LEF once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$top_module.lef
}
utl::info FLW 60 "Wrote the $corner view of $top_module"
