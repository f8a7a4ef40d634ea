include = "signoff/prop_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/prop_cluster/1_synth.v"
odb = "build/prop_cluster/6_final.odb"
gds = "build/prop_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prop_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prop_cluster.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prop_cluster.capture.sdc"]

# Budgets for inj_ready, and for the functional ports in the test modes, which the locked entries leave out
[[timing.port]]
name = ["inj_ready"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["in_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["inj_valid", "inj_data"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["out_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["reg_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in"]
input_pct = [0.0, 75.0]

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 30.0]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "prop_tile"
lef = "build/prop_tile/prop_tile.lef"
gds = "build/prop_tile/6_final.gds"
lib = { slow = "build/prop_tile/prop_tile_slow.lib", typical = "build/prop_tile/prop_tile_typical.lib", fast = "build/prop_tile/prop_tile_fast.lib" }
report = "build/signoff/prop_tile/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each asynchronous reset pin meets only its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the pins reset the logic directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_reg", "u_register_port.ack_reg"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.second_stage_reg", "u_cfg_rst_sync.second_stage_reg"]
reason = "each side of the register port sees the other domain's reset through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_write_reg", "u_register_port.held_addr*", "u_register_port.held_wdata*", "u_register_port.held_rdata*"]
reason = "held still while the request or acknowledge is up, and taken only after its synchronizer"
