====================================================================
top_route_14: the top on slice_route_8
====================================================================

1 First build: the top's own paths 23.8 ps short
=================================================

The top was built again from synthesis on the views of the first build of
slice_route_8 (new scan stitch, no link output reserve), with ``make
handoff LAYOUT_CORES=8`` in a build folder of its own. The final report
missed setup at SS on 19 ends, none of them at a slice::

    greenling_a2a.func.sdc   func_SS  SS  setup -23.8 ps  -133.9 ps  19 ends

The worst ran from ``axi_bvalid`` into ``u_axi_tracker.response_owed[8]``
(-23.8 ps), and others into ``u_read_engine.g_fetch[1].accumulator[40]``
(-13.6 ps) and ``u_write_engine.u_row_address.stage2_low[27]`` (-11.7 ps).
In top_route_13 the same ends had +29.1, +42.0 and +85.4 ps.

2 Cause
=======

Synthesis had built a different top: 31,886 cells in place of 32,935, and
its closing note took the clock as missed by 20 ps, on
``u_slice0/link_tx_valid`` to ``link_tx_valid[0]``, where the build of
top_route_13 had met it with 1 ps to spare. The synthesizer aims at what it
can reach, and no cell of the top lies on that path but the port buffer,
so the whole top was built for a clock 20 ps slower. The slice's arc on
``link_tx_valid`` had grown by 16 ps at SS with a weaker output buffer
(run slice_route_8). The layout of that top met its link outputs by 90 ps.

3 Fix and run
=============

The slice's layout constraints keep the link outputs 65 ps inside their
budget (run slice_route_8). On the slice built so, synthesis of the top met
its clock by its estimate (31,974 cells, 1 ps to spare, latest path inside
``u_read_engine``). The top's layout then read::

    before ECO at SS: setup -38.7 ps, hold 0.6 ps
    after ECO at SS: setup -0.9 ps, hold 18.9 ps
    after trim: setup -3.7 ps (slow), hold 1.7 ps (fast)
    before ECO at SS: setup -0.8 ps, hold 28.2 ps     (last session)
    after ECO at SS: setup -0.8 ps, hold 28.2 ps

The last session left one end, ``link_rx_data[283]`` through its port
buffer into ``u_slice2``, 0.8 ps short, and the repair priced the one
sizing that it needed above its gain. With the top's ECO taking the same
price of period as the slice's (``eco_repair_settings``), the ECO stage
ran again on the same routed database and ended 0.6 ps short on the same
end.

4 Slice clock taps
==================

That end was short because ``u_slice2``'s registers came 12.8 ps before
the mean of the top's registers, against a tolerance of 5 ps. The tap after
the tree had tried ten nets with one buffer (BUFx12f) and kept the one
that left the slice 10.3 ps early; ``u_slice0`` ended 15.6 ps late::

    slice tap u_slice2  on clknet_leaf_5_clk_core   registers  -10.3 ps from the mean
    slice clock u_slice0  pin  373.7 ps  slew  11.3 ps  registers  +15.6 ps from the mean
    slice clock u_slice2  pin  345.8 ps  slew   8.6 ps  registers  -12.8 ps from the mean

Each net is now tried with each of four SLVT buffers (BUFx12f, BUFx8,
BUFx6f, BUFx4f), whose delays differ by a few ps, and the pair nearest the
mean is kept. The top was built again from the clock tree::

    slice tap u_slice2  on clknet_leaf_5_clk_core   BUFx8_ASAP7_75t_SL    registers   -3.2 ps from the mean
    slice clock u_slice2  pin  352.0 ps  slew  12.7 ps  registers   -5.0 ps from the mean
    slice clock u_slice0  pin  372.7 ps  slew  12.5 ps  registers  +15.6 ps from the mean

``u_slice0`` stayed 15.6 ps late: it was 8.1 ps early on the tree, and
the best of its ten taps was later still. The base top built so met
setup at SS by 3.0 ps and hold at FF by 0.5 ps in the flow's final report,
but flat timing then held one register behind a partition input of
``u_slice0`` (``u_rx.wrow_valid_q``) 1.4 ps less than the slice's own check
gives it at FF, so the slice input margin check failed::

    MARGIN FF flat hold less the slice's own, smallest -1.4 ps at u_slice0/u_rx.wrow_valid_q$_SDFFE_PP0P_/D, 3864 registers

