R29 and R30: the clock nets' non-default spacing in B0, and release 1.1
=======================================================================

R28, the first release run of 1.1, failed the project's flat timing on the
top's B0: the four tile clock pins arrived 14.5 ps apart at SS. R29 finds the
cause in the router's view of the held clock nets, mends it in the ECO, adds a
check for it on every level, and repeats the ECO's routing on R28's placed
databases. R30 is the next release run.

The cause (R29)
---------------

``signoff``'s SS extraction of R28 lists the coupling of each net. On
``clknet_trunk_tiles_west_2`` the coupling rose from 4.5 fF in A0 to 10.1 fF in
B0, almost all of it to five nets that the ECO routed again (``net7426``,
``net7427``, ``net8102``, ``net10823`` and ``net5804``, 0 fF in A0 and 7.9 fF
together in B0). In R28's B0 database these five run beside the trunk on M4 at
24 nm, the layer's own spacing, over up to 20.6 um. The trunk carries the
non-default rule ``tile_clock_tree``, which asks for 48 nm on M4. The router
keeps a net's rule when it routes that net, but the ECO holds the clock nets as
special wiring, and it applies no rule to special wiring.

Every net of the two levels that has a rule carries the clock: 41 in the tile
and 26 in the top, with double spacing on every layer (M4 and M5 hold most of
their length). The rules' extra spacing equals each layer's own spacing: 18 nm
on M2 and M3, 24 nm on M4 and M5, 32 nm on M6 and M7.

The fix and the check (R29)
---------------------------

``eco/b0_route.tcl`` now puts an obstruction along each long side of every
held segment on M3 and above whose net has a rule, as wide as the rule's
spacing less the layer's own (454 obstructions at the top, 790 in the tile).
A routed wire must then keep the layer's spacing from the obstruction, which
is the rule's spacing from the clock wire. The obstructions are removed once
routing ends. M1 and M2 get none, as their wires reach the cells' pins, where
an obstruction could take a neighbour's pin access.

``scripts/check_ndr_spacing.tcl`` takes the same strips at the rule's full
spacing and fails on any wire of another net that overlaps one over some length
and width. ``eco/b0_check.tcl`` runs it on the nets of each routing round and
names their nets for the next round, and ``make signoff`` runs it on the final
database of each level and revision. Run on R28's databases:

=====================  ==========================  ==============================
Database (R28)         Result                      Detail
=====================  ==========================  ==============================
prop_tile, A0          PASS                        25,683 nets, 790 strips, 41 nets
prop_cluster, A0       PASS                        23,608 nets, 454 strips, 26 nets
prop_tile_b0           FAIL, 37 places, 35 pairs   26,377 nets
prop_cluster_b0        FAIL, 80 places, 63 pairs   24,348 nets
=====================  ==========================  ==============================

The CI case ``tests/cases/ndr_spacing`` gives one net of the placed tile a
double-spacing rule on M4 and lays a second wire beside it: at 48 nm it
passes, at 24 nm it fails with one place.

The ECO's routing again (R29)
-----------------------------

R29 ran the routing stages of 156ba74 on R28's placed ECO databases
(``5_3_b0_placed.odb``, which the change does not touch), 4 threads a level,
with R28's A0 and R28's B0 tile views for the top. Both levels were clean
after one extra round (26 nets on the tile, 24 on the top), and no routed net
ran inside a rule's spacing in any round.

=============================================  ===========  ===========  ===========
Top                                            A0 (R28)     B0 (R28)     B0 (R29)
=============================================  ===========  ===========  ===========
``clknet_trunk_tiles_west_2``, flow extraction 11.69 fF     16.37 fF     12.53 fF
``clknet_0_clknet_trunk_channel_0_9``          9.61 fF      14.54 fF     9.64 fF
``clknet_trunk_tiles_1``                       9.78 fF      11.20 fF     9.77 fF
``clknet_0_clknet_trunk_channel_1_9``          5.13 fF      7.47 fF      5.19 fF
tile clock pins apart, SS (flat timing)        1.1 ps       14.5 ps      3.5 ps
tile clock pins apart, FF (flat timing)        2.9 ps       12.4 ps      4.6 ps
=============================================  ===========  ===========  ===========

