Interface of prop_cluster
=========================

The cluster takes a stream of 128-bit cells from the west at up to one cell per
cycle of ``clk``, advances each cell by four time steps in four chained tiles,
and sends it east. A second stream on the west side loads source and receiver
injection lists. You configure and observe the cluster through a four-phase
register port on ``cfg_clk``. Everything on this page is what the ports and
registers show, and the testbenches check against it.

Top-level ports
---------------

======================  =====  ======  ============  =========================================
Port                    Dir    Width   Clock         Meaning
======================  =====  ======  ============  =========================================
``clk``                 in     1                     datapath clock, 943 ps
``rst_n``               in     1       async         ``clk`` domain reset, active low
``in_valid``            in     1       ``clk``       a cell is on ``in_data`` this cycle
``in_data``             in     128     ``clk``       input cell word
``inj_valid``           in     1       ``clk``       an injection word is on ``inj_data``
``inj_data``            in     64      ``clk``       injection word
``inj_ready``           out    1       ``clk``       the cluster takes ``inj_data`` this cycle
``out_valid``           out    1       ``clk``       a cell is on ``out_data`` this cycle
``out_data``            out    128     ``clk``       output cell word, four steps on
``cfg_clk``             in     1                     register port clock, 8 ns
``cfg_rst_n``           in     1       async         ``cfg_clk`` domain reset, active low
``reg_req``             in     1       ``cfg_clk``   four-phase request
``reg_write``           in     1       ``cfg_clk``   1 for a write, 0 for a read
``reg_addr``            in     12      ``cfg_clk``   register word address
``reg_wdata``           in     32      ``cfg_clk``   write data
``reg_ack``             out    1       ``cfg_clk``   four-phase acknowledge
``reg_rdata``           out    32      ``cfg_clk``   read data, valid while ``reg_ack`` is high
``scan_en``             in     1                     scan shift enable
``test_mode``           in     1                     bypasses the reset synchronizers
``scan_in``             in     5                     scan chain inputs
``scan_out``            out    5                     scan chain outputs
======================  =====  ======  ============  =========================================

There is no back-pressure on the cell streams. A transfer happens on
``inj_data`` in every cycle in which both ``inj_valid`` and ``inj_ready`` are
high. ``inj_ready`` is driven from registers alone and does not depend on
``inj_valid`` or ``inj_data`` in the same cycle.

Cell word
---------

The word layout does not depend on the number of relaxation mechanisms
(``MECHANISMS``, 1 to 3, built with 2). Fields that a build does not use are
driven to zero on output and ignored on input.

=========  ==============  ====================================================
Bits       Field           Format
=========  ==============  ====================================================
19:0       ``p``           pressure p(n), signed two's complement
39:20      ``p_prev``      previous pressure p(n-1), same scale
59:40      ``r0``          memory variable of mechanism 0, same scale
79:60      ``r1``          memory variable of mechanism 1
99:80      ``r2``          memory variable of mechanism 2
115:100    ``v2``          v²Δt²/h², unsigned, value ``v2 / 2**16``
118:116    ``q``           Q class, index into the Q-class table
127:119    reserved        zero on output, ignored on input
=========  ==============  ====================================================

Pressure and memory variables are integers in a scale that the host chooses per
shot. A tile writes p(n+1) into ``p``, the old ``p`` into ``p_prev``, the new
memory variables into ``r0`` to ``r2``, and passes ``v2`` and ``q`` unchanged.

Strips
------

The field is cut into strips 128 cells deep. A strip has ``STRIP_COLUMNS``
columns, and its cells arrive column by column, row 0 first. The cell at
column ``c`` and row ``y`` has the index ``k = 128*c + y`` within its strip.
Cells outside the strip (rows -2, -1, 128 and 129, and every column of another
strip) read as zero in the stencil. Strips follow each other with no marker on
the port: the input stage counts columns against ``STRIP_COLUMNS``. Because the
scheduler overlaps strips by the stencil halo, the edge cells of each strip are
discarded outside the cluster.

Arithmetic of one step
----------------------