The pin's own net of the tree is now the first choice, a tap is kept only
where it lands nearer the mean, and up to forty nets are tried with each
buffer. The top was built again from the clock tree::

    slice tap u_slice0  none nearer than the tree's own net, registers   -8.1 ps from the mean
    slice tap u_slice2  on clknet_leaf_5_clk_core   BUFx8_ASAP7_75t_SL    registers   -3.2 ps from the mean
    slice tap u_slice7  none nearer than the tree's own net, registers   +2.9 ps from the mean
    slice clock u_slice0  pin  347.2 ps  slew  12.2 ps  registers   -9.9 ps from the mean
    slice clock u_slice2  pin  352.0 ps  slew  12.7 ps  registers   -4.9 ps from the mean

The ECO read::

    before ECO at SS: setup -52.9 ps, hold -5.1 ps
    after ECO at SS: setup -0.4 ps, hold 22.5 ps
    after ECO at FF: setup 115.7 ps, hold 10.4 ps
    after trim: setup 2.8 ps (slow), hold 1.6 ps (fast)
    before ECO at SS: setup 0.7 ps, hold 24.3 ps      (last session, nothing to repair)

The final report::

    greenling_a2a.func.sdc   func_FF  FF  setup 116.4 ps  0 ends  hold  0.7 ps  0 ends
    greenling_a2a.func.sdc   func_SS  SS  setup   0.7 ps  0 ends  hold 24.3 ps  0 ends
    greenling_a2a.shift.sdc  shift_FF FF  setup 820.2 ps  0 ends  hold  0.7 ps  0 ends
    greenling_a2a.shift.sdc  shift_SS SS  setup 712.3 ps  0 ends  hold 24.3 ps  0 ends

The flow's timing of the base top meets setup at SS by 0.7 ps and hold at
FF by 0.7 ps in both modes.

5 Project checks
================

``make scan-shift-top flat-timing slice-input-margin`` and ``make
check-targets`` on this build::

    SCAN PASS: 16 chains, 682 cycles
    FLAT func  SS setup worst      0.7 ps    hold 19.7 ps
    FLAT func  FF setup worst    116.5 ps    hold  0.7 ps
    MARGIN SS flat hold less the slice's own, smallest 17.5 ps at u_slice0/u_rx.wrow_valid_q$_SDFFE_PP0P_/D
    MARGIN FF flat hold less the slice's own, smallest -1.4 ps at u_slice0/u_rx.wrow_valid_q$_SDFFE_PP0P_/D
    MARGIN FAIL: the slice's own check at FF passes a register that flat timing holds worse
    SLVT share of 312366 cells (%)       16.0           <= 28.0            pass
    greenling_a2a IR drop                no report      ...                FAIL
    check_targets: 11 passed, 1 failed

The margin at FF read the same -1.4 ps on the build with ``u_slice0`` 15.6 ps
late and on the one with it 9.9 ps early. Flat, the least hold at that
register was not its input path but its own hold loop, from QN back to D
through its enable, at 26.6 ps::

    u_slice0/u_rx.wrow_valid_q/CLK -> QN (SDFHx1_SL) 25.5 ps -> rebuffer2603 (INVx1) -> _42990_ (AO21x1) -> D
    26.6 ps slack (MET)

The slice's ECO had made that register SLVT, which shortened the loop. The
slice's own check times only the paths from its partition inputs (28.0 ps
there), while the flat side timed every path to the register, so the two
readings were of different paths. The flat side now times only the paths
through the slice's partition input pins (``scripts/slice_input_margin.tcl``),
and the check passes on both revisions::

    MARGIN SS flat hold less the slice's own, smallest 59.7 ps at u_slice3/u_staging.request_addr_q[6]$_DFF_P_/D, 3864 registers
    MARGIN FF flat hold less the slice's own, smallest 13.3 ps at u_slice5/u_staging.offer_addr_q[5]$_DFF_P_/D, 3864 registers

(13.4 ps at FF with the late revision's database and constraints.) On a
scratch copy of the project whose slice constraints count 80 ps in place
of 35 ps for the launch at a partition input, the changed check failed as
it must::

    MARGIN FF flat hold less the slice's own, smallest -31.7 ps at u_slice5/u_staging.offer_addr_q[5]$_DFF_P_/D, 3864 registers
    MARGIN FAIL: the slice's own check at FF passes a register that flat timing holds worse

The target check fails only the top's drop, which needs the base top's
sign-off report.

6 Not run
=========

No sign-off run of the base top was made on this build. The sign-off
figures of top_route_13 (setup +0.8 ps, hold +1.3 ps, drop 1.94%) do not
stand for it.
