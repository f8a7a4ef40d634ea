R15: the cluster's first pass to GDS and its sign-off
=====================================================

The top was built from synthesis to GDS for the first time, with the tile's
views from the routed tile of R14 (before its ECO stage), the clock trunk of
R12 and chains stitched through the four tiles. Five threads, commit 3bde63b
with the trunk settings of the working tree.

===================================  ========================================
Figure                               Value
===================================  ========================================
die                                  425.952 x 132.840 um, 3.21:1
global-route overflow                0 (7.1% of capacity)
detailed-route violations            1 after 22 minutes (M4 spacing at the
                                     pins of an injection buffer)
register insertion at SS, flow       501.5 ps mean (450.6 to 557.6)
tile clock pins at SS, flow          tile 0 to 3 behind 4 trunk buffers each,
                                     balanced to the tiles' registers
clock-net slew, flow estimate        58.1 ps worst before routing
hold cells                           467
===================================  ========================================

The ECO stage found 32 hold endpoints, most of them on the injection unit's
read path (``sum_fields`` to ``entry``, -21.2 ps at FF), and was stopped: the
trials of R13 and R14 had shown that its rerouting breaks spacing near the
clock gates, and the top's routing takes 22 minutes. The final database is the
routed one.

``signoff run`` (five threads, tile views and GDS of R14, the tile's trial
report for the levels check) gave, among others, PASS for lock, design, size,
placement, grid, macros, lvs, bench, coverage, gatesim, mutants, constrained,
sdc, exceptions and drc (the deck ran on 121 of the die's 602 windows, drawn by
the command). The verdict was ``SIGNOFF FAIL prop_cluster (not signed off): 19
passed; failed: equiv, rtl, structure, crossings, routing, ir, slack, clocks,
electrical, levels, record``. What failed:

- ir: ``drop/VDD: 12.252 % (at most 2.5), 85.8 mV at g_tile[3].u_tile`` and
  ``drop/VSS: 8.0601 %`` at tile 1, fed at the 14 bump points of each net
  (16 um pads on a 40 um grid). The M9 straps were 1.6 um every 21.6 um, so a
  pad met one strap of its net at most, and M9 is thin.
- slack: ``setup/func/SS: -0.11188 ns, g_tile[0].u_tile/scan_out[2] to
  u_rst_sync.first_stage_reg/SI; 93 of 6575 endpoints miss``. A tile's
  scan_out comes from its lockup latch, about 70% into the period, and the
  first flop after the tile stood up to 90 um away in the south channel, since
  each stretch was threaded in columns from the west. Hold: ``-0.028216 ns``
  at SS on the injection read path, 13 to 16 endpoints.
- clocks: ``port_skew/func/SS/clk: 0.050913 ns (at most 0.04715),
  u_injection_unit.prior_word[9]_reg/CLK at 0.4506, mean 0.5015``.
- electrical: 42 pins over the 100 ps slew limit at SS, worst
  ``g_tile[1].u_tile/scan_in[2] 0.1621 ns``, all on the scan hops into the
  tiles.
- routing: the one M4 spacing fault above.
- levels: the tile's report of that moment said FAIL (R14), and record: the
  top has no row in ``runs/signoff.csv`` yet.
- structure, crossings, equiv and rtl: the unused bits 63 to 34 of
  ``inj_data`` were not listed, the constant bits of tile 3's word reached the
  output stage with no timing arc, and the tiles' scan_in pins were compared in
  functional mode. These are now listed in ``signoff/prop_cluster.toml``, with
  the tiles' scan_in pins held at 0 there, as scan_en holds them.

The next pass (R17) takes M8 and M9 to straps of the 2 um maximum width every
6 um, threads each stretch from the pin or tile it follows by a walk to the
nearest flop, moves the scan pins under the west region and the east strip,
gives the port registers trunk groups of their own, and repairs hold to 15 ps.
