R23 and R24: release 1.0, A0 and B0 from a clean checkout
=========================================================

R23 was ``RELEASE=1 NUM_THREADS=8 make signoff`` in a fresh clone of bec8109,
with an empty build folder. It ran from 23:54 to 01:22 (88 minutes). The tile
reproduced R22 to the last digit, as its inputs had not changed.

A0 (R23)
--------

Both A0 configurations gave a release verdict of ``SIGNOFF PASS``:
``prop_tile: 28 passed`` and ``prop_cluster: 29 passed``, each compared with
``runs/signoff.csv`` (record) and with the die-area goals in. Every A0 check of
the project's own passed.

================================  =======  ====================  =================
Figure (sign-off unless named)    Tile     Top                   R21, tile and top
================================  =======  ====================  =================
setup WNS, SS                     +1.8 ps  +26.5 ps              +15.6, +24.9
hold WNS, FF, 5 ps uncertainty    +2.8 ps  +13.0 ps              +3.7, +13.6
register skew, SS                 27.8 ps  41.5 ps               55.1, 67.1
port skew                         12.8 ps  25.7 ps               43.0, 44.9
tile clock pins apart, SS and FF           1.1, 2.9 ps           21.6, 15.8
clock slew, SS (own check)        47.2 ps  46.7 ps               44.6, 46.4
static IR drop                    0.42%    1.89%                 0.40, 1.89
IR drop together (own check)               2.22% VDD, 2.25% VSS  2.19, 2.26
SLVT share (own check)            0.3%     1.2%                  0.3, 1.8
power at the workload             60.8 mW  266.4 mW              60.6, 266.2
placed cells                      25,492   22,902                25,256, 23,079
B0 scope (own check)              0.36%    0.17%                 0.32, 0.10
================================  =======  ====================  =================

The tile clock pins read 1.1 ps apart at SS and 2.9 ps at FF in flat timing.
The swap stage had found them 9.5 ps apart after the ECO and gave
``clkbuf_trunk_tiles_west_1`` its LVT twin, which brought them to 3.1 ps with
the flow's parasitics. Flat timing of the top met every hop in every corner and
mode, the worst at FF being tile 3 to the output stage at +16.9 ps. The swap
stage's end report and the final stage's fresh session both read +26.5 ps.
The flow's reports of both levels hold no failing path.

B0 in R23
---------

The tile's B0 ECO stopped after 37 minutes with DRT-1231 on two SI pins that
it had not touched, ``u_pressure.u_saturate.upper[5]_reg/SI`` and
``u_center_delay.first_stage[38]_reg/SI``. Its handler looked for net names,
which the message does not give, so the second attempt failed the same way.
On R21's tile the same ECO had routed without the error. R23 therefore ended
``21 passed, 1 failed``, and B0 of both levels was left unbuilt.

B0 trial on R21's databases
---------------------------

Before R23, ``make b0`` and both B0 configurations were run on copies of
R21's signed-off A0 databases (working tree of f4cedf9, with
``B0_BLOCK_VIEW_DIR`` on the top's command line). Both ended in ``SIGNOFF
PASS``: ``prop_tile_b0: 28 passed`` and ``prop_cluster_b0: 29 passed``, the
top's ``levels`` check against the B0 tile included.

===============================  ====================  ====================
Figure                           Tile                  Top
===============================  ====================  ====================
instances touched, of A0's       785 of 25,261, 3.11%  565 of 23,085, 2.45%
added for slew, for hold         562, 202              490, 2
resized, swapped                 21, 3                 58, 15
hold cells, share of cell area   3.28%                 2.61%
SLVT share                       0.37%                 2.1%
setup WNS, SS                    +14.8 ps              +6.5 ps
hold WNS, FF, 10 ps uncertainty  +5.6 ps               +9.0 ps
worst data transition (75 ps)    73.9 ps               74.7 ps
ECO session (mostly routing)     1,348 s               1,430 s
===============================  ====================  ====================

``scripts/check_frozen.tcl`` found the macros and every wire and via of the
grids unchanged, ``scripts/check_targets.tcl`` passed B0's budgets, and
``scripts/b0_counts.tcl`` found no net over 75 ps and no hold endpoint failing
at 10 ps. ``scripts/b0_keepout.tcl`` found 2 of the tile's 202 hold cells and 1
of its 562 slew buffers in A0's hard keep-outs, and none of the top's. DR-11
had predicted at least 0.32% and 0.10%: the ECO touched about ten and
twenty-five times that, because it repairs slew to 68 ps (tile) and 65 ps (top)
to leave room for sign-off's extraction, and buffers the nets between them and
75 ps as well. Flat timing of the trial's B0 was not run.

B0 of R23's A0 (R24)
--------------------

R24 runs ``make b0`` and the B0 half of ``scripts/signoff.sh`` by hand in a
fresh clone, on copies of R23's A0 databases, starting at d81d93d. Its first
tile ECO met DRT-1231 on the same two SI pins. Routing again only their nets
left 195 faults after 64 iterations (113 metal spacing, 55 shorts, 21
end-of-line keep-out, on M1 to M3, spread over the tile). At bef4a79 the ECO
routes every signal net again after DRT-1231, as the A0 ECO does. That second
attempt met DRT-1231 on the same pins, routed all 24,732 signal nets again, and
ended after 2,110 s with the same 195 faults. Most of them are shorts and
spacing faults between two signal nets, many of them nets that the ECO added.
That the count did not change when every signal wire was routed again points
at the places of the added cells rather than at the routing, but this was not
checked. R24 therefore has no B0 database, no B0 verdict and no B0 hand-off
views. The A0 tile of R23 is denser than R21's (1,214 hold cells against
1,002), and the trial on R21's tile routed in one attempt.

R25 (``runs/r25_b0.rst``) found the ECO's placement legal and the faults tied
to the second call of the router in one session, not to the added cells'
places.

Not run or not checked
----------------------

``signoff`` refuses ``--record`` together with ``--release``, and a release
run compares the figures with the record, so R23's release runs were compared
with the figures of R21. Two runs of their own with ``--record`` on R23's A0
databases then renewed the A0 rows of ``runs/signoff.csv`` (``SIGNOFF PASS
prop_tile: 27 passed`` and ``SIGNOFF PASS prop_cluster: 28 passed``, record
not applicable). The B0 rows are still those of the trial on R21's databases. The top's
DRC deck is sampled by ``signoff`` on part of its windows. SRAM timing rests on
the typical views with a 10% derate.
