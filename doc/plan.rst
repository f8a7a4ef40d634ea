Design of prop_cluster
======================

The cluster advances a 2D pressure field by four time steps in one pass. Cells
enter from the west at up to one per ``clk`` cycle, pass through four copies of
the hardened partition ``prop_tile`` placed in a row, and leave from the east.
Each tile applies one step of the acoustic update with generalized standard
linear solid attenuation, and its output word is a valid input word for the
next tile. The top level, ``prop_cluster``, holds the four tiles and its own
input stage, output stage, injection unit, register port and register file. The
kit is ASAP7, and ``clk`` runs at 943 ps.

You will find the ports, the cell and injection words, the arithmetic, the
register map and the behaviour of each reset in *Interface of prop_cluster*.
This page describes how the design is built to meet it.

One parameter sets the size. ``MECHANISMS`` is the number of relaxation
mechanisms, from 1 to 3, and the design is built with 2. You select it with the
define ``PROP_MECHANISMS``. Each mechanism adds one memory variable to the
stream, two multipliers to each tile and one center-delay macro to each tile.
The word layout does not change with it.

Data flow
---------

The cell stream runs straight from west to east. The input stage registers
the west port, counts rows and columns against ``STRIP_COLUMNS`` and drives
tile 0. Each tile drives the next one directly across a channel, with no top
register in between. The output stage registers tile 3 and drives the east
port. Injection entries and the reset reach each tile from the south, and
configuration writes enter tile 0 and are forwarded east by each tile.

=================  ======================================================================
Top unit           Function
=================  ======================================================================
input stage        three register stages from the west port to tile 0, strip counters,
                   ``in_sof`` on the first cell of each strip, drop counting, and the pad
                   strip of a drain
output stage       three register stages from tile 3 to the east port, drops pads, and
                   counts ``OUT_CELLS`` and ``OUT_STRIPS``
injection unit     writes the injection stream into two ping-pong buffers, serves the
                   prefetch queue of each tile round robin against its credits, and
                   applies ``SHOT_SCALE``
register port      the four-phase handshake on ``cfg_clk`` and its crossing to ``clk``
register file      the registers and counters of the ``clk`` domain, and the source of
                   the configuration chain
=================  ======================================================================

=======================  ================================================================
Tile unit                Function
=======================  ================================================================
pressure window          holds p of the four prior columns at each row and forms the
                         fourth-order star stencil with shifts and adds
center delay             delays ``p_prev``, the memory variables, ``v2``, ``q`` and the
                         ``sof`` and ``pad`` flags by 258 cells
memory-variable update   one update per mechanism with coefficients from the Q-class table
pressure update          the saturating pressure update
injection match          a two-entry prefetch queue matched against the cell being updated
configuration node       registers the configuration bus, writes this tile's Q-class
                         table and forwards the bus east
=======================  ================================================================

Tile pipeline
-------------

A tile updates cell (c, y) when input cell (c+2, y+2) arrives, which is 258 cells
later (two columns of 128 cells and two rows). The window macros return the four
prior columns at the row of the arriving cell, a short shift register delays each
column tap by two cells, and a vertical shift register holds the centre column for
the north and south taps. The center delay is matched to the same 258 cells, so
every field of a cell meets its stencil result in the pressure update.

The table counts ``clk`` cycles from the cycle in which cell k+258 is presented at
the tile input. Cell k is then presented at the tile output in cycle 14.

=====  ===========================  ====================================================
Cycle  Register                     Contents
=====  ===========================  ====================================================
1      input port                   ``in_*`` of cell k+258
2      window read                  the four prior columns at the input row, registered
                                    in the read port of the window macros
3, 4   stencil adder tree           ``S`` of cell k in two levels of adds
5-8    memory-variable update       products of ``a_l`` and ``b_l``, their sum, shift and
                                    saturation, then ``R``
9-12   pressure update              the product ``c*(S + 12*R)``, shift, the add of
                                    ``2*p0 - p_prev``, and saturation
13     injection add                ``p'`` plus a matched amplitude, saturated
14     output port                  ``out_*`` of cell k
=====  ===========================  ====================================================

