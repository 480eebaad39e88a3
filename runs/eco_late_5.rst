=====================================================================
eco_late_5: the late revision on top_route_13
=====================================================================

1 Run
=====

The late revision's ECO scripts and constraint patches (``eco/``) ran
unchanged on top_route_13's routed base, in the same ``make handoff
LAYOUT_CORES=8`` as the base (flow of 6829832)::

    W channel: 1155 ports; east edge: pins from y = 2.080 to 161.000 um; 578 on M4, 577 on M6
    port cells: 1155 moved, 0 added; reroute: 2189 nets, 0 DRC violations after detailed route
    SS:        before setup -92.1 ps (W outputs); W outputs after 4 rounds +5.0 ps; after -18.7 ps
    FF:        before hold 1.2 ps; after hold 5.6 ps
    trim:      before setup -31.0 ps (slow), hold 6.2 ps (fast); 1,288 hold buffers off
               after setup 1.1 ps (slow), hold 1.4 ps (fast)
    SS last:   before setup 0.7 ps, nothing to repair
    hold last: 1,483 cells added; after setup 1.1 ps (slow), hold 2.5 ps (fast)

The final report::

    greenling_a2a.func.sdc   func_FF  FF  setup 117.7 ps  0 ends  hold  2.0 ps  0 ends
    greenling_a2a.func.sdc   func_SS  SS  setup   0.7 ps  0 ends  hold 22.5 ps  0 ends
    greenling_a2a.shift.sdc  shift_FF FF  setup 843.9 ps  0 ends  hold  2.0 ps  0 ends
    greenling_a2a.shift.sdc  shift_SS SS  setup 761.2 ps  0 ends  hold 22.5 ps  0 ends

The flow's timing of the late revision meets setup and hold in both modes
at SS and FF.

2 Equivalence
=============

The same ``make handoff`` ran the three proofs, each EQUIVALENT: the base's
final netlist against the RTL (``make eq-top``, 7.3 s), the late final
netlist against the base's (``make eq-late-base``, 1.9 s) and against the
RTL (``make eq-late-rtl``, 7.8 s).

3 Whole sign-off run
====================

The whole run was made from a clean tree of 2521650 with nothing beside it
(``signoff run signoff/greenling_a2a_late.toml --record -j 13``). A first
start at 15:17 stopped in its DRC check when the root file system filled
(``Write error ... (errno=28)``); old build folders were removed and the
run was started again at 15:42::

    PASS  bench        16 of 16 items passed, 162 s
    PASS  gatesim      24 of 24 items passed, 314 s
    PASS  mutants      2 of 2 items passed, 698 s
    PASS  frozen       6 of 6 items passed, 959 s
    PASS  drc          3 of 3 items passed, 3765 s
    PASS  lvs          7 of 7 items passed, 4168 s
    FAIL  slack        36 of 37 items passed, 4986 s
            fail pending/*: nothing fails under the pending row greenling_a2a_late:slack: remove the row
    PASS  ir           2 of 2 items passed, 7165 s
    PASS  routing      6 of 6 items passed, 9330 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=427.08 setup_slack_ns=0.000473 hold_slack_ns=0.001846 eco_touched_pct=5.4187
    SIGNOFF FAIL greenling_a2a_late (not signed off): 29 passed; failed: slack

Every timing item passed: setup +0.5 ps and hold +1.8 ps over both modes and
the three corners. The one failed item is the project's own pending row for
slack, written before the run, under which nothing failed; the row was then
removed (cbe273f). The frozen check passed with the W pins as its only
exception, 5.4% of the top's instances were added or moved (at most 20%),
and the drop was 1.95%. The run took 2 h 36 min, 12.0 h of CPU, and its
figures are in the sign-off table. The revision is not signed off until a
whole run without the row gives SIGNOFF PASS.

``make check-targets-late`` then gave 12 passed and 1 failed, the same
routed slice utilization (55.12%) as the base; the SLVT share is 16.8% of
328,062 cells.

The whole run was made again from a clean tree of 1be8a02, whose bench adds
the two parts of b979555, with the pending list gone. A first start at 19:39
was stopped by the kernel's out-of-memory killer 40 minutes in, when the
sign-off process held 45.4 GB while a function set of the slice (about 1 GB)
ran beside it on the 47 GB machine. The run was started again at 20:52 with
12 GB of swap on the machine and nothing beside it but the slice's whole
run for its last 24 minutes::

    PASS  bench        16 of 16 items passed, 149 s
    PASS  gatesim      24 of 24 items passed, 297 s
    PASS  mutants      2 of 2 items passed, 685 s
    PASS  frozen       6 of 6 items passed, 881 s
    PASS  lvs          7 of 7 items passed, 2450 s
    PASS  drc          3 of 3 items passed, 3471 s
    PASS  slack        36 of 36 items passed, 4373 s
    PASS  ir           2 of 2 items passed, 7544 s
    PASS  routing      6 of 6 items passed, 8521 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=427.08 setup_slack_ns=0.000473 hold_slack_ns=0.001846 eco_touched_pct=5.4187
    SIGNOFF PASS greenling_a2a_late: 30 passed; not applicable: antenna, rebuilt, faults, record

The late revision is signed off. Its figures equal the earlier run's, so the
sign-off table is unchanged: setup +0.5 ps and hold +1.8 ps over both modes
and the three corners, 5.4% of instances touched, drop 1.95%, power
427.1 mW. The top's draw caught 27 of 30 mutants and 18 of 20 in control
logic, with the same survivors as before. The run took 2 h 22 min and
11.5 h of CPU, and its largest process held 44.5 GB.