With R29's B0 tile and top, ``scripts/flat_timing.tcl`` with ``REVISION=b0``
passed every corner and mode (setup +11.5 ps at SS, hold +5.5 ps at FF), and
``signoff run signoff/prop_tile_b0.toml`` on R29's tile ended ``SIGNOFF PASS
prop_tile_b0: 29 passed`` with setup +13.8 ps and hold +4.5 ps. It ran in a
copy of the tree where ``signoff`` found no lock to compare, so its lock item
read N/A. The top's B0
of R29 was not run through ``signoff``.

Release 1.1 (R30)
-----------------

R30 ran ``RELEASE=1 make signoff`` in a fresh clone of 156ba74, with an empty
build folder and an empty HOME, from 18:25 to 21:05 (161 minutes). The clone
stood beside the locked limits, so ``signoff`` compared them (its ``lock`` item
passed on all four configurations, where R28 read it as not applicable; hence
one more check in each count). A0 repeated R26 and R28 to the last digit: the
tile's parasitics are the same bytes below their date line, and the figures
are the same. The tile's B0 is the same as R29's, parasitics included, although
R29 ran 4 threads and R30 8.

=======================================  =======================  =======================
R30                                      Tile                     Top
=======================================  =======================  =======================
``signoff``, A0                          PASS, 29 checks          PASS, 30 checks
``signoff``, B0                          PASS, 30 checks          PASS, 31 checks
A0 setup and hold (``signoff``)          +1.8 ps, +2.8 ps         +26.5 ps, +13.0 ps
B0 setup and hold (``signoff``)          +13.8 ps, +4.5 ps        +11.5 ps, +7.4 ps
B0 worst data transition at SS (75 ps)   71.2 ps                  73.2 ps
B0 clock slew, every corner and mode     47.2 ps at SS            46.8 ps at SS
clock wires kept (``check_frozen.tcl``)  27,805 shapes, 473 nets  24,467 shapes, 519 nets
non-default spacing (own check)          PASS, A0 and B0          PASS, A0 and B0
nets routed again, own count             2,315 + 26 of 26,526     3,841 + 24 of 24,505
of them crossing an ECO cell             1,030                    1,689
``nets_rerouted`` (``signoff``)          2,297                    3,839
instances touched                        770 (3.02%)              1,243 (5.43%)
drivers upsized                          70                       426
slew buffers added                       472                      736
hold cells added                         222                      0
hold cell area                           3.90%                    2.30%
utilization (floorplan's rule)           58.7% (A0 58.0%)         24.0% (A0 23.6%)
tile clock pins apart, SS and FF         (tile level)             3.5 ps and 4.6 ps
=======================================  =======================  =======================

The second figure of the nets routed again counts the held nets of the one
extra round that each level took. Flat timing of the top's B0 passed every
corner and mode (setup +11.5 ps at SS, hold +5.5 ps at FF), with the tile clock
pins at 234.8, 235.5, 232.0 and 232.7 ps at SS (A0: 232.5, 232.9, 231.7 and
232.4 ps). The B0 IR totals were 2.225% on VDD and 2.289% on VSS (at most 3%).
Scan flush and four-state runs passed on both revisions. ``make handoff`` wrote
and checked both revisions (19 checks each), and the B0 tile's LEF and pin
order are the same bytes as A0's. The flat SDCs of B0 differ from A0's in the
header, the hold uncertainty, the transition limit and the reference register:
780 lines in each of the tile's three modes and 665 in each of the top's
(``doc/integration.rst``). ``make b0-tables RUN=R30`` copied R30's tables into
``runs/prop_tile_b0_touched.csv`` and ``runs/prop_cluster_b0_touched.csv``.
Two ``signoff run ... --record`` runs on R30's B0 databases, in a clone of
156ba74 beside the lock, renewed the B0 rows of ``runs/signoff.csv``
(``SIGNOFF PASS prop_tile_b0: 29 passed`` and ``prop_cluster_b0: 30 passed``,
the ``record`` item not applicable in a record run). The CI run of 156ba74
(``.ci/run`` in a clean clone, empty HOME) ended ``25 passed, 0 failed`` in
about 20 minutes, beside those two runs.

Left open
---------

- M1 and M2 get no obstruction and are not checked, since a strip there could
  take a neighbour's pin access. The nets with a rule have no M1 wire and
  little M2: 9.0 um in the tile and 16.3 um at the top, against 254 um and
  539 um of M4.
- The strips lie along the long sides of each segment. Line ends and the
  metal of vias get the layer's own spacing only.
- The top's slew target of 60 ps still costs about three times the instances
  of 65 ps. A repair round after routing was not built.
