Integration of prop_cluster
===========================

``prop_cluster`` is the four-tile propagator cluster of the seismic imaging
accelerator, built in ASAP7 with ``clk`` at 943 ps. Cells stream in on the west
side, pass through four placed copies of the hardened partition ``prop_tile``,
and leave on the east side. The block is delivered as a hard macro of 425.952 x
132.840 um, and each tile inside it is 77.004 x 116.370 um at a pitch of 87.264
um. The ports and their behaviour are given in *Interface of prop_cluster*, and
the floorplan, clocking, budgets and power plan in *Design of prop_cluster*.

Two revisions are delivered. A0 is the base build, and B0 is a hold and
transition ECO of A0 that leaves its clock tree, macros, pins and power grid as
they are. You receive the same set of views for each. On the RTL frozen at
commit dc785f9, A0 and B0 of both levels are signed off (run R52). Release 1.1
is superseded (rows V-2 and V-3 of *Design review of prop_cluster*). The tile's
``inj_entry`` is 64 bits wide, and its south edge has 71 pins.

Pins
----

The pins of the block sit on all four sides. The table gives them as placed in
the routed top of run R21.

==============================================  =====  =====  ===========================
Pins                                            Side   Layer  Position
==============================================  =====  =====  ===========================
``in_valid``, ``in_data``                       west   M6     29.9 to 92.1 um from south
``inj_valid``, ``inj_data``, ``inj_ready``      west   M4     87.8 to 112.7 um from south
``out_valid``, ``out_data``                     east   M6     at the heights of ``in_*``
``reg_*``, ``cfg_clk``, ``cfg_rst_n``           north  M5     1.0 to 54.7 um from west
``scan_in[4:0]``, ``scan_out[4]``               south  M5     34.6 to 39.6 um from west
``clk``, ``rst_n``, ``scan_en``, ``test_mode``  south  M5     213.0 to 220.0 um from west
``scan_out[3:0]``                               south  M5     409.9 to 413.1 um from west
==============================================  =====  =====  ===========================

Signals inside the block use M1 to M7. M8 and M9 carry only power, so keep your
signal routing off the block.

Clocks and modes
----------------

You supply ``clk`` and ``cfg_clk``. They are asynchronous to each other, and
every path between them is bounded by ``set_max_delay -ignore_clock_latency``
with its hold check removed. The block builds its own clock trees from the
clock pins.

===========  ===========  =============  ============  ============
Mode         ``scan_en``  ``test_mode``  ``clk``       ``cfg_clk``
===========  ===========  =============  ============  ============
``func``     0            0              943 ps        8 ns
``shift``    1            1              10 ns         10 ns
``capture``  0            1              10 ns         10 ns
===========  ===========  =============  ============  ============

Every mode has 30 ps of setup uncertainty, a 60 ps transition limit on clock
nets, and 5% early and late derates on cells and nets. The hold uncertainty and
the transition limit of data nets depend on the revision (see A0 and B0 below).

The port budgets count from the mean clock arrival at the block's port
registers and not from the clock pin. The budgets themselves are listed in
*Design of prop_cluster*, section Timing budgets. In the hand-off SDC each
budget is tied to one register clock pin near that mean with
``-reference_pin``, so your timer must support that option.

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. You may assert and release them at any time, as
long as each is held low for four ``cfg_clk`` cycles (*Interface of
prop_cluster*, section Resets). In ``test_mode`` the synchronizers are
bypassed, so the tester drives the reset pins directly.

Scan
~~~~

The block has five scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 3 are on ``clk`` and pass through the four tiles in order, and chain 4 is on
``cfg_clk``. The scan flops have an inverting output, so the data inverts at
every flop, and your pattern generator must read the chain order from the
netlist.

Every sign-off mode holds ``scan_en`` and ``test_mode`` constant, so their own
timing is not signed off. The block's flow builds their trees for the 10 ns
test clock, on the assumption that your tester changes them between 50% and 75%
of a test period after the clock edge. Keep to that window, or time the two
pins in your own test constraints.

Power
~~~~~

The block has VDD and VSS straps on M9 across its whole area, 2 um wide every 6
um and alternating, and the same on M8 across them. Place your bump pads over
these straps and connect them at points on the straps under each pad. The block
is signed off with its supply fed at such points on a 40 um grid of 16 um pads
in a VDD and VSS checkerboard, with at most 2.5% of static drop at the top level
and 0.5% inside each tile. Any drop in your bumps and package comes on top of
that.

