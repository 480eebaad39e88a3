===================================================================
top_route_12: the top on slice_route_6, link chains of up to five
===================================================================

1 Stopped: top_route_11, the top on slice_route_6
==================================================

The slice's FF hold arc for ``link_tx_ready`` fell by 8.5 ps in
slice_route_6, and its Liberty changed, so the top was built again from
synthesis (``make views-top BUILD=... LAYOUT_CORES=8 SYNTH_THREADS=8``,
flow of a7f8cba). Synthesis to detailed routing took about 7 minutes;
detailed routing ended with 0 violations and global routing with 472 edges
one track over the adjusted capacity, none short of tracks. The ECO::

    before ECO at SS: setup -32.7 ps, hold 23.6 ps
    after ECO at SS:  setup  -6.9 ps, hold 32.7 ps
    before ECO at FF: setup 116.7 ps, hold -1.4 ps
    after ECO at FF:  setup 116.7 ps, hold 10.4 ps
    before trim: setup -30.2 ps (slow), hold 10.4 ps (fast)
    link chain link_tx_ready[7]  setup -1.3, hold +2.9 ps behind 5 buffers; now BUFx24 + BUFx24: setup +20.1, hold -8.0 ps
    after trim:  setup   2.6 ps (slow), hold -8.2 ps (fast)

In this build the tree clocks slice 7 later against the port's reference
register than top_route_10's did, and ``link_tx_ready[7]`` needs about
35 ps of FF delay; the sizer tried the port buffer with one buffer more at
most, whose best left hold 8.0 ps short. The run was stopped after the trim.

2 Run
=====

``link_chains.tcl`` now tries the port buffer with up to four buffers before
the slice, those of one size, each at each size, and then each cell's size
alone (commit 8a14a3c). The build folder was top_route_11's; the ECO and the
stages after it ran again::

    link chain link_tx_ready[7]  setup -1.3, hold +2.9 ps behind 5 buffers; now BUFx8 + BUFx24 + BUFx24: setup +6.7, hold +1.7 ps
    link chains: 1 chains sized, 4 hold buffers removed, 2 put in
    after trim: setup 2.6 ps (slow), hold 1.3 ps (fast)
    before ECO at SS: setup 2.5 ps, hold 39.0 ps      (last session, nothing to repair)

The final report::

    greenling_a2a.func.sdc   func_FF  FF  setup 118.1 ps  0 ends  hold  1.3 ps  0 ends
    greenling_a2a.func.sdc   func_SS  SS  setup   2.5 ps  0 ends  hold 39.0 ps  0 ends
    greenling_a2a.shift.sdc  shift_FF FF  setup 611.0 ps  0 ends  hold  1.3 ps  0 ends
    greenling_a2a.shift.sdc  shift_SS SS  setup 375.2 ps  0 ends  hold 39.0 ps  0 ends

