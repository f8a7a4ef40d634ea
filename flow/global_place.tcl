# Global placement

source [file dirname [info script]]/open.tcl
read_db $build_dir/3_pdn.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# Buffer the ports so that each pin sees one cell
buffer_ports

# Place timing and routability driven
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage 4_1_global_place
write_db $build_dir/4_1_global_place.odb
