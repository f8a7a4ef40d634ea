R44 to R47: B0's routing rounds and swaps mended, the derivative's tile closed
===============================================================================

R43 signed off A0 of both levels and B0's tile on the mended RTL, but not B0's
top: five spacing faults between nets that keep A0's names, and three pins at
75.2 ps of transition on a net that a register drives. The derivative's tile
missed setup, hold and transition by a few ps. These runs mend the B0 ECO's
scripts, build B0 of both levels again on R43's A0 databases, give the
derivative's tile a threshold swap stage, and run ``make signoff`` again.

Why the ECO's check left the faults aside
-----------------------------------------

The ECO lists the nets that it routes again in ``b0_reroute.tcl``: the nets of
touched instances, the nets whose pins changed, and the untouched nets that
cross an ECO cell on the pin layers. The incremental global route that follows
took up the wires of further nets, and the detailed router routes every net
without a wire. In R43's top, 85 nets had no wire in the placed ECO database
and were not on the list; ``net9885`` and ``net10514`` were among them, and
their wires differ from A0's while their pins do not. The check then judged
only the last round's nets, and took ``net9885`` and ``net10514`` as A0's wires,
so that their faults with the A0 nets ``net11699`` and ``net11767`` fell among
the faults between two held nets, which it leaves aside as noise of the
checker on A0's routing.

The scripts now:

- list, after the incremental global route, every signal net that has no wire
  (``eco/b0.tcl``, FLW 260: 85 such nets on the top, 26 on the tile);
- stop when a net without a wire is not on the list of the round
  (``eco/b0_route.tcl``, FLW 261), and record each net with the number of the
  round that routed it (``objects/b0_rounds.tcl``);
- check the windows around the nets of every round, and take every fault
  between two nets of different rounds, A0's nets counting as round 0
  (``eco/b0_check.tcl``). A fault between nets of one round is still left
  aside, since the router saw both;
- read each fault's net names as the report gives them. They were read as a
  Tcl list, which drops the escapes of a bracketed name such as
  ``g_tile\[0\].u_link.entry_stage\[27\]``, so such a net was never found among
  the routed ones.

The new check on R43's database
-------------------------------

The check was run on R43's routed top, before that database was replaced, with
the rounds that R43 had routed: round 1 for the 4,034 nets that had no wire in
its placed database, round 2 for the 20 nets of its second round, and
``B0_CHECK_FINAL=1``::

    [INFO FLW-0256] 19 windows of 19 checked around the nets of every round
    [INFO FLW-0252] 209 faults in all, 5 between nets of different rounds, 2 held nets among them
    [ERROR FLW-0253] 5 faults between nets of different rounds are left after the last routing, ...

The five are the faults that ``signoff`` found in R43 (``net9885`` with
``net11699``, corner spacing on M2 at 39.25, 40.09 um; ``net10514`` with
``net11767``, end of line on M3 at 49.86, 31.69 um). The check that R43 ran
had read the same report as ``0 between a routed and a held net``.

The swap stage
--------------

``eco/b0_swap.tcl`` gives the driver of a net over 72 ps its faster twin. It
now takes a register too, behind the same hold guard of 8 ps, and only its
threshold changes: name, place and clock pin stay. It records a swapped cell by
its name in the database, since the timer gives a register's name without the
escapes that the table of A0's cells holds; the tile's first register swap had
stopped the stage on that (``key "u_center_delay.cell2[58]_reg" not known``).
``slew_drivers`` in ``eco/figures.tcl`` now finds a port's net through the
database: the timer finds a port as a pin, whose net ``get_nets`` does not give,
so that a port over the target would have stopped the stage.

The derivative's tile (R44)
---------------------------

