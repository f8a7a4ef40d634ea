include = "signoff/prop_cluster_b0.limits.toml"
design = "design.json"

[files]
synth = "build/prop_cluster/1_synth.v"
odb = "build/prop_cluster_b0/6_final.odb"
gds = "build/prop_cluster_b0/6_final.gds"

# B0 is an ECO on the routed A0 level, which keeps its ports, clock tree, logic and pins
[frozen]
start = "build/prop_cluster/6_final.odb"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "B0 only adds, resizes and moves cells to meet its slew and hold margins"

[[mode]]
name = "func"
sdc = ["constraints/prop_cluster.func.b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prop_cluster.shift.b0.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prop_cluster.capture.b0.sdc"]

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

# scan_in takes the chain's data input budget at the functional clock, where scan_en holds its
# data out of every register, and 75% of the test clock when the chains shift (see the constraints)
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_in"]
modes = ["shift", "capture"]
input_pct = [0.0, 75.0]

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 30.0]

# Power feed
# The block is fed at points on the M9 straps under 16 um bump pads on a 40 um grid, VDD and VSS
# alternating, as the plan sets out. The points are written by scripts/bump_sources.tcl from the
# block's database (ODB=build/prop_cluster/6_final.odb), and the outline fixes them.
[power]
sources.VDD = [["M9", 41.000, 26.420], ["M9", 35.000, 26.420], ["M9", 29.000, 26.420], ["M9", 119.000, 26.420], ["M9", 113.000, 26.420], ["M9", 107.000, 26.420], ["M9", 197.000, 26.420], ["M9", 191.000, 26.420], ["M9", 185.000, 26.420], ["M9", 281.000, 26.420], ["M9", 275.000, 26.420], ["M9", 269.000, 26.420], ["M9", 359.000, 26.420], ["M9", 353.000, 26.420], ["M9", 347.000, 26.420], ["M9", 77.000, 66.420], ["M9", 71.000, 66.420], ["M9", 65.000, 66.420], ["M9", 161.000, 66.420], ["M9", 155.000, 66.420], ["M9", 149.000, 66.420], ["M9", 239.000, 66.420], ["M9", 233.000, 66.420], ["M9", 227.000, 66.420], ["M9", 317.000, 66.420], ["M9", 311.000, 66.420], ["M9", 305.000, 66.420], ["M9", 401.000, 66.420], ["M9", 395.000, 66.420], ["M9", 389.000, 66.420], ["M9", 41.000, 106.420], ["M9", 35.000, 106.420], ["M9", 29.000, 106.420], ["M9", 119.000, 106.420], ["M9", 113.000, 106.420], ["M9", 107.000, 106.420], ["M9", 197.000, 106.420], ["M9", 191.000, 106.420], ["M9", 185.000, 106.420], ["M9", 281.000, 106.420], ["M9", 275.000, 106.420], ["M9", 269.000, 106.420], ["M9", 359.000, 106.420], ["M9", 353.000, 106.420], ["M9", 347.000, 106.420]]
sources.VSS = [["M9", 80.000, 26.420], ["M9", 74.000, 26.420], ["M9", 68.000, 26.420], ["M9", 158.000, 26.420], ["M9", 152.000, 26.420], ["M9", 146.000, 26.420], ["M9", 236.000, 26.420], ["M9", 230.000, 26.420], ["M9", 224.000, 26.420], ["M9", 320.000, 26.420], ["M9", 314.000, 26.420], ["M9", 308.000, 26.420], ["M9", 398.000, 26.420], ["M9", 392.000, 26.420], ["M9", 386.000, 26.420], ["M9", 38.000, 66.420], ["M9", 32.000, 66.420], ["M9", 26.000, 66.420], ["M9", 116.000, 66.420], ["M9", 110.000, 66.420], ["M9", 104.000, 66.420], ["M9", 200.000, 66.420], ["M9", 194.000, 66.420], ["M9", 188.000, 66.420], ["M9", 278.000, 66.420], ["M9", 272.000, 66.420], ["M9", 266.000, 66.420], ["M9", 356.000, 66.420], ["M9", 350.000, 66.420], ["M9", 344.000, 66.420], ["M9", 80.000, 106.420], ["M9", 74.000, 106.420], ["M9", 68.000, 106.420], ["M9", 158.000, 106.420], ["M9", 152.000, 106.420], ["M9", 146.000, 106.420], ["M9", 236.000, 106.420], ["M9", 230.000, 106.420], ["M9", 224.000, 106.420], ["M9", 320.000, 106.420], ["M9", 314.000, 106.420], ["M9", 308.000, 106.420], ["M9", 398.000, 106.420], ["M9", 392.000, 106.420], ["M9", 386.000, 106.420]]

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
lef = "build/prop_tile_b0/prop_tile.lef"
gds = "build/prop_tile_b0/6_final.gds"
lib = { slow = "build/prop_tile_b0/prop_tile_slow.lib", typical = "build/prop_tile_b0/prop_tile_typical.lib", fast = "build/prop_tile_b0/prop_tile_fast.lib" }
report = "build/signoff/prop_tile_b0/report.json"

