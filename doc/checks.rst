===========================================
Greenling-A2A project checks
===========================================

The sign-off command judges each level on its own. Four short checks of the
project cover what it leaves out: a shift through every scan chain, a
four-state run of the top after its resets, timing of the top with its eight
slices flat, and the targets of the specification that no level can measure
alone. Each check reads the latest layout database that the flow has written
for each level (global placement, detailed placement, clock tree, route or
final, whichever is last), and each one fails when it cannot run: a missing
database, report, tool or verdict line, a crash or a time-out is a failure.

1 Running the checks
====================

The make targets are listed below. They read the flow's results and start no
flow stage, so they run after ``make ci-flow`` and ``make ci-top`` or any
later stage. Outputs go to ``build/checks``.

=====================  =================================  ===========  ========================
Target                 Script                             Time         Output folder
=====================  =================================  ===========  ========================
``scan-shift``         ``scripts/scan_shift``             about 3 min  ``scan_shift``
``xprop-after-reset``  ``scripts/xprop_after_reset``      under 1 min  ``xprop_after_reset``
``flat-timing``        ``scripts/flat_timing.tcl``        about 1 min  ``flat_timing``
``check-targets``      ``scripts/check_targets``          under 1 min  ``check_targets``
``checks``             all four
=====================  =================================  ===========  ========================

Times are on 4 threads with the layouts placed. The top Makefile includes
``scripts/checks.mk``, and the simulator is reached through the ``simulate``
command of ``tools/tools.mk``.

2 Scan shift
============

2.1 Chain trace
---------------

Each chain is traced in the layout database from its ``scan_in`` port, from
each scan flop's ``QN`` to the ``SI`` pin that it feeds, through any buffers
and inverters that repair has placed between them. The ASAP7 scan flop
(``SDFH``) has only ``QN``, so every stage inverts. The trace counts the
flops and the inversions of each chain. It then applies the rules below,
which come from the specification, section 12.

===========================================  =================================
Rule                                         Message on failure
===========================================  =================================
at most 500 flops a chain                    ``chain holds N flops, over 500``
one clock port for every flop of a chain     ``F is on clk_cfg in a clk_core chain``
``scan_in[i]`` ends at ``scan_out[i]``       ``scan_in[i] arrives at scan_out[j]``
no fork and no dead end                      ``chain forks``, ``chain broken``
every scan flop on exactly one chain         ``N scan flops are on no chain``
every ``SE`` pin driven from ``scan_en``     ``F has SE from P, not scan_en``
no chain ends on a synchronizer first stage  ``ends on synchronizer stage F``
the level's own chain count (16)             ``N chains of L's own flops``
===========================================  =================================

Clock ports are found by tracing each flop's ``CLK`` back through buffers,
inverters and clock gates. Flops without a scan twin are listed in
``chains.txt`` as not scanned. No register of the RTL has an asynchronous
clear, the reset synchronizers' stages included, so none is expected at
either level.

At the top, the slices are hardened blocks. Port ``scan_in[16 + 16k + c]``
must reach pin ``scan_in[c]`` of ``u_slicek`` with no top flop between, and
that slice's ``scan_out[c]`` must reach ``scan_out[16 + 16k + c]`` alone.
The slices' own chains are shifted in the slice's run.

2.2 Shift simulation
--------------------

The netlist of the database is simulated with cell models written from the
kit's typical Liberty functions, in which every flop updates with a
nonblocking assignment. The Liberty views leave out the clock gate, whose
model (a latch on ``ENA | SE`` that is open while ``CLK`` is low) is written
by the script. The kit's own Verilog models were tried first and failed on
the slice. Their flops update at once, so with a zero-delay clock tree a flop
behind one more buffer took its neighbour's new value and chains appeared to
be about half their length.

The bench holds ``scan_en`` and ``test_mode`` at 1 and both resets off, and
drives every clock port found by the trace with one 100 MHz clock. Every other
input is held at 0. Each chain is fed its own pseudo-random stream from a
16-bit shift register with a seed of its own. After a chain of length L has
filled, ``scan_out`` must equal the input of L clocks earlier, inverted when
the chain inverts, in every cycle of a 256-cycle window. A chain that fails
is compared against every input at every delay, so a crossed or wrongly
counted chain is named (``scan_out[j] carries scan_in[i] after N clocks``).
At the top the slices are replaced by boxes whose outputs are 0.

3 Four-state run after reset
============================

The bench ``tb/xprop/xprop_after_reset_tb.sv`` runs the top RTL in the
four-state simulator with the clocks at their functional periods (941 ps and
4 ns, out of phase). Both resets are asserted from time zero and released
apart, then the core reset alone and the config reset alone are pulsed. After
each release, 400 core cycles are checked at every falling edge of
``clk_core``. The inputs are held at legal idle values: no valid on any input
channel, ``link_tx_ready``, ``axi_arready``, ``axi_awready`` and
``axi_wready`` at 1, and every other input at 0.

