====================================================
top_place_5: top on the slice of eight open slots
====================================================

1 Run
=====

The top RTL and constraints of commit b55237e were placed with the abstract
of slice_place_5, in the 868.752 x 372.78 um outline. Synthesis gave 28,132
cells and 5,617 flops. The floorplan and grid are those of top_place_1 with
the lower slice row.

2 Result
========

The figures before and after the new slice outline are given below.
top_place_4 is the same commit in the outline of top_place_1.

=============================  ===============  ===============
Figure                         top_place_4      top_place_5
=============================  ===============  ===============
Cells after placement          65,090           65,928
Top cell area                  6,822 um2        6,804 um2
SLVT share of top cells        17.9%            25.2%
Setup WNS / TNS                -450.8 / -195.1  -422.6 / -109.5
Hold WNS (ideal clocks)        37.9 ps          32.1 ps
Congested edges                2,999            3,379
WNS / TNS after trial route    not reported     -420.2 / -87.8
=============================  ===============  ===============

The floorplan check passes on the top. CI's checks after global placement fail
on 56 endpoints that nothing constrains (section 4).

3 Failing paths
===============

The worst path of each group is given below, with the layout constraints and
with the functional ones. Scan ports are left out of the functional figures.

==================================================  ========  ========  ==========================================
Path                                                Layout    Func.     Cause and change needed
==================================================  ========  ========  ==========================================
``scan_en`` to ``u_slice7/scan_en``                 -422.6    off       The slice view asks 793 ps of setup.
                                                                        The bound needs the shift period.
Slice ``scan_out`` to top ``scan_out[130]``         -243.9    off       40% port budget on a shift-only port.
``u_read_engine.axi_rready``                        -267.8    -267.8    Logic depth. RTL.
``u_axi_tracker.read_owed[9]``                      -263.1    -263.1    Logic depth. RTL.
``u_write_engine.last_pair[3]``                     -236.6    -236.6    Logic depth. RTL.
``u_slice7/rxlane_data`` to ``u_slice0/lwr_data``   -195.2    -195.2    800 um of strip wire in one cycle.
``u_slice7/txlane_data`` (TX rotator)               -182.1    -182.1    As above. The TX rotator has two spare
                                                                        cycles for a register stage.
``axi_araddr[9]`` output                            -104.2    -104.2    Output register far from its pin.
==================================================  ========  ========  ==========================================

The functional WNS is -267.8 ps, and -248.9 ps (TNS -80.2 ns) once the
trial route has put the long wires on the upper layers. The RX rotator's path is the one a layout
change can shorten: the repair placed 11 buffers and two multiplexer levels
on 800 um, about 650 ps, against the specification's estimate of 47 to 58 ps
per 100 um on M6. The estimate assumes M6 for those nets, and the placement
figures use the average wire of the kit.

4 Not met or not checked
========================

Eight slice pins each (``rwr_port[2:1]``, ``lrd_port[2:1]``, ``wrow_step[2:0]``)
have no timing in the slice view, because the slice does not read the inputs
and the top does not read the outputs. The CI check counts them as 56
unconstrained endpoints, so the top's CI check fails until the port lists or
the RTL drop them.

The SLVT share of the top's cells is 25.2%, near the 28% limit. Clock tree,
hold repair and routing were not run. The WNS target of -47 ps is not met.