Each tile computes, for every cell, with ``p0`` the cell's pressure, ``d1`` the
four neighbours at distance one (north, south, east, west) and ``d2`` the four
at distance two::

    S     = 16*sum(d1) - sum(d2) - 60*p0                (12 h² times the Laplacian, 27 bits)
    r_l'  = sat20((16*a_l*r_l + b_l*S) >>> 20)           for l < MECHANISMS
    R     = sum of r_l' over the mechanisms
    c     = (v2 * 10923) >> 15                            (v2 / 12 in units of 2**-18, 15 bits)
    u     = 2*p0 - p_prev + ((c * (S + 12*R)) >>> 18)
    p'    = sat20(u)
    p_out = sat20(p' + amplitude)                        when an injection entry matches, else p'

``a_l`` is an unsigned 16-bit fraction (``a_l / 2**16``) and ``b_l`` a signed
16-bit integer, both taken from the Q-class table at the cell's ``q``.
``>>>`` is an arithmetic shift right, so every division rounds towards minus
infinity, and every product and sum is exact before it. ``sat20`` clamps to
-524288 and 524287. The tile passes ``v2`` and ``q`` unchanged, so one step's
output is the next step's input. For ``MECHANISMS`` below 3 the unused ``r``
fields of the output are zero, and ``R`` sums only the built mechanisms.

Injection
---------

An injection entry adds an amplitude to p(n+1) of one cell at one step. Source
and receiver traces use the same entries.

Segments and lists
~~~~~~~~~~~~~~~~~~

Each strip is divided into segments of 16 columns (2,048 cells). The last
segment of a strip is shorter when ``STRIP_COLUMNS`` is not a multiple of 16.
Segments are numbered from 0 after ``rst_n``, continuously across strips and
passes. Pad cells (see Drain) belong to no segment. The two low bits of the
segment number form the segment tag.

For every segment, in order, you send four lists: one for step 0 (tile 0),
then steps 1, 2 and 3. A list holds at most 63 entries, sorted by position
(column within the segment, then row), and always ends with an end marker,
even when it is empty. Two entries of one step must lie at least 16 real
cells apart in cell order, across segment, strip and pass boundaries too. Pads
do not count.

Injection word
~~~~~~~~~~~~~~

=========  ============  ======================================================
Bits       Field         Meaning
=========  ============  ======================================================
19:0       ``amp``       amplitude, signed, before the shot scale
26:20      ``row``       row of the cell, 0 to 127
30:27      ``col``       column within the segment, 0 to 15
32:31      ``tag``       segment tag, segment number modulo 4 (not read)
33         ``end``       end marker of this step's list; other fields ignored
63:34      reserved      zero
=========  ============  ======================================================

Buffers and flow control
~~~~~~~~~~~~~~~~~~~~~~~~

The injection unit holds two 256x64 single-port buffers. Segment ``n`` is
written to buffer ``n mod 2``. Each buffer has four 64-entry regions, one per
step. A region becomes busy with its first write and is released in the cycle
after the unit hands its end marker to the tile's prefetch queue. ``inj_ready``
is low while the region that the next word goes to still holds the list of
segment ``n - 2``. It rises within two cycles after the region is released,
and it is also low for one cycle after a word whose write held back a read of
the same buffer. A word is never lost for lack of space, except that every
word after the 63rd of a list that is not an end marker is dropped and counted
in ``INJ_OVERFLOW``. The amplitude is multiplied by ``SHOT_SCALE`` when the
word is read from the buffer: ``sat20((amp * SHOT_SCALE) >>> 12)``. A write of
``SHOT_SCALE`` applies to the words read after it. Up to two words of each
tile's list may already have been read with the old value.

A word enters its tile's prefetch queue 9 cycles after its transfer on
``inj_data`` for tiles 0 and 1, and 10 cycles after it for tiles 2 and 3, when
the queue has a free slot and the buffer is idle. Writes and the other tiles'
reads of the same buffer add at most 8 cycles. When a slot is freed, the next
word of the list, if it has been written, enters it 9 cycles later for tiles 0
and 1 and 11 cycles later for tiles 2 and 3, with the same wait for the
buffer. A tile matches its queue against cell ``k`` eleven cycles after it
takes cell ``k + 258``.

With the spacing rule above, a list of a segment of ``n`` cells holds at most
``min(63, n / 16)`` entries. Because the words arrive in step order, the lists
of segment ``n`` can only follow the step-3 list of segment ``n - 1``, whose
region is freed when tile 3, about 816 cycles behind tile 0, takes the end
marker of segment ``n - 3``. Full lists are therefore loaded in time when you
send the words as soon as ``inj_ready`` allows and every two consecutive
segments together hold at least 1,024 cells (8 columns). A run of shorter
segments holds the stream back, and entries that reach their tile after its
cell are dropped and counted as late.

Matching in the tile
~~~~~~~~~~~~~~~~~~~~

The injection unit numbers each list with its segment number, which it counts
in step-3 end markers since ``rst_n``, and passes the number to the tile with
every entry. Each tile keeps the next two entries of its step in a prefetch
queue. For the cell that it updates (a real cell, not a pad) it knows the
segment number, the column within the segment and the row. The head of the
queue is handled as follows.

- An end marker whose segment number equals the current segment's waits.
  Otherwise it is retired, and the entry behind it is handled in the same
  cycle.
- An entry whose segment number and position equal the cell's adds its
  amplitude, with saturation, and leaves the queue.
- An entry whose segment number differs from the current segment's, or whose
  position lies before the cell's, is late. It is dropped and counted in
  ``INJ_LATE`` of its step.
- Any other entry waits.

Pad cells neither match nor retire entries. Both counts are 32 bits wide and
wrap, so a list is taken for the current segment's only when it reaches its
tile a multiple of 2\ :sup:`32` segments late. At the shortest segment (128
cells) that is more than eight minutes of stream.

Drain
-----

A tile emits cell ``k`` when it takes cell ``k + 258``. At the end of a pass
you write ``CONTROL.DRAIN`` during the last strip, or afterwards. The input
stage then inserts a pad strip of nine columns (1,152 cells) at one cell per
cycle, starting in the cycle after the last cell of the strip in progress, or
at once when no strip is in progress. Pad cells carry zero data, advance every
cell-indexed structure, and are dropped by the output stage. Cells that arrive
while pads are being inserted are dropped and counted in ``IN_DROPPED``. When
the drain is armed before the last strip ends, the last real cell leaves at its
normal latency.

Latency and throughput
----------------------

With gap-free input, a tile presents cell ``k`` at its output 272 cycles after
cell ``k`` was presented at its input (258 cells of alignment and 14 register
stages). The cluster adds three register stages at its input and three at its
output, so port-to-port latency is 3 + 4 x 272 + 3 = 1,094 cycles. With gaps
in the input, a tile presents cell ``k`` 14 cycles after it takes cell
``k + 258``. Throughput is one cell per cycle.

After ``rst_n`` a tile emits nothing until it has taken 258 cells, so no word
read from unwritten memory leaves it.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``. You set ``reg_write``,
``reg_addr`` and ``reg_wdata`` and raise ``reg_req``, and hold all four until
``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high (zero after
a write). You then lower ``reg_req``, and the port lowers ``reg_ack``. You may
raise ``reg_req`` again once ``reg_ack`` is low. Every access is performed in
the ``clk`` domain, exactly once, and before ``reg_ack`` rises. With the
functional clocks (``clk`` at 943 ps, ``cfg_clk`` at 8 ns), it is performed
within four ``cfg_clk`` cycles of the edge that samples ``reg_req`` high, and,
outside resets, ``reg_ack`` rises at most five ``cfg_clk`` cycles after that
edge and falls at most five cycles after the edge that samples ``reg_req`` low.
With both clocks at 10 ns, as in capture mode, an access is performed within
five ``cfg_clk`` cycles, and ``reg_ack`` rises at most eight cycles and falls at
most seven cycles after those edges.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unmapped addresses read as zero, and writes to
them are acknowledged and have no effect.

=========  =================  ======  ==========  =======================================
Address    Name               Access  Reset       Contents
=========  =================  ======  ==========  =======================================
0x000      ``ID``             RO      see text    ``0x5052_0000 + 256*MECHANISMS + 1``
0x001      ``CONTROL``        RW      0           [0] ``ENABLE``, [1] ``DRAIN``
0x002      ``STATUS``         RO/W1C  0           [0] enabled, [1] drain armed or pads being inserted
                                                  (as ``CONTROL.DRAIN``), [2] pads being inserted,
                                                  [3] ``REFUSED`` (sticky, write 1 to clear)
0x003      ``STRIP_COLUMNS``  RW      16          [11:0] columns per strip, 1 to 4095
0x004      ``SHOT_SCALE``     RW      0x1000      [15:0] amplitude scale, unsigned, ``/ 2**12``
0x005      ``IN_DROPPED``     RO/WC   0           cells dropped at the input
0x006      ``OUT_CELLS``      RO/WC   0           real cells sent on ``out_data``
0x007      ``OUT_STRIPS``     RO/WC   0           complete strips sent on ``out_data``
0x008+s    ``INJ_LATE``\ s    RO/WC   0           late entries dropped by the tile of step s
0x00C      ``INJ_OVERFLOW``   RO/WC   0           words dropped from a full list
0x100+i    ``QTABLE``         RW      0           i = 4*class + mechanism: [15:0] ``a``, [31:16] ``b``
=========  =================  ======  ==========  =======================================

Bits outside the fields read as 0, and writes to them are ignored. Counters are
32 bits wide and stop at their maximum. WC means that a write of any value
clears the counter. ``IN_DROPPED``, ``OUT_CELLS`` and ``INJ_OVERFLOW`` count an
event within four ``clk`` cycles of the cycle in which its cell or word is at
the port. A ``QTABLE`` entry of a mechanism that is not built reads as zero,
and a write to it while ``ENABLE`` is 0 has no effect.

Rules for writes:

- ``ENABLE`` takes effect in the ``clk`` cycle in which the write is performed.
  The first cell taken after it is row 0 of column 0 of a strip. Cells that
  arrive while the cluster is disabled are dropped and counted. Writing 1 while
  ``ENABLE`` is 1 changes nothing. With ``ENABLE`` at 0 no real cell is taken,
  but a drain that is armed or running goes on. Clear ``ENABLE`` only after a
  drain has ended. If you clear it while a strip is in progress, that strip is
  abandoned, and the output cells and the ``OUT_CELLS`` and ``OUT_STRIPS``
  counters are undefined until the next ``rst_n``, because the tiles still hold
  part of the strip.
- ``DRAIN`` written as 1 arms a drain. It reads as 1 until the last pad has been
  inserted. A second arm before the last pad has been inserted has no effect.
  Writing 0 has no effect.
- ``QTABLE`` and ``STRIP_COLUMNS`` may be written only while ``ENABLE`` is 0. A
  write while it is 1, also to ``QTABLE`` for a mechanism that is not built,
  or a write whose bits 11:0 are 0 to ``STRIP_COLUMNS``, is acknowledged, has
  no effect, and sets ``STATUS.REFUSED``.
- Every ``QTABLE`` write that takes effect is sent once down the configuration
  chain and reaches all four tiles within 16 cycles.

Where two events meet
~~~~~~~~~~~~~~~~~~~~~

=====================================================  ==========================================
Case                                                   Outcome
=====================================================  ==========================================
a counter is cleared in the cycle in which it counts   the clear wins, the event is not counted
``ENABLE`` and a cell arrive in the same cycle         the cell is dropped and counted
the drain starts and a cell arrives in the same cycle  the cell is dropped and counted
a buffer is written and read in the same cycle         the write goes first, the read one cycle later
two tiles need the same buffer                         round robin, starting after the last served
a table write reaches a tile while cells flow          cells within 16 cycles of it may use either value
=====================================================  ==========================================

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each is
synchronized by two flip-flops in its own domain and applied synchronously.
Hold each low for at least four ``cfg_clk`` cycles (32 ns), which covers both
synchronizers and the register that carries the reset to the tiles. In
``test_mode`` the synchronizers are bypassed and the pins act directly.

``rst_n`` alone returns every ``clk``-domain register of the table above to its
reset value, empties every pipeline, injection buffer and prefetch queue, sets
the segment number to 0, and makes each tile wait for 258 cells before it emits
again. A transfer on the register port that is in flight when ``rst_n`` is
asserted is acknowledged exactly once and is never performed after the reset.
A write in flight has no effect that survives the reset, and a read in flight
returns either the register's value or zero (the order is free). While the
``clk`` domain is in reset, as seen through its synchronizer in the
``cfg_clk`` domain, a new request is not acknowledged.

``cfg_rst_n`` alone clears ``reg_ack`` and the port's own state, and leaves
every register of the ``clk`` domain as it is. A request that the ``clk``
domain has already performed is not performed again. If ``reg_req`` is still
high when ``cfg_rst_n`` ends, the port acknowledges it with the data of that
single execution. A request raised while ``cfg_rst_n`` is low is taken only
after the reset ends. While ``cfg_rst_n`` is asserted, as seen through its
synchronizer in the ``clk`` domain, no new request is performed.

No port takes a transfer while the logic behind it is in reset: cells and
injection words are dropped, and ``inj_ready`` is low. For up to four ``clk``
cycles after ``rst_n`` falls, while it passes its synchronizer, cells can still
leave on ``out_data`` with correct data and ``inj_ready`` can stay high. Words
taken then are emptied by the reset.

A request sampled in the first three ``cfg_clk`` cycles after ``rst_n`` falls is
either taken as in flight (acknowledged once and never performed) or held and
performed after the reset. A request whose ``reg_req`` falls while ``cfg_rst_n``
is low may have been performed or not. If it was, it was performed within the
time given under Register port, counted from the edge that sampled ``reg_req``
high. When both resets
are applied, a request in flight is acknowledged after them, a read with zero,
and is never performed after them. A request raised during them is taken after
them.

Tile ports (prop_tile)
----------------------

Each tile has the same pins in every copy.

=====================  =====  ======  ==========================================================
Port                   Dir    Width   Meaning
=====================  =====  ======  ==========================================================
``clk``                in     1       clock
``rst``                in     1       synchronous reset, active high, registered by the top
``in_valid``           in     1       a cell on ``in_data``
``in_sof``             in     1       the cell is row 0 of column 0 of a strip
``in_pad``             in     1       the cell is a pad
``in_data``            in     128     cell word
``out_valid``          out    1       a cell on ``out_data``
``out_sof``            out    1       ``in_sof`` of that cell
``out_pad``            out    1       ``in_pad`` of that cell
``out_data``           out    128     cell word, one step on
``cfg_in_valid``       in     1       a configuration write
``cfg_in_addr``        in     8       [4:2] class, [1:0] mechanism, [7:5] ignored
``cfg_in_data``        in     32      [15:0] ``a``, [31:16] ``b``
``cfg_out_valid``      out    1       the write, one cycle later, to the next tile
``cfg_out_addr``       out    8
``cfg_out_data``       out    32
``inj_valid``          in     1       an entry on ``inj_entry``
``inj_entry``          in     64      [30:0] the injection word's bits 30:0, amplitude already
                                      scaled, [62:31] the list's segment number, [63] end marker
``inj_ready``          out    1       one-cycle pulse for each freed slot of the prefetch queue
``inj_late``           out    1       one-cycle pulse for each late entry dropped
``scan_en``            in     1       scan shift enable, also the clock gates' test enable
``test_mode``          in     1       test mode
``scan_in``            in     4       scan chain inputs
``scan_out``           out    4       scan chain outputs, zero until scan is inserted
=====================  =====  ======  ==========================================================

``inj_ready`` returns credits: after ``rst`` the sender holds two credits, and
spends one for each entry that it sends. The sender may therefore sit any
number of register stages away. ``inj_late`` is the source of the top's
``INJ_LATE`` counters.

After ``rst`` a tile is at a strip boundary: its next cell starts a strip at
row 0 of column 0, with or without ``in_sof``. ``in_sof`` may mark only a cell
that the tile would count as row 0. The Q-class table of each tile is reset to
zero by ``rst``.
