# Tile abstract

# The constraints leave out set_driving_cell when this is set, because write_timing_model would
# count the clock port's driver into every arc.
set ::views_without_drivers 1

source [file dirname [info script]]/open.tcl
set source $::env(ABSTRACT_SOURCE)
read_db $build_dir/$source.odb
set corner $::env(CORNERS)

# Annotate the one corner loaded
# With several corners in one session the fast view took the slow clock-to-output. A placed tile
# has ideal clocks and estimated wires, which serve the top's floorplan only.
if {$source eq "6_final"} {
  set ::clock_tree_built 1
  read_constraints
  read_spef -corner $corner $build_dir/6_final.spef
} else {
  read_constraints
  estimate_parasitics -placement
}

# Write the Liberty view of that corner
# write_timing_model adds the source latency to every arc, so zero it first.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $build_dir/${top_module}_$corner.lib

# Write the LEF once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$top_module.lef
}
utl::info FLW 60 "Wrote the $corner view of $top_module from $source"
