====================================================================
eco_late_6: the late revision on top_route_14
====================================================================

1 Run
=====

The ECO scripts and constraint patches of ``eco/`` ran unchanged on the
routed base of top_route_14, in the same ``make handoff LAYOUT_CORES=8``
build (flow of 9259ba1). The moved W pins left 360 W outputs failing at SS,
which the W output rounds mended::

    before ECO at SS: setup -105.3 ps, hold 24.3 ps
    W outputs, round 1: 1175 cells changed, setup 4.1 ps, 0 failing
    W outputs, round 4: 0 cells changed, setup 5.1 ps, 0 failing
    after ECO at SS: setup -5.3 ps, hold 10.5 ps
    after ECO at FF: setup 115.6 ps, hold 6.6 ps
    trim: 0 cells added, 2549 removed, 16 resized, 0 moved
    after trim: setup 2.6 ps (slow), hold 1.3 ps (fast)
    before ECO at SS: setup 0.6 ps, hold 21.3 ps      (last session)
    trim: 1953 cells added, 0 removed, 84 resized, 0 moved   (last hold session)
    after trim: setup 2.6 ps (slow), hold 6.6 ps (fast)

The final report::

    greenling_a2a.func.sdc   func_FF  FF  setup 115.7 ps  0 ends  hold  6.6 ps  0 ends
    greenling_a2a.func.sdc   func_SS  SS  setup   0.5 ps  0 ends  hold 21.3 ps  0 ends
    greenling_a2a.shift.sdc  shift_FF FF  setup 820.2 ps  0 ends  hold  6.6 ps  0 ends
    greenling_a2a.shift.sdc  shift_SS SS  setup 712.3 ps  0 ends  hold 21.3 ps  0 ends

``make handoff`` proved the base's final netlist equal to the RTL and the
late revision's equal to the base's and to the RTL (``make eq-top``,
``eq-late-base``, ``eq-late-rtl``, each EQUIVALENT).

2 Checks
========

``make check-late-budgets flat-timing-late`` and ``make
check-targets-late``::

    BUDGET axi_rdata* input   1024 bits, least -max 518.0000 ps, at least 518 ps: pass
    BUDGET axi_wdata* output  1024 bits, least -max 518.0000 ps, at least 518 ps: pass
    FLAT func  SS setup worst      0.5 ps    hold 19.7 ps
    FLAT func  FF setup worst    115.7 ps    hold  4.7 ps
    FLAT shift FF setup worst    820.2 ps    hold  4.7 ps
    MARGIN SS flat hold less the slice's own, smallest 17.5 ps at u_slice0/u_rx.wrow_valid_q$_SDFFE_PP0P_/D
    MARGIN FF flat hold less the slice's own, smallest -1.4 ps at u_slice0/u_rx.wrow_valid_q$_SDFFE_PP0P_/D
    (with the check timing only paths through the slices' partition inputs:)
    MARGIN SS flat hold less the slice's own, smallest 59.7 ps at u_slice3/u_staging.request_addr_q[6]$_DFF_P_/D
    MARGIN FF flat hold less the slice's own, smallest 13.4 ps at u_slice5/u_staging.offer_addr_q[5]$_DFF_P_/D
    SLVT share of 314374 cells (%)       17.0           <= 28.0            pass
    greenling_a2a IR drop                no report      ...                FAIL
    check_targets: 11 passed, 1 failed

The first margin reading timed the register's own hold loop, not its input
path (run top_route_14, section 5); with the mended check it passes. The
target check fails only the top's drop, which needs the late revision's
sign-off report.

3 Not run
=========

No sign-off run of the late revision was made on this build, so its frozen
check (the share of touched instances), DRC, LVS, drop and power were not
measured. The figures of eco_late_5 do not stand for it.
