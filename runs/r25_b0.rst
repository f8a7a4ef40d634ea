R25 and R26: B0 of the release build, and release 1.0
=====================================================

Why R24's tile did not route (R25)
----------------------------------

R25 replays the tile's B0 ECO of R24 on copies of R23's A0 databases, in a
clone of bef4a79 with a copy of ``eco/b0.tcl`` cut into parts, 8 threads.

- The ECO's placement is legal. Its database after ``detailed_placement`` (819
  instances touched, at most 3.0 um moved) gave an empty ``check_placement``
  report.
- 112 of R24's 195 faults name a clock net: 36 spacing faults on M1 between a
  clock buffer's via and a rail (all at ``BUFx12`` buffers of the tile's tree,
  none beside an added cell), 72 spacing faults and 4 shorts on M2. The other
  83 lie between two signal nets, nearly all of them beside an added slew or
  hold buffer. The clock wires were the only wires that no attempt of R24 drew
  again, and the count stayed at 195 from the 6th to the 64th iteration.
- The same placement, with every wire destroyed but the power grid's, clock
  nets included, and routed from the same global routes, was clean after 7
  iterations: 7,211, 1,264, 976, 47, 6, 6 and 0 violations, in 16 minutes 26
  seconds.

At 2ed9fcf ``eco/b0.tcl`` gave its first attempt 20 iterations and, if that
attempt stopped with DRT-1231 or left a fault, destroyed every wire but the
power grid's and routed again in the same session. A check of that change
(``make b0 LEVEL=prop_tile NUM_THREADS=6`` in the same clone at 15b2591, which
also blocks the strip described below) on the same A0 tile met DRT-1231 in the
first attempt again, then routed all 25,205 nets and ended the session after
2,082 s with 195 faults, nearly all at R24's places (3 of 195 moved by one or
two tracks) and 112 of them again on clock nets, although the clock wires had
been destroyed this time. So the faults follow the second call of the router in
one session, not the clock wires or the added cells' places; the replay above
called the router once, after every wire had gone. From 3f007cc a partition
destroys every wire but the power grid's before the only call of the router,
and the top, whose first call has always been clean, routes only the touched
nets. The clock tree's cells, places and sinks stay, which is what ``[frozen]``
holds, and its wires are drawn again with the same non-default rules.
``signoff`` read the tile's clock latency at SS as 317.2 ps in B0 and 317.1 ps
in A0, its register skew as 27.5 and 27.8 ps, and its worst clock slew at TT as
34.4 and 35.6 ps.

The routed database of that replay went on through the ECO's later stages (its
own fill, extraction and threshold swaps, then ``make b0`` from the final stage
on, at 2ed9fcf), then the top's ``make b0`` and the B0 half of
``scripts/signoff.sh`` (release runs).

===============================  ====================  ====================
Figure (R25)                     Tile                  Top
===============================  ====================  ====================
verdict, release run             ``SIGNOFF PASS``,     ``SIGNOFF FAIL``,
                                 29 passed             29 passed, macros
                                                       failed
instances touched, of A0's       824 of 25,497, 3.23%  542 of 22,908, 2.37%
added for slew, hold, setup      577, 221, 1           476, 0, 0
resized, swapped                 20, 5                 65, 1
hold cells, share of cell area   3.89%                 2.32%
SLVT share                       0.3%                  1.5%
setup WNS, SS                    +12.1 ps              +9.2 ps
hold WNS, FF, 10 ps uncertainty  +4.0 ps               +6.9 ps
worst data transition (75 ps)    71.3 ps               73.4 ps
clock slew, TT                   34.4 ps               28.1 ps
ECO session                      replayed in parts     1,302 s
===============================  ====================  ====================

Flat timing of the B0 top with the B0 tile in all four places
(``scripts/flat_timing.tcl`` with ``REVISION=b0``) met setup and hold in every
corner and mode: setup +9.2 ps at SS in ``func``, hold +4.0 ps at FF, and the
tile clock pins 4.4 ps apart at FF. ``scripts/check_frozen.tcl``,
``scripts/check_targets.tcl`` and ``scripts/b0_keepout.tcl`` passed on both
levels. The keep-outs took 2 of the tile's 577 slew buffers and none of its
hold cells, and none of the top's cells. The top's first routing attempt was
clean (2,016, 147, 142 and 0 violations), so its clock wires are A0's.

The top's release run failed one check, ``macros``: its item ``lef/prop_tile``
found 12 differences between the B0 tile's LEF and the tile master in the top's
database, the obstructions of every layer. The full routing had put M2 and M3
wires of the tile up to 114.399 um (nets ``net6885``, ``net6970`` and others,
between x = 42.7 and 49.6 um), above the 114.233 um to which A0's shapes, and
so A0's abstract, reach, while the top's B0 database still holds A0's abstract,
against which the top was routed. Since 15b2591 a partition's ECO blocks the
strips of the die outside the obstructions of A0's abstract on every routing
layer until it is routed (on this tile, the strip from 114.233 um to the die's
top edge), so that B0 leaves the abstract as it was.

