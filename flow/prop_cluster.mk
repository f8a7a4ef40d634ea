# prop_cluster sources

RTL_FILES = $(RTL_DIR)/prop_pkg.sv $(filter-out $(RTL_DIR)/prop_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
MACRO_NAMES = fakeram_256x64 fakeregfile_128x64
BLOCK_NAMES = prop_tile
SCAN_SCRIPT = flow/scan_prop_cluster.tcl
GLOBAL_PLACE_SCRIPT = flow/global_place_prop_cluster.tcl
