R4: top placement at 943 ps
===========================

``make place LEVEL=prop_cluster`` placed the top with the four tiles as
macros from the placed tile's abstract (R3) and its per-corner Liberty. The
top missed by 205.5 ps, against the aim of no worse than -47 ps.

Two paths fail, both from RTL structure:

- ``inj_data[33]`` to ``inj_ready_reg``, -205.5 ps. The port budget takes
  420 ps, and about 20 cells of region and overflow decisions follow in the
  same cycle. The decision must be made from a registered copy of the word.
- ``out_valid``, -35.9 ps. Synthesis merged the output port register with an
  equal register that also feeds the counters in the west region, so the
  placer pulled it about 300 um from its east pin.

::

    Startpoint: inj_data[33] (input port clocked by clk)
    Endpoint: inj_ready_reg (rising edge-triggered flip-flop clocked by clk)
                      420.0  420.0 v input external delay
                            1078.7   data arrival time

Fix and rerun (R5)
------------------

The injection unit now works out three decisions from registers alone (no
word taken, a word taken, an end marker taken), and the port's ``inj_valid``
and end bit only select among them. The counters of the output stage take
their event from the east port register, one cycle later, so no register
equal to the port's source is left to merge. The cluster bench passed all its
runs after both changes.

=============  ==========  ==========
Figure         R4          R5
=============  ==========  ==========
WNS            -205.5 ps   +36.4 ps
TNS            -241.4 ps   0
cells          22,250      21,454
SLVT share     7.8%        8.7%
=============  ==========  ==========

The worst path of R5 is inside the amplitude scaling multiplier
(``u_injection_unit.g_buffer[0].u_scale.scale[13]_reg`` to
``...partial[98]_reg``), with 36.4 ps to spare.
