# prop_cluster flow constraints

# Define the clocks
set clk_period 943
create_clock -name clk -period $clk_period [get_ports clk]
set cfg_period 8000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# Give scan_in the functional budget of the chain's data inputs (prop_cluster.tcl)
set scan_in_max 380

# Hold the reset bypass off
# test_mode only lets the reset pins reach the registers past their synchronizers, which sign-off
# times at the 10 ns test clock. Left free here, it put every reset register behind rst_n at
# 943 ps, up to 165 ps short, and setup repair spent its 3,000 moves among 1,297 failing endpoints
# without closing the injection unit's own paths (run R18).
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] prop_cluster.tcl]

# Constrain the test pins
# scan_en is left free here, so that the shift paths behind the clock gates are timed and get hold
# repair. Both pins are static while the chip runs, so they take no input budget.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 0 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