R25's B0 databases are not a release: its tile was routed by a replay, and its
top failed ``macros``. Its figures show what the full routing costs.

Release 1.0 (R26)
-----------------

R26 was ``RELEASE=1 make signoff`` in a fresh clone of 3f007cc with an empty
build folder and an empty ``HOME``, on 15 cores (``NUM_THREADS=8`` for the flow
stages, 4 for the tile's B0 beside the top's build, ``-j 6`` for each
``signoff`` run). It ran from 05:48 to 08:28 (160 minutes) and ended ``34
passed, 0 failed``. A check run of CI shared the machine from 06:13 to 06:30,
and two runs with ``--record`` on the B0 databases, in a clone of the same
commit, from 07:09 to 08:27, so the stage times are longer than on an idle
machine.

Verdicts, all release runs (``--release``), compared with ``runs/signoff.csv``:

- ``SIGNOFF PASS prop_tile: 28 passed``
- ``SIGNOFF PASS prop_cluster: 29 passed``
- ``SIGNOFF PASS prop_tile_b0: 29 passed``
- ``SIGNOFF PASS prop_cluster_b0: 30 passed``

Every step of the project's own passed: on A0 the target, floorplan, clock
slew, scan flush, four-state, flat timing, macro density, B0 count and summed
IR drop checks of both levels, and on B0 ``scripts/check_frozen.tcl`` (macros
and every wire and via of the grids), ``scripts/check_targets.tcl`` with
``A0_ODB``, ``scripts/b0_keepout.tcl`` and ``scripts/flat_timing.tcl`` with
``REVISION=b0``, on both levels.

A0 repeated R23 to the last digit in every figure read
(``runs/r23_release.rst``), as its inputs had not changed since bec8109.

===============================  ====================  ====================
B0 figure (R26)                  Tile                  Top
===============================  ====================  ====================
instances touched, of A0's       821 of 25,497, 3.22%  542 of 22,908, 2.37%
added for slew, hold, setup      577, 221, 1           476, 0, 0
resized, swapped                 20, 2                 65, 1
hold cells, share of cell area   3.89%                 2.32%
SLVT share                       0.3%                  1.5%
setup WNS, SS                    +13.9 ps              +9.2 ps
hold WNS, FF, 10 ps uncertainty  +4.5 ps               +6.9 ps
worst data transition (75 ps)    71.8 ps               73.4 ps
clock slew, TT                   34.2 ps               28.1 ps
port skew, SS                    12.3 ps               24.5 ps
ECO session                      2,015 s               1,813 s
===============================  ====================  ====================

The tile's ECO routed every wire in one call of the router: 7,071, 1,279,
1,060, 49, 1, 1 and 0 violations. Its LEF is the same file as A0's, byte for
byte. The top's ECO routed its 882 changed nets clean in one call (2,016, 147,
142 and 0 violations) and kept A0's wires elsewhere.

Flat timing of the B0 top with the B0 tile in all four places: setup and hold
met in every corner and mode, setup +9.2 ps at SS in ``func``, hold +4.5 ps at
FF, and the tile clock pins 3.1 ps apart at SS and 4.4 ps at FF (A0: 1.1 and
2.9 ps). The tile alone, flat: setup +13.9 ps, hold +4.5 ps.

DR-11 predicted at least 0.32% (tile) and 0.10% (top). The ECO touched ten and
twenty-four times that, mostly slew buffers: it repairs slew to 68 ps (tile)
and 65 ps (top), below the 75 ps limit, to leave room for the nets that it
routes again, which repair judged by placement. DR-12:
``scripts/b0_keepout.tcl`` found 2 of the tile's 577 slew buffers and none of
its 221 hold cells in A0's two hard keep-outs, and none of the top's 476 added
cells in its four.

``make handoff`` wrote and checked both revisions (519 s), and B0's tile pin
order, LEF and pin file equal A0's. The two runs with ``--record`` gave
``SIGNOFF PASS prop_tile_b0: 28 passed`` and ``SIGNOFF PASS prop_cluster_b0: 29
passed`` and renewed the B0 rows of ``runs/signoff.csv``.

Not run or not checked
----------------------

- ``scripts/clock_slew.tcl``, ``scan_flush.sh``, ``four_state.sh`` and
  ``ir_total.py`` ran on A0 only. On B0, ``signoff`` read the clock slew at TT
  and the IR drop of each level, and its ``[frozen]`` check found the logic and
  the clock tree unchanged, but the scan chains of the B0 netlists were not
  flushed, the clock slew was not read at SS and FF, and the drops of tile and
  top were not added together.
- Why the flat SDCs of B0 name other ``-reference_pin`` registers than A0's was
  not read (``doc/integration.rst``).
- The top's DRC deck is sampled by ``signoff``. SRAM timing rests on the
  typical views with a 10% derate.
