==========================================
top_place_10: top placement closed at SS
==========================================

1 Runs
======

Three top placements were made with ``make place-top`` (4 threads) on the
abstract of the placed slice (``TOP_SLICE_STAGE=abstract-slice``), with the
slice's RTL and layout settings of 8a59677. Each took about ten minutes. The
figures are those of ``report_placed.tcl``. The endpoint groups were read
with a session of ``find_timing_paths`` over every failing end.

2 Results
=========

The figures of the three runs against top_place_9 are given below.

=========================  ============  ============  ============  ============
Figure                     top_place_9   run a         run b         run c
=========================  ============  ============  ============  ============
Commit                     1608e2f       9cb4ab4       d78ccfc       60f36ee
Setup WNS at SS            -846.2 ps     -139.5 ps     -162.7 ps     +1.6 ps
Setup TNS at SS            -68.2 ns      -27.5 ns      -24.6 ns      0.0 ns
Failing ends               not read      763           721           0
WNS after trial route      not read      -132.0 ps     -231.6 ps     -43.5 ps
Hold WNS (ideal clocks)    20.9 ps       20.4 ps       32.8 ps       40.8 ps
Congested edges            3,286         3,527         3,372         2,939
Cell area                  7,398 um2     7,540 um2     7,564 um2     8,096 um2
SLVT share                 20.7%         19.2%         18.1%         22.1%
Cells placed               67,565        68,765        68,509        70,979
=========================  ============  ============  ============  ============

3 Causes and fixes
==================

Run a. The reset pins no longer reach logic past their synchronizers, since
test mode now holds the synchronized resets off instead of bypassing the
synchronizers. No path from a reset pin failed. The worst groups were then
the AXI handshake inputs, whose pins lie at the east end, about 400 um from
the read engine (centroid at x = 382 um), with six buffers (230 ps) before
the first gate.

====================================================  =====  ==========
Group (run a)                                         Ends   Worst
====================================================  =====  ==========
``axi_rvalid`` to the read engine and tracker          118    -139.5 ps
``axi_arready`` to ``current_row_address``             71     -87.2 ps
``axi_wready`` to the landing read issue               25     -121.0 ps
``axi_awready`` to the owed counts                     30     -93.9 ps
slice to slice through the rotators                    426    -79.6 ps
AR and AW address registers to their pins              50     -87.1 ps
====================================================  =====  ==========

Run b. The R handshake was moved to the channel between slices 3 and 4, and
read requests went through a two-entry queue. The ``axi_rvalid`` group fell
to -41.7 ps, but the queue's pointers and multiplexer now stood between the
flops and the AR pins (``axi_arvalid`` -120.3 ps), and ``axi_awready`` still
reached the write address generator (``response_owed`` -162.7 ps).

Run c. AR and AW leave from output registers with one spare entry
(``a2a_request_register``), whose space flag comes from the spare's flop
alone. The landing read rewinds a cycle after the row not taken, the W
acceptance is registered before ``wdone_valid``, and ``axi_bready`` comes
from a copy of the core reset synchronizer beside the B pins. Placement then
meets setup at SS with ideal clocks.

4 Not checked
=============

The slice is the placed abstract of 8a59677, whose port setup on
``txlane_data`` is 146 ps, and its routed views were not used. The trial
route's estimate of -43.5 ps (slice to slice through the rotators) was not
broken down. The clock tree, routing and sign-off of the top were not run.
