====================================================================
eco_late_7: the late revision on top_route_15
====================================================================

1 Run
=====

The ECO scripts and constraint patches of ``eco/`` ran on the routed base
of top_route_15, in the same build (``make views-late`` at the default of
4 threads, flow of a3f873d). The late trim calls the base's link chain
sizing with the same margin of 2.5 ps, so chains short of hold at FF are
sized here too::

    before ECO at SS: setup -105.3 ps, hold 24.3 ps
    after ECO at SS: setup -5.3 ps, hold 10.5 ps
    after ECO at FF: setup 115.6 ps, hold 6.6 ps
    link chains: reference register -1.1 ps from the mean at slow, +1.1 ps at fast
    link chains: 22 chains sized, 14 hold buffers removed, 15 put in
    after trim: setup 2.6 ps (slow), hold 3.2 ps (fast)
    before ECO at SS: setup 0.6 ps, hold 21.3 ps      (last session)
    trim: 1950 cells added, 0 removed, 84 resized, 0 moved   (last hold session)
    after trim: setup 2.6 ps (slow), hold 6.6 ps (fast)

The final report equals eco_late_6's::

    greenling_a2a.func.sdc   func_FF  FF  setup 115.7 ps  0 ends  hold  6.6 ps  0 ends
    greenling_a2a.func.sdc   func_SS  SS  setup   0.5 ps  0 ends  hold 21.3 ps  0 ends
    greenling_a2a.shift.sdc  shift_FF FF  setup 820.2 ps  0 ends  hold  6.6 ps  0 ends
    greenling_a2a.shift.sdc  shift_SS SS  setup 712.3 ps  0 ends  hold 21.3 ps  0 ends

``make handoff`` proved the base's final netlist equal to the RTL and the
late revision's equal to the base's and to the RTL (``make eq-top``,
``eq-late-base``, ``eq-late-rtl``, each EQUIVALENT).

2 Checks
========

``make check-late-budgets flat-timing-late``::

    BUDGET axi_rdata* input   1024 bits, least -max 518.0000 ps, at least 518 ps: pass
    BUDGET axi_wdata* output  1024 bits, least -max 518.0000 ps, at least 518 ps: pass
    FLAT func  SS setup worst      0.5 ps    hold 19.7 ps
    FLAT func  FF setup worst    115.7 ps    hold  4.7 ps
    FLAT shift FF setup worst    820.2 ps    hold  4.7 ps
    MARGIN SS flat hold less the slice's own, smallest 59.7 ps at u_slice3/u_staging.request_addr_q[6]$_DFF_P_/D
    MARGIN FF flat hold less the slice's own, smallest 13.4 ps at u_slice5/u_staging.offer_addr_q[5]$_DFF_P_/D

3 Sign-off checks run alone
==========================

Two runs of single checks on this build, each in a folder of its own.
Neither is a sign-off run (each ends SIGNOFF PARTIAL or, for the first,
FAIL on the goals it cannot judge alone).

``signoff run signoff/greenling_a2a_late.toml --only frozen,placement,goals
-j 2``::

    PASS  placement    4 of 4 items passed, 530 s
    PASS  frozen       6 of 6 items passed, 1054 s
            note: pins: frozen.except allows 1155 changes
    ERROR goals        2 of 5 items passed, 0 s
    figures: ... eco_touched_pct=7.3322

The share of touched instances is 7.33%, within the 20% bar: 4,155 cells
added, 1,239 moved and 2,153 removed (2,187 resized) of 75,568 placed. The
goals check passed the two items it had figures for (touched share 7.33%,
at most 20; die area 323,850 um2, at most 324,000) and could not judge the
three bench figures (read beats, write beats, link words), which the bench
check measures and this run left out. Neither run was recorded, so the
late revision's row in ``runs/signoff.csv`` keeps its earlier figures.

``signoff run signoff/greenling_a2a_late.toml --only slack -j 4``
(3,983 s)::

    PASS  slack        36 of 36 items passed, 3983 s
    figures: period_ns=0.941 setup_slack_ns=0.000487 hold_slack_ns=0.006642

Setup +0.5 ps at SS and hold +6.6 ps at FF in both modes, as in the final
report (func: SS setup +0.5, hold +21.3; TT setup +76.2, hold +11.8; FF
setup +115.8, hold +6.6 ps).

``signoff run signoff/greenling_a2a_late.toml --only power,ir -j 4``,
stopped when the session had to land, while the drop analysis of VSS was
still running::

    PASS  power        4 of 4 items passed, 1512 s

The analysis of VDD had finished (``ir/VDD.log`` of that run): total
power 0.425 W, worst drop 13.4 mV, 1.91%, within the 2% of the top. The
run reported no ir verdict, and VSS was not measured; the base's VSS read
1.95% (``runs/top_route_15.rst``, section 4).

4 Not run
=========

No whole sign-off run of this revision was made on this build: a top's
whole run takes more than four hours here, and the base revision's took
the session's time. DRC, LVS, routing, the drop of VSS, the audits,
levels and the record of this revision were not measured on this build, and
``make check-targets-late`` fails its drop item for want of the whole
run's report.
