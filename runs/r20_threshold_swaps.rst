R20 and R21: threshold swaps after the ECO
==========================================

R19 missed setup by 2.5 ps on three registers of the first injection scaler and
the 100 ps slew limit on the loads of one ``BUFx10`` (100.1 ps at SS, 101.4 ps
at FF). Both were fixed on the routed database:

- ``flow/eco_swap_prop_cluster.tcl`` runs after the hold ECO at the top (the
  Makefile runs ``flow/eco_swap_LEVEL.tcl`` where one exists). It gives every
  cell of the paths under 20 ps of setup at SS, and the driver of every net over
  90 ps, its LVT or SLVT twin, which has the same footprint and pins, so the
  routing stands. Registers, clock cells and cells with under 10 ps of hold at
  any pin keep their threshold.
- The top's flow constraints limit fanout to 12, so that repair splits nets
  such as the ``BUFx10``'s 17 loads before routing.

Both runs were ``make signoff`` in the clean clone of R19, advanced to the
commit named, with ``NUM_THREADS=8``. The tile's stages were up to date, and
its sign-off ran again beside the cluster's build.

R20 (bd2966d)
-------------

The top was rebuilt from synthesis, and the swap stage changed 47 cells (44 on
paths under 20 ps, three drivers). The tile gave ``SIGNOFF PASS`` again. The
top's sign-off passed slack and electrical, and failed routing and LVS:
1,759 corner and end-of-line spacing faults on M2 to M5, and one M2 wire of the
database missing from the GDS, where the router had finished with none. The
swap stage had extracted the parasitics in the session that wrote the
database, and extraction drops the router's patches, as the hold ECO's comments
already warned. The run was stopped during the top's mutants and DRC.

R21 (d8c745c)
-------------

The swap stage now reads the SPEF that the ECO extracted in a session of its
own, which holds because the top's ECO leaves its routing as it is. Make redid
the top from the ECO on, and the swaps were the same 47 cells.

The stage's own report after the swaps reads -918 ps of setup, which no path
search in that session reproduces. A fresh session on the same database and
SPEF reads +25.0 ps on ``clk`` and -48.6 ps only on the paths from ``scan_en``
that the flow's constraints leave free and sign-off holds constant.

``make signoff`` ended ``21 passed, 0 failed``:

- ``SIGNOFF PASS prop_tile: 27 passed``, with the figures of R16 and R19.
- ``SIGNOFF PASS prop_cluster: 28 passed``: setup +24.9 ps and hold +13.6 ps,
  port skew 44.9 ps within 47.15 ps, no slew or routing fault, LVS and DRC
  (121 of 602 windows) clean, IR drop 1.89%, 266.2 mW at the workload.
- Every own check passed. Clock slew at SS: tile 44.6 ps, top 46.4 ps. Scan
  flush of all chains, four-state runs, target and floorplan checks (SLVT 0.3%
  and 1.8%). Flat timing of each level, in every corner and mode, with the top
  at +24.9 ps setup (slow, func) and +3.8 ps hold (fast, inside the tiles).
  Static drop of tile and top together 2.19% (VDD) and 2.26% (VSS). B0 scope
  0.32% of the tile's instances and 0.10% of the top's (24 drivers over 75 ps,
  no hold endpoint failing with 10 ps).

One target of the plan was missed: the four tile clock pins arrived 21.6 ps
apart at SS (240.4 to 262.0 ps, tiles 2 and 3 early) and 15.8 ps at FF, where
R19 had read 5.8 ps and 3.0 ps and the flow's estimate after the tree 1.6 ps.
The difference came with the routing of R20's rebuild, and its cause in the
routed trunk has not been read yet. The flat hops all hold, the worst being
tile 3 to the output stage. The miss stands in ``signoff/pending``.
