R48 to R52: the derivative's top closed, and the final sign-off from an empty build folder
==========================================================================================

The derivative's top of R43, on the RTL frozen at dc785f9, failed ``signoff``'s
slack and electrical checks in R46: setup -74.3 ps at SS from
``u_input_stage.row[1]_reg`` to ``u_input_stage.column[7]_reg``, hold -0.8 ps
at FF at ``addr_in[4]`` of the first injection buffer, and nine pins over 75 ps
of transition, up to 120.3 ps. The project's flat timing failed on it too. Its
figures before the RTL was mended (R39) were +20.1 ps of setup, +11.5 ps of
hold and one pin at 78.8 ps. R48 to R51 found the causes and mended them in the
derivative's own settings and stages, and R52 ran ``make signoff`` in a clean
clone from an empty build folder.

Causes, read on R43's database and R46's reports
------------------------------------------------

Setup. The 12 failing endpoints were the input stage's column counter and the
pad state ``padding_reg``. The placer had put the row and column counters
beside the strip length register, which the global placement fixes in the
middle of the south channel, at 252 to 264 um, 183 to 195 um east of tile 0's
west edge (69.552 um). The pad start at a strip boundary makes a loop in one
cycle from the counters through the drain state and the port's valid and
enable flops, which stand in the west region, and back to the counters. The
failing path ran from ``row[1]_reg`` at 253 um to the west region (66 um), back
to 250 um, west again to 87 um and back to ``column[7]_reg`` at 260 um, 0.888 ns
of data path through 13 long-wire buffers. The two registers also hung on the
trunks of channels 1 and 2, since the tree groups registers by the nearest tile
and the group boundary fell at 259.6 um, and those trunks reached them 90.5 ps
apart. In A0 the same counters stand at 222 to 234 um, 153 to 165 um from tile
0's west edge, all in one group, and the top meets setup by 28.9 ps.

Hold. The threshold swap stage after routing (``flow/eco_swap_prop_cluster.tcl``)
converted each pin's hold slack, which the timer gives in ps, as if it were in
seconds, so its guard of 10 ps stopped a swap only where the slack was negative.
It gave faster twins to ``_23117_`` and ``place12599`` on the hold path from
``u_injection_unit.read_index[16]_reg`` to ``addr_in[4]``, which then missed by
0.8 ps at FF.

Transition. Three of the nine pins were the outputs of the RVT delay cells
that the tree stage puts in front of the injection buffers' address pins for
the last hold misses (``hold_mend_1_1`` to ``_3``, 101.4 to 101.7 ps after the
swap stage had made them LVT). One was the input of ``wire20383`` (120.3 ps), a
net that timing repair had left after the slew repair, at 108.7 ps already at
the end of the tree stage.

R48: delay cells in front of the address pins
---------------------------------------------

On R43's routed top with its own extraction, in the flow's session, each of
the three mend cells was replaced by a candidate and timed again (``replace_cell``,
no routing change). Slew at the cell's output at SS, and hold slack at its
address pin at FF:

