R2: tile floorplan at 1, 2 and 3 mechanisms
===========================================

``make floorplan-mechanisms`` builds the tile floorplan and power grid at each
``MECHANISMS`` value, each in its own build folder. All three passed the
floorplan stage's own checks (macros inside the core, no overlap, pins on
their tracks, every supply pin on the grid).

===========  ===================  ============  ========================================
MECHANISMS   Die (um)             Macros        Arrangement
===========  ===================  ============  ========================================
1            59.670 x 94.770      2 + 2         two window macros west, two center-delay
                                                macros east
2            71.280 x 109.350     2 + 3         three center-delay macros east
3            80.514 x 120.690     2 + 4         three center-delay macros east, the
                                                fourth on the west edge below the window
===========  ===================  ============  ========================================

The core is sized for 54.0% utilization of the free core in each case. This
covers review finding DR-8. The floorplan check of CI runs only at 2.
