# Clock margins and design limits

# Check the units against the Liberty
set_units -time ps -capacitance fF

# Add clock uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Limit transitions
# Data nets are held to the specification's 100 ps here. The flow repairs them to 80 ps on its own,
# to leave room for the B0 limit.
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
