R1: first synthesis and the number of mechanisms
================================================

Both levels were synthesized with ``make synth`` (Yosys, LVT and RVT, scan
flops mapped, four threads). The tile was also synthesized at ``MECHANISMS``
1 and 3 (``make synth PROP_MECHANISMS=N`` in a build folder of its own).

=================  ===========  ========  ==============  ====================
Level              MECHANISMS   Cells     Cell area um²   Scan flops
=================  ===========  ========  ==============  ====================
prop_tile          1            15,829    2,305.9         2,603
prop_tile          2            23,213    3,282.6         3,395
prop_tile          3            29,989    4,147.7         4,167
prop_cluster own   2            19,069    2,604.3         2,775
=================  ===========  ========  ==============  ====================

An earlier draft of the tile RTL, before the multipliers were rebuilt as
carry-save Booth arrays, gave 26,088 cells. It was not committed.

The estimate was about 27,000 cells a tile and 15,000 for the top's own
logic, 123,000 in all with 22 macros. ``MECHANISMS`` stays at 2:

- at 2 the block has 4 x 23,213 + 19,069 = 111,921 cells before the clock
  tree and hold repair add theirs, so it lands near the estimate. At 3 it
  would have about 139,000 cells before repair.
- the 22 macros of the estimate hold only at 2 (at 3 there are 26).
- the top's own logic is already 4,000 cells over its estimate.