==============================  ==============  ============
Cell                            Slew (ps)       Hold (ps)
==============================  ==============  ============
HB1xp67 RVT (the tree stage's)  124.9 to 125.7  21.8 to 26.2
HB1xp67 LVT (after the swap)    101.0 to 101.7  17.5 to 21.3
HB1xp67 SLVT                    86.8 to 87.4    14.8 to 18.1
HB2xp67 SLVT                    88.2 to 88.7    21.6 to 24.2
BUFx2 RVT                       45.2 to 45.5    11.0 to 14.0
BUFx2 LVT                       36.6 to 36.9    8.1 to 10.7
BUFx3 RVT                       32.3 to 32.6    8.4 to 11.4
==============================  ==============  ============

No delay cell stays under 75 ps on that pin, so the derivative's top mends with
BUFx2 RVT (``hold_mend_cell`` in ``flow/settings/prop_cluster_m3.tcl``).

R49 and R50: the input stage's registers in the west region
-----------------------------------------------------------

``flow/global_place_prop_cluster.tcl`` now fixes the registers that a level
lists in ``west_input_registers`` beside tile 0's input pins before global
placement, and stops if a pattern matches no register. Only the derivative
lists them. With a pattern that matches nothing added to the derivative's list
(``u_input_stage.no_such_counter*``), the stage on R52's power-grid database
stopped with ``[ERROR FLW-0054] No register matches u_input_stage.no_such_counter*
of the west input registers`` ahead of global placement. The derivative's settings
also repair slew again after hold repair
(``repair_design_after_hold``), mend with BUFx2, and give the swap stage a
72 ps slew target and a hold guard of 10 ps, now read in ps. The released top
keeps the guard that it was signed off with, 0 ps.

R49 (a trial of the scripts before 1bb7e12; counters and pad state). The point
lay 2 um west of tile 0, east of the west region's rows, which end at 67.5 um,
so the 20 registers went to the south channel's rows at 57 to 66 um and 9 to
10 um. At the end of the tree stage setup read -7.7 ps, against -57.9 ps in
R43, now from ``g_tile[0].u_link.reset_stage_reg`` to 12 of the input stage's
data registers. Synthesis merges the input stage's reset flop, which every take
of a cell reads, with the first reset stage of the tile links under that name,
and the placer had put it at 271 um. The run was stopped in routing.

R50 (1bb7e12). The point moved to 3 um west of tile 0 and the merged reset flop
joined the list: 21 registers at 37.6 um, beside tile 0's ``in_valid`` pin.

===========================  =========  =========  ==========================
Stage (flow's timing)        Setup      Hold (FF)  Slew
===========================  =========  =========  ==========================
tree stage                   +11.8 ps   +17.7 ps   0 pins over 60 ps clock
global routes                -48.9 ps              1 pin over 75 ps (81.8)
after the swap stage         +21.9 ps   +10.3 ps   3 pins over 72 ps
===========================  =========  =========  ==========================

``signoff run signoff/prop_cluster_m3.toml --only slack,electrical`` on R50:
setup +21.9 ps and hold +10.3 ps, both met; transition failed on two pins,
``place18144/A`` at 89.2 ps and ``_22808_/A`` at 79.6 ps at SS. The first is a
68 um south-channel net from ``place18145`` that read under 50 ps on the
placement estimate, 81.8 ps on the global routes and 89.2 ps after detailed
routing. Its driver was SLVT already, so the swap stage could not mend it.

R51: slew repair on the global routes
-------------------------------------

A product's own ``flow/global_route_repair_LEVEL_PRODUCT.tcl`` now ends the tree
stage where it exists (``GR_REPAIR_SCRIPT`` in the Makefile; the stamps of the
other levels are unchanged). The derivative's top routes its tree-stage
database globally, repairs slew on those routes to 62 ps, and writes it back
for the routing stage, which routes from the start. R51 ran this stage and the
later ones on a copy of R50's tree-stage database, with the scripts of de78c23:

- 48 pins over 62 ps on the global routes before the repair, 7 after, up to
  69.0 ps (``wire22337/A``); 36 buffers inserted in 26 nets;
- the flow's final timing: setup +20.1 ps, hold +7.7 ps, no pin over 75 ps; the
  swap stage balanced the tile clock pins from 19.0 to 6.7 ps apart and swapped
  82 cells;
- ``signoff --only slack,electrical``: slack passed (setup +20.1 ps, hold
  +7.7 ps), and every slew item passed, worst 72.0 ps at ``place17192/A`` at
  SS; only the pending row failed, for nothing failed under it, so it was
  removed;
- ``scripts/flat_timing.tcl`` passed at both levels: at the top, setup +6.0 ps
  and hold +2.2 ps flat, tile clock pins 3.8 ps apart at SS and 7.8 ps at FF.

R52: the final sign-off from an empty build folder
--------------------------------------------------

``RECORD=1 make signoff`` in a clean clone with an empty build folder and an
empty HOME, 8 threads a flow. The clone was made at 1d5bdc0, where the tile's
build and views were made first with the same make commands that
``scripts/signoff.sh`` starts with (20 minutes). It was brought forward to
1bb7e12 before ``make signoff`` started, to de78c23 before the derivative's top
was built, and to 02cfc7e before that top's ``signoff`` run. The commits
between change only the derivative top's settings and stages, the top's swap
stage (whose defaults keep A0's behaviour), the Makefile's choice of a
product's own stage, the pending list and the plan, and no stamp of the
released levels or of the derivative's tile changed. ``scripts/signoff.sh`` is
the same at all four commits. Runs R50 and R51 took 8 of the 15 cores for the
first 75 minutes. The whole run took 132 minutes from the empty folder.

Outcome: ``66 passed, 0 failed``.

===============  ===========================================  ==========  =========
Configuration    Verdict                                      Setup (ps)  Hold (ps)
===============  ===========================================  ==========  =========
prop_tile        ``SIGNOFF PASS prop_tile: 28 passed``        +13.1       +2.5
prop_cluster     ``SIGNOFF PASS prop_cluster: 29 passed``     +28.9       +12.5
prop_tile_b0     ``SIGNOFF PASS prop_tile_b0: 29 passed``     +13.7       +3.0
prop_cluster_b0  ``SIGNOFF PASS prop_cluster_b0: 30 passed``  +9.5        +6.2
prop_tile_m3     ``SIGNOFF PASS prop_tile_m3: 28 passed``     +18.1       +2.2
prop_cluster_m3  ``SIGNOFF PASS prop_cluster_m3: 29 passed``  +20.1       +7.7
===============  ===========================================  ==========  =========

Every check of the project's own passed on A0, B0 and the derivative, and so
did both hand-offs. On the derivative's top:

- ``signoff``: worst data transition 72.0 ps at SS (``place17192/A``), against
  75 ps and the 78.8 ps of R39; static drop 2.00% on VDD and 2.33% on VSS at
  the top, 2.39% and 2.69% with the tile (``scripts/ir_total.py``); 31,463
  standard cells and 4,094.1 um² (``cell_area_um2`` 4,094.08);
- ``scripts/flat_timing.tcl``: setup +6.0 ps and hold +2.2 ps flat, tile clock
  pins 3.8 ps apart at SS and 7.8 ps at FF; inside the tiles +18.1 ps and
  +2.2 ps;
- ``scripts/clock_slew.tcl``: 46.0 ps at SS at worst.

The layouts that the run made from the empty folder equal the ones signed off
before:

- A0 tile and top, B0 tile and top, and the derivative's tile: the same DEF,
  netlist and SPEF as R40, R43 and R45 (the SPEF apart from its date line), and
  GDS whose records differ only in their date stamps. Their own checks' logs
  read the same as R46's, apart from paths and run times, and their figures in
  ``runs/signoff.csv`` did not change; the tile's bench now counts 14 items
  with ``late_pair``.
- The derivative's top: the same DEF as R51.