R43's derivative tile missed four targets by small amounts: setup by 2.2 ps at
SS from ``u_injection.row11[0]_reg`` to ``u_injection.slot[1][3]_reg``, hold by
2.5 ps at SS and 0.3 ps at TT at the chain head ``scan_in[0]`` to
``pressure1[11]_reg/SI`` (which the post-route ECO left, because its setup room
of 51.5 ps was under the ECO's 60), 75.8 ps on the port ``cfg_out_data[29]``,
and 60.2 ps of clock slew at ``clkbuf_leaf_70_clk_regs/A``. On the flow's
extraction of the same tile, with the three corners loaded, setup read -2.2 ps,
hold -2.6 ps at SS and -1.5 ps at TT, and the port 75.8 ps.

``flow/eco_swap_prop_tile_m3.tcl`` runs after the post-route ECO of the
derivative's tile only (the Makefile takes ``flow/eco_swap_LEVEL_PRODUCT.tcl``
where there is one). It loads the three corners, as ``signoff`` does, and
changes thresholds alone, so that no net is routed again. In order: the driver
of each clock net with a pin over 58 ps gets its faster twin; the cells of
paths under 6 ps of setup at SS get theirs where every pin has 8 ps of hold;
the driver of each data net or port over 72 ps gets its faster twin; and the
worst hold path under 3 ps, at any corner, has its driver nearest the endpoint
slowed by one threshold where every pin has 25 ps of setup, one cell a round.
On R43's routed tile, in the development checkout (commit 4daf7be)::

    [INFO FLW-0140] Before the swaps: setup -2.2 ps, hold -2.6 ps over the corners
    [INFO FLW-0141] 1 clock buffers swapped on nets over 58 ps
    [INFO FLW-0142] Round 1: 33 cells swapped on paths under 6 ps
    [INFO FLW-0144] 2 drivers swapped on nets over 72 ps
    [WARNING FLW-0145] No cell of the hold path to u_memvar.g_saturate[0].u_saturate.value[1]_reg/SI can be slowed (... 2.2 ps at fast)
    [INFO FLW-0146] After the swaps: setup 17.2 ps, hold 2.2 ps over the corners

