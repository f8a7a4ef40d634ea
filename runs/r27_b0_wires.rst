R27 and R28: B0 on A0's wires, and release 1.1
==============================================

Release 1.0's tile ECO drew every wire again, the clock nets' included, to get
round DRT-1231 on two SI pins. R27 reads that error at the pin, makes the ECO
route only the nets that it changes while it holds every other wire of A0, and
moves slew repair to larger drivers first. R28 was the first release run of 1.1; R30 (``r29_ndr_spacing.rst``) made it.

The DRT-1231 of R23 at the pin (R27)
------------------------------------

Both pins, ``u_pressure.u_saturate.upper[5]_reg/SI`` and
``u_center_delay.first_stage[38]_reg/SI``, belong to ``SDFHx1`` flops at
x = 52.434 um that no ECO moved. Each SI pin has three access points on M2, at
x = 52.929, 52.965 and 53.001 um, the same in A0 and after the ECO's placement.
No cell of the ECO abuts either flop: the nearest, the slew buffer
``load_slew6801``, stands 0.063 um west and 0.153 um north of the nearest
access point, and the hold cell ``hold7160`` 1.053 um away. A0's own wire on
each SI net is cut at x = 53.010 um, a gcell edge, and its eastern piece begins
with a truncated end on the pin's M2 shape, which reaches 53.024 um. The
router's third pass, shifted by five gcells, starts a worker box at 53.010 um.
That worker takes the pin in through the wire's end but finds none of its
access points inside its box, and stops with DRT-1231. Both flops stand at the
same x, so both pins meet the same worker edge.

Routing the unchanged A0 tile again (no ECO, 4 threads) stopped in the third
pass with DRT-1231 on exactly these two pins. A scan of A0 for truncated wire
ends on a worker edge inside a pin found 11 such pins, these two among them.
The cause is therefore A0's wire ends and the router's window, not the ECO's
cells, and no rule for the ECO's placement would have avoided it. A net that
the ECO holds never enters a worker, so the error cannot arise on it.

Holding A0's wires (R27)
------------------------

R27 ran the ECO by hand on copies of R26's A0 databases (equal to R23's), in a
working tree from 384648a to 5e75155, 4 threads a level. The repair session now
ends with the global routes (``5_3_b0_placed.odb``). ``eco/b0_route.tcl`` then
routes in a session of its own. Every net that the ECO did not change is held:
a copy of its shapes becomes special wiring, its own wire is detached, and its
guides are set aside until routing ends. Each step below was added for a fault
that the run before it showed.

======  ==========================================  ===========================================
Try     Seen                                        Change
======  ==========================================  ===========================================
1       DRT-0218 on held nets: their guides were    set the held nets' guides aside
        checked against pins it does not route
2       37 faults from the 3rd iteration on, 31     keep the ECO's cells off the sites under
        of them M2 shorts, every one beside a cell  clock wires on M1 and M2, and route again
        that the ECO placed                         the untouched nets whose M1 or M2 wires
                                                    cross an ECO cell (1,030 on the tile)
3       clean after 5 iterations, then DRT-0300     drop the held pins' access points, which
        (top) or a crash (tile) as the router       the router kept from A0
        wrote back access points
4       clean, but every held wire was gone: the    detach each held wire during routing
        router drops the wires of nets it does
        not write
5       every clock wire kept; ``signoff``'s        check with ``drt::check_drc`` and route
        routing check failed 18 corner-spacing and  again the nets of each fault between a
        end-of-line faults between held and         routed and a held wire
        routed wires, which the router had passed
6       a second round that routed every changed    a later round routes only the two nets of
        net again left 5 new such faults on the     each fault and holds all else
        top
======  ==========================================  ===========================================

After the sixth change both levels were clean after one extra round (26 nets on
the tile, 24 on the top), and ``scripts/check_frozen.tcl`` found every clock
wire unchanged: 27,805 wires, vias and patches on the tile's 473 clock nets and
24,467 on the top's 519. ``signoff run signoff/prop_tile_b0.toml`` on the
tile's B0 of try 5, whose second round routed every changed net again with the
13 held nets of the check's faults (a924717), ended ``SIGNOFF PASS
prop_tile_b0: 29 passed``, with ``nets_rerouted`` at 2,300, setup +13.6 ps and
hold +5.1 ps. A check of a whole
level took 24 GB, so ``eco/b0_check.tcl`` checks windows of 40 um around the
last round's wires (at most 6.9 GB, the same faults).

Slew repair (R27)
-----------------

Slew repair now keeps A0's extraction on every net that it does not change and
first tries the larger sizes of a combinational driver over the target, keeping
the smallest that brings the net and the driver's inputs under it. Registers
and macros keep their cells, since a resized flop is a clock sink.
``repair_design`` then buffers what is left, and a threshold swap after routing
mends nets that extraction reads over 72 ps. The swap session also measures
how far the extraction reads each routed net above its placement estimate
(``5_3_b0_slew_spread.rpt``).

========================================  ===========  ===========
Routed nets, extraction less estimate      Tile         Top
========================================  ===========  ===========
Nets estimated at 50 ps or more            423          283
99th percentile of the spread              11.3 ps      15.5 ps
Worst spread                               21.2 ps      19.9 ps
Nets over 75 ps after routing and swaps    0            2
========================================  ===========  ===========

