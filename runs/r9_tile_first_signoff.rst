R9: tile back end and first full sign-off
=========================================

The tile went from placement to GDS with the new stages: scan stitching by
location (``4_2_scan``), clock tree with hold repair (``5_1_cts``), global and
detailed routing with fill (``5_2_route``), the final database with its
netlist and parasitics (``6_final``) and the GDS streamed by KLayout
(``6_gds``). Six threads.

Scan has four chains of 848 to 849 flops, one per horizontal band, each from
its west ``scan_in`` pin to a lockup latch (``DLLx1``) at its east
``scan_out`` pin. Every chain was traced from its input through its latch to
its output on the database.

=================================  =========================================
Figure                             Value
=================================  =========================================
setup WNS at SS                    +2.9 ps after the tree, -1.6 ps at global
                                   route, +8.3 ps extracted (sign-off +4.5 ps)
hold WNS at FF, flow               -0.1 ps (sign-off -6.1 ps at SS, see below)
clock insertion at registers       SS 305 ps mean (283 to 353), FF 160 ps
register skew                      70 ps at SS, 41 ps at FF
global-route overflow              0 (22% of capacity)
detailed-route violations          8,176, 1,458, 1,245, 101, 4, 0
cells, area                        25,374, 3,602.7 um², 59.2%, SLVT 2.0%
hold cells                         1,384
run time                           about 40 minutes, 29 of them in routing
=================================  =========================================

``signoff run signoff/prop_tile.toml`` (all checks, six threads) gave
SIGNOFF FAIL with 22 checks passing, among them bench, gatesim, equiv, crossings,
placement, grid, routing, antenna, drc and lvs. What failed:

- structure: the four lockup latches and the 29 constant and 30 unread word
  bits of the unused ``r2`` field and the reserved bits were not listed. They
  are now listed under ``[[allow]]``, and ``--only structure`` passes.
- electrical: ``slew/func/SS: 589 pins over; worst _40560_/A 2.291 ns``.
  Synthesis left one TIELO and one TIEHI net for the whole tile, reaching 398
  SRAM mask and data pins. ``flow/scan.tcl`` now gives each tie its own cell
  (431 cells in a trial), which cleared these pins before routing. That
  change is not routed yet.
- slack: ``hold/func/SS: -0.006106 ns, scan_in[0] to u_window.row1[4]_reg/SI``.
- clocks: ``slew/func/TT: 105.89 ps (at most 60), class_table[68]_reg/CLK``
  with 68 of 3,399 pins over, and ``port_skew/func/SS/clk: 0.047547 ns (at
  most 0.04715)``. Both come from the class_table branch of the tree.
- ir: ``drop/VDD: 0.68757 % (at most 0.5)`` at the third center-delay macro.
- rtl: ``101 of 3497 registers' next states differ from the RTL``, first
  ``u_memvar.decay_carry5[0][10]``, while equiv (final against synthesized)
  passes, so the difference lies between the RTL and the synthesized netlist.
- record: no ``runs/signoff.csv`` yet.

The open items stand in ``signoff/pending``. The tie-cell change means that
the next ``make finish LEVEL=prop_tile`` redoes the stages from scan onwards.