The flow's timing of the base top meets setup and hold in both modes at SS
and FF. Its worst hold at FF is ``link_tx_ready[7]`` (+1.5 ps in the
report's paths). The other link_tx_ready inputs no longer appear among the
worst setup paths at SS.

3 Project checks on this build
==============================

``make flat-timing slice-input-margin scan-shift xprop-after-reset
BUILD=...`` on this build, flat timing first::

    FLAT func  SS setup worst      2.8 ps  TNS 0.0 ps  0 failing endpoints
    FLAT func  SS hold  worst     23.7 ps
    FLAT func  FF setup worst    118.2 ps
    FLAT func  FF hold  worst      1.3 ps
    FLAT PASS: func at SS, func at FF, shift at SS, shift at FF
    MARGIN SS flat hold less the slice's own, smallest 59.1 ps at u_slice2/u_staging.request_valid_q$_SDFF_PP0_/D, 3864 registers
    MARGIN FF flat hold less the slice's own, smallest 1.0 ps at u_slice0/u_staging.offer_data_q[113]$_DFF_P_/D, 3864 registers
    SCAN PASS: 16 chains, 752 cycles  (slice)
    SCAN PASS: 16 chains, 682 cycles  (top)
    XPROP PASS: 1200 cycles after three resets, no unknown control output

Flat timing agrees with the flow's report within 0.3 ps. The input margin
at FF fell from 5.9 ps (top_route_10) to 1.0 ps: the slices' registers
behind top paths hold 1.0 ps more flat than in the slice's own check, which
passes, but with little to spare.

4 Sign-off's timing
===================

``signoff run signoff/greenling_a2a.toml --only timing -j 6 --out ...`` on
this build (tree of 9dd87de for the configuration), beside the late ECO::

    PASS  electrical   13 of 13 items passed, 4167 s
    PASS  parasitics   3 of 3 items passed, 4173 s
    FAIL  slack        42 of 43 items passed, 4174 s
            fail pending/*: nothing fails under the pending row greenling_a2a:slack: remove the row
    PASS  corners      11 of 11 items passed, 4175 s

Every slack item (setup, hold, recovery, removal, gating and pulse width in
both modes at SS, TT and FF) passes; the one failure is the pending row
for the misses of top_route_10, which was then removed. ``make eq-top``:
EQUIVALENT, 12.4 s on 4 threads.

The run was stopped after about 6,300 s, with its clocks, sdc, constrained
and exceptions checks still going, to land the session between runs.

5 Whole sign-off run
====================

``signoff run signoff/greenling_a2a.toml --record -j 13`` on this build,
from a clean worktree of commit 8938dd5 beside the project (the flow of
8a14a3c; later commits change records, documents and check scripts only),
with the slice's report of slice_route_6 in place for the levels check.

A first start at -j 11 was killed by the kernel's out-of-memory killer after
20 minutes, while two ``--only`` runs of the late revision (slack and
electrical at -j 3; ir, routing, lvs, placement, power, grid, macros and
crossings at -j 4) ran beside it. The sign-off command's own process held
20.0 GB when it was killed, and that of the late layout groups 27.5 GB about
25 minutes after its start. The run was started again alone at 16:55.

Report lines of the second start, with each check's finish in seconds from
the start::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 152 s
    PASS  structure    7 of 7 items passed, 163 s
    PASS  design       14 of 14 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  bench        15 of 15 items passed, 217 s
    PASS  rtl          6 of 6 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  gatesim      22 of 22 items passed, 396 s
    PASS  mutants      2 of 2 items passed, 816 s
    PASS  placement    4 of 4 items passed, 841 s
    PASS  lvs          7 of 7 items passed, 3222 s
    PASS  grid         7 of 7 items passed, 3794 s
    PASS  crossings    6 of 6 items passed, 4588 s
    PASS  electrical   13 of 13 items passed, 7183 s
    PASS  parasitics   3 of 3 items passed, 7183 s
    PASS  slack        42 of 42 items passed, 7186 s
    PASS  corners      11 of 11 items passed, 7191 s
    PASS  macros       7 of 7 items passed, 7605 s
    PASS  drc          3 of 3 items passed, 7738 s
    PASS  clocks       16 of 16 items passed, 12112 s
    PASS  exceptions   3 of 3 items passed, 12112 s
    PASS  constrained  19 of 19 items passed, 12113 s
    PASS  sdc          21 of 21 items passed, 12118 s
    PASS  power        4 of 4 items passed, 13224 s
    PASS  ir           2 of 2 items passed, 15073 s  (VDD 1.91%, VSS 1.96% worst drop)
    N/A   antenna, rebuilt, frozen

Where the time went, read from the files' times in the run's folder: DRC
ran on all 13 threads from about 17:37 to 19:04; the timing audits of the
two modes at SS, which the clocks, sdc, constrained and exceptions checks
wait for, ran one after the other on one thread (shift 19:01 to 19:38, func
19:39 to about 20:15); the drop analysis took 13 minutes a rail, one rail at
a time; and the routing check rechecks its strips of the die one at a time
on one thread (nine strips at one tile size took 55 minutes). Between
17:05 and 17:35 and from 19:05 on, the load stayed near 1.

The run's last lines::

    PASS  routing      6 of 6 items passed, 16559 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS greenling_a2a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

**SIGNOFF PASS** for the base top, both modes at SS, TT and FF, levels
included (the slice's report of slice_route_6 says PASS). Figures of the
run's report: setup +3.1 ps (func SS), hold +1.6 ps (FF, both modes),
clock skew 32.4 ps, latency 477.6 ps at SS, static drop 1.96% (13.7 mV, VSS),
DRC 0 violations on 662 of 3,306 windows drawn by the check (332,684
markers in 16 rules that stock blocks break too, not judged), router 0
violations, 75,677 placed cells at the top, 230,639 cells over all levels,
power 427.7 mW, die 323,853 um2 against the goal of at most 324,000. The
17 recorded figures are in ``runs/signoff.csv``.

Time and memory of the run (``/usr/bin/time -v``): wall 4 h 36 min 39 s,
user and system CPU 89,496 s (about 5.4 cores on average of the 13 given),
largest resident process 39.0 GB. A top sign-off run therefore takes most
of the machine's 47 GB, and two cannot run side by side, as the first start
showed.

``make check-targets`` on this build and this report (and the slice's of
slice_route_6): 13 passed, 0 failed; SLVT share 16.9% of 324,197 cells
(at most 28%), slice utilization 54.80%, every channel 8.262 um, slice drop
0.255%, top drop 1.96%, slice and top together 2.21% (at most 3%).
