R40 to R43: the mended RTL laid out and signed off again
=========================================================

Two defects at the ports were mended in commit dc785f9 (rows V-2 and V-3 of
``doc/design_review.rst``). The injection unit now numbers each list with its
32-bit segment number and each tile compares the whole number, which widens
the tile's ``inj_entry`` from 34 to 64 bits. The input stage starts the pads in
the cycle in which a drain arm reaches it at a strip boundary. Both change the
tile and the top, so every configuration was laid out again from the new RTL.
Every run below ran in a clean clone of the repository, with 8 threads for
each flow and 6 for each ``signoff`` run, as ``make signoff`` sets them.

Outline
-------

The die areas are goals of the locked limits (8,961 um² and 56,584 um²), and
the tile's synthesized cell area grew from 3,253.1 to 3,317.3 um², so the
outline derived at 54% would have broken both. The tile keeps the core of the
first freeze instead (``outline_core_area_um2``), and the derivative keeps its
core of R38::

    [INFO FLW-0010] Synthesized cell area 3317.3 um2, macro area 1404.5 um2 in 5 macros
    [INFO FLW-0022] Tile core 77.004 x 112.050 um for 8625.2 um2 at 54% utilization
    PASS utilization/synthesized: 3317.3 um2 of cells and 1404.5 um2 of macros in 8628.3 um2 of core, 54.7% (target 52 to 56%)
    PASS utilization/synthesized: 4295.0 um2 of cells and 1685.4 um2 of macros in 10908.9 um2 of core, 54.8% (target 52 to 56%)

Layout (R40)
------------

The tile routed clean and its hold ECO had nothing to mend::

    [INFO FLW-0110] 0 hold endpoints to mend, listed in build/prop_tile/reports/5_3_eco.rpt

Its worst setup paths after the tree are the chain heads, as in R30 (+1.8 ps
from ``scan_in[2]``), and the injection queue is not among them. A first
``signoff`` run on it failed only ``record``, whose figures were those of the
old RTL (cell area 3,749.6 against 3,599.3 um²).

The tile's B0 ECO stopped after its third routing round::

    [INFO FLW-0252] 59 faults in all, 1 between a routed and a held net, 1 held nets among them
    [ERROR FLW-0253] 1 faults between a routed and a held net are left after the last routing

The faults with held nets had fallen from 5 to 4 to 1. The last was a corner
spacing fault on M2 between ``net4371``, routed in the third round, and the
signal net ``_09444_``, which that round held. ``eco/b0_route_again.sh`` now
allows a fourth round, which routed both again and left none::

    [INFO FLW-0252] 58 faults in all, 0 between a routed and a held net, 0 held nets among them

The B0 tile touched 641 instances (2.39%) and the B0 top 1,375 (5.14%).

CI with every miss failing (R41)
--------------------------------

``tests/run_ci.sh`` now fails a step on any status other than 0, and the top's
early run reads the top's placed and stitched database. The first CI run with
these changes, on e9f3c61 in a clean clone with an empty HOME, ended ``28
passed, 2 failed``::

    FAIL  constrained  23 of 26 items passed, 54 s
        fail endpoints/func: 4 endpoints are unconstrained: out_data[117]_reg/SI, out_valid_reg/SI, u_output_stage.stage1_data[75]_reg/SI, u_output_stage.stage1_data[84]_reg/SI
    FAIL utilization/synthesized: 2368.9 um2 of cells and 1123.6 um2 of macros in 8628.3 um2 of core, 40.5% (target 52 to 56%)

Both had been hidden. The four scan inputs hang on the tiles' scan outputs,
which the abstract of the placed tile left tied, because CI wrote that abstract
before the tile's chains were stitched. CI now takes it from the stitched
database. The tile at one mechanism had taken the product's kept core, and it
now derives its own (``flow/settings/prop_tile_derived.tcl``). The next run, on
edb2e19, ended ``30 passed, 0 failed`` after 47 minutes, beside the release
run's layouts.

The planted case ``tests/cases/early_taps`` removes the top's 2,403 tap cells
and expects the early run to fail. On the top of R40 it gave::

    SIGNOFF FAIL prop_cluster (not signed off): 4 passed; failed: placement; ...
            fail taps: 24826 cells lie over 30 um from a tap: _20074_ at (214.893, 5.67), ...

and the same database with its taps gave ``SIGNOFF PARTIAL`` with nothing
failed.

First make signoff (R42)
------------------------

``RECORD=1 make signoff`` in the clean clone reused R40's stages, whose inputs
had not changed. The tile and its B0 passed (``SIGNOFF PASS prop_tile: 28
passed``, ``SIGNOFF PASS prop_tile_b0: 29 passed``). The top failed one check::

    FAIL  structure    6 of 7 items passed, 34 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": inj_data[31], inj_data[32]

The injection unit no longer reads the host's tag, so each top configuration
now lists those two bits with the reserved ones. The own clock slew check also
failed on the top, by 0.2 ps::

    slow func: 5010 clock pins, worst 60.2 ps at clkbuf_4_6__f_clknet_trunk_channel_0_9/A, 2 over 60 ps
    net clknet_0_clknet_trunk_channel_0_9: driver clkbuf_0_clknet_trunk_channel_0_9/Y (BUFx16f_ASAP7_75t_R, 35.1 ps), fanout 16, 24.9 fF (7.0 wire), 2 pins over, worst 60.2 ps, loads 16 BUFx12_ASAP7_75t_R

