R7: cluster mutants and the stale port logic
============================================

The first ``signoff run signoff/prop_cluster.toml --only coverage,mutants``
(commit 1b451ef) passed coverage but stopped before drawing a mutant::

    ERROR mutants      0 of 1 items passed, 40 s
            error run: with no mutant on, run test=workload of prop_cluster_tb does not
            pass on the RTL as Yosys reads it: BENCH FAIL cycle 4495: cell 0 of its strip

Every run of the bench failed the same way in the model that Yosys reads: the
fields that pass straight through a tile (``v2`` and ``q``) of the cell at
output slot k were those of cell k - 1, so the data ran one cycle behind its
valid bit. The same bench passed on the RTL, and the tile's own mutant run
passed.

A traced run of both models found the first register that differs at the
cluster's west port. The input stage loaded ``port_data`` with an enable
(``in_valid ? in_data : port_data``). In the RTL the enable sits inside the
``always_ff``, and the port is read at the clock edge. Yosys splits it into
logic in front of the flop, and Verilator 5.046 did not recompute that logic
when the testbench wrote the port from a class method, so the flop took the
previous cycle's value. A 30-line test shows the same lag with a direct
``assign d = v ? x : q`` in front of a flop driven that way. The injection port
(``inj_valid && inj_ready``) and the register port (``reg_req``) had the same
structure. The 14 clock gates of each tile were not involved.

Fix (commit a28bb1b): each of the three ports now loads plain flops with
no reset, enable or other logic in front of them, and every decision uses the
registered copies. ``inj_ready`` is a select among three registered decisions
by the word taken in the previous cycle. Latency stays at 272 per tile and
1,094 port to port, and ``reg_ack`` now answers one ``cfg_clk`` cycle later,
within the four cycles that the interface allows.

==================================  ===============  ==================
Check                               Before           After
==================================  ===============  ==================
bench on the Yosys model            0 of 12 runs     12 of 12
cluster mutants                     not drawn        46 caught of 55,
                                                     5 equivalent,
                                                     4 survivors
tile mutants                        48 of 50         48 of 50
==================================  ===============  ==================

The real hazard is in how the testbench drives the ports. Gate netlists will
always have buffers in front of port flops, so the benches are being changed
to drive every input from a module-level process. Gate-level simulation was
not run.
