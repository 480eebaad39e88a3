=====================================================================
top_route_10: link chains sized hold first, the base top's best build
=====================================================================

1 Stopped: top_route_9, hold margin 2 ps
========================================

top_route_8 met setup at SS but left two ``link_tx_ready`` ends 4.0 and 1.9
ps short of hold at FF, after the last session at SS alone sized their port
buffers. ``link_chains.tcl`` was changed to size hold first (among the sizes
that keep the hold margin, the most setup) and to leave the sized cells
dont_touch (commit 525ebf5), with the trim's hold margin of 2 ps. The trim
of that run chose::

    link chain link_tx_ready[0]  ... now BUFx12:         setup -3.1, hold +2.4 ps
    link chain link_tx_ready[3]  ... now BUFx5:          setup +3.7, hold +2.0 ps
    link chain link_tx_ready[4]  ... now BUFx3 + BUFx6f: setup -7.3, hold +2.9 ps
    link chain link_tx_ready[5]  ... now BUFx3 + BUFx6f: setup -7.8, hold +4.5 ps
    link chain link_tx_ready[6]  ... now BUFx3 + BUFx6f: setup -6.1, hold +4.7 ps
    link chain link_tx_ready[7]  ... now BUFx3 + BUFx6f: setup -8.6, hold +4.9 ps

Where no single port buffer keeps 2 ps, the second buffer adds about 14 ps
at SS for the 1 to 2 ps of hold that were short. The run was stopped in
the trim. In top_route_8 the trim's reading of hold on these ends was 0.5 to
0.8 ps above the final report's (``link_tx_ready[0]``: +0.9 against +0.1;
``[3]``: +3.5 against +2.9; ``[5]``: +1.2 against +0.4; ``[6]``: +1.7
against +1.2), so the link chains' margin became 1 ps
(``TOP_LINK_HOLD_MARGIN``, commit 7a42b03), the rest of the ECO keeping 2.

2 Run
=====

``make final-top BUILD=/var/cache/greenling/build2 LAYOUT_CORES=8`` on the
flow of 7a42b03 (the build folder was top_route_7's from the tree to
detailed routing, whose stages' inputs are unchanged; the ECO and the final
stages ran again). The trim chose::

    link chain link_tx_ready[0]  setup -17.1, hold +10.3 ps behind 2 buffers; now BUFx8:          setup -1.5, hold +1.7 ps
    link chain link_tx_ready[3]  setup  -6.6, hold  +7.2 ps behind 2 buffers; now BUFx5:          setup +3.7, hold +2.0 ps
    link chain link_tx_ready[4]  setup -14.3, hold  +7.4 ps behind 2 buffers; now BUFx3 + BUFx6f: setup -7.3, hold +2.9 ps
    link chain link_tx_ready[5]  setup -15.0, hold  +9.0 ps behind 2 buffers; now BUFx4:          setup -0.7, hold +1.2 ps
    link chain link_tx_ready[6]  setup -14.5, hold  +9.7 ps behind 2 buffers; now BUFx8:          setup +1.5, hold +1.0 ps
    link chain link_tx_ready[7]  setup  -8.3, hold  +4.7 ps behind 2 buffers; now BUFx8:          setup -1.1, hold +1.3 ps
    link chains: 6 chains sized, 6 hold buffers removed, 1 put in

==========================  =================  =================
Session                     Setup at SS        Hold at FF
==========================  =================  =================
SS, after                   -8.0 ps            (+27.4 ps at SS)
FF, after                                      +4.5 ps
Trim, before                -17.2 ps           +3.8 ps
Trim, after                 -6.9 ps            +0.2 ps
SS alone, before            -6.5 ps
SS alone, after             -6.5 ps
Final report                -6.5 ps, 3 ends    +0.9 ps
==========================  =================  =================

The final report::

    greenling_a2a.func.sdc   func_SS  SS  setup  -6.5 ps  -7.8 ps  3 ends  hold  27.4 ps  0.0 ps  0 ends
    greenling_a2a.func.sdc   func_FF  FF  setup 121.6 ps   0.0 ps  0 ends  hold   0.9 ps  0.0 ps  0 ends
    greenling_a2a.shift.sdc  shift_SS SS  setup 383.6 ps   0.0 ps  0 ends  hold  27.4 ps  0.0 ps  0 ends
    greenling_a2a.shift.sdc  shift_FF FF  setup 613.1 ps   0.0 ps  0 ends  hold   0.9 ps  0.0 ps  0 ends

    u_slice4/link_tx_ready (a2a_port_slice) 1198.12 1204.66   -6.54 (VIOLATED)
    u_slice0/link_tx_ready (a2a_port_slice) 1195.86 1196.52   -0.66 (VIOLATED)
    u_slice7/link_tx_ready (a2a_port_slice) 1195.54 1196.15   -0.61 (VIOLATED)

