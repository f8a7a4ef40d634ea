R18: the cluster's third pass
=============================

R17 left the top with seven setup misses, one hold miss, two slew pins and one
routing fault. Read again from that run's ``timing/func/SS/sta.tsv``, the setup
misses were four chain heads behind ``scan_in`` (-59.0 to -10.0 ps),
``u_output_stage.stage1_valid_reg/D`` from tile 3's ``out_valid`` (-34.8 ps)
and two registers of the first injection buffer's scaler (-8.9 and -8.5 ps).
The four tile clock pins were 42.7 ps apart at SS. This run rebuilt the top
nine times with eight threads, on the tile views of R16. Seven builds stopped
before routing on the faults listed below, and the two that were routed
(passes 2 and 3) were judged by ``signoff run --only timing,routing``.

Causes and fixes
----------------

- The scan inputs had no window. With 75% of the period as input delay,
  counted from the mean register arrival, and 5% derates on a 500 ps tree at
  both ends, setup left 95 ps at SS from ``scan_in`` to a chain head and hold at
  FF asked for 52 ps of it. The functional mode, where ``scan_en`` holds the
  chains still, now gives ``scan_in`` the 380 ps of the cell stream, and the
  test modes keep 75% of their 10 ns clock.
- The placer put the output stage's 25 row and strip registers in the west
  region beside the register file that reads their events. Regions in the
  global placer diverged (``GPL-0305``, ``GPL-0307``), and registers fixed in the
  floorplan, before the tap cells, broke the row cuts. The top now has a global
  placement script of its own (``flow/global_place_prop_cluster.tcl``) that
  fixes the 281 registers of the output stage in the east strip, each data bit
  at the height of its pin, places the rest around them and frees them again.
  A free placement read -213 ps with ideal clocks once the stage was in the
  strip, because synthesis had merged the strip length registers of the input
  and output stages into one. That register is now fixed at the middle of the
  south channel, and the placement reads +25.9 ps.
- The 34.8 ps miss on ``u_register_file.counter_value`` came from the event
  register of tile 3's late-event counter, which the placer put beside tile 3.
  The eight counters' event registers are fixed beside the register file.
- The tile pins hang on an H-tree of their own (head, branch and leaf buffers,
  each stage 43.6 um), padded as a whole. The first try had an integer division
  in the stage count, which left one 87 um stage and 103 ps of clock slew.
- The trunk balance ran on the kit's clock wire of 51 ohm/um, which reading the
  constraints after the tree sets again, against 19 ohm/um on M5. The long
  west chain came out early once routed, and the channel groups behind it
  missed hold by up to 17.7 ps at SS. ``balance_trunk`` sets the M5 wire again,
  and the top repairs hold to 20 ps.
- Hold repair put one ``BUFx2`` in front of 14 ``SE`` pins, which the sign-off
  modes hold constant, and left them at 130 ps of slew. The clock tree stage now
  leaves hold from ``scan_en`` out of repair.
- The injection buffers stand 0.576 um apart (12 M4 tracks), which removed the
  M4 fault at their pins. ``scan_out[4]`` stands under the west region with
  chain 4, whose last hop had run 400 um along the south channel at 135 ps of
  slew. ``cfg_clk`` has a buffer at its pin, and the top repairs slew to 70 ps.

Passes
------

====================================  ==========  ==========  ==========
Figure, ``signoff --only``            R17         pass 2      pass 3
====================================  ==========  ==========  ==========
setup slack at SS                     -59.0 ps    -34.8 ps    -33.9 ps
setup endpoints missing               7           7           19
hold slack                            -5.2 ps     -17.7 ps    +13.8 ps
pins over the slew limit              2           27          0
routing faults                        1           0           0
worst clock-net slew at SS¹           55.2 ps     61.2 ps     46.7 ps
tile clock pins apart at SS¹          42.7 ps     3.1 ps      1.5 ps
====================================  ==========  ==========  ==========

¹ For R17 on the routed top (``scripts/clock_slew.tcl`` and an OpenROAD probe
of the final database), for passes 2 and 3 the flow's estimate after the tree.

In pass 3 the one remaining miss was
``u_injection_unit.port_valid_reg`` to ``read_index`` and ``done`` (-33.9 ps, 19
endpoints), a 16-level path whose launch stands 37 ps later than its capture at
SS. The flow's setup repair had stopped at 3,000 moves among 1,297 failing
endpoints, most of them reset registers behind ``rst_n`` through the
synchronizer bypass at 943 ps, which exists only because the flow left
``test_mode`` free. The top's flow constraints now bound the reset pins by the
10 ns test clock instead. A first try held ``test_mode`` at 0 in the flow, which
left its net unbuffered at 589 ps of slew after the tree, since the repair
passes do not buffer a constant net and sign-off checks its slew in every mode.
That build was stopped, and the next (run R19, from a clean checkout) is the
first with the bound. No pass of R18 ran the whole of ``signoff``.
