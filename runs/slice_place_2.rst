==================================================
slice_place_2: corrected outline, first landed RTL
==================================================

1 Run
=====

The landed port slice RTL and its layout constraints were taken through
placement with setup repair in the 101 x 227 um outline (``make
place-slice``). The scan chain limit was raised to 600 flops for this run
only, since the stitch otherwise stops the flow (section 3).

2 Result
========

The figures of the placed slice are given below.

==========================  ======================================
Figure                      Value
==========================  ======================================
Cells after synthesis       31,197 (8,608 flops, SLVT 2.3%)
Cells after placement       37,798
Cell area                   5,838 um2
Utilization, banks counted  51.6%
Setup WNS / TNS             -566.7 ps / -1,114 ns, 7,047 endpoints
Hold WNS                    -1.0 ps
SLVT share after repair     10.0%
Trial global route          20 congested edges, 5 over by 5 tracks
Scan                        16 chains of 538 flops
==========================  ======================================

The layout picture is ``a2a_port_slice_placed.png``. The banks stand in
their two columns with pins facing the logic, which gathers between them
toward the bank pins. The north and south bands are sparsely used.

3 Failing paths
===============

The worst paths are listed below, with the RTL change that would remove
each. Layout repair cannot close them, because each is logic depth, not
wire.

==============================================  ==========  ============================================================
Path                                            Slack       RTL change
==============================================  ==========  ============================================================
``u_slots.valid_q`` to ``uncovered_total_q``    -451 ps     34 cells deep. Register the per-slot uncovered counts and
                                                            add them in a second stage, or keep the total as a running
                                                            count.
``open_valid`` (port) to ``uncovered_total_q``  -567 ps     Inputs have 141 ps inside the slice. Register the ``open_*``
                                                            bundle at the pins before the slot logic.
``u_slots`` early-credit table and counts       to -505 ps  The table lookup and the take-over at opening share one
                                                            cycle. Split lookup and update.
``u_rx.rxlane_data_q`` to ``rxlane_data``       -109 ps     The register is placed beside the RX buffer, far from its
                                                            south pin. Add a register stage at the south edge.
==============================================  ==========  ============================================================

Of the 400 worst endpoints, 395 lie in the slot logic and five in the flit
builder.

4 Not met or not checked
========================

The slice has 8,608 flops, which need 18 chains of at most 500 flops. The
slice has 16 scan port pairs, so either the flop count must fall by 608
(``OPEN_SLOTS`` is the sizing parameter) or the package must give the slice
18 chains. The floorplan check fails on this until one of them is done.

Clock tree, hold repair and routing were not run. Placement WNS is far from
the -47 ps target, so no Vt or sizing work was tried beyond the flow's
repair.