With gap-free input, cell k is therefore presented 258 + 14 = 272 cycles after it
entered the tile. The specification allows 275 cycles a tile, which leaves three
cycles a tile, and twelve over the cluster, as margin for later timing fixes.
With the three input and three output stages of the top, the port-to-port latency
is 3 + 4 x 272 + 3 = 1,094 cycles against the specification's 1,106.

Everything indexed by cell (addresses, row and column counters, and the shift
registers of the window) advances only on a valid cell. The stages after the
window run in every cycle with a valid bit, and their clocks are gated by it.
With gaps in the input, a tile therefore presents cell k 14 cycles after it takes
cell k+258. The scale factor ``c`` depends only on ``v2``, so it is formed from the
center delay output ahead of cycle 9 and does not lengthen the pressure stages.

A drain pushes the last cells out with a pad strip. Tile 3 presents the last real
cell when it has taken 258 more cells, and each tile ahead of it needs its own
258, so 4 x 258 = 1,032 pad cells are needed. Eight columns give 1,024, so the pad
strip has nine columns (1,152 cells). Pads advance every cell-indexed structure,
belong to no segment and neither match nor retire injection entries. The output
stage drops them.

Memories
--------

All memories are the kit's fake macros behind the wrappers ``sram_2p_128x64`` and
``sram_1p_256x64``. Read data is registered in the macro, with one cycle of read
latency.

================  ======================  ================  =====  ========================
Memory            Macro                   Per tile          Top    Size
================  ======================  ================  =====  ========================
window            ``fakeregfile_128x64``  2                        8.36 x 33.6 um
center delay      ``fakeregfile_128x64``  MECHANISMS + 1           8.36 x 33.6 um
injection buffer  ``fakeram_256x64``                        2      16.72 x 42 um
================  ======================  ================  =====  ========================

The cluster holds 4 x (MECHANISMS + 3) + 2 macros, which is 18, 22 and 26 for 1, 2
and 3 mechanisms.

The window stores p of four prior columns, 4 x 20 = 80 bits per row, in the 128
bits of its two macros, one 128-entry word per row. It is a read-modify-write at
the row address of the arriving cell. The read is issued from the row counter, so
the read data is registered at the macro before any arithmetic.

The center delay holds 256 of its 258 cells in the macros, two cells to each of the
128 words, and the last two cells in valid-qualified registers. Reads run one
address ahead of writes, to avoid a read and a write of one address in the same
cycle. A cell takes ``p_prev`` (20 bits), one 20-bit memory variable for each
mechanism, ``v2`` (16), ``q`` (3) and the ``sof`` and ``pad`` flags, so 41 + 20 x
MECHANISMS bits. The unused bits of a word are written as zero.

==========  =============  ==============  ======  ===========
MECHANISMS  Bits per cell  Bits per word   Macros  Word width
==========  =============  ==============  ======  ===========
1           61             122             2       128
2           81             162             3       192
3           101            202             4       256
==========  =============  ==============  ======  ===========

Each injection buffer has four 64-entry regions, one per step. Segment n is
written to buffer n mod 2. The buffers are single-port, so a buffer serves one
access a cycle, with the write ahead of the reads.

Floorplan
---------

The figures below rest on the first estimates of cell area and are recomputed
from the first synthesis. Every figure marked as an estimate is one of these.
In the tile, utilization counts standard cells and macros together.

Tile
~~~~

The tile is estimated at 27,000 cells. The floorplan assumes 3,300 um² of cells
(about 30,000 cells of 0.11 um², which leaves 10% over the estimate for scan and
repair) and, at 2 mechanisms, five macros of 8.36 x 33.6 um, which is 1,404.5 um².
At 54% utilization the core needs (3,300 + 1,404.5) / 0.54 = 8,712 um² (estimate).

Its shape follows from the block. Four tiles of width W and height H stand in a
row between fixed regions that are 88 um wide in all (west region, three
channels and east strip) and 12 um tall (south channel and north margin), and
the block is 3.2 times as wide as it is tall::

    (88 + 4*W) / (12 + H) = 3.2        W * H = 8,712 um²

This gives a tile core of about 77.5 x 112.4 um (estimate). The east edge then
holds three center-delay macros (100.8 um) with room to spare.