Hand-off views
--------------

You build the views of both revisions from the repository with ``make
handoff``, or one revision with ``make handoff-a0`` or ``make handoff-b0``. The
views of the derivative at three mechanisms (M3) come from ``make handoff-m3``
into ``build/handoff/M3/``. The
targets never run the flow. They read the routed databases that the flow left,
and they stop with a list of every missing input before they write anything.

========  ====================================  ===========================================
Revision  Databases                             Mode constraints
========  ====================================  ===========================================
A0        ``build/prop_tile/``,                 ``constraints/LEVEL.MODE.sdc``
          ``build/prop_cluster/``
B0        ``build/prop_tile_b0/``,              ``constraints/LEVEL.MODE.b0.sdc``
          ``build/prop_cluster_b0/``
M3        ``build/m3/prop_tile/``,              ``constraints/LEVEL.MODE.b0.sdc``
          ``build/m3/prop_cluster/``
========  ====================================  ===========================================

Each revision is written to ``build/handoff/A0/`` or ``build/handoff/B0/``, with
the session logs in ``build/handoff/logs/``. The views are first written to a
folder named ``A0.partial`` (or ``B0.partial``), checked, and renamed only when
the check passes, so a folder without the suffix is always complete and
checked. ``SHA256SUMS`` in each folder lists the checksum of every file. After
both revisions, ``make handoff`` also compares the tile pin order of B0 with
that of A0 and fails if they differ, because B0 must not move a pin. On run
R21's databases ``make handoff-a0`` took about 4 minutes, most of it in the six
SDC sessions. Nothing under ``build/`` is kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``prop_cluster.gds``
     - the block, with the four tiles merged
     - ``make finish LEVEL=prop_cluster`` (``flow/gds.sh``, KLayout), copied
   * - ``prop_tile.gds``
     - the tile
     - ``make finish`` (``flow/gds.sh``, KLayout), copied
   * - ``prop_cluster.v``
     - final netlist of the top with scan, the tiles as four ``prop_tile``
       instances and the SRAMs as macro instances
     - the finish stage (``flow/finish.tcl``, openroad), copied
   * - ``prop_tile.v``
     - final netlist of the tile with scan
     - the finish stage (``flow/finish.tcl``, openroad), copied
   * - ``prop_cluster.spef``, ``prop_tile.spef``
     - parasitics of each level, one file for every corner
     - the finish stage (``flow/finish.tcl``, OpenRCX), copied
   * - ``prop_tile.lef``
     - the tile's abstract with its pins, obstructions and the M6 supply
       straps as VDD and VSS pins
     - ``make abstract`` (``flow/abstract.tcl``, the slow session), copied
   * - ``prop_tile_slow.lib``, ``prop_tile_typical.lib``, ``prop_tile_fast.lib``
     - the tile's timing view at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C)
     - ``make abstract`` (``flow/abstract.tcl``, one openroad session for each
       corner), copied
   * - ``LEVEL.MODE.sdc``
     - constraints of each level in ``func``, ``shift`` and ``capture``,
       written flat by OpenSTA
     - ``make handoff-a0`` or ``handoff-b0`` (``scripts/handoff/write_sdc.tcl``,
       one openroad session for each level and mode)
   * - ``prop_tile.pins.csv``
     - the tile's pin order
     - ``make handoff-a0`` or ``handoff-b0`` (``scripts/handoff/pin_order.tcl``,
       one openroad session)

The copied files are those of the routed A0 databases. For B0 the same files
are written into the B0 folders by the ECO stage (``make b0 LEVEL=prop_tile``
and ``make b0 LEVEL=prop_cluster``), which runs the same finish, GDS and
abstract scripts.

Layouts and netlists
~~~~~~~~~~~~~~~~~~~~

The GDS files are the flow's own, streamed by KLayout from the routed DEF with
the kit's cell layouts merged in. The SRAM macros (``fakeram_256x64`` and
``fakeregfile_128x64``) have no layout in the kit, so their cells are empty in
the GDS, and sign-off reads them as black boxes by their LEF. The netlists are
written by the finish stage from the routed database, without the tap and fill
cells, which exist only in the layout.

Parasitics
~~~~~~~~~~

The finish stage extracts each level with OpenRCX and the kit's extraction
rules. ASAP7 has one set of rules for every corner, so each level has one SPEF
and you annotate the same file at slow, typical and fast. There is no separate
minimum or maximum RC.

