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

4 Project checks and sign-off by groups
=======================================

``make scan-shift xprop-after-reset flat-timing slice-input-margin`` on this
build::

    SCAN PASS: 16 chains, 755 cycles  (slice)
    SCAN PASS: 16 chains, 682 cycles  (top)
    XPROP PASS: 1200 cycles after three resets, no unknown control output
    FLAT func  SS setup worst      0.8 ps    hold 28.3 ps
    FLAT func  FF setup worst    117.8 ps    hold  0.9 ps
    MARGIN SS flat hold less the slice's own, smallest 38.3 ps
    MARGIN FF flat hold less the slice's own, smallest 5.6 ps

``make handoff`` proved the final netlist equal to the RTL (``make eq-top``,
EQUIVALENT, 7.3 s).

Sign-off was run by groups from a clean tree of 122da26, leaving out the
function set, gatesim, drc and routing (``signoff run
signoff/greenling_a2a.toml --only lock,size,structure,crossings,equiv,rtl,
placement,macros,grid,antenna,power,ir,lvs,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,levels -j 7``, started 09:41)::

    PASS  size         2 of 2 items passed, 126 s
    PASS  structure    7 of 7 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 139 s
    PASS  rtl          6 of 6 items passed, 170 s
    PASS  placement    4 of 4 items passed, 938 s
    PASS  crossings    6 of 6 items passed, 1014 s
    PASS  grid         7 of 7 items passed, 1407 s
    PASS  macros       7 of 7 items passed, 1527 s
    PASS  power        4 of 4 items passed, 3709 s
    PASS  parasitics   3 of 3 items passed, 4406 s
    PASS  electrical   13 of 13 items passed, 4406 s
    PASS  slack        36 of 36 items passed, 4407 s
    PASS  corners      11 of 11 items passed, 4416 s
    PASS  lvs          7 of 7 items passed, 4766 s

The worst slacks in its timing reports, per mode and corner::

    func  SS  setup +0.8 ps (u_slice6/link_tx_ready)   hold +29.5 ps
    func  TT  setup +80.7 ps                           hold +13.6 ps
    func  FF  setup +118.2 ps                          hold  +1.3 ps (u_slice1/link_rx_data[46])
    shift SS  setup +761.1 ps                          hold +29.5 ps

The remaining groups of the same run::

    PASS  clocks       16 of 16 items passed, 8260 s
    PASS  exceptions   3 of 3 items passed, 8260 s
    PASS  constrained  19 of 19 items passed, 8260 s
    PASS  sdc          21 of 21 items passed, 8264 s
    PASS  ir           2 of 2 items passed, 8961 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: cell_area_um2=8783.3 power_mw=425.35 setup_slack_ns=0.000788 hold_slack_ns=0.001292
    SIGNOFF PARTIAL greenling_a2a (not signed off): 21 passed; not applicable: antenna;
      not run: design, bench, coverage, mutants, gatesim, frozen, routing, drc, rebuilt, goals, faults, record

It took 2 h 30 min, with a largest process of 39.6 GB; the drop was 1.94%
(13.6 mV) and the placed cells 75,073. The crossings check judged the reset
pins into the synchronizers' first stages alone, with the entries of
6a95cbb. The levels check read the slice's whole run of 23b861c.

5 Whole sign-off run
====================

The whole run was made from a clean tree of af5234d, with the slice's whole
run of 23b861c in ``build/signoff/a2a_port_slice`` for the levels check and
nothing else running beside it (``signoff run signoff/greenling_a2a.toml
--record -j 13``, started 12:38)::

    PASS  bench        16 of 16 items passed, 176 s
    PASS  gatesim      24 of 24 items passed, 332 s
    PASS  mutants      2 of 2 items passed, 721 s
    PASS  drc          3 of 3 items passed, 3773 s
    PASS  lvs          7 of 7 items passed, 4229 s
    PASS  crossings    6 of 6 items passed, 4840 s
    PASS  slack        36 of 36 items passed, 5177 s
    PASS  ir           2 of 2 items passed, 5752 s
    PASS  routing      6 of 6 items passed, 9445 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... setup_slack_ns=0.000788 hold_slack_ns=0.001292 power_mw=425.35
    SIGNOFF PASS greenling_a2a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 2 h 38 min of wall time, 12.3 h of CPU, with a largest process of
41.8 GB, and wrote its figures to the sign-off table (``runs/signoff.csv``).
The slack, drop and power figures equal those of the run by groups. The DRC
deck ran on 662 of the die's 3,306 windows, the sign-off's own draw. The
mutant draw caught 26 of 30 on the bench of af5234d, with the survivors of
``runs/rtl_mend_1.rst``.

``make check-targets`` then read this report and the databases: 12 passed
and 1 failed::

    SLVT share of 326193 cells (%)       16.1           <= 28.0            pass
    slice utilization (%)                55.12          52.0 +- 3.0        FAIL
    channel u_slice0 to u_slice1 (um)    8.262          <= 12.0            pass
    IR drop, slice and top (%)           2.30           <= 3.0             pass
    check_targets: 12 passed, 1 failed

The routed slice of slice_route_7 takes 55.12% of its core, 0.12 points
over the allowance that the project's check gives the stages after the
floorplan. The mended RTL synthesizes to 25,545 cells a slice, against
25,007 when the outline was frozen, and the floorplan now reads 52.5%
(10,503 um2 of 20,022 um2). The specification measures the 52% target at the
floorplan, where it holds. The target check stays as it is, and the miss is
listed.
