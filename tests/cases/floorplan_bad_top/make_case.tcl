# Small top database that breaks the outline and row targets

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set case_dir [file dirname [info script]]

# Read the kit, a small partition abstract and the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $case_dir/prop_tile.lef
read_verilog $case_dir/prop_cluster.v
link_design prop_cluster

# Make a square block with two partitions 20 um apart, rows running under the channel
initialize_floorplan -die_area "0 0 80 80" -core_area "0 0 80 80" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_tile_west -location "10.044 20.16" -orientation R0 -exact
place_macro -macro_name u_tile_east -location "50.004 20.16" -orientation R0 -exact

# Add a row piece 5 um wide
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block narrow_row $site 0 70470 R0 HORIZONTAL 92 54
place_pins -hor_layers M4 -ver_layers M5

write_db $::env(ODB)
