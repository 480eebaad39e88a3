=============================================================
slice_route_5: slice signed off with sign-off's own parasitics
=============================================================

1 Run
=====

The slice was rebuilt from synthesis to its views with ``make views-top
BUILD=... LAYOUT_CORES=8 SYNTH_THREADS=8`` on commit 7884971, which adds to
slice_route_4's code the extraction in OpenROAD for every routed timing,
the constraints read after the parasitics, the 35 ps input minimum, and a
setup margin of 2 ps in the ECO. It was signed off with ``signoff run
signoff/a2a_port_slice.toml -j 6 --record`` on commit b546bb6 (34 min,
beside the top's layout)::

    PASS  slack        36 of 36 items passed, 643 s
    PASS  drc          3 of 3 items passed, 1861 s
    PASS  mutants      2 of 2 items passed, 2033 s
    SIGNOFF PASS a2a_port_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

A first whole run of the same layout, before the configuration's input
minimum followed the constraints, failed ``sdc`` on 482 inputs ([0.035,
0.7998] ns against at most 0.021643 for the minimum) and found slack
passing under its pending row. The configuration now gives 3.72% (35 ps),
and the row was removed.

2 ECO
=====

The flow now reads the slice as sign-off does, so the ECO saw what had been
hidden.

==================================  ==================  ==================
ECO session                         slice_route_4       slice_route_5
==================================  ==================  ==================
SS before: setup / hold             -8.0 / -2.2 ps      -4.3 / +8.6 ps
SS after: setup / hold              +0.1 / +0.1 ps      +0.3 / +6.1 ps
FF before: hold                     -0.1 ps             +1.4 ps
Final report, func SS setup         +0.1 ps             +0.1 ps
Final report, func FF hold          +0.1 ps             +1.4 ps
==================================  ==================  ==================

The first build of this code, with no setup margin, read -0.17 ps at SS on
``land_wdata_q[59]`` in its final report, where the ECO's last reading was
+0.3 ps, so the ECO repairs setup to 2 ps. It reaches only +0.3 ps: the
worst ends are inputs registered at their pins behind their port buffer.

3 Results
=========

The sign-off figures against slice_route_4 are given below.

===========================  ===============  ===============
Figure                       slice_route_4    slice_route_5
===========================  ===============  ===============
Setup WNS at SS              +2.2 ps          +0.09 ps
Hold WNS, worst corner       -5.5 ps (FF)     +0.72 ps
Hold failing ends            127              0
Cell area                    5,283.7 um2      5,285.6 um2
Power at TT                  43.5 mW          43.6 mW
Verdict                      SIGNOFF OPEN     SIGNOFF PASS
===========================  ===============  ===============

Both margins are under 1 ps. ``make slice-input-margin`` was not run on
this build. The DRC check ran on 47 of the slice's 231 windows, as sign-off
draws them.
