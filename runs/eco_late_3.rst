=====================================================================
eco_late_3: the late revision on top_route_10's base
=====================================================================

1 Run
=====

``make views-late BUILD=/var/cache/greenling/build2 LAYOUT_CORES=8`` with
the ECO scripts of 619ffa6 and the flow of 7a42b03, on top_route_10's final
database. The pin step::

    W channel: 1155 ports
    east edge: pins from y = 2.080 to 161.000 um
    pins on M4: 578
    pins on M6: 577
    port cells: 1155 moved, 0 added
    reroute: 2189 nets, 2189 wires taken off
    reroute: 0 DRC violations after detailed route

The repair's first session at SS ended at -6.8 ps with W outputs +2.0 ps,
``axi_wready`` (W ready) +17.0 ps and R data +12.8 ps at 518 ps: the W lane
enable copies of top_route_7 took the clock-gate misses of eco_late_2
(-9.5 ps) away. The trim then read::

    trim: 1766 ends within the target at SS; 5214 hold buffers chosen, 51191.5 ps of FF delay
    after trim: setup -14.6 ps (slow), hold 1.4 ps (fast)
    after trim: W outputs setup 1.6 ps, 0 failing (slow), hold 42.8 ps, 0 failing (fast)
    after trim: R data setup 22.5 ps, 0 failing (slow), hold 9.8 ps, 0 failing (fast)

2 Final report
==============

::

    greenling_a2a.func.sdc   func_FF  FF  setup 115.0 ps    0.0 ps   0 ends  hold -11.0 ps  -11.0 ps  1 ends
    greenling_a2a.func.sdc   func_SS  SS  setup -14.6 ps  -81.0 ps  11 ends  hold  11.9 ps    0.0 ps  0 ends

    u_slice0/link_tx_ready  -14.58    u_slice7/link_tx_ready  -14.55
    u_slice5/link_tx_ready  -14.22    u_slice6/link_tx_ready  -11.93
    u_slice3/link_tx_ready   -9.86    u_slice4/link_tx_ready   -6.92
    u_read_engine.rwr_addr[55]/D  -2.88 (and four more rwr ends to -0.64)
    hold at FF: u_read_engine.g_lane[7].lane_data[10]/D  -11.02

The late revision is worse than its base on the link inputs. Its trim
(``eco/late_trim.tcl``) does not size the link chains as the base's trim
now does, and its sessions treated the base's sized chains as ordinary
paths; the reason why ``link_tx_ready`` lost 1 to 14 ps here, and the cause
of the hold miss on a W lane data register, were not traced before the
session ended. Equivalence, the frozen check, the late budgets check and
sign-off were not run on this build.
