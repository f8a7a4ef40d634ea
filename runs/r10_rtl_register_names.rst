R10: register names of the tile's arrays
========================================

The rtl check of run R9 reported ``101 of 3497 registers' next states differ
from the RTL``, first ``u_memvar.decay_carry5[0][10]``, while equiv passed.
The difference lay in the names that synthesis gave the flops, not in their
logic.

read_slang turns each unpacked register array, such as ``logic [43:0]
decay_carry5 [MECHANISMS]``, into a memory. The memory passes inside
``synth`` then rewrote it before mapping it to flops::

    prop_tile.u_memvar.decay_carry5: removing const-0 lane 0
    Widening base width of memory ... by factor 2
    Mapping memory \u_memvar.decay_carry5 ... created 1 $dff cells ... of width 86

Bit 0 of every carry row is constant, so each word lost a lane, and the two
words were joined into one 86-bit word named ``decay_carry5[0]``. The flop of
RTL bit ``decay_carry5[0][11]`` was then called ``decay_carry5[0][10]``, and
the check, which pairs registers by name first, compared neighbouring bits.
The 24 flops of the first mechanism's stage-6 adder differed in turn, because
their inputs were paired wrongly. A two-word, 8-bit array with a constant bit
showed the same shift in isolation (``equiv_make`` on names: 1 of 17 cells
proved before, all proved after).

``flow/synth.tcl`` now maps arrays to flops with ``memory_collect`` and
``memory_map`` ahead of ``synth``, so each word keeps its RTL name and the
later passes work on plain flops. The tile holds 13 such arrays. The cluster's
own RTL holds none.

==============================  ===================  ===================
Figure                          Before               After
==============================  ===================  ===================
``--only rtl`` (floorplan odb)  FAIL, 5 of 6 items   PASS, 7 of 7 items
registers that differ           101                  0
points resting on random runs   48                   4
synthesized cells, area         23,213, 4,658.6 um²  22,895, 4,629.1 um²
==============================  ===================  ===================

The area includes the five macros. Eleven RTL registers still have no partner
in the netlist (``u_pressure.factor_sum7[3:1]``, ``product_sum9[3:0]``,
``u_memvar.gain_sum5[*][1:0]``), as before the change; every output and
register that has one is proved equal. Those eleven were not looked into.