The top's SPEF holds its own nets up to the tile pins, and the tile's SPEF holds
the nets inside one tile. To time the block flat, read the top's SPEF first and
then the tile's SPEF under each tile instance (``-path g_tile[0].u_tile`` to
``g_tile[3].u_tile``). A read at the top replaces whatever a net already holds,
so reading it last would drop the tiles' halves of the nets that meet a tile pin.

Tile abstract
~~~~~~~~~~~~~

The tile's LEF and Liberty views are those of the flow's abstract stage (``make
abstract``), copied unchanged, so they are the views that the top of the same
revision reads. That stage opens the routed tile, reads
its SPEF and writes each Liberty view with ``write_timing_model`` in an
openroad session of its own, with only that corner loaded. With several corners
in one session the fast view took the slow clock-to-output. The session zeroes
the clock source latency and leaves the driving cell off the inputs, because
the timing model would otherwise add them to every arc. The LEF is written in
the slow session with ``write_abstract_lef -bloat_occupied_layers``.

Note that the ``area`` of the Liberty cell is the timer's sum of cell areas
(4,950.562 um² in the views of run R21), not the tile's footprint, which the
LEF gives as 77.004 x 116.370 um.

Constraints
~~~~~~~~~~~

Each SDC is written by ``scripts/handoff/write_sdc.tcl`` in an openroad session
of its own. The session reads the routed database of the level, the cell and
macro views of all three corners (and for the top the tile's views of the same
revision), the level's SPEF at each corner and the mode constraints, with the
clocks propagated. It then writes the constraints with OpenSTA's ``write_sdc``.
The file is flat. Every loop, variable and sourced file is expanded, and each
port budget names the register clock pin that the mean-arrival procedure chose
at the three corners together. The first line of each file names the mode file
and the database it came from.

The flat files time the same as the mode files. In the hand-off of run R21's
databases, the ``func`` files of both levels gave the same worst slack as their
mode files at every corner, in sessions with the flow's parasitics.

============  =======  ===========  ===========
Level         Corner   Setup (ps)   Hold (ps)
============  =======  ===========  ===========
prop_tile     slow     14.52        10.07
prop_tile     typical  75.17        6.27
prop_tile     fast     112.34       3.75
prop_cluster  slow     24.77        39.17
prop_cluster  typical  187.06       23.42
prop_cluster  fast     263.17       13.59
============  =======  ===========  ===========

The ``shift`` and ``capture`` files were not compared in this way. Each macro
derate appears three times in a file, once for each corner's copy of the
macro's library, which is the same file read three times.

Tile pin order
~~~~~~~~~~~~~~

``prop_tile.pins.csv`` is written by ``scripts/handoff/pin_order.tcl`` from the
routed tile database. It has one row for each signal pin, edge by edge (west,
south, east, north) and in order along each edge. The supply pins are left out,
because they are the M6 straps across the whole tile.

===============  =============================================================
Column           Meaning
===============  =============================================================
``edge``         the side of the die that the pin touches
``index``        the pin's place on that edge, from 1
``pin``          the pin name, with the bit index of a bus
``direction``    ``input`` or ``output``
``layer``        the metal layer of the pin shape
``position_um``  the pin centre from the south end of a west or east edge, or
                 from the west end of a south or north edge
===============  =============================================================

Every chain input on the west edge has its twin output on the east edge at the
same height and on the same layer, so each hop between tiles is a straight wire.
In the hand-off of run R46's databases the tile has 423 signal pins.

=====  ====  =====  ==============================================================
Edge   Pins  Layer  Content
=====  ====  =====  ==============================================================
west   176   M6     ``in_*``, ``cfg_in_*`` and ``scan_in``
east   176   M6     ``out_*``, ``cfg_out_*`` and ``scan_out``
south  71    M5     ``inj_*`` in the west half, then ``clk``, ``rst``, ``scan_en``
                    and ``test_mode`` near the middle
north  0
=====  ====  =====  ==============================================================

Self-check
~~~~~~~~~~

Before a folder is renamed, ``scripts/handoff/check_views.py`` checks it and
prints one line for each check. It fails the hand-off on any of these:

- a view that is missing or empty, a GDS without a GDSII header, or a SPEF
  that names another design,
- a LEF signal pin that differs from the pin order in name, edge, layer,
  direction or position (to 0.6 nm), or an edge not numbered in order,
