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

# Keep the core of the RTL freeze
# The outline was derived at 54% from the synthesis of R14 and is a locked goal of the block. A
# mended RTL is placed into that outline, and its utilization is held to 52 to 56%.
set outline_core_area_um2 8625.2

# Power grid
set supply_pin_layer M6
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set straps [list M5 $m5_strap M6 $m6_strap]
set strap_connections {M5 M6}
set cut_pitch {}

# Each SRAM draws about 3.6 mA through its M4 pins. At the core pitch only one or two M5 straps of
# each net cross its 8.4 um width, and the tile's drop reached 0.69% there. The macro grid puts M5
# straps over the SRAMs at a fifth of the core pitch.
set sram_m5_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}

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
# The clock nets are held to 60 ps of slew at the slow corner. Clusters of 10 sinks within 12 um,
# a buffer every 20 um of trunk and size-ups of nets over 50 ps met that before routing (R11),
# where clusters of 16 within 20 um left 179 pins over.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_cluster_size 10
set clock_cluster_diameter 12
set clock_buffer_distance 20
set clock_strong_buffer BUFx16f_ASAP7_75t_R
set clock_slew_target_ps 50
set max_clock_slew_ps 60
set sram_clock_buffer BUFx12_ASAP7_75t_R
set clock_port_buffer BUFx8_ASAP7_75t_R
set clock_gate_cell ICGx4_ASAP7_75t_R
set hold_margin_ps 8
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Post-route ECO
# Hold is mended to 2 ps above sign-off's uncertainty wherever setup keeps 60 ps, about two delay
# cells at the slow corner.
set eco_hold_margin_ps 2
set eco_setup_room_ps 60

# Layout picture
set image_resolution 0.12
