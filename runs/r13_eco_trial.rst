R13: trial of the post-route hold ECO
=====================================

The new stage ``5_3_eco`` extracts the routed database, collects the hold
endpoints within 2 ps of failing at the fast and the slow corner, puts a delay
cell (``HB1xp67``) in front of each where setup keeps 60 ps, and routes the
changed nets again. It was tried on the routed tile of R9, whose sign-off had
read -6.1 ps of hold at SS, four threads.

The extraction found eight endpoints, seven of them scan inputs, all with room
in setup::

    mend u_window.row1[4]_reg/SI: hold -12.4 ps at slow, setup 61957882247571.5 ps
    mend u_memvar.stencil7[5]_reg/D: hold 1.5 ps at fast, setup 771491336082727.2 ps

The huge setup figures are those of endpoints with no setup path in the
functional clock. The cells were placed with the other cells locked, and
``global_route -start_incremental`` and ``-end_incremental`` bracketed the
change. The first two attempts failed:

- The detailed router stopped after about ten minutes with ``[ERROR DRT-1231]
  Pin u_memvar.memory_sum7\[15\]_reg/D does not have access point``, on a net
  that the ECO had not touched but that lay beside a new cell.
- With only that net's wires removed and the router run again, it ran 60
  iterations in 35 minutes and stopped with 93 spacing faults on M1 and M2
  around the clock gates.
- The padding of one site on each side of the new cells, which was meant to
  keep their neighbours' pins open, also applied to the hold cells of the tree
  stage and failed the placement check (``DPL-0033``), so it now applies to
  the new cells by name.

The stage now removes every signal wire when DRT-1231 appears and routes
again from the global routes, which is as long as the first routing but starts
clean. Hold is also mended to 5 ps at both corners in the clock tree stage of
the top, so that the ECO has less to do. Neither change has been tried on a
tile yet. The first real use of the stage is in the tile's next full run.