The floorplan sizes the core from the synthesized cell area. The first
floorplans (runs R1 to R9) took 54% of the area left free by the macros, which
is 62.6% with the macros counted, and gave a core of 71.28 x 109.35 um. The
floorplan now counts both, as above: with 3,253.1 um² of cells from the current
synthesis (run R10) it asks for 8,625.2 um², and the core is 77.004 x 112.050
um (8,628.3 um² on the row and site grid) in a die of 77.004 x 116.370 um. The
figures for 1 and 3 mechanisms in run R2 used the old rule. That die is a goal
of the block, so a later RTL keeps the core of 8,625.2 um² instead of deriving
it again (``outline_core_area_um2``): the mended RTL of run R40 synthesizes to
3,317.3 um² of cells and fills it to 54.7%.

==========  ===================================  ===================================
MECHANISMS  West edge, pins facing east          East edge, pins facing west
==========  ===================================  ===================================
1           two window macros                    two center-delay macros
2           two window macros                    three center-delay macros
3           two window macros, and below them    three center-delay macros
            the fourth center-delay macro
==========  ===================================  ===================================

When you build with 3 mechanisms, four center-delay macros would stack to
134.4 um, more than the core height, so the fourth one stands on the west edge.
The window macros are mirrored, because the pins of ``fakeregfile_128x64`` are
all on its left edge. The macros stand flush with the core edge, because a row
narrower than 14 um beside a macro gets no well tap. The stencil logic sits in the west, the multipliers in the
middle, and the pressure update and output registers in the east, so the data
runs in the same direction as the chain.

The chain pins (``in_*``, ``cfg_in_*``, ``scan_in``) are placed on the west edge
and their twins (``out_*``, ``cfg_out_*``, ``scan_out``) on the east edge at the
same heights, so that each tile-to-tile hop is a straight wire. They use M4 where
the edge is free and M6 over the macros. The injection pins are on the south edge
in its west half, and ``clk``, ``rst``, ``scan_en`` and ``test_mode`` in the
middle of the south edge. Every copy has the same pins in the same places.

.. figure:: images/prop_tile_routed.png
   :width: 60%

   The routed tile of run R43, with the supply straps hidden: the window macros
   on the west edge, the three center-delay macros on the east edge, and the
   injection, clock and test pins on the south edge. ``make pictures
   LEVEL=prop_tile`` writes it and its placed twin, ``prop_tile_placed.png``.

Top
~~~

::

    +----------------------------------------------------------------+
    | north margin                                                   |
    +--------+--------+---+--------+---+--------+---+--------+-------+
    | west   |        |   |        |   |        |   |        | east  |
    | region | tile 0 |   | tile 1 |   | tile 2 |   | tile 3 | strip |
    |        |        |   |        |   |        |   |        |       |
    +--------+--------+---+--------+---+--------+---+--------+-------+
    | south channel                                                  |
    +----------------------------------------------------------------+

The top is estimated at 15,000 cells of its own, 1,650 um² at 0.11 um² a cell,
which need about 3,060 um² at 54%. Most of them stand in the west region beside
the two injection buffers (2 x 702 um²) and the rest in the south channel and the
east strip, so a west region of 40 x 112 um (4,480 um²) holds them (estimate).
The west region holds the register port and register file in its north, the two
injection buffers with their pins facing the injection unit, and the input stage
against the west edge of tile 0.

=============  ===========  =========================================================
Region         Size         Reason
=============  ===========  =========================================================
west region    40 um        most of the top's own cells and the injection buffers
tiles          4 x 77.5 um  one tile each
channels       3 x 10 um    straight chain hops and the M7 straps, within the 12 um
                            that the specification allows
east strip     18 um        at least 14 um of usable rows for the output stage,
                            after the 2 um halo of tile 3
south channel  10 um        the per-tile registers and the clock trunk
north margin   2 um         register port pins
=============  ===========  =========================================================

This gives a core of 40 + 4 x 77.5 + 3 x 10 + 18 = 398 um by 2 + 112.4 + 10 =
124 um, which is 3.2:1 (estimate).

