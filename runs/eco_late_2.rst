==========================================================
eco_late_2: the late revision on the base of top_route_6
==========================================================

1 Run
=====

The late revision was built by ECO on the routed base of top_route_6 with
``make views-late BUILD=... LATE_BASE_STAGE= LAYOUT_CORES=4`` (the ECO
scripts of 9e4f7e2, 41 minutes). The base's final database was taken as it
stood. The same build was then proved and handed off with ``make handoff``
(copy only, on the views just built).

2 Pins and reroute
==================

The pin stage moved the W channel to the strip's part of the east edge::

    W channel: 1155 ports
    east edge: pins from y = 2.080 to 161.000 um
    pins on M4: 578
    pins on M6: 577
    port cells: 1155 moved, 0 added
    reroute: 2189 nets, 2189 wires taken off
    reroute: 0 DRC violations after detailed route

3 Timing repair
===============

The repair sessions read as follows, at SS for setup and FF for hold. The
groups are the W outputs and R data at their 518 ps budgets, and
``axi_wready`` (W ready).

==========================  ==============  ==============  ==============  ==============
Session                     All setup       W outputs       R data          W ready
==========================  ==============  ==============  ==============  ==============
SS, before                  -100.0 ps       -100.0 ps       -50.2 ps        -11.4 ps
SS, after                   -18.1 ps        +3.6 ps         -14.3 ps        -11.2 ps
Trim, after                 -18.6 ps        +3.4 ps         +15.7 ps
SS alone, after             -16.4 ps        +5.8 ps         +17.9 ps        -9.5 ps
Final report                -23.1 ps
==========================  ==============  ==============  ==============  ==============

Hold at FF read +7.0 ps after the FF session and +2.6 ps in the final
report. The final report at SS lists 24 failing ends (TNS -218.0 ps): the
base's own misses (top_route_6, section 3) and ``axi_wready`` into four W
lane clock gates from its new pin. Shift passes at both corners.

4 Equivalence
=============

``make eq-top eq-late-base eq-late-rtl`` on this build, each with the
slices as boxes, ``scan_en`` and ``test_mode`` held at 0:

==================  ===========================  ============  ======
Proof               Netlists                     Verdict       Wall
==================  ===========================  ============  ======
eq-top              RTL, base                    EQUIVALENT    14.0 s
eq-late-base        base, late                   EQUIVALENT    3.2 s
eq-late-rtl         RTL, late                    EQUIVALENT    13.3 s
==================  ===========================  ============  ======

5 Sign-off
==========

``signoff run signoff/greenling_a2a_late.toml --only
slack,electrical,frozen,goals -j 4`` on commit aa33bb2, on
this build. The frozen check passed (6 of 6 items). Its func reports, read
before the run ended, give setup at SS -23.4 ps, 0.3 ps from the flow's
final report, and hold met at every corner (+2.6 ps at FF, +9.8 ps at TT,
+18.0 ps at SS)::

    -0.0234 slack (VIOLATED)  axi_wready to u_axi_tracker.g_lane[4].u_data_gate.u_icg
    -0.0216 slack (VIOLATED)  axi_wready to u_axi_tracker.g_lane[5].u_data_gate.u_icg
    -0.0180 slack (VIOLATED)  link_tx_ready[7] to u_slice7

6 Not run
=========

The verdicts of the slack, electrical and goals checks were not read
before this record was written, and the share of touched instances was not
read from this run; ``runs/eco_late_1`` gives 1.96% on top_route_5's base. Flat timing and
``make check-late-budgets`` were not run on this build.
