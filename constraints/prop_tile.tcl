# prop_tile timing for every mode

source [file join [file dirname [info script]] margins.tcl]

# Derate the typical-only macro
# fakeregfile_128x64 has one Liberty view for all corners, so its delays get 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Set port drivers and loads
# The flow sets views_without_drivers while it writes the tile's Liberty views, because
# write_timing_model would add the clock port's driver to every arc.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Constrain the chain and south-channel pins
# An output may arrive 943 - 30 - 600 = 313 ps after the clock, and the next tile closes its inputs
# at 350 ps, which leaves 37 ps for the channel wire and the skew between copies. The injection and
# reset pins meet registers that the top places in the south channel beside each tile, so they take
# the same budgets. The minimum output delay of -30 ps keeps 30 ps of hold margin on every hop.
set chain_inputs [get_ports {in_* cfg_in_* inj_valid inj_entry* rst}]
set chain_outputs [get_ports {out_* cfg_out_* inj_ready inj_late}]
set_input_delay {*}$outside -max 350 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 600 $chain_outputs
set_output_delay {*}$outside -min -30 $chain_outputs

# Constrain the scan ports
# Each chain ends in a lockup latch that opens on the falling edge, so scan_out is valid about half
# a period after the clock. scan_out gets 30% of the period and scan_in 75%, which leaves 5% of the
# period plus the setup uncertainty (77 ps at 943 ps) for the hop between tiles. With scan_en at 0
# the chains carry no data, but the timer does not block a scan flop's SI pin, so the same budgets
# apply in every mode.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max [expr {0.75 * $clk_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.30 * $clk_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
