# Small tile database that breaks the floorplan targets

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set case_dir [file dirname [info script]]

# Read the kit and the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_verilog $case_dir/prop_tile.v
link_design prop_tile

# Stand one macro on the west edge with its pins facing that edge, the other away from the edges, and leave no keep-outs
initialize_floorplan -die_area "0 0 80 60" -core_area "0 0 80 60" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name window_ram -location "0 0" -orientation R0 -exact
place_macro -macro_name center_ram -location "40 5" -orientation R0 -exact

# Put the chain input on the east edge and its twin lower, and the clock on the north edge
place_pin -pin_name in_valid -layer M4 -location "80 30.012" -pin_size "0.3 0.024" -force_to_die_boundary
place_pin -pin_name out_valid -layer M4 -location "80 20.016" -pin_size "0.3 0.024" -force_to_die_boundary
place_pin -pin_name clk -layer M5 -location "40.044 60" -pin_size "0.024 0.3" -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

write_db $::env(ODB)
