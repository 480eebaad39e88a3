====================================================================
top_route_13: the top on the mended RTL and slice_route_7
====================================================================

1 First build: link outputs 9.8 ps short
========================================

The top was built again from synthesis on slice_route_7's views with the
flow unchanged (``make handoff BUILD=... LAYOUT_CORES=8``, tree of abd3882).
Synthesis to detailed routing took about 11 minutes, and global routing left
481 edges one track over the adjusted capacity, none without free tracks.
The ECO read::

    before ECO at SS: setup -47.9 ps, hold 10.0 ps
    before ECO at FF: setup 109.1 ps, hold -10.8 ps
    before trim: setup -47.9 ps (slow), hold 9.7 ps (fast)
    after trim: setup 1.0 ps (slow), hold 1.5 ps (fast)
    before ECO at SS: setup -10.9 ps, hold 29.5 ps     (last session, SS alone)

The final report then missed setup at SS on 510 ends::

    greenling_a2a.func.sdc   func_SS  SS  setup  -9.8 ps  -2430.1 ps  510 ends

Every one was a ``link_tx_data`` output of slices 4 to 7, behind its port
buffer and up to six hold buffers, with more than 25 ps of hold at FF. A
trial build on the RTL before the last cut-chunk mend (b79e649) had ended at
-0.3 ps on four such ends.

2 Cause
=======

The trim loads both corners, and with both loaded the port budgets count
from a register chosen for both corners, which sign-off, one corner a
session, does not choose. On the database of the final report the trim read
+1.0 ps at slow where the final report's session of SS alone read -9.8 ps,
so it never chose these ends and left their hold buffers in. The last
session of SS alone can only size cells, and recovered 1.1 ps.

3 Fix and run
=============

A session of SS alone (``flow/scripts/top_setup_ends.tcl``) now lists the
ends below ``TOP_TRIM_SETUP_MARGIN`` (3 ps), and the trim takes its ends from
that list (commit 6829832). Hold delay cells (HB*) stay on the path, since
only buffers can be removed. A trial of a second trim on the first build's
final database gave +0.8 ps at SS and +0.8 ps of hold at FF. The ECO stage
of the build then ran again on the same routed database::

    setup ends at SS: 1356 below 3.0 ps, worst -48.6 ps
    trim: 1356 ends miss setup at SS; 5405 hold buffers chosen, 51502.8 ps of FF delay
    link chains: 7 chains sized, 1 hold buffers removed, 1 put in
    after trim: setup 1.5 ps (slow), hold 1.5 ps (fast)
    before ECO at SS: setup 0.8 ps, hold 29.5 ps      (last session, nothing to repair)

The final report::

    greenling_a2a.func.sdc   func_FF  FF  setup 117.8 ps  0 ends  hold  0.9 ps  0 ends
    greenling_a2a.func.sdc   func_SS  SS  setup   0.8 ps  0 ends  hold 29.5 ps  0 ends
    greenling_a2a.shift.sdc  shift_FF FF  setup 843.9 ps  0 ends  hold  0.8 ps  0 ends
    greenling_a2a.shift.sdc  shift_SS SS  setup 761.2 ps  0 ends  hold 29.5 ps  0 ends

The flow's timing of the base top meets setup and hold in both modes at SS
and FF, by 0.8 ps.
