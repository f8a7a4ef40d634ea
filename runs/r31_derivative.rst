R31 to R39: the derivative at three mechanisms
===============================================

The derivative is built by ``make PRODUCT=m3`` into ``build/m3`` from the frozen
RTL at ``MECHANISMS`` = 3, with B0's constraints (10 ps of hold uncertainty, 75
ps of data transition) and the settings of ``flow/settings/LEVEL_m3.tcl`` on top
of each level's own. Every run below used 8 threads.

First outlines (R31)
--------------------

Synthesis gave the tile 30,036 cells and 4,171 um² of cells. With the six
macros (1,685.4 um²) at 54%, the floorplan's own derivation gave::

    [INFO FLW-0022] Tile core 87.264 x 125.010 um for 10908.7 um2 at 54% utilization

and a die of 87.264 x 129.330 um (11,286 um²). Global placement took 711 s and
read +38.7 ps of setup at SS, and the placed tile +31.9 ps with 31,539 cells.
The top, floorplanned around the views of that placed tile, came out at::

    [INFO FLW-0052] Cluster die 467.748 x 145.800 um (3.21:1), west region 69.552 um, tile pitch 97.632 um

so its channels are 10.368 um and its die is 68,197.7 um². The bump points
(``scripts/bump_sources.tcl``) are 17 VDD and 16 VSS pads on the 40 um grid,
against 15 and 15 in the released die.

First routed tile (R32)
-----------------------

The tile routed clean (1,328 s) and ``signoff run signoff/prop_tile_m3.toml``
failed on four groups:

::

    FAIL  electrical   fail slew/func/SS: 27 pins over; worst eco_hold_2313633/Y 0.1242 ns (at most 0.075)
    FAIL  slack        fail setup/func/SS: -0.018827 ns (at least 0), scan_in[3] to cfg_out_data[30]_reg/SI; 4 of 8724 endpoints miss
    FAIL  clocks       fail slew/func/TT: 62.113 ps (at most 60), scan_lockup_0/CLK; 4 of 4171 pins over
    ERROR record       runs/signoff.csv has no row for prop_tile_m3

Function, equivalence, coverage, mutants, routing and IR passed (VDD 0.382%,
VSS 0.443% of 0.5%), and the bench read 272 cycles and 1,000 cells per 1,000
cycles.

The slew misses were the outputs of delay cells, which drive their nets
weakly, and the read address of the fourth center-delay macro on the west
edge (93 ps). The flow repaired data nets to 60 ps before hold repair and never
after it.

The setup misses were all at chain heads, on the path from ``scan_in`` to the
first flop's SI pin. That path gets 943 - 707 = 236 ps at SS less the
uncertainty and the 5% derates on about 380 ps of clock at each end, which the
budget's reference register and the head do not share. At FF it must hold
against 10 ps of uncertainty and the same derates. Against the mean arrival that
the budgets count from, the configuration registers on the ungated tree were
clocked 18.6 ps early at SS and 17.6 ps late at FF, because 77% of the flops sit
behind clock gates and set the mean. Such a head needs about 52 ps of delay at
FF, and four RVT delay cells gave that for 116 ps at SS. The ECO also mended
these heads, since the setup room that it read was a property that holds no
slack (it printed 2.1e13 ps), so it added a cell to pins without room. The A0
ECO had no targets in R30, so the fault never showed there.

Fixes (R34 to R36)
------------------

- The derivative's tile repairs data nets to 55 ps, and again after hold
  repair (``repair_design_after_hold``).
- Chain heads are mended with an SLVT delay cell, whose delay at SS is 1.7 times
  that at FF against 2.0 to 2.5 for RVT, in up to five rounds.
- The upper clock nets are buffered every 15 um (``clock_buffer_distance``).
- The ECO reads the setup room from the slow corner's worst path to each pin, and
  stands each delay cell beside its load.
