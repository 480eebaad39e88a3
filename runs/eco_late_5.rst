=====================================================================
eco_late_5: the late revision on top_route_13
=====================================================================

1 Run
=====

The late revision's ECO scripts and constraint patches (``eco/``) ran
unchanged on top_route_13's routed base, in the same ``make handoff
LAYOUT_CORES=8`` as the base (flow of 6829832)::

    W channel: 1155 ports; east edge: pins from y = 2.080 to 161.000 um; 578 on M4, 577 on M6
    port cells: 1155 moved, 0 added; reroute: 2189 nets, 0 DRC violations after detailed route
    SS:        before setup -92.1 ps (W outputs); W outputs after 4 rounds +5.0 ps; after -18.7 ps
    FF:        before hold 1.2 ps; after hold 5.6 ps
    trim:      before setup -31.0 ps (slow), hold 6.2 ps (fast); 1,288 hold buffers off
               after setup 1.1 ps (slow), hold 1.4 ps (fast)
    SS last:   before setup 0.7 ps, nothing to repair
    hold last: 1,483 cells added; after setup 1.1 ps (slow), hold 2.5 ps (fast)

The final report::

    greenling_a2a.func.sdc   func_FF  FF  setup 117.7 ps  0 ends  hold  2.0 ps  0 ends
    greenling_a2a.func.sdc   func_SS  SS  setup   0.7 ps  0 ends  hold 22.5 ps  0 ends
    greenling_a2a.shift.sdc  shift_FF FF  setup 843.9 ps  0 ends  hold  2.0 ps  0 ends
    greenling_a2a.shift.sdc  shift_SS SS  setup 761.2 ps  0 ends  hold 22.5 ps  0 ends

The flow's timing of the late revision meets setup and hold in both modes
at SS and FF.

2 Equivalence
=============

The same ``make handoff`` ran the three proofs, each EQUIVALENT: the base's
final netlist against the RTL (``make eq-top``, 7.3 s), the late final
netlist against the base's (``make eq-late-base``, 1.9 s) and against the
RTL (``make eq-late-rtl``, 7.8 s).

3 Not run
=========

Sign-off was not run on this revision, neither its whole run nor its frozen
check, because the base's sign-off run held most of the machine's memory
for the rest of the working session.
