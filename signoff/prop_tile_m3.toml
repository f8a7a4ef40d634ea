# prop_tile at three relaxation mechanisms (PRODUCT=m3), built by make PRODUCT=m3 into build/m3
# It is held to B0's corrected margins from the start, so its modes read the B0 constraints.
include = "signoff/prop_tile_m3.limits.toml"
design = "designs/prop_tile_m3.json"

[files]
synth = "build/m3/prop_tile/1_synth.v"
odb = "build/m3/prop_tile/6_final.odb"
gds = "build/m3/prop_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prop_tile.func.b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prop_tile.shift.b0.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prop_tile.capture.b0.sdc"]

# Partition budgets, derived with the chain constraints in constraints/prop_tile.tcl
[[timing.port]]
name = ["in_*", "cfg_in_*", "inj_valid", "inj_entry", "rst"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["out_*", "cfg_out_*", "inj_ready", "inj_late"]
output_ns = [-0.030, 0.600]

[[timing.port]]
name = ["scan_in"]
input_pct = [0.0, 75.0]

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Scan lockups
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch that opens on the falling clock phase"

# Reserved word bits
# At three mechanisms r2 (bits 99:80) is built, so only bits 127:119 are unused. The interface drives
# them to zero on output and ignores them on input. test_mode has no use inside the tile.
[[allow]]
what = "constant_output"
names = ["out_data[119]", "out_data[120]", "out_data[121]", "out_data[122]", "out_data[123]", "out_data[124]", "out_data[125]", "out_data[126]", "out_data[127]"]
reason = "bits 127:119 of the word are reserved and driven to zero"

[[allow]]
what = "unread_input"
names = ["in_data[119]", "in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]", "in_data[126]", "in_data[127]", "test_mode"]
reason = "bits 127:119 of the word are reserved, and test_mode has no use inside the tile"
