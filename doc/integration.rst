Integration of prop_cluster
===========================

``prop_cluster`` is delivered as a hardened ASAP7 block with four hardened
``prop_tile`` partitions inside. The chip holds 32 copies of it. The core is
about 398 x 124 um (an estimate until the first full build), with the cell
stream entering on the west side and leaving on the east side, so that you can
place the block between the HBM-side router and the writer. The ports and
their behaviour are given in *Interface of prop_cluster*, and the floorplan,
clocking and budgets in *Design of prop_cluster*.

What the block needs
--------------------

Clocks
~~~~~~

You supply ``clk`` at 943 ps and ``cfg_clk`` at 8 ns. The two are asynchronous,
and the block makes no assumption about their phase. In the ``shift`` and
``capture`` modes both run at 10 ns. The block builds its own clock trees from
the clock pins, so you see its insertion delay in its Liberty views.

Resets
~~~~~~

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. You may assert and release them in any order and
at any time relative to either clock, as long as each is held low for its
minimum length (*Interface of prop_cluster*, section Resets). In ``test_mode`` the
synchronizers are bypassed, so the tester drives the reset pins directly.

Port budgets
~~~~~~~~~~~~

The port budgets are listed in *Design of prop_cluster*, section Timing
budgets. They count from the mean clock arrival at the block's port registers,
not from the clock pin. Your launch and capture registers must meet them with
that reference, which the block's Liberty views already express. The register
port budgets are for ``cfg_clk``, and the cell and injection streams are on
``clk``. The reset pins have no port budget, because each meets only its
synchronizer, and ``scan_en`` and ``test_mode`` are held constant within each
mode. The scan chain pins have budgets of their own in the same section.

Pins and layers
~~~~~~~~~~~~~~~

=======================================================  ==============
Pins                                                     Side
=======================================================  ==============
``in_valid``, ``in_data``                                west
``inj_valid``, ``inj_data``, ``inj_ready``               west
``out_valid``, ``out_data``                              east
``reg_*``, ``cfg_clk``, ``cfg_rst_n``                    north
``clk``, ``rst_n``                                       south, middle
``scan_en``, ``test_mode``                               south, middle
``scan_in``, ``scan_out[4]``                             south, under the west region
``scan_out[3:0]``                                        south, under the east strip
=======================================================  ==============

Signals inside the block use M1 to M7, and M8 and M9 carry only power. Keep chip
signal routing off the block, because the block uses every routing layer of the
kit.

Power
~~~~~

The block has VDD and VSS straps on M9 across its whole area, 2 um wide every 6
um, VDD and VSS alternating, and the same on M8 across them. Place your bump
pads over these straps, and connect them at points on the straps under each pad.
The block is signed off with its supply fed at such points, on a 40 um grid of
16 um pads with VDD and VSS alternating like a checkerboard
(``scripts/bump_sources.tcl`` writes the points), and with at most 2.5% of
static drop at the top level and 0.5% inside each tile, 3% in all. Any
drop in your bumps and package comes on top of that. The power of the macros is
estimated in *Design of prop_cluster*, section Power. The logic power comes from
the workload run of the testbench.

Scan
~~~~

The block has five scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 3 are on ``clk`` and chain 4 is on ``cfg_clk``. The scan flops have an
inverting output, so a chain inverts the data at every flop, and your pattern
generator must read the chain order from the scan netlist.

Hand-off views
--------------

Both steppings are delivered, A0 with the base figures and B0 after its ECO. The
views of each stepping come from one clean build of the repository with the
installed tools.

==============  ==========================  ==============================================
View            Levels                      Content
==============  ==========================  ==============================================
GDS             ``prop_cluster``            the full block with the four tiles merged
LEF             ``prop_cluster``,           abstract with the pins in their order,
                ``prop_tile``               obstructions and supply pins (M9 straps at
                                            the top, M6 straps in the tile)
Liberty         ``prop_cluster``,           one file per corner, each written in a session
                ``prop_tile``               with that corner alone loaded
netlist         both                        the final Verilog netlist with scan
SPEF            both                        extracted parasitics per corner
SDC             both                        the sign-off mode files
                                            ``constraints/LEVEL.MODE.sdc`` for ``func``,
                                            ``shift`` and ``capture``
==============  ==========================  ==============================================

The ``prop_tile`` LEF and Liberty are the partition abstracts that the top
level reads. They are written from the routed tile and from constraints without
a driving cell, because a driving cell on the clock port would be counted into
every arc of the view. An abstract written before routing has a different clock
latency and must not be used for the final top.

The ``Makefile`` at the repository root builds each level from RTL, one stage at
a time with a checkpoint after each, under ``build/prop_tile/`` and
``build/prop_cluster/``. You choose the level with ``LEVEL`` and the number of
mechanisms with ``PROP_MECHANISMS``. At present it runs synthesis, floorplan,
power grid and placement (``make synth``, ``make floorplan``, ``make pdn``,
``make place``), and ``make abstract`` writes the tile's LEF and its slow and
fast Liberty from the placed tile. That abstract serves the floorplan and
placement of the top only. The stages from clock tree to GDS, and the targets
that write the hand-off views of the routed levels, are not in the ``Makefile``
yet. Nothing under ``build/`` is kept in the repository.
