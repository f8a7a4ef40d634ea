# Tile settings that break the floorplan targets

set core_utilization 0.70
set hold_band_um 1.0
set signal_layers M2-M8
set pin_layer_free M4