The outputs are checked as listed below.

================================================================  ===========================
Outputs                                                           Must be known
================================================================  ===========================
``link_tx_valid``, ``link_tx_first``                              always
``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``                  always
``axi_rready``, ``axi_bready``, ``axi_wlast``                     always
``axi_arid``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``      always
``axi_awid``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``      always
``cmd_ready``, ``cmd_done_valid``, ``cmd_done_tag``               always
``cmd_done_status``, ``reg_ack``                                  always
``link_tx_data`` of a port                                        while its valid is 1
``axi_araddr``, ``axi_awaddr``                                    while valid is 1
``axi_wdata``, ``axi_wstrb``                                      while ``axi_wvalid`` is 1
``reg_rdata``                                                     while ``reg_ack`` is 1
``scan_out``                                                      not checked
================================================================  ===========================

``scan_out`` is read only in shift mode, after a flush, and in a netlist it
comes from flops that have no reset. The run fails on any unknown sample
(``XPROP phase: NAME is VALUE at TIME``), and when fewer cycles than planned
were checked. The netlist is not run yet.

4 Flat timing
=============

Each level's latest database is written out as a netlist, without taps and
fillers, with its parasitics. A routed level brings the extracted SPEF of
the flow's final stage. A placed level gets parasitics estimated from the
placement, so its figures are estimates. The top netlist is linked with the
slice netlist, and the slice parasitics are read once for each of the eight
instances (``read_spef -path u_sliceK``). The top's constraints of the mode
are read, and the staging banks get the same 10% derate that the slice's own
constraints give them, because their view is typical only. Clocks are ideal
until the level has a clock tree.

Each corner and mode runs in a session of its own. Setup is judged at SS,
and hold at SS and FF, as in the specification, section 10.1. Setup at FF is
reported only.

===============================================  ==========================
Condition                                        Result
===============================================  ==========================
any failing endpoint that is judged              ``FLAT FAIL: setup in func at SS``
a netlist or SPEF missing                        ``FLAT FAIL: FILE is missing``
link error, or a slice that links to a box       ``FLAT FAIL: ... empty box``
other than eight slice instances                 ``FLAT FAIL``
no endpoint, or a side with no timed path        ``FLAT FAIL: ... untimed``
a session without a verdict line                 ``FLAT FAIL: ... without a verdict``
===============================================  ==========================

The worst 5 endpoints of each group and the worst path of each corner, mode
and side are written to ``MODE_CORNER_SIDE.rpt``.

5 Targets
=========

The targets below are the specification's and are measured on the latest
database of each level.

=============================  ===============  =====================================
Target                         Limit            Measured as
=============================  ===============  =====================================
SLVT share                     at most 28%      SLVT cells of the top plus eight
                                                times the slice's, over all cells
Slice utilization              52% +- 3 points  cell and bank area over core area
Channel between slices         at most 12 um    gap between neighbouring slices
Static IR drop, slice          at most 1%       ``ir_drop_pct`` of the slice's report
Static IR drop, top            at most 2%       ``ir_drop_pct`` of the top's report
Static IR drop, both           at most 3%       sum of the two
=============================  ===============  =====================================

Cells are instances with a signal pin, so taps, fillers and decaps are not
counted, and the banks and slices are not cells. The utilization margin is
3 points because the outline is frozen from the synthesized netlist while
repair, the clock tree and hold buffers add 8 to 12% to the cell area, which
is 2 to 3 points of the slice's core. The IR figures are read from the
``ir`` check of each level's sign-off report (``build/signoff/LEVEL``). A
missing report fails as ``no report``, and a report without that check or
figure fails as well.

6 Results
=========

The checks were run on the layouts of both levels placed at commit 33bb0ae
(``3_place``). Flat timing rests on parasitics estimated from placement, on
ideal clocks and on the typical-only bank view, so its figures are estimates.

==============================  ===========================  ========
Check                           Figure                       Result
==============================  ===========================  ========
scan shift, slice               16 chains, 474 to 475 flops  pass
scan shift, top                 16 chains, 257 to 386 flops  pass
scan wiring, top                128 chains through slices    pass
four-state run after reset      1,200 cycles, no unknown     pass
flat setup, func, SS            -272.9 ps, 6,180 endpoints   fail
flat hold, func, SS and FF      30.3 and 9.8 ps              pass
flat setup and hold, shift      62.3 and 9.8 ps worst        pass
SLVT share                      9.1% of 269,303 cells        pass
slice utilization               52.4%                        pass
channels                        8.262 um, all seven          pass
IR drop                         no report                    fail
==============================  ===========================  ========
