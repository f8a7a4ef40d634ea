R16: the tile signed off
========================

Two changes to the clock tree stage closed the two misses of R14:

- Each scan lockup latch moves one level up the tree, from its leaf net to the
  net that feeds the leaf buffer. The latches take the falling edge, which
  left the tree about 50 ps after the rising one at the slow corner, and so
  stood 52.2 ps from the mean of the port registers. One buffer earlier, they
  stand within the window.
- The last hold misses are mended to 5 ps at both corners instead of 0 ps, so
  that the few ps that extraction reads worse than the estimates leave no
  miss. In this run ``cell1[62]_reg/SI`` took its second delay cell at +0.8
  ps.

The tile was rebuilt from synthesis in a folder of its own with the flow of
this commit (four threads) and copied into ``build/prop_tile``. The ECO stage
found no hold endpoint to mend and kept the routed database.

===============================  ==================  ==================
Figure, from ``signoff``         R14                 R16
===============================  ==================  ==================
setup slack                      +9.4 ps             +15.6 ps
hold slack                       -2.8 ps             +3.7 ps
port skew                        52.2 ps             43.0 ps
register skew at SS              94.9 ps             55.1 ps
clock latency at SS              318.5 ps            318.7 ps
clock-pin slew at TT             29.6 ps             30.9 ps
IR drop                          0.40%               0.40%
DRC markers judged               0                   0
===============================  ==================  ==================

``signoff run signoff/prop_tile.toml -j 5 --record`` wrote the tile's figures
to ``runs/signoff.csv``. Its only failure was the pending row for the record,
under which nothing failed any more. With the row removed, ``signoff run
signoff/prop_tile.toml -j 4`` gave::

    SIGNOFF PASS prop_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on this database, two threads each: the clock slew of
all 4,722 clock-network pins passes in every corner and mode (worst 44.6 ps at
SS, 28.5 ps at FF), the floorplan and target checks pass (utilization 54.0% as
synthesized and 57.7% routed, with the macros, SLVT 0.3%, four chains through
3,395 flops, nothing above M6), the scan flush shifts 512 bits through each of
the four chains of 848 and 849 flops (Verilator, 66 s), the four-state run of
the RTL and the final netlist sees no unknown control output, and flat timing
of the tile alone reads setup +15.6 ps and hold +3.7 ps, as ``signoff`` does.
The B0 count (DR-11) is 78 drivers of data nets over 75 ps and 3 hold endpoints
that fail with 10 ps of uncertainty, at least 81 instances or 0.32% of 25,261.

The tile is 25,256 placed cells and 3,574.7 um² of cells in a die of
8,960.96 um². It draws 60.6 mW at the workload, 41.8 mW of it in its five
SRAMs.
