# prop_tile sources

RTL_FILES = $(RTL_DIR)/prop_pkg.sv $(RTL_DIR)/prop_tile.sv $(sort $(wildcard $(RTL_DIR)/tile_*.sv)) \
            $(RTL_DIR)/sram_2p_128x64.sv $(RTL_DIR)/clock_gate.sv
MACRO_NAMES = fakeregfile_128x64
BLOCK_NAMES =
SCAN_SCRIPT = flow/scan.tcl