- After the tree is built, the flow tries other flops at each chain's head
  (``chain_head_candidates``) and keeps the one that leaves the most setup after
  the delay cells its hold needs. The flops ahead of it move behind it.

The choice of head took four tries, each judged after the tree on the flow's
estimates:

=====  ==========================================  ==============  ==============  ==============  ==============
Run    Candidates                                  Chain 0         Chain 1         Chain 2         Chain 3
=====  ==========================================  ==============  ==============  ==============  ==============
R34    none, the heads of the scan stage           +2.6            +4.0            -5.7            -19.6
R35    the first 40 flops of each chain            +6.1            +4.6            -5.6            -9.8
R36    the best 8 by their clocks within 30 um     +2.6            +4.0            -4.8            +12.2
R37    the best 12 by their clocks within 80 um    +2.6            +11.0           +2.0            +12.2
=====  ==========================================  ==============  ==============  ==============  ==============

The score, in ps, is the setup slack at SS less twice the delay at FF that hold
still needs to reach the repair margin of 8 ps. Chain 0 found no flop within
reach in R36 and R37, because its head stands more than 80 um from its pin, so
it kept the scan stage's head. R35 ran only to the tree.

R37 went on to route. After extraction 37 endpoints fell under the ECO's 2 ps
at FF (down to -4.7 ps), and the ECO's routing of their delay cells took a pin's
access (``DRT-1231``), so every signal net was routed again, which left 154
violations. The ECO then keeps the routed database, and the 37 stay unmended::

    [WARNING FLW-0115] The ECO's routing left 154 violations, so the routed database is kept and its 37 endpoints stay unmended

R38 repairs hold to 14 ps instead of 8 (the heads' scores drop by 12 ps for the
margin alone and the choice of heads is unchanged). The ECO found nothing to
mend but one chain head at +1.7 ps, which it leaves for lack of setup room.

The tile signed off (R38)
-------------------------

``signoff run signoff/prop_tile_m3.toml --record`` on R38's tile, commit
9f5b66f::

    SIGNOFF PASS prop_tile_m3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  =========================  ===========================
Figure                         R32                        R38
=============================  =========================  ===========================
Setup at SS                    -18.8 ps (chain heads)     +5.7 ps (``u_injection``)
Hold at FF                     +2.0 ps                    +2.3 ps
Data transition at SS          124.2 ps, 27 pins over     72.0 ps
Clock slew                     62.1 ps at TT, 4 pins      36.0 ps at TT, 0 pins
IR drop, VDD and VSS           0.382% and 0.443%          0.416% and 0.419%
Cell area                      4,914.5 um²                5,045.4 um²
Hold cells                     2,497                      3,641
Power at the workload          75.9 mW                    76.6 mW
=============================  =========================  ===========================

The worst setup path is now a register-to-register path of the injection match
at +5.7 ps, and the chain heads have more. On the flow's extraction of the same
tile, the fourth center-delay macro on the west edge sends its 10 read bits to
their registers with +519.5 ps of setup at SS and +176.6 ps of hold at FF, and
its inputs have +393.7 ps and +18.9 ps. These rest on the macro's typical-only
view with its 10% derate. The row of ``runs/signoff.csv`` for
``prop_tile_m3`` was written by this run.

The project's own checks, run by hand on R38's tile with the same commands
that ``make signoff`` uses for the derivative, all passed:

==================================  =============================================================
Check                               Result
==================================  =============================================================
``scripts/check_targets.tcl``       3 passed: 61.7% of the core routed, SLVT 315 of 37,220 cells
``scripts/check_floorplan.tcl``     16 passed
``scripts/check_ndr_spacing.tcl``   no wire inside a rule's spacing, 59 nets with a rule
``scripts/clock_slew.tcl``          worst 57.7 ps at SS, at ``clkbuf_leaf_64_clk_regs/A``
``scripts/scan_flush.sh``           4 chains flushed (Verilator, 98 s)
``scripts/four_state.sh``           RTL and netlist pass
==================================  =============================================================

