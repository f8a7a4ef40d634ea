# prop_cluster at three relaxation mechanisms (PRODUCT=m3), on top of flow/settings/prop_cluster.tcl

# Repair data nets against the corrected transition limit
# A0 repaired the top to 70 ps against 100, for the flow's optimistic estimate of long south-channel
# nets. At that ratio, 52 ps against 75, one pin of the first routed top read 75.5 ps at SS (R33),
# so the top repairs to 50 ps.
set max_transition_ps 50

# Keep one buffer on each leg of the tile clock tree
# The tile pitch grows from 87.3 to about 97.5 um, so the legs from each pair's branch to its two
# pins are 48.7 um. A stage of 50 um keeps the released tree's shape, two branch buffers and one
# leaf buffer in front of every pin.
set clock_tile_tree_step_um 50
