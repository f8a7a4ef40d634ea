R17: the cluster's second pass
==============================

The top was rebuilt from synthesis with the fixes that R15 called for, and
with the signed-off tile of R16 as its macro. Seven threads.

- M8 and M9 carry straps of their 2 um maximum width every 6 um, VDD and VSS
  alternating (4 um at 10.8 um stopped pdngen with ``PDN-0107``). Under each
  16 um bump pad three straps of its net now take a feed point, 45 points for
  each net, written by ``scripts/bump_sources.tcl``.
- The chains go from ``scan_in[i]`` through the top's flops of the west region
  and the channels straight into tile 0, through the four tiles tile to tile,
  and from tile 3 into the east strip. Each part is threaded by a walk to the
  nearest flop from the pin or tile it follows, and the scan pins stand under
  the west region and the east strip.
- The registers on port paths form trunk groups of their own.
- Hold is repaired to 15 ps in the clock tree stage, and the ECO stage lists
  what is left without rerouting the top (one endpoint, -3.3 ps at FF).

===================================  ==================  ==================
Figure                               R15                 R17
===================================  ==================  ==================
setup slack, sign-off                -111.9 ps           -59.0 ps
setup endpoints missing              93                  7
hold slack, sign-off                 -28.2 ps            -5.2 ps
port skew                            50.9 ps             within 47.15 ps
register insertion at SS, flow       450.6 to 557.6 ps   493.2 to 561.8 ps
IR drop VDD, VSS                     12.25%, 8.06%       1.79%, 1.90%
pins over the slew limit at SS       42                  2
routing faults                       1                   1
clock-network slew, every pin        not run             55.2 ps at SS
===================================  ==================  ==================

What ``signoff run signoff/prop_cluster.toml -j 8`` still fails:

- slack: ``setup/func/SS: -0.058977 ns, scan_in[2] to
  u_injection_unit.g_buffer[0].u_scale.scale[7]_reg/SI; 7 of 6575 endpoints
  miss``. Four of the seven are chain heads behind ``scan_in[0]`` to
  ``scan_in[3]`` (-59.0 to -10.0 ps), whose 75% budget leaves about 200 ps to
  reach the head of a chain. The other three are
  ``u_output_stage.stage1_valid_reg/D`` from tile 3's ``out_valid``
  (-34.8 ps), which the placer had put in the west region, and two registers
  of the first injection buffer's scaler (-8.9 and -8.5 ps). This record
  first put all seven down to the scan inputs; the list was read again from
  the run's ``timing/func/SS/sta.tsv`` for R18.
  ``hold/func/FF: -0.005236 ns, scan_in[0] to
  u_injection_unit.g_buffer[0].u_scale.word[21]_reg/SI``, one endpoint in
  each mode.
- electrical: ``slew/func/SS: 2 pins over; worst wire6374/A 0.1353 ns``.
- routing: the same M4 spacing fault at the pins of the first injection buffer
  as in R15 (``u_injection_unit.g_buffer[0].u_buffer.u_macro`` against the
  other buffer's ``read_data[0]`` at 16.708, 44.184 um).

Structure, crossings, equiv and rtl pass with the entries added after R15, and
so do clocks, ir, lvs, gatesim, bench, mutants, levels (on the tile's report
of R16), goals and drc (the deck ran on 121 of the die's 602 windows). The
run ended::

    SIGNOFF FAIL prop_cluster (not signed off): 26 passed; failed: routing, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The rows for routing, slack, electrical and record went into
``signoff/pending`` after this run had started, so the run counted them as
failures. A second run on the same database, ``signoff run
signoff/prop_cluster.toml -j 12 --record``, wrote the top's figures to
``runs/signoff.csv`` and ended::

    SIGNOFF FAIL prop_cluster (not signed off): 26 passed; failed: record; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Its one failure was the pending row for the record, under which nothing failed
once the figures were written. That row is now gone, and no run has been made
since it went.

The top draws 265.3 mW at the workload, 256.5 mW of it in its macros, the four
tiles included. ``scripts/ir_total.py`` adds the tile's drop to the top's at
each tile: VDD 15.26 mV (2.18%) at tile 3 and VSS 15.84 mV (2.26%) at tile 0,
within 3%. Its check against the report's own figure first failed on the
report's rounding to 0.1 mV, and now allows half the last printed digit.

Own checks on this top, three threads each: the clock slew of all 4,224
clock-network pins passes at every corner and mode (55.2 ps at SS, 45.1 ps at
TT, 41.4 ps at FF), the scan flush passes on all five chains (4,083 flops in
each of chains 0 to 3, counting the tiles', and 131 in chain 4; Verilator,
96 s), the four-state run of the RTL and the final netlist with the tile's
netlist sees no unknown control output, and the target and floorplan checks
pass (3.21:1, channels of 10.26 um, tiles in order, SLVT 3.0%, five chains
through 2,878 top flops, nothing above M7). The B0 count (DR-11) is 162
drivers of data nets over 75 ps and 4 hold endpoints failing with 10 ps, at
least 166 instances or 0.77% of 21,479. Flat timing did not run: in the flat
netlist the nets of the top's SPEF that meet a tile pin end on a hierarchical
pin, and 1,766 drivers were left without parasitics, which the script refuses.

The arrival spread of the four tile clock pins was read with OpenROAD on the
final database and its SPEF, one corner a session, with the flow's SDC: 249.5,
278.4, 264.9 and 235.6 ps at SS (42.7 ps apart) and 139.7, 152.2, 146.7 and
136.6 ps at FF (15.7 ps apart). The plan asks for 10 ps. The trunk pads each
tile's chain with whole buffers of 22 to 35 ps to line its registers up with
the top's, which leaves this much between the tiles. The register insertion of
the top reads 511.6 ps at SS (493.2 to 561.8) and 289.2 ps at FF.