First routed top (R33)
----------------------

The top was built on R32's tile views. Its chain 4 (the ``cfg_clk`` flops) first
ended on a synchronizer stage, which the scan stage refuses, so the stage now
moves the last other flop of the walk to the end. ``signoff`` on timing alone
(``--only parasitics,corners,slack,clocks,electrical,ir``):

::

    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    FAIL  electrical   fail slew/func/SS: 1 pins over; worst _37763_/A2 0.07553 ns (at most 0.075)
    figures: period_ns=0.943 setup_slack_ns=0.025626 hold_slack_ns=0.014897

The tile clock tree took two branch buffers and one leaf buffer in front of each
tile pin, as planned, and its worst clock slew on the flow's estimate was 43.7
ps. The IR check needs the tile's own report and was not run. The top now
repairs to 50 ps instead of 52.

The top on the signed-off tile (R39)
------------------------------------

R39 built the top with ``make finish PRODUCT=m3 LEVEL=prop_cluster`` on R38's
tile views, commit 9f5b66f, and routed it clean. Its own cells came to 27,484
against the ceiling of 30,000. ``signoff`` ran on timing, clocks, transition and
IR only (``--only parasitics,corners,slack,clocks,electrical,ir``), because a full
run takes over an hour::

    PASS  slack        54 of 54 items passed
    PASS  clocks       24 of 24 items passed
    FAIL  electrical   fail slew/func/SS: 1 pins over; worst inj_ready 0.07876 ns (at most 0.075)
    FAIL  ir           fail drop/VSS: 2.6427 % (at most 2.5), 18.5 mV at g_tile[3].u_tile (406.08, 112.728)
    figures: period_ns=0.943 setup_slack_ns=0.02014 hold_slack_ns=0.011483

The drop is largest at the supply pins of each tile (14.5 to 18.5 mV on VSS,
rising from west to east), so it is set by the tiles' own current, which is 26%
above the released tiles' (76.6 against 60.8 mW at the workload). The plan's
estimate of 2.0 to 2.2% (review row M3-3) was low. The derivative now takes its
bump pads every 36 um instead of 40 um, 24 of each net instead of 17 and 16, and
the same run on IR alone gave::

    PASS  ir           2 of 2 items passed
    drop/VDD 1.9946 % (at most 2.5), drop/VSS 2.3229 % (at most 2.5), both at g_tile[3].u_tile

``scripts/ir_total.py`` then adds 2.41% on VDD and 2.74% on VSS with the tile's
own drop, within 3%. The pad pitch is the derivative's own and is given to the
integrator in *Integration of prop_cluster*.

The project's own checks on R39's top, by hand with ``make signoff``'s commands:

==================================  =============================================================
Check                               Result
==================================  =============================================================
``scripts/flat_timing.tcl``         both levels pass, setup +5.7 ps at SS and hold +2.3 ps at FF
                                    (inside the tiles); tile clock pins 2.8 ps apart at SS and
                                    3.5 ps at FF
``scripts/check_targets.tcl``       6 passed: channels 10.368 um, SLVT 822 of 27,484 cells,
                                    23.9% outside the tiles
``scripts/check_floorplan.tcl``     17 passed
``scripts/check_ndr_spacing.tcl``   no wire inside a rule's spacing, 26 nets with a rule
``scripts/clock_slew.tcl``          worst 55.7 ps at SS
==================================  =============================================================

``make handoff-m3`` wrote the derivative's views from R38's tile and R39's top
and passed its 19 checks in 324 s (``PASS hand-off views: 19 checks passed``).

Not run on R39: ``signoff``'s other groups (function, equivalence, DRC, LVS and
the rest), its record, and the scan flush and four-state runs of the top. The
``inj_ready`` port at 78.8 ps needs a new top, which was not built.

