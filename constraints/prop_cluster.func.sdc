# prop_cluster functional mode

# Define the clocks
set clk_period 943
create_clock -name clk -period $clk_period [get_ports clk]
set cfg_period 8000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

# Set the test pins
# Hold scan enable and test mode at 0, as in operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Give scan_in the functional budget of the chain's data inputs (prop_cluster.tcl)
set scan_in_max 380

source [file join [file dirname [info script]] prop_cluster.tcl]