- a Liberty view whose library is not named for its corner, that holds a cell
  other than ``prop_tile``, or whose pins or directions differ from the LEF,
- a tile netlist whose ports differ from the LEF's signal pins, or a top
  netlist that connects a tile pin that the LEF lacks,
- an SDC line that it cannot parse, or a port, pin, cell or library cell that
  the SDC names and the level's netlist does not hold.

``tests/cases/handoff_bad/run_case.sh`` runs the check on a small good folder
and on copies of it with one planted fault each, and expects it to pass the
first and reject every copy. It takes about two seconds.

A0 and B0
---------

B0 changes two margins of A0 and nothing else in the constraints.

==================================  =======  =======
Figure                              A0       B0
==================================  =======  =======
Hold uncertainty                    5 ps     10 ps
Maximum transition, data nets       100 ps   75 ps
Setup uncertainty                   30 ps    30 ps
Maximum transition, clock nets      60 ps    60 ps
==================================  =======  =======

The B0 ECO adds, resizes or moves cells on the routed databases of A0. It
keeps the clock tree's cells, places, sinks and wires, the macros, the pins and
the power grid, and it may touch at most 8% of the instances of each level. It
routes only the nets that it changed, in a session of its own, and every other
net keeps A0's wires and vias exactly. A few untouched nets are routed again,
each listed in the level's build reports with its reason: nets whose M1 or M2
wires crossed a cell that the ECO placed (``5_3_b0_crossing.rpt``), and nets in
a spacing fault with a routed wire, which at most two more rounds route again
(``5_3_b0_released.rpt``). Wires laid beside a clock net keep its
non-default spacing (double the layer's) on M3 and above, as in A0, which
``scripts/check_ndr_spacing.tcl`` checks on every final database. In run R30
the top's four tile clock pins arrived 3.5 ps apart at SS in B0 and 1.1 ps in
A0. The tile's routing is kept within the extent of A0's
shapes, so the tile's LEF is the same in both revisions, obstructions included.
The tile's ECO is made once and must hold in all four placements. The B0 views
therefore differ from A0 in the netlists, parasitics, GDS and tile Liberty,
while the pin order and the LEF pins stay the same. The B0 mode files source
those of A0 and then set the two figures again.

In the release run R26, ``make handoff`` wrote both revisions from the
release's databases in 519 s, each passing its self-check (19 checks), and
found B0's tile pin order equal to A0's. The tile's LEF and pin order files of
A0 and B0 are the same bytes. The tile's flat ``func`` SDCs of the two
revisions differ in 1,566 lines, and each file was checked against its own
netlist. In the release run R30, whose B0 keeps every clock wire of A0 and its
spacing, the tile's three files (780 lines each way) and the top's (665) named
other registers than A0's, because the ECO still moves the clock arrivals by
the capacitance of its wires (in R28 the tile's ``shift`` file had named A0's).
R30's ``make handoff`` wrote both revisions, each passing its 19 checks, and
the tile's LEF and pin order files of A0 and B0 are the same bytes.

In R26's hand-off views the flat SDCs of B0 differ from those of A0 in the two
figures above, in the first line, which names the B0 mode file and database,
and in the tile's reference register. The table counts the changed lines of
one file, so the tile's 1,566 lines are 783 on each side of the comparison.
The ``func``, ``shift`` and ``capture`` files of a level give the same counts,
and no other line differs.

=============  ======  ================  ==========  =============
Level          Header  Hold uncertainty  Transition  Reference pin
=============  ======  ================  ==========  =============
prop_tile      1       1                 1           780
prop_cluster   1       2                 1           0
=============  ======  ================  ==========  =============

The port budgets on one clock all name the same register, which
``at_mean_arrival`` chooses when the constraints are read. It ranks the
clock's registers by the largest distance, over the three corners, between the
clock arrival at the register and the mean over all of them, and takes the
nearest. The choice is measured on each layout and is not carried over from
A0. The tile's ECO drew the clock nets again, and 443 of the tile's 450 clock
nets were extracted with another capacitance in B0. In ``func`` and
``capture`` the mean therefore moved by up to 0.08 ps and the arrivals at the
registers nearest it by up to 0.07 ps, while those registers lie within 0.1 ps
of the mean, so their order changed. In ``shift`` the arrivals at the two
registers in the table moved by about 0.5 ps and changed places in the same
way. The top kept its reference registers. The distances from the mean below
were measured on R26's databases with the mode files of each revision, and
writing B0 again from those databases gave the same files.

=============  ==========================================  ===========  ===========
Tile modes     Register                                    In A0 (ps)   In B0 (ps)
=============  ==========================================  ===========  ===========
func, capture  ``memory[13]_reg/CLK`` (chosen in A0)       0.052        0.105
func, capture  ``memory[17]_reg/CLK`` (chosen in B0)       0.105        0.046
shift          ``g_stage_clock[5].u_gate.enable_reg/CLK``  0.599        1.047
               (chosen in A0)
shift          ``g_stage_clock[6].u_gate.enable_reg/CLK``  0.758        0.706
               (chosen in B0)
=============  ==========================================  ===========  ===========

The difference is harmless. On the B0 tile the arrivals at the two registers
differ by 0.06 ps in ``func`` and ``capture`` and by 0.34 ps in ``shift`` at
every corner, so the budgets counted from either differ by no more than that,
far less than the hold uncertainty of 10 ps. The B0 files name the register
nearest B0's own mean, as the budgets require. To name A0's register instead,
the written B0 file would have to be edited, and its budgets would then count
from a register further from the mean. Expect the reference register of a
level to change whenever its clock nets are routed or extracted again.

Typical-only SRAM views
-----------------------

The kit has one Liberty view for each SRAM macro, and the flow reads it at slow,
typical and fast alike. This concerns ``fakeram_256x64`` (the two injection
buffers at the top) and ``fakeregfile_128x64`` (five in each tile). To cover
the missing corners, the constraints derate the cell delays of these macros by
10% early and late instead of the 5% of every other cell. The derates are part
of every flat SDC, where they name the macros' library cells.

These results rest on the typical views and are estimates:

- every setup and hold figure of a path that starts or ends at a macro pin,
  at both levels and in every revision,
- the tile's Liberty views, which were written in sessions that read the
  typical macro view at each corner with the 10% derates, so any arc of the tile
  that passes through a macro carries the same estimate,
- the static IR drop, which takes the macros' power from the specification's
  estimates (2.5 mW for ``fakeregfile_128x64`` and 4 mW for ``fakeram_256x64``).

When you receive characterized views of the memories, you must time the block
again with them, and remove the 10% derates from the SDC, since your memory
views then carry their own corners.

The derivative at three mechanisms
----------------------------------

The derivative is the same RTL built with ``MECHANISMS`` = 3 (``make
PRODUCT=m3``). It is a second product, not a revision of A0, and you integrate
it as a block of its own. Both of its levels are signed off (run R52), and its
release is deferred. Everything above holds for it except what this section
gives.

Ports and registers
~~~~~~~~~~~~~~~~~~~

The ports keep their names, widths, sides and budgets. The word layout does not
change with ``MECHANISMS``, but the derivative builds r2, so bits 99:80 of
``in_data`` are read and those of ``out_data`` carry the third memory variable,
where the released block ignores the first and drives the second to zero. Bits
127:119 stay reserved. The ``ID`` register reads ``0x5052_0301`` against
``0x5052_0201``, and the Q-class table takes writes to mechanism index 2 of each
class, which the released block drops. Write all three coefficient pairs of
every class before the first strip.

Outline and timing
~~~~~~~~~~~~~~~~~~

=====================  ===============================  ===============================
Figure                 Released (A0, B0)                Derivative (M3)
=====================  ===============================  ===============================
Block                  425.952 x 132.840 um             467.748 x 145.800 um
Tile                   77.004 x 116.370 um              87.264 x 129.330 um
Tile pitch             87.264 um                        97.632 um
SRAM macros            22                               26
Bump pads              15 VDD, 15 VSS every 40 um       24 VDD, 24 VSS every 36 um
Hold uncertainty       5 ps (A0), 10 ps (B0)            10 ps
Data transition        100 ps (A0), 75 ps (B0)          75 ps
=====================  ===============================  ===============================

The derivative's tiles draw about 26% more than the released ones, and with
pads every 40 um its top dropped 2.64% on VSS at the tiles' supply pins. It is
therefore signed off with pads every 36 um in the same checkerboard, at most
2.5% at the top. Place your pads at that pitch or closer. The derivative's timing
views are written with B0's constraints, since it is held to the same margins. Its pins keep their sides and order, but their
positions along each edge follow the taller die, so take them from the
derivative's own LEF and not from the table under Pins. Its tile has a pin order
file of its own, which ``make handoff-m3`` checks but does not compare with A0's.

