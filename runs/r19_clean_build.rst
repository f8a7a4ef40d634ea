R19: both levels from a clean checkout
======================================

``make signoff`` (``scripts/signoff.sh``) ran in a fresh clone of commit da9e877
under ``/var/cache``, with ``NUM_THREADS=8`` and ``RECORD=1``, and an empty build
folder. The tile had been built there from synthesis to its views earlier in the
same clone, at commit efc5368, whose tile inputs are the same; make found its
stages up to date. While the cluster was built, ``signoff/pending`` was brought to
commit 178ae54, which only drops the top's rows for slack, electrical and
routing, so that the cluster's sign-off run read the new list. The tile's
sign-off ran beside the cluster's build, with six threads.

Results
-------

``signoff run signoff/prop_tile.toml`` ended ``SIGNOFF PASS prop_tile: 27
passed``, with the same figures as R16 to the last digit: setup +15.6 ps, hold
+3.7 ps, 3,574.7 um² of cells, 113,252 um of wire, 60.6 mW.

``signoff run signoff/prop_cluster.toml`` ended::

    SIGNOFF FAIL prop_cluster (not signed off): 26 passed; failed: slack, electrical

- slack: ``setup/func/SS: -0.002481 ns, u_injection_unit.g_buffer[0].u_scale.
  scale[10]_reg/QN to u_injection_unit.g_buffer[0].u_scale.partial[67]_reg/D; 3
  of 6575 endpoints miss, by 0.004153 ns in all``. Hold passes at +13.9 ps.
- electrical: ``slew/func/SS: 2 pins over; worst _26233_/B2 0.1001 ns`` and
  ``slew/func/FF: 3 pins over; worst _26233_/B2 0.1014 ns``, on the 17 loads
  of one ``BUFx10_ASAP7_75t_L`` (``place5048``) spread over 17 um.

Every other check passed, among them equivalence to the synthesized netlist and
to the RTL, LVS, DRC (the deck ran on 121 of the die's 602 windows), gate
simulation, mutants, crossings, clocks with port skew, routing and IR drop.

``make signoff`` ended ``19 passed, 1 failed``, the failure being the cluster's
sign-off verdict. The flat timing step ran only the tile, because ``scripts/signoff.sh``
left the level to the ``LEVEL=prop_tile`` that make exports. The top was then
timed flat by hand on the clean build's netlists and SPEF, with the same
script and six threads (six sessions, about 60 s each):

==========  ========  ==========  ========  =========
Corner      Mode      Setup WNS   Failing   Hold WNS
==========  ========  ==========  ========  =========
slow        func      -2.5 ps     3         +24.9 ps
slow        shift     +2115 ps    0         +24.9 ps
slow        capture   +2115 ps    0         +24.9 ps
fast        func      +274.9 ps   0         +3.8 ps
fast        shift     +2302 ps    0         +3.8 ps
fast        capture   +2302 ps    0         +3.8 ps
==========  ========  ==========  ========  =========

The three setup misses are those of sign-off. In the fast functional session
every hop of DR-9 holds with margin: input stage to tile 0 +53.3 ps, tile to
tile +69.5 ps or more, injection into the tiles +42.0 ps or more, injection
from the tiles +24.4 ps or more, the resets +109.9 ps or more, tile 3 to the
output stage +22.9 ps. The worst flat hold, +3.8 ps, is inside the tiles on an
``SI`` pin, as in the tile alone.

=====================================  ====================  ====================
Figure                                 prop_tile             prop_cluster
=====================================  ====================  ====================
clock slew, every clock pin, SS        44.6 ps               47.2 ps
tile clock pins apart (flat, SS, FF)                         5.8 ps, 3.0 ps
tile register means apart (SS, FF)                           5.9 ps, 3.0 ps
scan flush                             4 chains, Verilator   5 chains, Verilator
B0 scope (DR-11)                       81, 0.32%             31, 0.14%
static drop, tile and top together                           2.26% (VSS, tile 0)
=====================================  ====================  ====================

The four tile clock pins, 42.7 ps apart at SS in R17, are now 5.8 ps apart,
within the plan's 10 ps. Flat timing lines each tile's registers up within
5.9 ps of each other. Runs R20 and later address the two misses.