With the measured tile of 77.004 x 116.370 um (run R14) the same regions give
less than 3.2:1, so the floorplan widens the west region until the block
reaches it. The block is 425.952 x 132.840 um (3.21:1), with a west region of
69.120 um and a tile pitch of 87.264 um, which leaves channels of 10.26 um
(run R15). The extra width goes to the top's own logic, which came out at about
19,000 cells instead of 15,000. The first placed top (run R6) used the tile of
runs R1 to R9 and was 403.8 x 125.8 um.

The channels between tiles get no placement rows. A row there would be 6 um long
after the halos of its two tiles and would get no well tap, so no cell may stand
in a channel. The hops across a channel are about 10 um of wire from pin to pin
and need neither buffers nor antenna diodes. The rows of the south channel run
the length of the block and get taps as usual.

The global placement of the top fixes the output stage's registers in the east
strip, each data bit at the height of its ``out_data`` pin, before it places
the rest. Left free, the placer put the stage's row and strip counters in the
west region beside the register file that reads their events, so that tile 3's
``out_valid`` crossed the die to them in one cycle (run R17). Synthesis merges
the equal strip length registers of the input and output stages into one, which
both compare with their column count, so that register is fixed at the middle
of the south channel, half the die from either stage.

The per-tile injection buses, their returned ``inj_ready`` and ``inj_late``
pulses and the tile reset pass through one or two register stages in the south
channel, the last of them next to the tile, so that no path between the top and
a tile runs the length of the block. Tile 3 stands about 300 um from the
injection unit.

Clocks
------

=============  ==========  ============  ===============  ========================================
Clock          Pin side    Period func   Period scan      Domain
=============  ==========  ============  ===============  ========================================
``clk``        south       943 ps        10 ns            datapath, tiles, register file,
                                                          injection unit, all macros
``cfg_clk``    north       8 ns          10 ns            register port only, asynchronous to
                                                          ``clk``
=============  ==========  ============  ===============  ========================================

``clk`` enters at the middle of the south edge and runs as a balanced trunk in the
south channel to the four tile clock pins. The four pins must be reached within 10
ps of each other at every corner, so that a tile change made once holds in all
four placements. The top balances its own registers, above all those that face a
tile (input stage, injection registers, reset registers and output stage), to the
internal registers of the tiles, that is to the tile pin plus the insertion delay
of the routed tile at each corner, and not to the tile pins. Take that insertion
delay from the views of the routed tile, because an abstract written before
routing has a different latency and the top would then be balanced to the wrong
value. The clock pins of the macros, in the tiles and at the top, hang on the
register tree and are balanced with the registers around them, to avoid a
separate macro tree whose arrival differs from that of the registers.

The trunk is laid by the flow itself (``flow/cts_prop_cluster.tcl``), because the
tiles cover most of the core and the tree builder's branch points fell on them
(run R12). A root buffer at the pin drives one chain of buffers along the south
channel to each group of the top's registers: the west region, the east strip,
the channel registers beside each tile, and in each of these the registers on
port paths apart. The four tile pins hang on an H-tree of their own, a head
buffer at the middle of the tiles, a branch of two buffers to the middle of
each pair and a leaf buffer under each pin, all 43.6 um apart, so that every
pin sits behind the same buffers and wire (run R18). Separate chains of 18 to
156 um, padded one by one, had left the pins 42.7 ps apart at SS (run R17).
The routed tree read 5.8 ps in run R19 and 21.6 ps in run R21, because legs of
equal length met different neighbours in the south channel. The tree is now
routed at double spacing, and after the ECO the swap stage gives the tree buffer
that most narrows the spread its LVT twin, which took the pins from 9.5 ps to
3.1 ps apart in run R23. The
tree builder builds only below the end of each chain, and the flow then pads
each chain, and the tile tree as a whole, at its start until its registers line
up with the latest group.

Every clock gate is the kit's ICG behind the ``clock_gate`` wrapper, with its test
enable on ``scan_en``, sized to ``ICGx4`` by the flow. The tree is built to the 60
ps clock slew limit at the slow corner, on every pin of the clock network.

