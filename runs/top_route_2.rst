==================================================
top_route_2: hold buffers traded back for setup
==================================================

1 Runs
======

Two builds of the top are recorded here, each with
``make handoff LAYOUT_CORES=8 SYNTH_THREADS=8`` on the slice of
slice_route_3 (the slice's stages were unchanged).

=============  ==========  ===============================================
Build          Commit      Change
=============  ==========  ===============================================
top_route_2 a  fe82d70     third ECO session that removes hold buffers
top_route_2 b  a758254     ECO reads the constraints after extraction,
                           hold margins of 6 ps
=============  ==========  ===============================================

The ECO of top_route_1 repaired setup at SS, then hold at FF, each corner
in a session of its own. The FF pass put in over 3,000 hold buffers, on top
of those of the tree and global-route stages, and nothing took them back at
SS. The build of faee3e5 ended at -64.5 ps at SS (704 ends) in the flow's
report, all on link inputs into the slices. Sign-off's parasitics gave
those inputs 24 to 42 ps of hold slack at FF, and a hold buffer costs about
2.6 times its FF delay at SS.

fe82d70 adds a third ECO session with both corners loaded
(``flow/scripts/top_eco_trim.tcl``). On each end that misses setup at SS it
removes the hold buffers of its worst path whose FF delay the end's FF hold
slack covers with a margin, sizes what still misses, and repairs hold only
where it is missed.

2 Stages
========

The stages are given below, at SS unless named. Placement, tree and routes
are the same in both builds.

==========================  ===================  =====================
Stage                       a (fe82d70)          b (a758254)
==========================  ===================  =====================
Placement                   WNS +21.0 ps,        same
                            hold +26.2 ps,
                            7,873 um2
Clock tree                  mean 566.5 ps over   same
                            6,388 registers,
                            slices' registers
                            -16.5 to +5.1 ps
                            from it
Global route                489 edges one        same
                            track over the
                            adjusted capacity
Detailed route              0 DRC violations     same
ECO at SS                   -42.2 to -0.4 ps     -37.9 to -3.3 ps
ECO at FF, hold             -7.4 to +10.9 ps     +1.0 to +12.4 ps
Trim, setup at SS           -71.0 to -3.7 ps     -41.6 to -2.0 ps
Trim, hold at FF            +12.4 to +4.4 ps     +12.4 to +5.9 ps
Hold buffers removed        1,748 at 880 ends    981 at 588 ends
==========================  ===================  =====================

3 Findings on build a
=====================

Three readings of the routed top of build a disagreed on hold at FF: the
trim session +4.4 ps, the flow's final report -8.3 ps (517 link inputs),
and a timing session that reads the constraints after the parasitics, as
sign-off does, +0.1 ps. The port budgets count from a register near the
mean clock arrival, which the constraints choose when they are read. The
ECO and the final report read them before extraction, so they timed the
link inputs against another register than sign-off does. Build b reads the
constraints after extraction in both ECO scripts, and its FF pass no longer
puts in the 3,000 buffers (hold +1.0 ps before it, against -7.4 ps).

With the scan inputs under the core budget, the first flops of seven chains
read up to -20.1 ps at SS in functional mode. Functional mode holds scan_en
at 0, so nothing that the mode selects takes a scan input. ec277a5 holds
the scan inputs at 0 in that mode, and the shift mode times them as before.
The worst functional ends at SS were then three link_tx_ready pins at
-2.2 ps.

Flat timing of build a (``make checks``) read func SS setup -4.1 ps
(30 ends) and hold -3.9 ps at FF (163 link registers in the slices), 4 ps
worse than the views gave. Build b therefore holds 6 ps at FF in the ECO
and the trim.

The sign-off run of build a (``signoff run ... --record -j 6``, commit
ec277a5) passed lock, size, structure, design, equiv, bench, rtl,
coverage, gatesim, crossings, grid and macros, with mutants open at 25 of
30. It ended in errors at drc, lvs and routing, 78 minutes in, when the
machine's disk filled up with old build folders, and it was not run again.

4 Build b
=========

Build b was signed off in groups of checks, each a ``signoff run
signoff/greenling_a2a.toml --only GROUP -j N --out FOLDER`` of its own on
commit 5c9957f (the same constraints and layout scripts as a758254, with
the bench's slots run merged), since a whole run takes over two hours at
the top. The groups and their results are below.

=====================================  =====================================
Checks                                 Result
=====================================  =====================================
lock, design, bench, coverage,         pass; mutants 27 of 30 (90.0%) and
mutants                                the control draw
size, structure, equiv, rtl, gatesim,  pass
crossings, placement, grid, macros
levels                                 open: the slice's run is open (hold)
parasitics, corners                    pass
slack                                  open, 41 of 42: setup func SS
                                       -6.5 ps, 101 of 18,181 ends
electrical                             open, 11 of 13: slew at SS
sdc, constrained, exceptions, clocks   not ended when recorded (the clocks
                                       check ran for over an hour)
power                                  pass
ir                                     fail: 3.06% on VDD, 3.01% on VSS
                                       (at most 2%), worst at u_slice7
drc, lvs                               killed twice for memory (over
                                       23 GB in one process beside other
                                       groups); a third run had not ended
                                       when recorded
routing                                not run (killed for memory in a first try)
=====================================  =====================================

The report's failing lines were:

::

    fail setup/func/SS: -0.006498 ns (at least 0), link_rx_data[545] to
      u_slice4/link_rx_data[33]; 101 of 18181 endpoints miss, by
      0.3042 ns in all
    fail slew/func/SS: 6 pins over; worst load_slew41938/A 0.3245 ns
      (at most 0.32), _34701_/A1 0.3245 ns (at most 0.32)

Hold is met at every corner in both modes (+2.2 ps at FF, +20.2 ps at TT,
+35.8 ps at SS). Sign-off reads setup 4.5 ps and hold 3.7 ps worse than
the ECO session's own extraction (-2.0 and +5.9 ps). The port buffers of
the scan outputs, added in 55e3148, pass. The slew misses lie on load_slew
buffers in the top's own logic, 4.5 ps over the limit, and were not
repaired.

The drop fails at the top: 21.4 mV (3.06%) on VDD and 21 mV (3.01%) on VSS
at (816.9, 264.4) um, inside the outline of u_slice7 at the east end. The drop
map of VDD (``ir/VDD.voltage.csv`` of the run, top cells' M1 pins) reads a
worst drop of 12 to 21 mV in every 100 um column across the die, so the
grid or its sources fall short as a whole rather than at one place. The
grid and the sources were not changed.

Flat timing of build b (``make checks``) gives func SS setup -2.5 ps over
43 ends, all ``link_tx_data`` outputs of the slices, which the views read
at +4 ps, and hold +1.9 ps at FF; func FF, shift SS and shift FF pass. The
scan shift passes at both levels (16 chains each, 752 and 682 cycles), and
the four-state run passes. The target check passes the SLVT share (10.7% of
322,684 cells), the slice utilization (54.78%) and the channels
(8.262 um).

The flow's own final report still reads the constraints before extraction
(``flow/scripts/report_routed.tcl``, shared with the slice), and gives
func SS -4.6 ps and FF hold -2.5 ps for build b. Its figures are not used.

5 Not done
==========

The link_tx_ready pins of slices 2, 4 and 6 stay a few picoseconds short at
SS. Their slice clocks arrive 15 to 17 ps before the top's mean, and the
link_tx_data outputs of the same slices have only about 4 ps to spare, so a
later clock for those slices would move the miss to the outputs. The input
path inside the slice (a hold buffer of 46 ps at SS behind the pin) was not
changed.

6 Whole run of build b
======================

A whole run of build b, ``signoff run signoff/greenling_a2a.toml --record
-j 4`` on commit 5af1ad9 with the build's files copied aside, was started
alone on the machine with 40 GB of swap added, so that the kernel would not
kill the DRC and routing checks for memory again. It was stopped after
3 hours 12 minutes, since its DRC had finished 290 of 662 windows and the
IR, grid, macros, routing and clock checks had not started or not ended,
which would have run past the time left. The grid change of top_route_3
had by then replaced this layout. The checks that ended are below.

=====================================  =====================================
Checks                                 Result
=====================================  =====================================
lock, size, structure, design, equiv,  pass
rtl, bench (15), coverage, gatesim,
crossings, mutants, placement, power
lvs                                    pass (first result at the top)
parasitics, corners                    pass
slack                                  open: setup func SS -6.5 ps, as in
                                       section 4
electrical                             open: slew at SS, as in section 4
drc, routing, grid, macros, ir,        no result (stopped)
clocks, sdc, constrained, exceptions
=====================================  =====================================

The run did not reach ``--record``, so ``runs/signoff.csv`` holds no line
of it.
