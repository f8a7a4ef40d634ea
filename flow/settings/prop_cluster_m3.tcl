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

# Fix the input stage's strip counters and pad state in the west region
# In the derivative's top the placer put them in the middle of the south channel, 183 to 195 um east
# of tile 0's west edge, and on two trunks of the tree 90.5 ps apart, which missed setup by 74.3 ps
# at SS (R46, flow/global_place_prop_cluster.tcl). The released top meets the same paths with its
# counters 153 to 165 um east of that edge, and keeps its placement. Synthesis merges the input
# stage's reset flop, which every take of a cell reads, with the first reset stage of the tile links,
# under tile 0's link's name. With the counters alone in the west it stood 205 um east of them, and
# the path from it through the take to the stage's data registers read -7.7 ps at the tree stage
# (R49), so it joins them. The tile's constraints allow its reset input 350 ps after the clock edge.
set west_input_registers {u_input_stage.row* u_input_stage.column* padding_reg {g_tile\[0\].u_link.reset_stage_reg}}

# Repair slew again after hold repair
# A net that timing repair left after the slew repair read 108.7 ps at the end of the tree stage and
# 120.3 ps at sign-off (R46).
set repair_design_after_hold 1

# Mend the last hold misses with a buffer
# The mends stand in front of the injection buffers' address pins, where a delay cell's weak
# output read 101 to 129 ps of slew. On the routed top of R43, BUFx2 in their place read 45 ps at
# SS and left hold 11 to 14 ps at FF, against 22 to 26 ps with the RVT delay cell.
set hold_mend_cell BUFx2_ASAP7_75t_R

# Swap thresholds after routing against the corrected limit, and guard hold
# With the released top's guard, the swap stage gave faster twins to two cells on a hold path
# into an injection buffer's address, which then missed hold by 0.8 ps at FF (R46). A cell now
# swaps only with 10 ps of hold slack at every pin.
set eco_swap_slew_ps 72
set eco_swap_hold_guard_ps 10
