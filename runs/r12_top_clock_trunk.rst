R12: the cluster's clock trunk
==============================

The first clock tree of the top, built by the tree builder from the clock pin
with the tile settings of R11 and the four tiles as macro sinks, read as
follows before timing repair (placed top, tile views from the routed tile of
R9, slow corner, estimated wires)::

    setup WNS -170.5 ps    clock net slew up to 356.7 ps, 104 pins over 60 ps
    registers 360.3 to 627.1 ps after the root, tile clock pins 165 to 182 ps

The tiles cover most of the core. The builder's branch points fell on them and
were legalized into the south channel, so most of the tree ran along the
channel at y = 7 um and climbed into the west region and the east strip from
there, with nets of 14 leaf buffers and up to 120 um of wire. Trunk buffers
every 60 or 100 um (runs A and B) changed little: 107 and 164 pins stayed over
60 ps and the registers spread over 267 ps.

``flow/cts_prop_cluster.tcl`` now lays the trunk itself. A root buffer stands
at the clock pin, and a chain of ``BUFx16f`` buffers runs along the middle of
the south channel to each group of registers (the west region, the east strip,
and the channel registers beside each tile) and to each tile's clock pin, at
most 40 um apart. The tree builder then builds only below the end of each
chain. Once the clocks are propagated, each chain gets buffers at its start
until its registers line up with the latest group, where a tile's registers
count at its pin arrival plus the mean of the insertion delays in its slow
view (285 ps for the R9 tile).

===========================  ==================  ==================
Figure, slow corner          Stock tree          Own trunk (T3)
===========================  ==================  ==================
registers, min to max        360.3 to 627.1 ps   522.8 to 551.1 ps
registers, mean              506.3 ps            539.9 ps
west region, mean            not split           537.5 ps
east strip, mean             not split           545.0 ps
tile clock pins              165.0 to 181.5 ps   252.8 to 275.9 ps
tile registers (estimate)    450 to 467 ps       538 to 561 ps
clock pins over 60 ps        104 (worst 356.7)   1 (194.2, see below)
===========================  ==================  ==================

At the fast corner the registers read 311.7 to 331.6 ps and the tile pins
126.7 to 143.7 ps. The one slew miss left was the ``cfg_clk`` lockup latch at
the south scan pins, which the tree reached through buffers that placement
repair had put on the clock net. Placement repair now leaves both clock nets
alone.

The four chain-end lockup latches of the top read 643 ps: a latch takes the
falling edge, which comes out of the trunk about 90 ps after the rising one at
the slow corner. That put them outside the window of registers on port paths
(5% of the period around the mean). The cluster's chains therefore end at their
scan_out port buffers without a latch. The tiles' chains keep theirs.

These figures come from the trunk stage alone, on the placed top of R6's
outline, before timing repair. The routed figures follow in the top's first
full run.
