# prop_tile at three relaxation mechanisms (PRODUCT=m3), on top of flow/settings/prop_tile.tcl

# Keep the derivative's core of R38
# Derived at 54% from the synthesis at three mechanisms, and kept for the mended RTL.
set outline_core_area_um2 10908.7

# Repair data nets against the corrected transition limit
# The derivative is held from the start to 75 ps of data transition and 10 ps of hold uncertainty,
# which its flow SDC carries. At 60 ps, the released ratio of 80 to 100, long nets such as the west
# center-delay macro's read address and the outputs of delay cells read up to 124 ps after
# extraction (R32), so the tile repairs to 55 ps, and again after hold repair.
set max_transition_ps 55
set repair_design_after_hold 1

# Buffer the upper clock nets more often
# The tile is 13% wider and 11% taller than the released one, and the register tree's upper nets
# spanned up to 61 um, where the lockup latches that hang on them read 62 ps of clock slew at the
# typical corner (R32).
set clock_buffer_distance 15

# Mend chain heads with SLVT delay cells
# A chain head's window at scan_in is narrow, and with 10 ps of hold uncertainty four RVT delay
# cells took 116 ps of setup at the slow corner for 46 ps at the fast one (R32). The SLVT cell keeps
# about 1.7 times its fast-corner delay at the slow corner, against 2.0 to 2.5 for RVT, so the
# same hold costs less setup. More rounds let it close without the ECO.
set hold_mend_cell HB1xp67_ASAP7_75t_SL
set hold_mend_rounds 5

# Choose each chain's head among the flops near its scan_in pin
# The first 40 flops of chains 2 and 3 were all configuration registers on the ungated tree, which
# is clocked early at the slow corner and late at the fast one against the mean, and the best of
# them left -3.9 and -12.1 ps after the mends (R35). Within 30 um of the pins no better head was
# found for chain 2, and none at all for chains 0 and 1, whose bands lie further south (R36). The
# flops within 80 um are ranked by their clocks, and the best twelve are tried at the head.
set chain_head_radius_um 80
set chain_head_candidates 12

# Repair hold with more margin
# After routing, extraction read 37 endpoints under the ECO's 2 ps at FF, down to -4.7 ps, and the
# ECO's routing of their delay cells took a pin's access, so that every net was routed again and
# 154 violations were left (R37). Repair now leaves 6 ps more, so that the ECO has little to mend.
set hold_margin_ps 14