The swaps were ``clkbuf_3_6_0_clk_regs`` to ``BUFx16f_ASAP7_75t_L``, the port's
driver ``place3526`` to ``BUFx5_ASAP7_75t_SL``, and the chain-head buffers
``scan_input_0`` and ``wire11724`` each two thresholds slower. The last hold
path at 2.2 ps has no cell with a slower twin. ``signoff run
signoff/prop_tile_m3.toml`` on that tile (``--out`` of its own) then passed
slack and electrical and failed only ``record`` and the three pending rows,
which had nothing left to name::

    fail pending/setup/*: nothing fails under the pending row prop_tile_m3:slack:setup/*: remove the row
    fail setup_slack_ns: 0.018142, recorded as -0.002165 (within 0.0189)

The rows were removed.

The derivative's top was not placed or routed again. With the tile's new views
its floorplan came out the same, and make's stamps of the later stages hash
the floorplan's database, not the tile's Liberty views, so only the final
database and the GDS merge were made again, with the new tile GDS. ``signoff``
times the top on the new views.

B0 of both levels (R45)
-----------------------

``make b0 LEVEL=prop_cluster`` in the clean clone of R43, at commit 89e08a5,
on R43's A0 databases, 8 threads. The tile took four rounds, the top three::

    prop_tile     round 1: 1970 nets; 5 faults between rounds; round 2: 10 nets, 4 faults; round 3: 2 nets, 1 fault; round 4: 2 nets, 0 faults
    prop_cluster  round 1: 4027 nets; 22 faults between rounds; round 2: 26 nets, 1 fault; round 3: 2 nets, 0 faults

The swap stage of the tile gave ``u_center_delay.cell2[58]_reg`` an
``SDFHx2_ASAP7_75t_L``, and that of the top ``u_output_stage.stage2_data[17]_reg``
an ``SDFHx1_ASAP7_75t_L`` and the port driver ``output226`` (``out_data[110]``) a
``BUFx2_ASAP7_75t_SL``. Neither stage left a driver over 75 ps. B0 touched 642
instances of the tile (2.40%) and 1,339 of the top (5.01%).

``make b0-tables RUN=R45`` copied both tables of touched instances into
``runs/``.

``RECORD=1 make signoff`` (R45 and R46)
---------------------------------------

Both runs were ``RECORD=1 make signoff`` in the clean clone, with an empty
HOME, 8 threads for each flow and 6 for each ``signoff`` run. Every layout was
current, so make built nothing, and the runs judged R43's A0 layouts, the B0
layouts above and the derivative's tile and top as they stood.

R45, at commit 3ff5438, ended ``63 passed, 3 failed``. A0 and B0 of both levels
and the derivative's tile passed, and so did every own check on A0 and B0::

    tile_signoff ended (exit 0) in 589 s: SIGNOFF PASS prop_tile: 28 passed
    tile_b0_signoff ended (exit 0) in 551 s: SIGNOFF PASS prop_tile_b0: 29 passed
    cluster_signoff ended (exit 0) in 2369 s: SIGNOFF PASS prop_cluster: 29 passed
    cluster_b0_signoff ended (exit 0) in 1818 s: SIGNOFF PASS prop_cluster_b0: 30 passed
    m3_tile_signoff ended (exit 0) in 1348 s: SIGNOFF PASS prop_tile_m3: 28 passed
    m3_cluster_signoff ended (exit 1) in 1930 s: SIGNOFF FAIL prop_cluster_m3 (not signed off): 24 passed; failed: power, ir, levels; open: slack, electrical

The derivative's top failed three checks on its tile's report::

    ERROR power        0 of 1 items passed, 338 s
            error run: macro.report: there is no file build/signoff/prop_tile_m3/report.json

``scripts/signoff.sh`` started the derivative's top run as soon as the top was
built. With every layout current that was beside the tile's run, which empties
its folder first. The A0 and B0 tops already waited for their tiles' runs. The
derivative's top now does too (62cf0c2), while its own checks still run beside
the tile's run. ``scripts/ir_total.py`` failed with it, on the top's missing IR
report.

R46, at commit 62cf0c2, ended ``64 passed, 2 failed``::

    tile_signoff ended (exit 0) in 386 s: SIGNOFF PASS prop_tile: 28 passed
    tile_b0_signoff ended (exit 0) in 494 s: SIGNOFF PASS prop_tile_b0: 29 passed
    cluster_signoff ended (exit 0) in 2406 s: SIGNOFF PASS prop_cluster: 29 passed
    cluster_b0_signoff ended (exit 0) in 1912 s: SIGNOFF PASS prop_cluster_b0: 30 passed
    m3_tile_signoff ended (exit 0) in 470 s: SIGNOFF PASS prop_tile_m3: 28 passed
    m3_cluster_signoff ended (exit 0) in 1738 s: SIGNOFF OPEN prop_cluster_m3 (not signed off): 27 passed; open: slack, electrical
    FAIL m3_prop_cluster_flat_timing

The two misses are the derivative's top, whose open items are the three rows
of ``signoff/pending``: setup -74.3 ps at SS from ``u_input_stage.row[1]_reg`` to
``u_input_stage.column[7]_reg``, hold -0.8 ps at FF, and nine pins up to
120.3 ps. The setup path runs through five long-wire buffers, and its launch
register hangs on the tree's trunk for the channel of tile 1 and its capture
register on that of tile 2, which reach them 90.5 ps apart at SS. Both
registers stand near x = 253 to 260 um, where the tree's grouping by the
nearest tile centre changes. The top's flat timing fails on the same path and
the same hold endpoint. ``runs/signoff.csv`` is R46's.

=================================  ============  ============  ============  ============  ============
Figure (R46)                       A0 tile       A0 top        B0 tile       B0 top        M3 tile
=================================  ============  ============  ============  ============  ============
Setup WNS at SS                    +13.1 ps      +28.9 ps      +13.7 ps      +9.5 ps       +18.1 ps
Hold WNS                           +2.5 ps       +12.5 ps      +3.0 ps       +6.2 ps       +2.2 ps
Data transition at SS              84.8 ps       93.0 ps       71.3 ps       72.0 ps       71.5 ps
Clock slew at SS (own check)       44.6 ps       55.6 ps       44.6 ps       54.8 ps       54.4 ps
Static IR drop, worse rail         0.35%         1.93%         0.36%         1.93%         0.39%
Standard cells                     26,793        26,724        27,363        27,491        37,828
Power at the workload              61.6 mW       270.7 mW      61.7 mW       271.2 mW      76.8 mW
=================================  ============  ============  ============  ============  ============

The B0 tile clock pins were 5.9 ps apart at SS and 4.0 ps at FF, the
derivative's 3.1 and 5.0 ps. ``scripts/check_frozen.tcl`` found every clock wire
of A0 kept (29,096 shapes on the tile's 498 clock nets, 28,410 on the top's
561), and ``signoff`` counted 1,906 and 3,925 nets routed again.

The tile's bench list with late_pair (R47)
------------------------------------------

The A0 tile's bench list lacked ``+test=late_pair``, which the derivative's
list has. With it added (6224172), ``signoff run signoff/prop_tile.toml`` on the
same tile, in the clean clone with an ``--out`` of its own, passed, its figures
compared with R46's record::

    run/test=late_pair pass BENCH PASS
    SIGNOFF PASS prop_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
--------

- The derivative's top was not placed or routed again. Its setup miss needs
  the registers of the input stage's counters on one trunk of the tree, which
  is a change to ``flow/cts_prop_cluster.tcl``, and with it a new A0 top.
- The top's swap stage (``flow/eco_swap_prop_cluster.tcl``) converts a pin's
  hold slack, which the timer gives in ps, as if it were in seconds, so its
  10 ps hold guard stops a swap only where the slack is negative. Mending it
  would make A0's signed-off top again, so it stands, listed in the README.
- Make's stamps name the tile's views only at the top's floorplan, so a new
  tile view with an unchanged floorplan leaves the top's placement, tree and
  routing as they were. Listed in the README.