With targets of 68 ps (tile) and 65 ps (top), the tile ended with no net over
75 ps. The top ended with two, ``net6849`` (estimated 61.6 ps, extracted
81.5 ps after its driver was upsized from ``BUFx5`` to ``BUFx6f``) and the net
of ``out_data[94]`` (75.3 ps). Both are long nets between tiles, routed again
around held wires with more M3 and M6 than in A0. The top's target is therefore
60 ps, 15 ps below the limit, the 99th percentile of its spread. At 60 ps the
top of R27 had no pin over a limit at any corner, but it touched 1,243
instances (5.43%) with 736 slew buffers, where 65 ps had touched 425 (1.86%)
with 233. The tile keeps 68 ps: its nets estimated at 55 ps or more read at
most 10.5 ps above the estimate (99th percentile 8.3 ps), and the swap covers
the rest.

Release 1.1 (R28)
-----------------

R28 ran ``RELEASE=1 make signoff`` in a fresh clone of 5e75155 with an empty
build folder and an empty HOME, from 14:53. A0 repeated R26 to the last digit
(``SIGNOFF PASS prop_tile: 28 passed``, setup +1.8 ps, hold +2.8 ps, worst
data transition 92.0 ps in both levels, tile clock pins 1.1 ps apart). The
cluster's A0 and both B0 configurations passed too (``SIGNOFF PASS prop_cluster:
29 passed``, ``prop_tile_b0: 29 passed``, ``prop_cluster_b0: 30 passed``), but
the project's flat timing failed the top's B0, so release 1.1 is not made.

=======================================  =======================  =======================
B0 in R28                                Tile                     Top
=======================================  =======================  =======================
``signoff``                              PASS, 29 checks          PASS, 30 checks
setup and hold (``signoff``)             +12.9 ps, +4.7 ps        +11.5 ps, +5.5 ps
worst data transition at SS (75 ps)      71.2 ps                  73.1 ps
clock wires kept (``check_frozen.tcl``)  27,805 shapes, 473 nets  24,467 shapes, 519 nets
nets routed again, own count             2,315 + 13 of 26,526     3,841 + 12 of 24,505
of them crossing an ECO cell             1,030                    1,689
``nets_rerouted`` (``signoff``)          2,297                    3,839
instances touched                        770 (3.02%)              1,243 (5.43%)
drivers upsized                          70                       426
other cells resized                      4                        77
slew buffers added                       472                      736
hold cells added                         222                      0
setup buffers added                      0                        4
threshold swaps after routing            2                        1
added cells in the DR-12 keep-outs       0 of 694                 0 of 740
tile clock pins apart, SS and FF         (tile level)             14.5 ps and 12.4 ps
=======================================  =======================  =======================

Each level was clean after one extra round (26 nets on the tile and 24 on the
top). The second figure of the nets routed again counts the held nets of that
round. The tile's LEF is byte-identical to A0's, and its clock latency at SS
read 317.4 ps against 317.1 ps in A0, with 27.8 ps of register skew in both.
``clock_slew.tcl`` read the tile's B0 clock pins at 47.2 ps at SS, as in A0.
DR-11 predicted at least 81 instances in the tile (0.32%) and 31 in the top
(0.14%), counting drivers over 75 ps. At the repair targets there were 295
drivers over 68 ps in the tile and 834 over 60 ps in the top. Upsizing mended
70 of the tile's 96 combinational ones and 426 of the top's 565, and
``repair_design`` then put 472 buffers into 227 nets of the tile and 736 into
438 of the top, most of them driven by registers and macros (199 in the tile,
269 in the top), whose cells the ECO keeps.

The top failed ``scripts/flat_timing.tcl`` with ``REVISION=b0``: its tile clock
pins arrive at 247.7, 244.3, 233.2 and 233.8 ps at SS (A0: 232.5, 232.9, 231.7
and 232.4 ps). The clock wires are A0's, but the extraction reads more
capacitance on the trunks to tiles 0 and 1: 16.4 fF on
``clknet_trunk_tiles_west_2`` against 11.7 fF, and 14.5 fF on
``clknet_0_clknet_trunk_channel_0_9`` against 9.6 fF. Both carry a non-default
rule (``tile_clock_tree`` and ``CTS_NDR_4``, double spacing). Held as special
wiring, they lose that rule in the router, which then lays the ECO's wires
beside them at the default spacing. Setup and hold still met at every corner
(setup +11.5 ps, hold +5.4 ps flat).

Every other check of the project's own passed on both revisions, the new B0
steps included: clock slew at every corner and mode (tile 47.2 ps at SS, as in
A0), scan flush, four-state runs, and the B0 IR total (2.225% on VDD and
2.289% on VSS, at most 3%). ``make handoff`` wrote and checked both revisions,
and the B0 tile's LEF and pin order are the same bytes as A0's. The run ended
``40 passed, 1 failed`` after 154 minutes. The tile's ``func`` and ``capture``
SDCs of B0 still name another reference register than A0's (780 lines each),
its ``shift`` SDC no longer does, and the top's now does too (665 lines in
each mode), as its clock arrivals moved. ``make b0-tables RUN=R28`` copied
R28's tables into ``runs/prop_tile_b0_touched.csv`` and
``runs/prop_cluster_b0_touched.csv``.


Left open
---------

- Release 1.1 was not made by R28. The ECO must keep the non-default spacing
  of held clock nets, and the top's B0 must then pass flat timing in a new
  release run. Both were done in R29 and R30 (``r29_ndr_spacing.rst``), with
  obstructions along the held wires rather than wider held shapes.

- The top's slew target of 60 ps costs about three times the instances of
  65 ps. A repair round after routing, for the few nets that extraction reads
  over the limit, would let the top keep 65 ps. It was not built.
- ``drt::check_drc`` flags some hundreds of faults on A0's clean routing
  (381 on the tile) that ``signoff`` passes, so ``eco/b0_check.tcl`` takes only
  faults between a routed and a held net. A fault between two routed nets
  rests on the router's own check.
- A held clock net in a fault with a routed wire stops the ECO. Neither run
  met one.
