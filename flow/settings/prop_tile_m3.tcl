# prop_tile at three relaxation mechanisms (PRODUCT=m3), on top of flow/settings/prop_tile.tcl

# Repair data nets against the corrected transition limit
# The derivative is held from the start to 75 ps of data transition and 10 ps of hold uncertainty,
# which its flow SDC carries. A0 repaired to 80 ps against 100, and the derivative keeps that
# ratio: 60 ps against 75.
set max_transition_ps 60