Resets
~~~~~~

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each one passes
through a ``sync_2ff`` in its own domain and is then applied as a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. The top sends a
registered ``rst`` to each tile from a register in the south channel next to it.
Datapath registers are not reset. In ``test_mode`` the synchronizers are bypassed
so that the pins control reset directly. Each domain also sees the reset of the
other through a synchronizer, so that the register port can refuse a request
while the logic behind it is in reset.

Each reset must be held for four ``cfg_clk`` cycles (32 ns). The slower path is
the ``cfg_clk`` side, which needs up to three cycles to carry an asynchronous edge
through two flops, and the fourth cycle makes sure that both domains apply the
reset together for at least one cycle. The ``clk`` side, including the tile reset
registers, needs only a few ``clk`` cycles. What each reset does alone is given in
*Interface of prop_cluster*, section Resets.

Modes and scan
~~~~~~~~~~~~~~

===========  ===========  =============  ==========================
Mode         ``scan_en``  ``test_mode``  Clocks
===========  ===========  =============  ==========================
``func``     0            0              ``clk`` 943 ps, ``cfg_clk`` 8 ns
``shift``    1            1              both 10 ns
``capture``  0            1              both 10 ns
===========  ===========  =============  ==========================

Full scan uses the ASAP7 SDFH cells, which have only a QN output, so the data
inverts at every flop of a chain. Each tile has four chains from west to east,
and each chain ends in a lockup latch, so that a tile-to-tile hop holds at any
skew below half a shift period. The top has five chains, which end at their
``scan_out`` pins without a latch of their own (run R12).

=======  ======================================================================
Chain    Path
=======  ======================================================================
0 to 3   ``scan_in[i]``, the top's own ``clk`` flops of the west region and
         the channels, the input stage among them, chain i of tiles 0 to 3 in
         order, the output stage and the other flops of the east strip,
         ``scan_out[i]``
4        the ``cfg_clk`` flops of the register port, from ``scan_in[4]`` to
         ``scan_out[4]``, both under the west region
=======  ======================================================================

No chain mixes clocks.

Timing budgets
--------------

The port budgets of the top are the specification's. They count from the mean
clock arrival at the port registers, and every minimum delay is 0.

=============================  =========  ===========  =========
Ports                          Direction  Clock        Max delay
=============================  =========  ===========  =========
``in_valid``, ``in_data``      input      ``clk``      380 ps
``inj_valid``, ``inj_data``    input      ``clk``      420 ps
``inj_ready``                  output     ``clk``      470 ps
``out_valid``, ``out_data``    output     ``clk``      470 ps
``reg_*``                      both       ``cfg_clk``  4 ns
=============================  =========  ===========  =========

Inputs are driven by ``BUFx2_ASAP7_75t_R``. The loads are 2 fF on the input
streams, 5 fF on the output stream and 4 fF elsewhere. The budget of
``inj_ready`` is the project's own, set equal to that of the output stream. The
paths between ``cfg_clk`` and ``clk`` and the paths from the reset pins are
bounded to one ``clk`` period by ``set_max_delay -ignore_clock_latency``, with
``set_false_path -hold``, and never by a clock group.

The tile budgets belong to the project, and you must keep them when you
change either level. They apply to every chain, injection and reset pin of the
tile.

========  ===========  ===========
Pins      Max delay    Min delay
========  ===========  ===========
inputs    350 ps       0
outputs   600 ps       -30 ps
========  ===========  ===========

The budgets add up across a hop. A tile output with 600 ps of output delay may
change 943 - 30 - 600 = 313 ps after its clock edge, and the next tile is closed
for an arrival at 350 ps, which leaves 37 ps for the wire across the channel and
the skew between two tile clock pins (at most 10 ps). For hold, an output with
-30 ps of minimum delay changes no earlier than 30 ps after its clock edge, and
an input with a minimum delay of 0 holds for a change at the edge, so each hop
keeps 30 ps of margin for skew between copies on top of the hold uncertainty. The
injection and reset pins take the same budgets, because the top feeds them from
registers next to each tile and reads the tile's injection outputs there.

