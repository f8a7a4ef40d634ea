include = "signoff/prop_tile.limits.toml"
design = "designs/prop_tile.json"

[files]
synth = "build/prop_tile/1_synth.v"
odb = "build/prop_tile/6_final.odb"
gds = "build/prop_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prop_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prop_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prop_tile.capture.sdc"]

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
