===================================================
top_place_6: barred cells kept out of the repair
===================================================

1 Run
=====

The placements of slice_place_5 and top_place_5 held 9,200 cells that the
platform bars (``HB1xp67`` delay cells used as buffers, ``INVxp33`` and other
weak ``xp`` cells). Synthesis had used none of them. They all came from the
setup repair after detailed placement, because that stage of the flow loads
no list of barred cells. The repair script now sets the platform's list
before it runs, and stops if the list is missing. Both levels were run again
on commit b55237e (slice_place_6, top_place_6).

2 Result
========

The figures before and after are given below.

=============================  ===============  ===============
Figure                         top_place_5      top_place_6
=============================  ===============  ===============
Barred cells in the top        9,200            0
Cells after placement          65,928           63,977
Top cell area                  6,804 um2        6,856 um2
SLVT share of top cells        25.2%            21.0%
Setup WNS / TNS                -422.6 / -109.5  -357.0 / -91.2
WNS / TNS after trial route    -420.2 / -87.8   -316.4 / -59.2
Hold WNS (ideal clocks)        32.1 ps          34.2 ps
Congested edges                3,379            3,584
Slice WNS / TNS                -55.0 / -56.8    -53.4 / -56.6
Slice utilization              51.9%            52.2%
=============================  ===============  ===============

3 Failing paths
===============

The worst path of each group is given below. The layout constraints leave
``scan_en`` free, and the functional ones hold it at 0 and leave the scan
ports out.

==================================================  ========  ========  ==========================================
Path                                                Layout    Func.     Cause and change needed
==================================================  ========  ========  ==========================================
``scan_en`` to ``u_slice7/scan_en``                 -357.0    off       The slice view asks 793 ps of setup.
                                                                        The bound needs the shift period.
``u_axi_tracker.response_owed[9]``                  -230.1    -230.1    Logic depth. RTL.
``u_write_engine.lrd_port[1]``                      -218.2    -218.2    Logic depth. RTL.
``u_read_engine`` chunk tag count                   -197.2    -197.2    Logic depth. RTL.
TX rotator to ``u_slice0/txlane_data[72]``          -183.7    -183.7    Strip wire in one cycle. The TX rotator
                                                                        has two spare cycles for a register.
``axi_araddr[47]`` output                           -88.3     -88.3     Output register far from its pin.
==================================================  ========  ========  ==========================================

The functional WNS is -230.1 ps and the TNS -75.7 ns. After the trial route
they are -278.5 ps and -57.1 ns.

4 Not met or not checked
========================

The 56 unconstrained slice pins of top_place_5 remain. Clock tree, hold repair
and routing were not run, and the WNS target of -47 ps is not met at either
level.

The early sign-off check (lock, constraints, exceptions, taps) passed on the
top's global-placement DEF in about 3.5 minutes, with a scratch copy of the
top's sign-off configuration that also lists a typical view of the slice. The
committed configuration lists only the slow and fast views, and the check
stops on it for want of a typical one. The slice's abstract now includes a TT
view.
