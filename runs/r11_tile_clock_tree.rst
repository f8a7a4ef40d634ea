R11: tile clock tree within the clock slew limit
================================================

Run R9 read 105.9 ps of clock-pin slew at TT on the leaf that feeds
``class_table[68]_reg``. The flow had hung the two clock pins of a
center-delay SRAM on that leaf, 21 um from its buffer, and the same was true of
four other leaves. The project's own limit is stricter than sign-off's: every
pin of the clock network, buffers and gates included, must stay under 60 ps at
the slow corner.

Each setting below was run on the same scanned tile database
(``4_2_scan.odb``) with ``flow/cts.tcl`` alone, four threads, and the worst
slew was read over every pin of every clock net, at both corners, after hold
repair and legalization, with estimated wires. The first three runs kept the
old tree otherwise. From ``b2`` on, the SRAMs have their own buffers (one
beside the leaf buffer's driver and one at each clock pin), the clock gates
are ``ICGx4``, and the clock port has a ``BUFx8`` at its pin.

=====  ======================  ==========  =========  ==========  ==========
Run    Clusters, trunk buffer  Worst slew  Pins over  Setup WNS   Hold cells
=====  ======================  ==========  =========  ==========  ==========
a      16 in 20 um, 40 um      119.2 ps    179        -21.8 ps    1,250
b      10 in 12 um, 30 um      96.0 ps     32         -0.7 ps     1,156
c      8 in 10 um, 25 um [1]_  139.2 ps    157        -3.6 ps     1,498
b2     10 in 12 um, 30 um      77.0 ps     25         -9.0 ps     1,059
d      10 in 12 um, 20 um      63.8 ps     3          -0.1 ps     939
e      8 in 10 um, 20 um       80.6 ps     27         -1.5 ps     964
f      10 in 12 um, 15 um      75.7 ps     18         -14.2 ps    1,046
g2     as d, with size-ups     56.9 ps     0          +3.9 ps     928
=====  ======================  ==========  =========  ==========  ==========

.. [1] with ``BUFx16f`` as root and largest tree buffer

In ``a`` the worst pins sat under the clock gates, which were ``ICGx1`` and
drove their own subtrees. In ``b`` they were the root buffer's input, which the
port's ``BUFx2`` (sign-off's port driver) reached over the wire from the pin,
96 ps. Smaller clusters alone (``c``, ``e``) made more leaves and wider upper
nets, and left those nets worse. The remaining misses of ``d`` were all leaf
buffers under one clock gate (``g_previous[5]``), on a net of nine leaf
buffers. The flow now swaps the driver of any clock net whose slew exceeds 50
ps, once the clocks are propagated, for a ``BUFx16f`` (four nets in ``g2``).

The tile flow now uses the settings of ``g2``. The figures rest on placement
estimates with M5 wire values. The routed figures follow in the tile's next
full run.
