# prop_tile settings

source [file dirname [info script]]/outline.tcl

# Synthesis
set top_module prop_tile
set synth_blackboxes {}
set clock_period_ps 943

# Floorplan
set core_utilization 0.54
set window_pattern *window*
set center_pattern *center*
set hold_band_um 6.0
set keepout_buffers_per_pin 2
set keepout_fill 0.5
set pin_pitch_um 0.384
set pin_layer_free M4
set pin_layer_over_macro M6
set pin_layer_south M5

# Power grid
set supply_pin_layer M6
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set straps [list M5 $m5_strap M6 $m6_strap]
set strap_connections {M5 M6}
set cut_pitch {}

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.62
set max_transition_ps 80
set setup_margin_ps 30
set slvt_cap_percent 35

# Scan
set scan_chains 4
set scan_column_um 4.32

# Clock tree
# BUFx12 with M5 wire values keeps the insertion delay short, and clusters of 16 sinks keep the
# leaf slew under the 60 ps clock limit at the slow corner.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_cluster_size 16
set clock_cluster_diameter 20
set hold_margin_ps 8
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Layout picture
set image_resolution 0.12