The scan pins at both levels have budgets of their own, 75% of the period for
``scan_in`` and 30% for ``scan_out``, because a chain that ends in a lockup
latch changes about half a period after the clock edge. At the top the
functional mode gives ``scan_in`` 380 ps instead, the budget of the cell stream
beside it. ``scan_en`` holds the chains still there, but the timer still times
``scan_in`` to the chain heads at 943 ps, and with 75% it left no window (run
R17). The input delay of 707 ps and 5% derates on a 500 ps tree at each end
left 95 ps at SS for the path to a chain head, while hold at FF asked for 52 ps
of it. The shift and capture modes keep 75% of their 10 ns clock.

SLVT cells stay at or under 35% of the cells at each level. The constraints that
the flow reads leave ``scan_en`` and ``test_mode`` free, so that shift paths
behind clock gates are timed and get hold repair in the flow and in the ECO. Only
the sign-off mode files hold them by case analysis. With ``test_mode`` free, the
reset pins reach every reset register through the synchronizer bypass, which
sign-off times only at the 10 ns test clock, so the top's flow bounds the reset
pins by 10 ns. At 943 ps those paths took the whole of setup repair (run R18).

Power
-----

A tile has M1 and M2 rails, M5 straps that also reach the M4 supply pins of the
macros, and M6 straps that are the supply pins of the tile. The top has the same
grid in its own regions, M7 straps over the whole block that land on the M6 pins
of the tiles, and M8 and M9 straps. The block is fed at points on the M9 straps
under each bump pad, and sign-off is given these points rather than every strap.
Tiles route signals on M1 to M6 and the top on M1 to M7, and M8 and M9 carry only
power.

The static drop allowed on each rail is 3% of the supply, shared as 0.5% inside
a tile and 2.5% at the top, because the drops of the two levels add. The macro
figures below are the specification's estimates.

========================  ============  ========================  ============
Macro                     Power         Count at 2 mechanisms     Total
========================  ============  ========================  ============
``fakeregfile_128x64``    2.5 mW        20                        50 mW
``fakeram_256x64``        4 mW          2                         8 mW
========================  ============  ========================  ============

At 2 mechanisms the macros alone draw about 58 mW over a core of 398 x 124 um,
about 1.2 W/mm² (estimate). The bump pitch and the strap widths are sized from
the power of the testbench workload once it is measured, and are not fixed yet.

B0 provisions
-------------

The B0 stepping raises the hold uncertainty from 5 to 10 ps and cuts the data
transition limit from 100 to 75 ps. The clock tree, the macros, the pins and the
power grid are frozen, and at most 8% of the instances of each level may be
touched. A0 keeps room for this in four ways.

- A0 repairs data nets to 80 ps of transition, so that only nets between 75 and
  80 ps remain for B0. The top repairs to 70 ps, because its long south-channel
  nets read up to 30% slower after extraction than in the flow's estimates
  (run R17). A flop that drives four ``NAND2x1`` inputs over 5 um sees
  about 4.6 fF and 82 ps, which is legal at 100 ps and not at 75 ps.
- The 30 ps hold margin of the tile budgets stays in, so that the one tile change
  of B0 holds in all four placements.
- Along the pin edge of each macro a band of about 6 um is kept for the hold
  buffers of A0.
- Behind that band a hard keep-out of about 1.5 um is kept for B0 alone, and B0
  removes it.

The band and the keep-out are sized from the pin counts. The 64 ``wdata_in`` pins
of ``fakeregfile_128x64`` span 9 um of its edge, about 7 pins per um. Each macro
input needs about five hold buffers in A0 (estimate), and a ``BUFx2`` covers
0.073 um², so the hold buffers take about 2.6 um² per um of edge. In a 6 um band
that is a density of about 43%, while a 3 um band would be nearly full. For B0
the keep-out allows two more ``BUFx2`` on each of the 144 data inputs of a macro
(estimate), for the extra 5 ps of hold and the 75 ps transition limit. At half
density along the 33.6 um pin edge that is 144 x 2 x 0.073 / (0.5 x 33.6) =
1.25 um, rounded up to 1.5 um.

The scope of B0 is measured on the routed databases of A0 as the nets over 75 ps
and the hold endpoints that fail with 10 ps of uncertainty, and it must stay well
under 8% of the instances of each level.

