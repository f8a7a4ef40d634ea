# prop_cluster at three relaxation mechanisms (PRODUCT=m3), built by make PRODUCT=m3 into build/m3
# It is held to B0's corrected margins from the start, so its modes read the B0 constraints.
include = "signoff/prop_cluster_m3.limits.toml"
design = "designs/prop_cluster_m3.json"

[files]
synth = "build/m3/prop_cluster/1_synth.v"
odb = "build/m3/prop_cluster/6_final.odb"
gds = "build/m3/prop_cluster/6_final.gds"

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
# block's database (ODB=build/m3/prop_cluster/3_pdn.odb or any later one, BUMP_PITCH_UM=36).
# The derivative's tiles draw 26% more than the released ones, and on the 40 um grid the drop at
# the tiles' supply pins reached 2.64% on VSS (R39), so the derivative takes pads every 36 um: 24 VDD
# and 24 VSS pads over its outline of 467.748 x 145.800 um.
[power]
sources.VDD = [["M9", 41.000, 18.900], ["M9", 35.000, 18.900], ["M9", 29.000, 18.900], ["M9", 113.000, 18.900], ["M9", 107.000, 18.900], ["M9", 101.000, 18.900], ["M9", 185.000, 18.900], ["M9", 179.000, 18.900], ["M9", 173.000, 18.900], ["M9", 257.000, 18.900], ["M9", 251.000, 18.900], ["M9", 245.000, 18.900], ["M9", 329.000, 18.900], ["M9", 323.000, 18.900], ["M9", 317.000, 18.900], ["M9", 401.000, 18.900], ["M9", 395.000, 18.900], ["M9", 389.000, 18.900], ["M9", 77.000, 54.900], ["M9", 71.000, 54.900], ["M9", 65.000, 54.900], ["M9", 149.000, 54.900], ["M9", 143.000, 54.900], ["M9", 137.000, 54.900], ["M9", 221.000, 54.900], ["M9", 215.000, 54.900], ["M9", 209.000, 54.900], ["M9", 293.000, 54.900], ["M9", 287.000, 54.900], ["M9", 281.000, 54.900], ["M9", 365.000, 54.900], ["M9", 359.000, 54.900], ["M9", 353.000, 54.900], ["M9", 437.000, 54.900], ["M9", 431.000, 54.900], ["M9", 425.000, 54.900], ["M9", 41.000, 90.900], ["M9", 35.000, 90.900], ["M9", 29.000, 90.900], ["M9", 113.000, 90.900], ["M9", 107.000, 90.900], ["M9", 101.000, 90.900], ["M9", 185.000, 90.900], ["M9", 179.000, 90.900], ["M9", 173.000, 90.900], ["M9", 257.000, 90.900], ["M9", 251.000, 90.900], ["M9", 245.000, 90.900], ["M9", 329.000, 90.900], ["M9", 323.000, 90.900], ["M9", 317.000, 90.900], ["M9", 401.000, 90.900], ["M9", 395.000, 90.900], ["M9", 389.000, 90.900], ["M9", 77.000, 126.900], ["M9", 71.000, 126.900], ["M9", 65.000, 126.900], ["M9", 149.000, 126.900], ["M9", 143.000, 126.900], ["M9", 137.000, 126.900], ["M9", 221.000, 126.900], ["M9", 215.000, 126.900], ["M9", 209.000, 126.900], ["M9", 293.000, 126.900], ["M9", 287.000, 126.900], ["M9", 281.000, 126.900], ["M9", 365.000, 126.900], ["M9", 359.000, 126.900], ["M9", 353.000, 126.900], ["M9", 437.000, 126.900], ["M9", 431.000, 126.900], ["M9", 425.000, 126.900]]
sources.VSS = [["M9", 80.000, 18.900], ["M9", 74.000, 18.900], ["M9", 68.000, 18.900], ["M9", 152.000, 18.900], ["M9", 146.000, 18.900], ["M9", 140.000, 18.900], ["M9", 224.000, 18.900], ["M9", 218.000, 18.900], ["M9", 212.000, 18.900], ["M9", 296.000, 18.900], ["M9", 290.000, 18.900], ["M9", 284.000, 18.900], ["M9", 368.000, 18.900], ["M9", 362.000, 18.900], ["M9", 356.000, 18.900], ["M9", 440.000, 18.900], ["M9", 434.000, 18.900], ["M9", 428.000, 18.900], ["M9", 44.000, 54.900], ["M9", 38.000, 54.900], ["M9", 32.000, 54.900], ["M9", 116.000, 54.900], ["M9", 110.000, 54.900], ["M9", 104.000, 54.900], ["M9", 188.000, 54.900], ["M9", 182.000, 54.900], ["M9", 176.000, 54.900], ["M9", 260.000, 54.900], ["M9", 254.000, 54.900], ["M9", 248.000, 54.900], ["M9", 332.000, 54.900], ["M9", 326.000, 54.900], ["M9", 320.000, 54.900], ["M9", 404.000, 54.900], ["M9", 398.000, 54.900], ["M9", 392.000, 54.900], ["M9", 80.000, 90.900], ["M9", 74.000, 90.900], ["M9", 68.000, 90.900], ["M9", 152.000, 90.900], ["M9", 146.000, 90.900], ["M9", 140.000, 90.900], ["M9", 224.000, 90.900], ["M9", 218.000, 90.900], ["M9", 212.000, 90.900], ["M9", 296.000, 90.900], ["M9", 290.000, 90.900], ["M9", 284.000, 90.900], ["M9", 368.000, 90.900], ["M9", 362.000, 90.900], ["M9", 356.000, 90.900], ["M9", 440.000, 90.900], ["M9", 434.000, 90.900], ["M9", 428.000, 90.900], ["M9", 44.000, 126.900], ["M9", 38.000, 126.900], ["M9", 32.000, 126.900], ["M9", 116.000, 126.900], ["M9", 110.000, 126.900], ["M9", 104.000, 126.900], ["M9", 188.000, 126.900], ["M9", 182.000, 126.900], ["M9", 176.000, 126.900], ["M9", 260.000, 126.900], ["M9", 254.000, 126.900], ["M9", 248.000, 126.900], ["M9", 332.000, 126.900], ["M9", 326.000, 126.900], ["M9", 320.000, 126.900], ["M9", 404.000, 126.900], ["M9", 398.000, 126.900], ["M9", 392.000, 126.900]]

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
lef = "build/m3/prop_tile/prop_tile.lef"
gds = "build/m3/prop_tile/6_final.gds"
lib = { slow = "build/m3/prop_tile/prop_tile_slow.lib", typical = "build/m3/prop_tile/prop_tile_typical.lib", fast = "build/m3/prop_tile/prop_tile_fast.lib" }
report = "build/signoff/prop_tile_m3/report.json"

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
from = ["g_tile[3].u_tile.out_data[119]", "g_tile[3].u_tile.out_data[120]", "g_tile[3].u_tile.out_data[121]", "g_tile[3].u_tile.out_data[122]", "g_tile[3].u_tile.out_data[123]", "g_tile[3].u_tile.out_data[124]", "g_tile[3].u_tile.out_data[125]", "g_tile[3].u_tile.out_data[126]", "g_tile[3].u_tile.out_data[127]"]
to = ["u_output_stage.stage1_data[*]_reg"]
reason = "the tile drives the reserved word bits 127:119 to zero, so its timing view gives them no arc from the clock"
