============================================================
checks_1: first runs of the project checks on placed layouts
============================================================

1 Runs
======

The four checks of the project checks datasheet were run on the layouts of
both levels placed at commit 33bb0ae, at their detailed placement
(``3_place``), on 4 threads. The figures are given below. Flat timing rests on
parasitics estimated from placement, ideal clocks and the typical-only bank
view, so its figures are estimates.

==============================  ===============================  ========  =======
Check                           Figure                           Result    Time
==============================  ===============================  ========  =======
scan shift, slice               16 chains of 474 and 475 flops   pass      53 s
scan shift, top                 16 chains of 257 to 386 flops    pass      95 s
scan wiring through the top     128 slice chains                 pass
four-state run after reset      1,200 cycles                     pass      2 s
flat timing, func, SS           setup -272.9 ps, hold 30.3 ps    fail      12 s
flat timing, func, FF           setup 33.2 ps, hold 9.8 ps       pass      11 s
flat timing, shift, SS          setup 62.3 ps, hold 28.5 ps      pass      12 s
flat timing, shift, FF          setup 374.9 ps, hold 9.8 ps      pass      12 s
SLVT share                      9.1% of 269,303 cells            pass
slice utilization               52.37%                           pass
channels between slices         8.262 um, all seven              pass
IR drop                         no sign-off report               fail
==============================  ===============================  ========  =======

The flat setup lines were::

  FLAT func  SS setup worst   -272.9 ps  TNS  -322007.9 ps    6180 failing endpoints
  FLAT func  SS hold  worst     30.3 ps  TNS        0.0 ps       0 failing endpoints
  FLAT FAIL: setup in func at SS

Of the 269,303 cells, the top has 56,303 (13,202 SLVT, 23%) and each slice
26,625 (1,417 SLVT, 5.3%). The top's chain 0 holds the register block's 257
flops on ``clk_cfg``. The six flops of the reset synchronizers are the only
ones without scan.

2 Cause and fix
===============

The first shift run used the kit's Verilog cell models, renamed for the LVT
and SLVT cells. Every chain of the slice failed, and the bench found each
output following its own input after 226 to 264 clocks instead of 474 or 475::

  CHAIN scan_in[0] 474 flops: 136 of 257 cycles wrong
    scan_out[0] carries scan_in[0] after 245 clocks

The kit's flop models drive their output from a primitive without delay. With
no delay on the placed clock nets either, a flop whose clock passes one more
buffer than its neighbour's took the neighbour's new value, so about half the
stages passed data straight through. A two-flop case with one buffer on the
second clock showed the race, and a 10 ps delay on the flop outputs removed
it, which confirmed the cause. That edit made both levels pass, but the bench
of the top then took about 5 minutes to build. The models are now written
from the kit's Liberty functions, in which a flop updates with a nonblocking
assignment, and the clock gate's model is written by the script.

The figures of the three versions are given below.

==========================  ==============  ==================  ==============
Figure                      Kit models      Kit models, 10 ps   Liberty models
==========================  ==============  ==================  ==============
Chains passing, slice       0 of 16         16 of 16            16 of 16
Chains passing, top         not run         16 of 16            16 of 16
Apparent length, slice      226 to 264      474 and 475         474 and 475
Bench build, slice          159 s           160 s               50 s
Bench build, top            not run         294 s               95 s
==========================  ==============  ==================  ==============

The link of flat timing turns a module that it cannot find into an empty box
with only a warning (seen for the tap cells in the first run, which are now
left out of the netlists). A slice netlist that lost its module would then
time the top without the slices, so the check fails when a slice instance
holds no cell.

3 Negative cases
================

Each check was run once on a bad input, made in a scratch folder under
``build`` and not committed. The results are listed below.

==================================================  ===========================================
Bad input                                           Result
==================================================  ===========================================
slice with ``scan_out[3]`` and ``scan_out[4]``      ``scan_in[3] arrives at scan_out[4]``, and
swapped                                             the reverse, from the trace
slice with the test enable of one clock gate        ``SCAN FAIL: 5 of 16 chains``, from the
(``u_rx.g_lane[0].u_gate``) cut from ``scan_en``    simulation, the trace passing
top RTL without the reset of ``cmd_done_tag``       ``cmd_done_tag is xx``,
                                                    ``XPROP FAIL: 1200 unknown samples``
slice netlist with its module renamed               ``u_slice0 links to an empty box``
sign-off reports with 1.4% in the slice and         ``slice IR drop 1.4 FAIL``,
1.7% in the top                                     ``slice and top 3.10 FAIL``
no sign-off report                                  ``no report``
``simulate`` not defined                            ``tools/tools.mk defines no simulate command``
==================================================  ===========================================

4 Not checked
=============

The four-state run covers the RTL only. The synthesized netlist was not run,
because its 170,000 cells with the kit's models were not tried within the
time of this run. No level is routed yet, so flat timing has not read an
extracted SPEF or a clock tree, and the IR drop has no report to read. The
slices' chains are shifted in the slice's own run and only traced at the
top. The sign-off reports' ``ir`` figure is read as the worst rail of each
level, because no report with per-rail items exists yet to check the format
against. The simulator's ``simulate`` command was given on the make command
line for these runs.
