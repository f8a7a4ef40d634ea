# prop_cluster flow constraints

# Define the clocks
set clk_period 943
create_clock -name clk -period $clk_period [get_ports clk]
set cfg_period 8000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# Give scan_in the functional budget of the chain's data inputs (prop_cluster.tcl)
set scan_in_max 380

source [file join [file dirname [info script]] prop_cluster.tcl]

# Bound the reset pins by the test clock
# With test_mode free, the reset pins reach every reset register past the synchronizers, which
# sign-off times only at the 10 ns test clock. At 943 ps these paths were up to 165 ps short, and
# setup repair spent its 3,000 moves among 1,297 failing endpoints without closing the injection
# unit's own paths (run R18). Held at 0 instead, test_mode was left unbuffered at 589 ps of slew.
# In the functional mode sign-off still bounds the pins to their synchronizers by one clk period.
set_max_delay 10000 -ignore_clock_latency -from $reset_inputs

# Limit fanout for repair
# A BUFx10 that drove 17 loads over 17 um, repaired to 70 ps before routing, read 100.1 to 101.4 ps
# at sign-off (run R19), so repair splits such nets before routing.
set_max_fanout 12 [current_design]

# Constrain the test pins
# scan_en and test_mode are left free here, so that the shift paths behind the clock gates are timed
# and get hold repair. Both are static while the chip runs, so they take no input budget.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 0 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
