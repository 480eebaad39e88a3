=================================================
slice_route_2: routed slice with scan port buffers
=================================================

1 Run
=====

The port slice of commit d00f781 was taken from placement to GDS and its
views (``make views-slice`` with 8 threads), and the whole sign-off command
was run on it with the configuration of commit f9c2e01. The slice RTL is that
of slice_route_1. The flow adds a buffer at each scan output after the clock
tree, and the configuration lists ``slice_index`` as a static input and
``test_mode`` as an unread input.

2 Result
========

The command ended with ``SIGNOFF FAIL`` on mutants, slack and electrical,
and with an error on record. Its lines for those checks were these::

  FAIL  slack        34 of 36 items passed
    fail setup/func/SS: -0.087704 ns (at least 0), rwr_data[75] to
      u_staging.g_queue[2].data_q[75]$_DFF_P_/D; 2834 of 15838 endpoints miss, by 141.9 ns in all
    fail setup/func/TT: -0.023602 ns (at least 0); 1936 of 15838 endpoints miss
  FAIL  electrical   12 of 13 items passed
    fail port_buffers: 3 ports meet logic with no buffer or pad between:
      xchg_number[2], xchg_number[3], xchg_number[7]
  FAIL  mutants      1 of 2 items passed
    fail all: 80 % (at least 85), 24 of 30 caught
  ERROR record       0 of 1 items passed

The figures against slice_route_1 are given below.

=========================  ===============  ===============
Figure                     slice_route_1    slice_route_2
=========================  ===============  ===============
Setup WNS at SS            -84.7 ps         -87.7 ps
Hold WNS, worst corner     5.5 ps           6.6 ps
Ports without a buffer     9                3
Unlisted crossings         3                0
Unread inputs              1                0
Cell area                  5,278 um2        5,280 um2
Power                      43.1 mW          43.1 mW
=========================  ===============  ===============

Structure and crossings now pass. The scan outputs have their buffers, and
three ``xchg_number`` bits are left, which the repair joined straight to
logic. The setup misses are the port paths of slice_route_1 section 4, and
the RTL fix proposed there (registers at the ``txlane_data``, ``rwr_data``
and ``lwr_data`` pins) has not been made. The record error asks for a run
with ``--record``, which was started after the pending list was written.
