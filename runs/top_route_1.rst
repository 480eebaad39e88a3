=============================================
top_route_1: the top to GDS on routed slices
=============================================

1 Run
=====

Both levels were built from an empty folder with ``make handoff
LAYOUT_CORES=8 SYNTH_THREADS=8`` on commit d137971 (RTL 5365178), the top on
the routed slice's views. The slice's layout is the same as slice_route_3
(equal DEF and Liberty). The whole build took about 45 minutes. The checks
were run with ``make checks`` and the sign-off with ``signoff run
signoff/greenling_a2a.toml --record`` on that build.

An earlier build of the merge 38a8c5d (top_place_11 in the table) placed at
+19.9 ps and routed to -298.5 ps at SS on ``scan_out[1]`` and ``[2]``, whose
chains end on flops far from the west edge. d137971 gates the top's own scan
outputs with ``scan_en``, as the RTL gates the slices' chains.

2 Stages
========

The figures of each stage are given below, at SS unless named.

==========================  ==============================================
Stage                       Result
==========================  ==============================================
Placement                   WNS +31.1 ps, TNS 0, hold +25.9 ps, 7,887 um2
Clock tree                  register mean 533.1 ps over 6,388 registers,
                            slices' insertion 200.8 to 220.8 ps
Global route                499 edges one track over the adjusted
                            capacity, 0 edges short of tracks
Detailed route              0 DRC violations
ECO at SS                   setup -41.6 to -0.4 ps, hold 24.8 ps
ECO at FF                   hold -16.4 to +10.0 ps
Final, func SS              setup -66.5 ps, TNS -18.5 ns, 871 ends
Final, func FF              setup +117.0 ps, hold +10.0 ps
Final, shift SS and FF      setup +284.7 and +622.9 ps, hold met
==========================  ==============================================

3 Failing paths
===============

Every failing end of the final report is a link input that enters a slice:
``link_rx_data`` (128 ends on each slice, worst -51.0 ps) and
``link_tx_ready`` (worst -66.5 ps). The worst path is below.

::

    612.0 1099.3 v input external delay
     39.5 1140.9 v input2289/Y (BUFx4_ASAP7_75t_R)
     29.9 1170.9 v hold59219/Y (BUFx2_ASAP7_75t_R)
     39.4 1210.2 v hold58332/Y (BUFx4_ASAP7_75t_R)
    ...
     -30.5 1143.8   library setup time
     -66.5   slack (VIOLATED)

The link pins carry 612 ps of external delay and a minimum of 0, both set by
the specification. The slice's link registers need hold padding against the
minimum of 0, and the two hold buffers (69 ps at SS) take the rest of the
setup window. The capturing slice's clock pin is reached at 261 ps against
the registers' mean of 487 ps at this corner, and the 5% early derate on the
whole insertion takes about 25 ps more than at the slice level. Fixes not
tried: hold padding inside the slice behind the link register's own input
buffer, where it is cheaper at SS, and a later clock tap for the slices,
which the link outputs' slack (+0.4 ps and more) barely allows.

The sign-off run (``--record``) gave the lines below for the checks that
had ended when it was stopped.

::

    PASS  structure    7 of 7     PASS  crossings    6 of 6
    PASS  equiv        6 of 6     PASS  gatesim      20 of 20
    PASS  placement    4 of 4     PASS  parasitics   3 of 3
    PASS  corners      11 of 11   PASS  sdc          21 of 21
    PASS  power        4 of 4
    OPEN  mutants      1 of 2     (25 of 30, pending)
    FAIL  slack        41 of 42
      fail setup/func/SS: -0.071021 ns (at least 0), link_tx_ready[0] to
        u_slice0/link_tx_ready; 940 of 18197 endpoints miss
    FAIL  electrical   12 of 13
      fail port_buffers: 16 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[10], ...

Hold passes at every corner in both modes. The scan outputs' buffers were
added in 55e3148, after this run. The run was stopped at 23:17 in the clocks
check, after 1 hour 55 minutes, so clocks, IR drop, DRC, LVS, routing, grid
and macros have no result for the top, and runs/signoff.csv holds no top
figures from it.

4 Flat timing and checks
========================

The flat timing of both levels (``make checks``, extracted parasitics of
both) gives func SS setup -81.8 ps over 1,009 ends, the same link inputs,
with hold +23.0 ps at SS and +7.0 ps at FF. The slice's own hold misses of
slice_route_3 (-5.5 ps at FF under the slice's budget) are met here against
the real launching registers. Shift passes at both corners. The scan shift
passes at both levels (16 and 144 chains), the four-state run passes, and
the target check passes the SLVT share (10.3% of 325,234 cells), the slice
utilization (54.8% without fillers) and the channels (8.262 um).

5 Not checked
=============

The scan output gates of this build were made before their supply pins
were joined at global placement (fixed in 45a3ad8); a later stage joined
them, as the final database shows for ``scan_out_gate_0``. The global route's edges over the adjusted capacity were not removed.
