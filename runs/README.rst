Runs
====

Each row is one run of the flow or of ``signoff``, with the commit it ran on.
Runs R9 to R39 used the RTL of commit a28bb1b unchanged. Runs from R40 on use
the RTL of commit dc785f9, which mends two defects at the ports. Both keep the
tile's die of 77.004 x 116.370 um (8,960.96 um²) and the block's of 425.952 x
132.840 um (56,583.5 um²).
Setup figures are at the slow corner (SS, 0.63 V, 100 C) with 30 ps of setup
uncertainty and 5% derates. Clocks are ideal until the clock tree is built, so
hold is not reported before it. A record of each run that decided something
follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - R1
     - 2cf9a61
     - prop_tile
     - synthesis
     -
     -
     -
     -
     -
     - 3,282.6 (23,213 cells)
     - `R1 <r1_first_synthesis.rst>`_
   * - R2
     - 2cf9a61
     - prop_tile
     - floorplan, MECHANISMS 1 and 3
     -
     -
     -
     -
     -
     - 2,305.9 and 4,147.7
     - `R2 <r2_mechanisms.rst>`_
   * - R3
     - 2cf9a61
     - prop_tile
     - detailed placement
     - +31.3
     - 0
     -
     -
     -
     - 3,352.6 (23,353 cells)
     - `R3 <r3_tile_placement.rst>`_
   * - R4
     - 2cf9a61
     - prop_cluster
     - detailed placement
     - -205.5
     - -241.4
     -
     -
     -
     - 3,002.6 (22,250 cells)
     - `R4 <r4_top_placement.rst>`_
   * - R5
     - 334a3fb
     - prop_cluster
     - detailed placement
     - +36.4
     - 0
     -
     -
     -
     - 2,883.6 (21,454 cells)
     - `R4 <r4_top_placement.rst>`_
   * - R6
     - a28bb1b
     - prop_cluster
     - detailed placement
     - +31.7
     - 0
     -
     -
     -
     - 2,718.3 (19,681 cells)
     - `R6 <r6_top_outline.rst>`_
   * - R7
     - 1b451ef, fix a28bb1b
     - prop_cluster
     - ``signoff --only mutants``
     -
     -
     -
     -
     -
     -
     - `R7 <r7_cluster_mutants.rst>`_
   * - R8
     - 3d8f7d0
     - both
     - ``signoff --only mutants``, two draws
     -
     -
     -
     -
     -
     -
     - `R8 <r8_mutant_survivors.rst>`_
   * - R9
     - f02450c, without its tie change
     - prop_tile
     - GDS, full ``signoff``
     - +4.5
     - 0
     - -6.1
     - 0
     - 0
     - 3,602.7 (25,374 cells)
     - `R9 <r9_tile_first_signoff.rst>`_
   * - R10
     - 98f9ff0
     - prop_tile
     - synthesis, ``signoff --only rtl``
     -
     -
     -
     -
     -
     - 4,629.1 with macros (22,895 cells)
     - `R10 <r10_rtl_register_names.rst>`_
   * - R11
     - 5c17d34
     - prop_tile
     - clock tree, eight settings
     - +3.9
     - 0
     - +0.8 (est.)
     -
     -
     - 3,594.6 (25,497 cells)
     - `R11 <r11_tile_clock_tree.rst>`_
   * - R12
     - 3bde63b
     - prop_cluster
     - clock trunk, before repair
     -
     -
     -
     -
     -
     -
     - `R12 <r12_top_clock_trunk.rst>`_
   * - R13
     - 3bde63b
     - prop_tile
     - post-route ECO on R9's tile
     -
     -
     -
     -
     - 93
     -
     - `R13 <r13_eco_trial.rst>`_
   * - R14
     - 3bde63b
     - prop_tile
     - GDS, full ``signoff``
     - +9.4
     - 0
     - -2.8
     - 0
     - 0
     - 3,574.7 (25,255 cells)
     - `R14 <r14_tile_second_signoff.rst>`_
   * - R15
     - 3bde63b and working tree
     - prop_cluster
     - GDS, full ``signoff``
     - -111.9
     - -1,799
     - -28.2
     - 0
     - 1
     -
     - `R15 <r15_top_first_pass.rst>`_
   * - R16
     - d45631e
     - prop_tile
     - GDS, full ``signoff``, PASS
     - +15.6
     - 0
     - +3.7
     - 0
     - 0
     - 3,574.7 (25,256 cells)
     - `R16 <r16_tile_signoff_pass.rst>`_
   * - R17
     - 2ee0fa3
     - prop_cluster
     - GDS, full ``signoff``
     - -59.0
     - -218
     - -5.2
     - 0
     - 1
     - 21,479 cells
     - `R17 <r17_top_second_pass.rst>`_
   * - R18
     - ffb1fed, dcdb4e6
     - prop_cluster
     - GDS twice, ``signoff --only timing,routing``
     - -33.9
     - -273.1
     - +13.8
     - 0
     - 0
     - 
     - `R18 <r18_top_third_pass.rst>`_
   * - R19
     - da9e877
     - both, from a clean checkout
     - ``make signoff``: tile PASS, top 26 passed
     - -2.5
     - -4.2
     - +13.9
     - 0
     - 0
     - 3,027.0 (22,084 instances)
     - `R19 <r19_clean_build.rst>`_
   * - R20
     - bd2966d
     - both, from a clean checkout
     - ``make signoff``, stopped: top routing and LVS fail
     - 
     - 
     - 
     - 0
     - 1,759
     - 
     - `R20 <r20_threshold_swaps.rst>`_
   * - R21
     - d8c745c
     - both, from a clean checkout
     - ``make signoff``: both PASS, 21 of 21 steps
     - +24.9
     - 0
     - +13.6
     - 0
     - 0
     - 3,091.9 (23,079 cells)
     - `R21 <r20_threshold_swaps.rst>`_
   * - R22
     - 6383859 to f1cbb4d
     - both, in the working build
     - tile ``SIGNOFF PASS``, top routed (flow figures)
     - tile +1.8, top +21.1
     - 0
     - tile +2.8, top +13.5
     - 0
     - 0
     - tile 3,599.3
     - `R22 <r22_closure.rst>`_
   * - R23
     - bec8109
     - both, from a clean checkout
     - ``RELEASE=1 make signoff``: A0 both PASS, B0 stopped in the tile's ECO
     - tile +1.8, top +26.5
     - 0
     - tile +2.8, top +13.0
     - 0
     - 0
     - tile 3,599.3 (25,492 cells), top 3,058.9 (22,902 cells)
     - `R23 <r23_release.rst>`_
   * - R24
     - d81d93d, bef4a79
     - B0 of R23's tile, by hand
     - ``make b0 LEVEL=prop_tile``: 195 routing faults in both attempts
     -
     -
     -
     - 0
     - 195
     -
     - `R24 <r23_release.rst>`_
   * - R25
     - bef4a79, 2ed9fcf, 15b2591
     - B0 of R23's A0, by hand
     - tile routed clean when every wire went before one router call; top ``SIGNOFF FAIL`` on ``macros`` (tile LEF); 195 faults again with a second call in the session
     - tile +12.1, top +9.2
     - 0
     - tile +4.0, top +6.9
     - 0
     - 0
     - tile 3,670.4
     - `R25 <r25_b0.rst>`_
   * - R26
     - 3f007cc
     - both revisions, from a clean checkout
     - ``RELEASE=1 make signoff``: all four ``SIGNOFF PASS``; release 1.0
     - A0 tile +1.8, top +26.5; B0 tile +13.9, top +9.2
     - 0
     - A0 tile +2.8, top +13.0; B0 tile +4.5, top +6.9
     - 0
     - 0
     - A0 tile 3,599.3, top 3,058.9; B0 tile 3,670.4, top 3,098.7
     - `R26 <r25_b0.rst>`_
   * - R27
     - 384648a to 5e75155
     - B0 of R26's A0, by hand
     - both levels routed with every clock wire of A0 kept; tile ``SIGNOFF PASS`` (29) after one extra round; top with two nets over 75 ps at a 65 ps target, none at 60 ps
     - tile +13.6 (``signoff``), top +11.5 (flow)
     - 0
     - tile +5.1 (``signoff``), top +5.5 (flow)
     - 0
     - 0
     - tile 3,660.3, top 3,125.5
     - `R27 <r27_b0_wires.rst>`_
   * - R28
     - 5e75155
     - both revisions, from a clean checkout
     - ``RELEASE=1 make signoff``: all four ``SIGNOFF PASS``; B0 top failed ``flat_timing.tcl`` (tile clock pins 14.5 ps apart), so no release
     - A0 tile +1.8, top +26.5; B0 tile +12.9, top +11.5
     - 0
     - A0 tile +2.8, top +13.0; B0 tile +4.7, top +5.5
     - 0
     - 0
     - A0 tile 3,599.3, top 3,058.9; B0 tile 3,660.3, top 3,125.5
     - `R28 <r27_b0_wires.rst>`_
   * - R29
     - 156ba74
     - B0 routing on R28's placed ECO, by hand
     - both levels routed with obstructions along the held clock nets' non-default spacing; no wire inside a rule's spacing; top's tile clock pins 3.5 ps apart at SS; tile ``SIGNOFF PASS`` (29)
     - tile +13.8 (``signoff``), top +11.5 (flat)
     - 0
     - tile +4.5 (``signoff``), top +5.5 (flat)
     - 0
     - 0
     - tile 3,660.3, top 3,125.5
     - `R29 <r29_ndr_spacing.rst>`_
   * - R30
     - 156ba74
     - both revisions, from a clean checkout
     - ``RELEASE=1 make signoff``: all four ``SIGNOFF PASS``, ``45 passed, 0 failed``; release 1.1
     - A0 tile +1.8, top +26.5; B0 tile +13.8, top +11.5
     - 0
     - A0 tile +2.8, top +13.0; B0 tile +4.5, top +7.4
     - 0
     - 0
     - A0 tile 3,599.3, top 3,058.9; B0 tile 3,660.3, top 3,125.5
     - `R30 <r29_ndr_spacing.rst>`_
   * - R31
     - d2078ab
     - derivative (M3): tile, and top on the placed tile's views
     - tile synthesized (30,036 cells), floorplanned (87.264 x 129.330 um) and placed; top floorplanned (467.748 x 145.800 um, 3.21:1) and placed
     - tile +31.9, top +31.2 (placed)
     - 0
     -
     - 0
     -
     - tile 4,446.8, top 3,224.3
     - `R31 <r31_derivative.rst>`_
   * - R32
     - d2078ab
     - derivative tile
     - routed clean; ``signoff`` FAIL on slack (chain heads), data transition, clock slew at TT and record
     - -18.8 (``signoff``)
     - -44.6
     - +2.0
     - 0
     - 0
     - 4,914.5 (``signoff``)
     - `R32 <r31_derivative.rst>`_
   * - R33
     - d8e90fa
     - derivative top on R32's tile views
     - routed; ``signoff --only`` timing: slack and clocks pass, one pin at 75.5 ps
     - +25.6 (``signoff``)
     - 0
     - +14.9
     - 0
     - 0
     - 3,224.3 (placed)
     - `R33 <r31_derivative.rst>`_
   * - R34 to R37
     - d8e90fa and the working tree of 9f5b66f
     - derivative tile, from the tree
     - chain heads chosen four ways; R37 routed, its ECO left 154 violations and kept the routed database
     - R34 -14.1 (after the tree)
     -
     - R34 -3.9 (after the tree)
     - 0
     - R37 0 (routing), 154 (ECO, discarded)
     -
     - `R34 to R37 <r31_derivative.rst>`_
   * - R38
     - 9f5b66f
     - derivative tile
     - ``SIGNOFF PASS prop_tile_m3: 28 passed``, recorded with ``--record``
     - +5.7 (``signoff``)
     - 0
     - +2.3
     - 0
     - 0
     - 5,045.4 (``signoff``)
     - `R38 <r31_derivative.rst>`_
   * - R39
     - 9f5b66f
     - derivative top on R38's tile views
     - routed clean; ``signoff --only`` timing, clocks, transition and IR: slack and clocks pass, ``inj_ready`` at 78.8 ps, VSS drop 2.64% on 40 um pads and 2.32% on 36 um pads; flat timing and own checks pass
     - +20.1 (``signoff``), +5.7 (flat)
     - 0
     - +11.5 (``signoff``), +2.3 (flat)
     - 0
     - 0
     - 3,623.1 (``scripts/check_targets.tcl``)
     - `R39 <r31_derivative.rst>`_
   * - R40
     - dc785f9
     - both levels and B0 tile, mended RTL, clean clone
     - routed; tile ``signoff`` failed only ``record``; the tile's B0 left one fault with a held net after three rounds, and a fourth round (d45603e) cleared it
     - tile +8.5 (flow)
     - 0
     - tile +2.5 (flow)
     - 0
     - 0
     - tile 3,749.6
     - `R40 <r40_port_mends.rst>`_
   * - R41
     - e9f3c61, edb2e19
     - CI
     - ``28 passed, 2 failed`` (the top's early run on a placed tile's abstract, the tile at one mechanism in the product's core), then ``30 passed, 0 failed``
     -
     -
     -
     -
     -
     -
     - `R41 <r40_port_mends.rst>`_
   * - R42
     - edb2e19, 7c56d24
     - all six configurations, from a clean checkout
     - ``RECORD=1 make signoff``: tile and B0 tile ``SIGNOFF PASS``; top failed ``structure`` on the unread tag bits and the own clock slew (60.2 ps); stopped
     - tile +13.1, top +28.9
     - 0
     - tile +2.5, top +12.5
     - 0
     - 0
     - tile 3,749.6, top 3,515.4
     - `R42 <r40_port_mends.rst>`_
   * - R43
     - a487654
     - all six configurations, from a clean checkout
     - ``RECORD=1 make signoff``: A0 tile and top and B0 tile ``SIGNOFF PASS``; B0 top ``SIGNOFF FAIL`` (5 routing faults, 3 pins at 75.2 ps); derivative ``SIGNOFF OPEN`` on both levels; every own check on A0 and B0 passed
     - A0 tile +13.1, top +28.9; B0 tile +13.7, top +9.3; derivative tile -2.2, top -74.3
     - 0 on A0 and B0
     - A0 tile +2.5, top +12.5; B0 tile +3.0, top +6.2; derivative tile -2.5, top -0.8
     - 0
     - B0 top 5
     - A0 tile 3,749.6, top 3,515.5; B0 tile 3,801.1, top 3,587.4
     - `R43 <r40_port_mends.rst>`_
   * - R44
     - 4daf7be
     - derivative tile, its new threshold swap stage on R43's routed tile, development checkout
     - ``signoff`` failed only ``record`` and the three pending rows, which had nothing left to name
     - +18.1 (``signoff``)
     - 0
     - +2.2 (``signoff``)
     - 0
     - 0
     - 5,144.4 (``signoff``)
     - `R44 <r44_b0_rounds.rst>`_
   * - R45
     - 89e08a5, 6f87cf6, 3ff5438
     - B0 of both levels made again on R43's A0, the derivative's tile from its ECO, then ``RECORD=1 make signoff``, clean clone
     - A0 and B0 of both levels and the derivative's tile ``SIGNOFF PASS``, every own check on A0 and B0 passed; the derivative's top failed power, ir and levels on its tile's report, which the tile's run beside it had emptied
     - A0 tile +13.1, top +28.9; B0 tile +13.7, top +9.5; derivative tile +18.1, top -74.3
     - 0 on A0, B0 and the derivative's tile
     - A0 tile +2.5, top +12.5; B0 tile +3.0, top +6.2; derivative tile +2.2, top -0.8
     - 0
     - 0
     - A0 tile 3,749.6, top 3,515.5; B0 tile 3,801.1, top 3,587.4
     - `R45 <r44_b0_rounds.rst>`_
   * - R46
     - 62cf0c2
     - all six configurations, ``RECORD=1 make signoff`` again, clean clone
     - ``64 passed, 2 failed``: A0 and B0 of both levels and the derivative's tile ``SIGNOFF PASS``, every own check on them passed; the derivative's top ``SIGNOFF OPEN`` and its flat timing failed
     - A0 tile +13.1, top +28.9; B0 tile +13.7, top +9.5; derivative tile +18.1, top -74.3
     - 0 on A0, B0 and the derivative's tile
     - A0 tile +2.5, top +12.5; B0 tile +3.0, top +6.2; derivative tile +2.2, top -0.8
     - 0
     - 0
     - A0 tile 3,749.6, top 3,515.5; B0 tile 3,801.1, top 3,587.4; derivative tile 5,144.4, top 4,099.7
     - `R46 <r44_b0_rounds.rst>`_
   * - R47
     - 6224172
     - A0 tile, ``signoff`` with ``+test=late_pair`` added to its bench list, clean clone
     - ``SIGNOFF PASS prop_tile: 29 passed``, ``record`` compared with R46
     - +13.1 (``signoff``)
     - 0
     - +2.5 (``signoff``)
     - 0
     - 0
     - 3,749.6 (``signoff``)
     - `R47 <r44_b0_rounds.rst>`_
   * - R48
     - 64391ec
     - derivative top, R43's routed database: the three mend cells replaced by candidates and timed again
     - probe in the flow's session, no routing change: BUFx2 RVT reads 45.2 to 45.5 ps at the address pins, every delay cell 86.8 ps or more
     -
     -
     - 11.0 to 14.0 at the address pins with BUFx2
     -
     -
     -
     - `R48 <r48_derivative_top.rst>`_
   * - R49
     - 64391ec with trial scripts
     - derivative top, counters and pad state fixed west of tile 0
     - tree stage; stopped in routing
     - -7.7
     - -75.1
     - +11.8
     -
     -
     - 4,090.2 (tree stage)
     - `R49 <r48_derivative_top.rst>`_
   * - R50
     - 1bb7e12
     - derivative top, counters, pad state and merged reset flop fixed beside tile 0's input pins, BUFx2 mends, slew repair after hold repair, swap guard in ps
     - routed; ``signoff --only slack,electrical``: slack met, 2 pins over 75 ps (89.2 ps)
     - +21.9 (``signoff``)
     - 0
     - +10.3 (``signoff``)
     - 0
     -
     - 4,090.6 (tree stage)
     - `R50 <r48_derivative_top.rst>`_
   * - R51
     - de78c23
     - derivative top, R50's tree stage with the slew repair on the global routes
     - routed; ``signoff --only slack,electrical``: slack and electrical met (worst 72.0 ps); ``scripts/flat_timing.tcl`` passed at both levels
     - +20.1 (``signoff``)
     - 0
     - +7.7 (``signoff``)
     - 0
     -
     - 4,094.1 (after the repair on the global routes)
     - `R51 <r48_derivative_top.rst>`_
   * - R52
     - 02cfc7e
     - all six configurations, ``RECORD=1 make signoff`` in a clean clone from an empty build folder
     - ``66 passed, 0 failed``: all six configurations ``SIGNOFF PASS``, every own check passed; the released layouts and the derivative's tile equal those of R40, R43 and R45, the derivative's top that of R51
     - A0 tile +13.1, top +28.9; B0 tile +13.7, top +9.5; derivative tile +18.1, top +20.1
     - 0
     - A0 tile +2.5, top +12.5; B0 tile +3.0, top +6.2; derivative tile +2.2, top +7.7
     - 0
     - 0
     - A0 tile 3,749.6, top 3,515.5; B0 tile 3,801.1, top 3,587.4; derivative tile 5,144.4, top 4,094.1
     - `R52 <r48_derivative_top.rst>`_
