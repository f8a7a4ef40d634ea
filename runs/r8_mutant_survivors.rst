R8: surviving mutants
=====================

``signoff run signoff/NAME.toml --only design,bench,coverage,mutants`` was run
on both levels with the default draw and with ``--seed 2``. Every surviving
mutant got a new test or a written reason why no legal stimulus can observe
it.

=================  ==============  ===============  ===========================
Level, draw        All (bar 26)    Control (bar 14)  Survivors
=================  ==============  ===============  ===========================
cluster, default   28 of 30        20 of 20          17, 26
cluster, seed 2    28 of 30        20 of 20          3, 27
tile, default      28 of 30        20 of 20          4, 15
tile, seed 2       27 of 30        19 of 20          4, 11, 24, 105
=================  ==============  ===============  ===========================

The cluster figures are from the benches of commit 3d8f7d0 with the
``abandon`` run added. Before the new cases the cluster's default draw left 17,
26, 108 and 111, and seed 2 left 27, 97 and 109.

Tests added:

- 108 and 109 (injection region choice and a lost word): ``+test=abandon``
  fills tile 0's prefetch queue right after ``rst_n``, so one buffer's region
  stays busy while the next word's region is free, and the word must be taken
  without a stall. A word of segment 3 must be held while segment 1 still
  holds its region.
- 111 (cfg-domain reset synchronizer stuck): ``+test=cfg_rst_sweep`` raises a
  clear of ``IN_DROPPED`` in the cycle in which ``cfg_rst_n`` falls, with cells
  dropping, and checks the count after the reset ends.
- 97 (buffer read starved by writes): ``+test=capacity`` writes full lists of
  steps 1 to 3 into the buffer that tile 0 is reading.

Survivors left, with the reason:

- cluster 26: ``held_addr`` is loaded when the request rises, at least two
  ``clk`` cycles before the capture, so the inverted capture loads the same
  address.
- cluster 17 and 3: both make the output stage ignore ``sof``, which matters
  only when its position count is out of step with the strips. That happens
  only after a strip is abandoned, where the interface makes the counters
  undefined until ``rst_n``.
- cluster 27: a wrong round-robin pointer changes only which tile is served
  first, by a cycle or two. No port shows read order, and the interface fixes
  no delivery latency for an entry.
- tile 4 and 11: a window or center-delay macro's write clock inverted. The
  write address is always one word ahead of the read address, and inputs
  change only at rising edges, so writing half a cycle early is not visible in
  a zero-delay simulation.
- tile 15: one bit of the reset value of ``u_window.column_start``. After a
  reset, column 0 is always marked as a strip start, and the inverted bit only
  marks column -2, whose masks column 0 already implies.
- tile 24 and 105 (seed 2): not analysed yet.