The frozen clock tree includes its wires: their RC sets the latency and skew
that A0's timing and the B0 margins rest on. B0 therefore routes only the nets
that it changes, and the few untouched nets that it names with a reason, and
keeps every other wire and via of A0. The clock nets' double spacing
(non-default rules) holds for the wires that B0 lays beside them, as it did in
A0, so that their capacitance, and with it the arrival at each tile's clock
pin, stays as in A0.

Derivative at three mechanisms
------------------------------

The derivative is the same RTL built with ``MECHANISMS`` = 3 (``make
PRODUCT=m3``, into ``build/m3``). Each tile then carries r2 in bits 99:80 of the
word, a third coefficient pair in each Q-class entry, two more multipliers and a
fourth center-delay macro, so the block holds 4 x 6 + 2 = 26 SRAMs. Its clocks,
modes, ports, pin order, budgets and layers are those of the released product.
It is held from the start to the figures of the B0 stepping, 10 ps of hold
uncertainty and 75 ps of data transition, so its sign-off modes and its flow read
the B0 mode constraints, and its flow repairs data nets to 60 ps in the tile and
52 ps at the top, the released ratios applied to 75 ps. It is a full build, not an
ECO: its sign-off configurations (``signoff/prop_tile_m3.toml`` and
``signoff/prop_cluster_m3.toml``) have no frozen start and their own limits. The
word layout and the register map are those of *Interface of prop_cluster* at any
``MECHANISMS``, where r2 already has bits 99:80 and each Q-class entry an index
per mechanism.

Tile outline
~~~~~~~~~~~~

Synthesis at 3 mechanisms gives 30,036 cells and 4,171 um² of cells, against
23,213 cells and 3,253 um² at 2 (run R31). The six macros cover
6 x 280.9 = 1,685.4 um². At 54% with the macros counted, as in the released
tile, the core needs about 10,900 um², and the block equation of the tile
section gives::

    (88 + 4*W) / (12 + H) = 3.2        W * H = 10,900 um²

that is H = 124.4 um and W = 87.6 um. On the row and site grid the floorplan
makes a core of 87.264 x 125.010 um and a die of 87.264 x 129.330 um (run R31).
As in the released tile, the 54% counts the synthesized cells, and a later RTL
keeps the core of run R31 (54.8% at the mended RTL of R40). Repair, the tree
and hold buffers add to it, more so at 60 ps and 10 ps, and the placed and routed
utilization is recorded in the run table.

The macros are arranged by the data flow. The window macros are read at the
arriving cell's row and feed the stencil, so they stay on the west edge. The
center delay is written at the tile input and read by the memory-variable and
pressure updates, so its macros belong on the east edge with their pins facing
the update. Only three of them fit there: four stack to 134.4 um, and a tile that
tall would be 78 um wide and give a block of about 2.7:1. The fourth macro
therefore stands on the west edge under the two windows, which also stack to
three macros (100.8 um of 125.0 um). It is the macro that holds word bits 255:192.
At 3 mechanisms a word carries 202 bits, so this macro has 10 live data bits and
54 constant ones, and only those 10 read bits cross the tile to the update. Any
other choice would send 64 bits across.

Block outline
~~~~~~~~~~~~~

The tiles stand on the same grid, 12.288 um above the die's south edge, so the
core is 141.48 um tall and the die 145.80 um. At 3.2:1 the die is about 466.6 um
wide. After four tiles, three channels and the 18 um east strip the west region
takes the rest, about 69 um, which is close to the released 69.1 um. The tile
pitch is about 97.5 um, so the channels stay at 10.2 um, under the 12 um
allowed. The die is then about 68,000 um², 20% above the released 56,584 um².

The top's own logic grows only in the register file, which holds 8 x 32 more
bits of Q-class table (about 300 flops and their read multiplexer). Its ceiling
of 30,000 cells leaves room.

