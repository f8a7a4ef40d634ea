# prop_cluster timing for every mode

source [file join [file dirname [info script]] margins.tcl]

# Derate the typical-only macro
# fakeram_256x64 has one Liberty view for all corners, so its delays get 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Set port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports out_*]
set_load 4 [get_ports {inj_ready reg_ack reg_rdata* scan_out*}]

# Count budgets from the mean clock arrival at the top's own registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Constrain the cell stream in
set_input_delay {*}$outside -max 380 [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# Constrain the injection stream
set_input_delay {*}$outside -max 420 [get_ports {inj_valid inj_data*}]
set_input_delay {*}$outside -min 0 [get_ports {inj_valid inj_data*}]
set_output_delay {*}$outside -max 470 [get_ports inj_ready]
set_output_delay {*}$outside -min 0 [get_ports inj_ready]

# Constrain the cell stream out
set_output_delay {*}$outside -max 470 [get_ports out_*]
set_output_delay {*}$outside -min 0 [get_ports out_*]

# Constrain the register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg_outside -max 4000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 4000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# Bound the register port crossing
# Request and acknowledge cross between cfg_clk and clk through two-flop synchronizers, and the
# address, write data and read data are held still while they cross. Bound every path between the
# two clocks by one clk period, and drop its hold check, which compares edges of no fixed phase.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Bound the asynchronous resets
# rst_n and cfg_rst_n meet only their synchronizers, or in test mode the logic that they reset.
# Bound each by one clk period from the pin, and drop the hold check, since the pins switch at any
# time. The zero input delays only keep check_setup from listing the pins as unconstrained.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0 [get_ports cfg_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Constrain the scan ports
# Chains 0 to 3 run on clk and chain 4 holds the cfg_clk registers. In the test modes the chains
# shift at the test clock, and scan_in takes the tile's 75% of the period and scan_out 30%, which
# the chains of the top meet without a lockup latch of their own. With scan_en at 0 the chains carry
# no data, but the timer does not block a scan flop's SI pin, so the functional clock times them
# too. There a 75% budget left no window (run R17): counted from the mean register arrival, setup
# at SS left 95 ps from scan_in to a chain head, and hold at FF asked 52 ps of it, because 5%
# derates on a 500 ps tree take about 50 ps at each end. At the functional clock the mode file
# gives scan_in the budget of the chain's data inputs, 380 ps, in scan_in_max.
if {![info exists scan_in_max]} {
  set scan_in_max [expr {0.75 * $clk_period}]
}
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$outside -max $scan_in_max $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.30 * $clk_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$cfg_outside -max [expr {0.75 * $cfg_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$cfg_outside -max [expr {0.30 * $cfg_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[4]}]
