# prop_tile flow constraints

# Define the clock
set clk_period 943
create_clock -name clk -period $clk_period [get_ports clk]

source [file join [file dirname [info script]] prop_tile.tcl]

# Constrain the test pins
# scan_en and test_mode are left free here, so that the shift paths behind the clock gates are timed
# and get hold repair. They come through the south channel beside rst and take its budget.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 350 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