The derivative's top fixes more registers before global placement than the
released one: the input stage's row and column counters, its pad state, and the
reset flop that synthesis merges with the first reset stage of the tile links
stand in the west region beside tile 0's input pins. A strip boundary with a
drain armed closes a loop in one cycle from the counters through the drain state
and the port flops in the west region and back to the counters. Left free, the
counters went beside the strip length register in the middle of the south
channel, 183 to 195 um east of tile 0's west edge on the wider die, and that
loop missed setup by 74.3 ps at SS (run R43). Fixed, only the compare with the
strip length register, which changes only with a write, crosses the channel.
The released top leaves them free: its counters stand 153 to 165 um from that
edge, and it meets the loop.

Pins and clock
~~~~~~~~~~~~~~

The pin sides and order are those of the released tile. The chain pins span
about 80 um in the middle of the 129.3 um west and east edges, on M6 over the
macro stacks and on M4 above them. The injection, clock and test pins stay on
the south edge.

The tile clock pins hang on the H-tree of the released top: a head at the middle
of the tiles, a branch to the middle of each pair and a leaf under each pin. With
the pitch of 97.5 um each branch runs 97.5 um and each leaf 48.7 um. The flow
cuts both into stages of at most 50 um, so that each branch gets two buffers and
each leaf one, the shape of the released tree, where a 45 um stage cut its
87.3 um branches and 43.6 um leaves the same way. A single 97.5 um stage would
read about 63 ps of slew on the flow's clock wire estimate alone. The four pins
must still be within 10 ps of each other at every corner, and the top's
registers are balanced to the tiles' internal registers from the routed tile's
own views.

Power
~~~~~

The grid of the tile and of the top is unchanged in pitch and width. The tile's
drop comes mostly from the macros' M4 pins, each drawing about 4 mA at the slow
corner's supply under its own dense M5 straps (2.5 mW, an estimate of the
specification). The released tile dropped 0.42% of its 0.5% (run R30). The
taller straps are 8% longer, and a drop that grows with the square of the length
would reach 0.49%, so the tile's drop has almost no margin and is read on the
first routed tile. If it is over the share, the west stack, which now carries
three macros, gets denser M5 straps.

The top carries 10 mW more from the four new macros, 68 mW of macros in all, and
the tiles' logic grows by 28%. A bump grid of 40 um gives the wider die one more
column of bumps, about 10% more, and the plan first estimated the top's drop at
2.0 to 2.2% of its 2.5%. The routed top read 2.64% on VSS at the tiles' supply
pins, where each tile draws 76.6 mW against 60.8 mW in the released block (run
R39), so the derivative takes bump pads every 36 um, 48 in all against 33, and
then drops 1.99% on VDD and 2.32% on VSS. The bump points are written from the
derivative's database with that pitch.

Latency and budgets
~~~~~~~~~~~~~~~~~~~

The pipeline does not change with ``MECHANISMS``, so a tile still presents a cell
272 cycles after it takes it and the block 1,094 cycles port to port, against 275
and 1,106. The third mechanism adds one multiplier pair beside the other two and
one more input to the sum of the memory variables, in a carry-save tree that
takes it without another level of full adders in most bit positions. Global
placement of the derivative's tile read +38.7 ps of setup at the slow corner
(run R31). The spare three cycles a tile would take one more register stage if a
later run needs it. The tile budgets stand (350 ps in and 0 ps minimum in, 600 ps out and -30 ps
minimum out), so
each hop across a 10.2 um channel keeps the released 37 ps at SS for wire and
skew and 30 ps of hold margin at FF, now on top of 10 ps of uncertainty. The
south-channel paths to tile 3 lengthen by three times the 10 um of extra pitch,
about 30 um, and still pass a register beside each tile. The east output path
from tile 3 through the output stage to the east port keeps its 18 um strip and
its 470 ps budget.

On a hop between tile 1 and tile 2, whose clocks part at the head of the tree,
the 37 ps go to the 10 ps between the pins, about 16 ps of derate on the 160 ps
of tree that the two paths do not share, and about 7.5 ps for the channel wire
and the wire over the receiving tile's macro stack (about 4 fF, which the tile's
4 fF output load stands for). That leaves a few ps, so flat timing at the slow
corner must show every hop met.

The fourth center-delay macro sends its 10 read bits about 70 um across the tile
to the update. Its clock-to-output is the typical-only figure of the kit's fake
macro (218 ps), derated by 10% each way, so that path's slack is an estimate
and is read in the run record.
