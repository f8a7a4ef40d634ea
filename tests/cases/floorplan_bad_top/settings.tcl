# Top settings for the rejection case

set core_utilization 0.54
set hold_band_um 6.0
set signal_layers M2-M7
set pin_layer_free M4
