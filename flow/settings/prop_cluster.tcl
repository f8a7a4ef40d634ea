# prop_cluster settings

source [file dirname [info script]]/outline.tcl

# Synthesis
set top_module prop_cluster
set synth_blackboxes {prop_tile}
set clock_period_ps 943

# Floorplan
set core_utilization 0.54
set tile_pattern *u_tile*
set buffer_pattern *u_buffer*
set hold_band_um 6.0
# The buffers stand one above the other, and abutted, the upper one's lowest read pin lay 48 nm over
# the lower one's edge, where its wire broke M4 spacing in both routed runs (R15, R17). Twelve M4
# tracks apart (0.576 um), which keeps the pins on the tracks, they leave room for the pin's access.
set buffer_gap_um 0.576
set keepout_buffers_per_pin 2
set keepout_fill 0.5
set pin_pitch_um 0.384
set pin_layer_free M4
set pin_layer_over_macro M6
set pin_layer_north M5
set pin_layer_south M5

# Power grid
# M6 straps follow the tiles' own pitch and phase, so that the chain pins that line up with the
# tile pins stay clear of them. M7 lands on the tiles' M6 supply pins, and M8 and M9 carry the
# supply from the bumps. M9 is thin, and straps of 1.6 um every 21.6 um dropped 12.3% from the
# bump points (R15), so M8 and M9 take straps of the 2 um maximum width every 6 um, which carry
# nothing else.
set supply_pin_layer ""
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.48 pitch 10.8 offset 2.0}
set m8_strap {width 2.0 spacing 1.0 pitch 6.0 offset 2.0}
set m9_strap {width 2.0 spacing 1.0 pitch 6.0 offset 2.0}
set straps [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap]
set strap_connections {M5 M6 M6 M7 M7 M8 M8 M9}
set cut_pitch {M6 0.078 M8 0.114}

# Dense M5 over the SRAMs, as in the tile
set sram_m5_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
# The flow's estimates read a long south-channel net 30% faster than extraction did (106 against
# under 80 ps at SS, run R17), so the top repairs slew to 70 ps against the 100 ps limit.
set max_transition_ps 70
set setup_margin_ps 30
set slvt_cap_percent 35

# Scan
# Chains 0 to 3 run through the tiles and chain 4 takes the cfg_clk flops.
set scan_chains 5
set scan_column_um 4.32

# Clock tree
# A trunk of the flow's own feeds the tiles and each group of the top's registers, with the number
# of buffers in each chain set to clock the top's registers with the tiles' (flow/cts_prop_cluster.tcl).
# The SRAMs of the injection unit get buffers of their own after the tree. Tree buffers whose nets
# come near the slew limit are sized up to BUFx24: the channel trunk's root drove 16 leaf buffers
# over 25 fF, and after extraction its far loads read 60.2 ps at SS with a BUFx16f and 57.7 ps with
# a BUFx24 on the same wires (R43).
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_cluster_size 10
set clock_cluster_diameter 12
set clock_buffer_distance 20
set clock_strong_buffer BUFx24_ASAP7_75t_R
set clock_slew_target_ps 50
set max_clock_slew_ps 60
set clock_trunk_buffer BUFx16f_ASAP7_75t_R
set clock_trunk_max_step_um 40
# The four tile clock pins hang on an H-tree of their own: a head at the middle of the tiles, a
# branch to the middle of each pair and a leaf under each pin, every stage 43.6 um, one half pitch.
set clock_tile_tree_step_um 45
set clock_trunk_stages {west 6 east 8 channel 9}
set clock_trunk_stage_ps {35 22}
set sram_clock_buffer BUFx12_ASAP7_75t_R
set clock_port_buffer BUFx8_ASAP7_75t_R
set clock_gate_cell ICGx4_ASAP7_75t_R
# Extraction after routing read the injection unit's read path up to 28 ps worse in hold than the
# estimates (R15), and the scaler's registers 27 ps worse at SS (first pass of R18), so the top
# repairs hold to 20 ps.
set hold_margin_ps 20

# Extraction after routing read hold up to 6 ps worse than the estimates on the tile, so the
# last misses are mended to 5 ps.
set hold_mend_margin_ps 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Post-route ECO
# The top lists its post-route hold misses without mending them. Rerouting a routed level in the
# ECO session broke spacing on the tile (R13, R14), and the top's routing takes 22 minutes.
set eco_hold_margin_ps 2
set eco_setup_room_ps 60
set eco_reroute 0

# Layout picture
set image_resolution 0.2
