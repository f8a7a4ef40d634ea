R14: the tile's second full sign-off
====================================

The tile was rebuilt from synthesis with the changes of R10 to R13: register
arrays mapped before synthesis, the core sized with its macros (77.004 x
112.050 um), dense M5 over the SRAMs, and the clock tree of R11 with
``repair_design`` after it, because the ``ICGx4`` gates had loaded their
enable nets to 149 ps. Six threads, commit 3bde63b.

===================================  ========================================
Figure                               Value
===================================  ========================================
setup WNS at SS                      +3.9 ps after the tree, -0.9 ps at global
                                     route, +4.5 ps extracted (sign-off +9.4 ps)
hold WNS at FF, flow                 -6.1 ps extracted on ``cell1[62]_reg/SI``
                                     (sign-off -2.8 ps)
clock insertion at registers         SS 318.5 ps mean (275.8 to 370.7), FF
                                     172.7 ps mean
register skew                        94.9 ps at SS, 34.2 ps at FF
clock-net slew, every clock pin      44.6 ps at SS, 30.4 ps at TT, 27.7 ps at
                                     FF (``scripts/clock_slew.tcl``)
detailed-route violations            0 after 28 minutes
cells, area                          25,255, 3,574.7 um², SLVT 0.3%
utilization, cells and macros        57.7% of the core (54% as synthesized)
===================================  ========================================

``signoff run`` on this database (before the ECO stage, four threads) gave 23
checks passing, drc, lvs, equiv, rtl, gatesim, crossings, routing, ir and
electrical among them. The drop is 2.78 mV, 0.40% against 0.5%, at 60.6 mW
of which the macros take 41.8 mW. What stayed open:

- slack: ``hold/func/FF: -0.002788 ns, scan_in[2] to cell1[62]_reg/SI``, and
  the same in shift mode.
- clocks: ``port_skew/func/SS/clk: 0.052193 ns (at most 0.04715),
  scan_lockup_2/CLK at 0.3707, mean 0.3185; 4 of 907 port registers over``.
  The four lockup latches take the falling edge, which comes out of the tree
  about 50 ps after the rising one at the slow corner.
- record: no ``runs/signoff.csv`` yet.

The rows for rtl, ir and electrical came off the pending list, where nothing
failed under them.

The ECO stage found the one hold endpoint (-6.1 ps), and its incremental route
stopped with DRT-1231 on ``g_previous[6].u_previous.q[12]_reg/SI``, so it
routed every signal net again (R13).

Own checks on this database: the scan flush passed on all four chains (848 and
849 flops, Verilator, 75 s), the four-state run of RTL and netlist passed,
and the target check passed (utilization 57.7% with the macros, SLVT 0.3%,
every pin on its side). The density beside the macros (DR-12) reads 23% in the
first row of the hold band, 1% in the next three, nothing in the keep-out and
65 to 70% from 8 um on.
