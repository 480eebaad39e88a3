================================================
slice_route_1: first routed slice and sign-off
================================================

1 Run
=====

The port slice of commit 153d8e6 was taken from synthesis to GDS and its
hand-off views (``make views-slice``), and the whole sign-off command was
run on the result with 4 jobs. The clock tree, the early bank taps, the
global route check and the ECO of this run are those of the flow at commit
``Slice routing: global route again after repair``. The slice RTL did not
change between 153d8e6 and the sign-off run.

2 Result
========

The figures of each stage are given below. Placement is timed with ideal
clocks, the tree and global route on estimated wires, the rest on extracted
parasitics one corner a session.

===========================  ==============  ==============  ==============  ==============
Figure                       Placement       Routed, no ECO  ECO at SS       ECO at FF
===========================  ==============  ==============  ==============  ==============
Setup WNS at SS              -42.6 ps        -70.0 ps        -70.0 ps        -88.3 ps
Setup TNS at SS              -50.9 ns        -85.3 ns        not recorded    -148.5 ns
Failing ends at SS           not recorded    2,878           not recorded    2,878
Hold WNS at SS / FF          -5.3 ps         -1.0 / -4.4 ps  -0.2 / -4.3 ps  8.6 / 8.7 ps
Global route overflow        none            none            none            none
Router violations            not routed      0               0               0
===========================  ==============  ==============  ==============  ==============

The clock tree has 290 SLVT buffers and 194 to 207 ps of insertion at SS.
The four bank clock pins are tapped 6 to 33 ps before the registers' mean
arrival (the target is 30 ps), because no tree net arrives early enough
near the northern banks. The final slice has 31,404 cells, of which 5.7% are
SLVT, and 5,278 um2 of cells at 54% utilization with the banks.

3 Sign-off
==========

The command ended with ``SIGNOFF FAIL``. Its lines for the checks that did
not pass were these::

  FAIL  slack        33 of 36 items passed
    fail setup/func/SS: -0.084651 ns (at least 0), rwr_data[73] to
      u_staging.g_queue[2].data_q[73]$_DFF_P_/D; 2834 of 15838 endpoints miss, by 138.3 ns in all
    fail output_setup/func/SS: -0.002971 ns (at least 0), u_rx.rxlane_data_q[90]$_DFFE_PP_/QN
      to rxlane_data[90]; 2 of 605 endpoints miss
    fail setup/func/TT: -0.020674 ns (at least 0); 1757 of 15838 endpoints miss
  FAIL  electrical   12 of 13 items passed
    fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_out[10], ...
  FAIL  crossings    1 of 2 items passed
    fail unlisted/func: 3 crossings with no [[crossing]] entry: slice_index[2] (asynchronous) to index_q[2]
  FAIL  structure    5 of 6 items passed
    fail unread_input: 1 unread inputs not listed under [[allow]]: test_mode
  FAIL  mutants      1 of 2 items passed
    fail all: 80 % (at least 85), 24 of 30 caught
  ERROR record       0 of 1 items passed
    error run: runs/signoff.csv has no row for a2a_port_slice

The cause and the fix of each are given below.

============  ================================================================
Check         Cause and fix
============  ================================================================
slack         Paths between ports and registers, section 4.
electrical    The stitch joins each scan output to its chain's last flop. The
              post-tree step now puts a buffer at each scan output.
crossings     ``slice_index`` is tied at the top and has no clock. The sign-off
              configuration needs a crossing entry with that reason.
structure     The slice reads no ``test_mode``. It needs an allow entry or a
              use in the RTL.
mutants       The slice bench catches 24 of 30 mutants.
record        A run with ``--record`` is due once the rest passes.
============  ================================================================

Hold passed in both modes at SS, TT and FF (worst 5.5 ps at SS), and so did
clocks (skew 26 ps, port skew 13 ps, slew 28.8 ps), routing (no violation),
DRC, LVS, grid and IR drop (0.27%).

4 Port paths
============

Every failing end is on a path between a port and a register. The worst
path from a register to a register has 36.5 ps of slack at SS. The ends by
group are listed below.

=====================================  ==========  ==========
Ends                                   Count       Worst
=====================================  ==========  ==========
``txlane_data`` to ``u_tx.g_entry``    2,048       -71 ps
``rwr_data`` to ``u_staging.g_queue``  513         -88 ps
``lwr_data`` to ``land_wdata_q``       131         -62 ps
``rxlane_data`` outputs                35          -24 ps
``xchg_*``, ``open_*`` and others    about 100   -61 ps
=====================================  ==========  ==========

A capturing register has 15% of the period (141 ps). The budget counts from
the mean clock arrival, and the 5% derate of the 200 ps tree takes about
45 ps from it with no common path credit, the uncertainty 28 ps and the
scan flop's setup 20 to 35 ps. The input's minimum delay of 0 then asks
for hold padding at FF. On ``rwr_data[73]`` it took four buffers (133 ps at
SS), and the hold ECO at FF moved the SS WNS from -70.0 to -88.3 ps. The
``txlane_data`` bits each feed 16 entries of the word buffer.

Layout cannot close these paths. The fixes proposed are a register at the
pins for ``txlane_data``, ``rwr_data`` and ``lwr_data`` (the TX bus with one
load a bit), and a minimum input delay that counts the launching slice's
own clock-to-output, which the budget split now sets to 0.

5 Not checked
=============

The scan output buffers were added after this sign-off run and have been
through the flow only. The top has not been built on these views.
