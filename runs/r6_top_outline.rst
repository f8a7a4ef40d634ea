R6: top outline widened to 3.2:1
================================

R5 gave a block of 374.4 x 125.8 um (2.98:1) against the specification's
3.2:1. The three stacked center-delay macros fix the tile height, and with it
the block height, so the floorplan now widens the west region until the block
reaches the aspect set in ``flow/settings/outline.tcl``::

    [INFO FLW-0052] Cluster die 403.812 x 125.820 um (3.21:1), west region 69.552 um, tile pitch 81.648 um

The west region grows from 40.2 to 69.6 um. It holds the top's own logic,
which is about 4,000 cells over its estimate (R1), so the extra room eases the
register port, register file and injection unit that crowded it in R5.

==============================  ==========  ==========
Figure                          R5          R6
==============================  ==========  ==========
die                             374.4 x     403.8 x
                                125.8 um    125.8 um
WNS at SS                       +36.4 ps    +31.7 ps
cells                           21,454      19,681
SLVT share                      8.7%        0.8%
==============================  ==========  ==========

The floorplan check now also holds the top to its outline, to channels of at
most 12 um with no rows in them, and to row pieces of at least 14 um, so that
every row can hold a well tap (a second review found the planned 8 um east
strip too narrow). ``signoff run --early`` on the placed top passed its tap
rule on all 19,681 cells. The check was seen to reject a small top case with
a square outline, a 20 um channel with rows in it and a 5 um row piece.
