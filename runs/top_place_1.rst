=========================================
top_place_1: first placement of the top
=========================================

1 Run
=====

The top RTL of commit 9c8b889 was synthesized with the eight slices as boxes,
timed by the SS view of the slice_place_3 abstract, and taken through the
floorplan, scan swap, power grid, global placement, scan stitch, repair and
detailed placement (``make place-top``). Synthesis gave 27,165 cells and
5,617 flops.

2 Floorplan
===========

The outline follows from the slice of slice_place_3 (101.034 x 226.8 um) and
the bands of the specification, as listed below.

=============  ===================  ====================================================
Item           Value                Derivation
=============  ===================  ====================================================
Slice pitch    109.296 um           slice width and an 8.262 um channel, on 0.432 um
Slice row      x 1.296, y 163.08    origins on the grid of the M3 and M5 tracks and sites
Width          868.752 um           8 slices, 7 channels, 1.3 um margins
Height         394.92 um            163 um strip, 226.8 um slice, 5 um link band
Aspect         2.2 : 1
=============  ===================  ====================================================

The slices are found by instance name and placed R0, port 0 at the west, with
a 1.08 um keep-out. The row halo of 4.32 um removes the rows from the
channels, which carry wires only. Link pins stand on M5 directly above the
slice pin that they feed or read. R lane k is spread under slice k on M3 and
M5. AR with the R handshake, AW, B and the W channel follow west to east at
the east end on M3, M5 and M7, at 16 pins a micron. They share the width of
slice 7 with R lane 7. Command, register, clock, reset, test and scan pins are
on M4 and M6 along the west edge, below the slice row.

The grid has M1 and M2 rails, M7 straps (0.544 um, 21.6 um pitch), M8 straps
(1.6 um, 21.6 um) and M9 straps (1.6 um, 43.2 um) that are the supply pins.
The M7 straps also reach the slices' M6 supply pins. A grid that joined the
rails to M9 directly could not be built with M8 straps in it, since the grid
generator then found every band between M8 straps unconnected. The top's
5,611 scan flops form chain 0 on ``clk_cfg`` (256 flops) and 15 chains of 357
on ``clk_core``, each running east along the south half of its row of the
strip and back along the north half to the west edge.

3 Result
========

The figures of the placed top are given below.

==========================  ======================================
Figure                      Value
==========================  ======================================
Cells after placement       64,556 (4,823 port buffers)
Top cell area               6,876 um2
SLVT share of top cells     18.8%
Setup WNS / TNS             -430.8 ps / -180.4 ns
Hold WNS (ideal clocks)     40.5 ps
Trial global route          2,903 congested edges, 5,577 tracks over
==========================  ======================================

4 Failing paths
===============

The worst paths fall in the groups below. None of them is closed by the
router's repair.

==================================================  ========  ==================================================
Path                                                Slack     Cause and change needed
==================================================  ========  ==================================================
``scan_en`` to ``u_slice5/scan_en``                 -430.8    The slice view asks 801 ps of setup at
                                                              ``scan_en`` (its own tree under the one-period
                                                              bound), which leaves 140 ps for 600 um. The
                                                              bound needs the shift period, or a share per
                                                              level.
Slice ``scan_out`` to top ``scan_out``              -326.4    Scan ports carry 40% of the core period in the
                                                              functional and layout constraints. They are
                                                              only used in shift mode.
``rst_core_n`` to synchronous resets                -217.1    The reset synchronizer's test bypass is timed
                                                              under the one-period bound with ``test_mode``
                                                              free.
``u_read_engine.current_row_address``               -362.3    About 20 AND/OR levels of increment logic in
                                                              one cycle. RTL.
``u_rx_rotator.select`` to ``u_slice0/lwr_data``    -258.3    The select register drives 1,024 multiplexers
                                                              through 500 ps of buffers. Per-slice select
                                                              copies under each slice would remove it.
``u_slice7`` to ``u_slice0/lwr_data``, TX lanes     to -257   800 um of strip wire in one cycle.
==================================================  ========  ==================================================

With the functional constraints and the scan ports left out, the WNS is
-362.3 ps and the TNS -154.7 ns.

5 Congestion
============

Of the congested edges 96% are horizontal, and they lie between x = 300 and
550 um and y = 100 and 160 um. The placer gathers the top's logic in the
middle of the strip under slices 3 and 4, where the rotator and W gather wires
from all slices meet it.
