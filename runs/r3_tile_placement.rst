R3: tile placement at 943 ps
============================

``make place LEVEL=prop_tile`` took the tile through global placement,
``repair_design`` (80 ps transition), ``repair_timing`` and detailed
placement, at four threads in about seven minutes. Setup is judged at the slow
corner with ideal clocks, 30 ps uncertainty and 5% derates.

===========================  ==============  ===========
Figure                       Global place    Placed
===========================  ==============  ===========
WNS                          -17.7 ps        +31.3 ps
TNS                                          0
cells                                        23,353
utilization of free core                     55.1%
Vt mix (RVT, LVT, SLVT)                      84.3, 15.0, 0.7%
===========================  ==============  ===========

The worst path runs from ``u_pressure.product_carry9[11]_reg`` to
``u_pressure.product10[40]_reg``, the final carry-propagate add of the
pressure product, 20 cells deep::

    Startpoint: u_pressure.product_carry9[11]_reg
    Endpoint: u_pressure.product10[40]_reg
                             870.7   data required time
                            -839.4   data arrival time
                              31.3   slack (MET)

An earlier version of the RTL, in which every multiplier piece ended in its own
carry-propagate adder, missed by about 170 ps at stage 5 and 80 ps at stage 9.
The multipliers were rebuilt as radix-4 Booth arrays that leave two carry-save
rows, with one adder in the next stage, and the south-far stencil tap was
registered alone because the window macro's read data arrives late.