[[inserted]]
hold = { scan_en = 0, "prop_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis, and the chains now feed the tiles' scan_in pins, which the tiles ignore with scan_en at 0"

# Unread bits of the injection port
[[allow]]
what = "unread_input"
names = ["inj_data[31]", "inj_data[32]", "inj_data[34]", "inj_data[35]", "inj_data[36]", "inj_data[37]", "inj_data[38]", "inj_data[39]", "inj_data[40]", "inj_data[41]", "inj_data[42]", "inj_data[43]", "inj_data[44]", "inj_data[45]", "inj_data[46]", "inj_data[47]", "inj_data[48]", "inj_data[49]", "inj_data[50]", "inj_data[51]", "inj_data[52]", "inj_data[53]", "inj_data[54]", "inj_data[55]", "inj_data[56]", "inj_data[57]", "inj_data[58]", "inj_data[59]", "inj_data[60]", "inj_data[61]", "inj_data[62]", "inj_data[63]"]
reason = "bits 63 to 34 of the port are reserved and ignored, and the tag in bits 32 and 31 is not read, because the injection unit numbers each list itself"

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

[[crossing]]
scheme = "static"
from = ["g_tile[3].u_tile.out_data[80]", "g_tile[3].u_tile.out_data[81]", "g_tile[3].u_tile.out_data[82]", "g_tile[3].u_tile.out_data[83]", "g_tile[3].u_tile.out_data[84]", "g_tile[3].u_tile.out_data[85]", "g_tile[3].u_tile.out_data[86]", "g_tile[3].u_tile.out_data[87]", "g_tile[3].u_tile.out_data[88]", "g_tile[3].u_tile.out_data[89]", "g_tile[3].u_tile.out_data[90]", "g_tile[3].u_tile.out_data[91]", "g_tile[3].u_tile.out_data[92]", "g_tile[3].u_tile.out_data[93]", "g_tile[3].u_tile.out_data[94]", "g_tile[3].u_tile.out_data[95]", "g_tile[3].u_tile.out_data[96]", "g_tile[3].u_tile.out_data[97]", "g_tile[3].u_tile.out_data[98]", "g_tile[3].u_tile.out_data[99]", "g_tile[3].u_tile.out_data[119]", "g_tile[3].u_tile.out_data[120]", "g_tile[3].u_tile.out_data[121]", "g_tile[3].u_tile.out_data[122]", "g_tile[3].u_tile.out_data[123]", "g_tile[3].u_tile.out_data[124]", "g_tile[3].u_tile.out_data[125]", "g_tile[3].u_tile.out_data[126]", "g_tile[3].u_tile.out_data[127]"]
to = ["u_output_stage.stage1_data[*]_reg"]
reason = "the tile drives these word bits to zero at two mechanisms (r2 and the reserved bits), so its timing view gives them no arc from the clock"
