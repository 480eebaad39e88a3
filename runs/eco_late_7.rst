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

3 Not run
=========

No sign-off run of this revision was made: the base's whole run took the
machine for 2.6 hours, and a second whole run would not have ended inside
the session. The late revision's share of touched instances, DRC, LVS,
drop, power and sign-off slack were therefore not measured on this build,
and ``make check-targets-late`` fails its drop item for want of the
report.