``link_tx_ready[4]`` runs through its port buffer (BUFx3, 16.6 ps at SS)
and the second buffer (BUFx6f, 13.9 ps) that its hold at FF needs; no single
SLVT buffer gives it 1 ps of hold. Its window (setup at SS plus hold at FF
with one buffer) is about -1.3 ps (top_route_8). The other two ends miss by
0.6 ps. Cell area of the top's own cells 9,215 um2; the global and detailed
routes are top_route_7's (652 edges one track over the adjusted capacity,
0 DRC violations).

The final netlist is equal to the RTL: ``make eq-top``, EQUIVALENT, 10.0 s
on 4 threads.

3 What is left, and why
=======================

The three ends are the top's only misses in the flow's timing. The window
of a link input into a slice is set by the slice's setup and hold arcs for
``link_tx_ready`` (about 117 ps apart at SS and FF together: the input
feeds both the load enables of the output register and a register of its
own) and by the derates on the top's 560 ps tree, for which a port's
reference register earns no clock reconvergence credit. Three attempts on
the top were made on these ends: the hold repair's cost (SLVT hold buffers
and a 2 ps margin, top_route_7), RVT slice taps that move the slices'
clock at FF alone (top_route_8, section 1: the link outputs took the
loss), and sizing each chain to its window (top_route_8 to 10). What
remains would need a shorter top tree, or a slice whose ``link_tx_ready``
reaches fewer registers with less delay, which is the slice's layout and
RTL.

4 Project checks on this build
==============================

``make flat-timing slice-input-margin scan-shift xprop-after-reset
BUILD=...`` on this build (flow of 7a42b03)::

    FLAT func  SS setup worst     -6.6 ps  TNS      -10.1 ps       4 failing endpoints
    FLAT func  SS hold  worst     23.7 ps  TNS        0.0 ps       0 failing endpoints
    FLAT FAIL: setup in func at SS
    FLAT func  FF setup worst    121.6 ps                          0 failing endpoints
    FLAT func  FF hold  worst      0.9 ps                          0 failing endpoints
    FLAT PASS: func at FF
    FLAT PASS: shift at SS
    FLAT PASS: shift at FF
    MARGIN SS flat hold less the slice's own, smallest 67.4 ps at u_slice4/u_staging.request_addr_q[1]$_DFF_P_/D, 3864 registers
    MARGIN FF flat hold less the slice's own, smallest 5.9 ps at u_slice0/u_staging.offer_data_q[112]$_DFF_P_/D, 3864 registers
    SCAN PASS: 16 chains, 752 cycles  (slice)
    SCAN PASS: 16 chains, 682 cycles  (top)
    XPROP PASS: 1200 cycles after three resets, no unknown control output

Flat timing and the flow's report agree within 0.1 ps on the worst end.
The input margin was first run before flat timing had been run again and
read the netlists and parasitics that top_route_6's flat run had left
(10.6 and 67.0 ps, the same as top_route_6's): the check does not see
whether its inputs are current. The figures above are from the run after
flat timing.

5 Sign-off's timing
===================

``signoff run signoff/greenling_a2a.toml --only timing -j 6 --out ...`` on
this build (commit 477d338's tree for the configuration). The run was
stopped after 4,047 s, with the clocks, sdc, constrained and exceptions
checks still going, to end the session between runs::

    PASS  electrical   13 of 13 items passed, 4039 s
    PASS  parasitics   3 of 3 items passed, 4046 s
    OPEN  slack        41 of 42 items passed, 4046 s
            fail setup/func/SS: -0.006496 ns (at least 0), link_tx_ready[4] to u_slice4/link_tx_ready;
            3 of 18181 endpoints miss, by 0.007653 ns in all
    PASS  corners      11 of 11 items passed, 4047 s

Sign-off reads the flow's figure: -6.5 ps on the same three ends, hold met.