The tree's resize step had already given that driver the strongest buffer that
it knew. In sta, with the extracted wires and the driver replaced by a BUFx24,
the worst pin read 57.7 ps, so the top's resize step now takes BUFx24 and the
top was laid out again.

The release run on the mended RTL (R43)
---------------------------------------

``RECORD=1 make signoff`` in the clean clone of a487654, with an empty HOME,
rebuilt the top from its settings and reused every other layout::

    tile_signoff ended (exit 0): SIGNOFF PASS prop_tile: 28 passed
    tile_b0_signoff ended (exit 0): SIGNOFF PASS prop_tile_b0: 29 passed
    cluster_signoff ended (exit 0): SIGNOFF PASS prop_cluster: 29 passed
    cluster_b0_signoff ended (exit 1): SIGNOFF FAIL prop_cluster_b0 (not signed off): 28 passed; failed: routing, electrical
    m3_tile_signoff ended (exit 0): SIGNOFF OPEN prop_tile_m3 (not signed off): 26 passed; open: slack, electrical
    m3_cluster_signoff ended (exit 0): SIGNOFF OPEN prop_cluster_m3 (not signed off): 26 passed; open: slack, electrical, levels

Every check of the project's own on A0 and B0 passed, the top's clock slew
among them (55.6 ps at SS in A0, 54.9 ps in B0). The B0 top failed two
checks::

    fail rules/Corner_Spacing/M2: 1 in .../violations.txt: net11699 and net9885 at 39.254 40.095 um
    fail rules/Lef58EolKeepOut/M3: 3 in .../violations.txt: net10514 and net11767 at 49.860 31.709 um, ...
    fail rules/Lef58SpacingEndOfLine/M3: 1 in .../violations.txt: net10514 and net11767 at 49.869 31.709 um
    fail slew/func/SS: 3 pins over; worst _32685_/A 0.07521 ns (at most 0.075), u_output_stage.stage2_data[35]_reg/SI 0.07518 ns (at most 0.075)

Both nets of each fault keep A0's names and pins, and A0's routing check found
no fault. The ECO's last check did see them, in its report
``5_3_b0_check_drc.rpt``, but as faults between two nets that its last round
did not route, which it leaves aside as noise of the checker on A0's wires. It
counted only faults between a routed and a held net::

    [INFO FLW-0252] 300 faults in all, 0 between a routed and a held net, 0 held nets among them

Which of the ECO's earlier rounds or resizes changed these wires was not
traced. A check that counts every net that any round routed, or that compares
each fault with A0's report, would have named them.

The slew is on a net that a register drives, and the swap stage, which gives a
driver its faster twin, leaves registers as they are. It said so::

    [WARNING FLW-0232] 1 drivers still over 75 ps: {u_output_stage.stage2_data[17]_reg}

Both stand in ``signoff/pending``. Mending them needs a change to the ECO's
rounds and swaps, and with it a new B0 of both levels. That was not done in
this run.

The derivative's levels end with the items that ``signoff/pending`` lists, the
same as in R42: the tile misses setup by 2.2 ps on the injection queue
(``u_injection.row11[0]_reg`` to ``slot[1][3]_reg``) and hold by 2.5 ps at the
chain head ``scan_in[0]`` to ``pressure1[11]_reg/SI``, and reads 75.8 ps on the
port ``cfg_out_data[29]``. The top misses setup by 74.3 ps from
``u_input_stage.row[1]_reg`` to ``column[7]_reg`` through five long-wire
buffers and 90 ps of clock skew against it, misses hold by 0.8 ps at an
injection buffer's address, and reads up to 120.3 ps at nine pins. Its own
checks fail on the tile's clock slew (60.2 ps at SS on ``clkbuf_leaf_70_clk_regs/A``)
and on flat timing at both levels. None of these was mended.

=================================  ============  ============  ============  ============
Figure                             A0 tile       A0 top        B0 tile       B0 top
=================================  ============  ============  ============  ============
Setup WNS at SS                    +13.1 ps      +28.9 ps      +13.7 ps      +9.3 ps
Hold WNS                           +2.5 ps       +12.5 ps      +3.0 ps       +6.2 ps
Data transition at SS              84.8 ps       93.0 ps       72.5 ps       75.2 ps
Clock slew at SS (own check)       44.6 ps       55.6 ps       44.6 ps       54.9 ps
Static IR drop, worse rail         0.35%         1.93%         0.36%         1.93%
Standard cells                     26,793        26,724        27,363        27,491
Power at the workload              61.6 mW       270.7 mW      61.7 mW       271.2 mW
=================================  ============  ============  ============  ============

Against R30 on the old RTL, the tile's setup margin rose from +1.8 to +13.1 ps,
and the top's cell count from 22,902 to 26,724. The injection entries that the
top carries to the tiles are 30 bits wider.
