=====================================================================
slice_route_4: where the slice's hold at its pin registers comes from
=====================================================================

1 Run
=====

The slice was rebuilt from synthesis to its views on a new machine with
``make views-slice LAYOUT_CORES=8 SYNTH_THREADS=8`` on commit 0fd4f55 (the
code of slice_route_3), in 6 min 29 s, and signed off with ``signoff run
signoff/a2a_port_slice.toml -j 4 --record`` (55 minutes beside a top build).
Every figure equals slice_route_3's, and ``runs/signoff.csv`` did not change.
The verdict was SIGNOFF OPEN with 27 checks passed and slack open::

    fail hold/func/FF: -0.005477 ns (at least 0), rwr_data[94] to
      u_staging.offer_data_q[94]$_DFF_P_/D; 127 of 16382 endpoints miss
    fail hold/shift/TT: -0.002805 ns ... 77 of 16382 endpoints miss
    SIGNOFF OPEN a2a_port_slice (not signed off): 27 passed; open: slack

The flow's own final report of the same database read hold +0.1 ps at FF.
The run was used to find both differences.

2 Extraction
============

Sign-off extracts the DEF in OpenROAD with the platform's rules and the
kit's via resistance. The flow extracted the database in the router's own
session with the same rules. Over the 32,412 nets of the slice, the two
SPEF files differ by a median of 12% in total capacitance (the router's
higher) and 2% in resistance (sign-off's higher). Setting the via
resistance in the router's session changed nothing. OpenROAD on the DEF
with the via resistances reproduces sign-off's SPEF byte for byte but for
its date.

3 Reference register
====================

The port budgets count from the register nearest the mean clock arrival,
which the constraints choose when they are read. The flow's ECO and final
report read the constraints before the parasitics, so the register was
chosen on unloaded wires. On the worst path the two sessions took
different registers.

=========================  ======================================  ==============
Session                    Reference register                      Early arrival
=========================  ======================================  ==============
Flow final report          as chosen before parasitics             124.3 ps
OpenROAD, SDC first        ``u_tx.buffer_used_q[0]``               126.2 ps
OpenROAD, SPEF first       ``u_rx.rxlane_data_q[107]``             122.3 ps
Sign-off                   ``u_rx.rxlane_data_q[107]``             122.3 ps
=========================  ======================================  ==============

With the parasitics read first, the same hold path read -5.48 ps in
OpenROAD (sign-off: -5.48 ps) and -5.37 ps in the router, where read
second it read -1.54 and -0.63 ps. The capturing clock arrived at 145.3 ps
in all four.

3.1 Fix
-------

Every routed timing of the flow now reads parasitics from
``flow/scripts/extract.tcl``, which runs in OpenROAD on the layout's DEF
with the via resistances of the platform's RC settings, and reads the
constraints after the parasitics (0103ad5). The top's ECO adds a last
session at SS alone after the two-corner trim, because with both corners
loaded its port budgets count from a register chosen for both.

4 Hold window at the pin registers
==================================

At SS the same inputs meet setup by about 2 ps (``land_wdata_q``, +2.3 ps)
and miss hold by up to 4.2 ps, so moving the capturing clock cannot mend
both. The slice's check counts the input delay from the reference
register's early arrival and gives no credit for the clock path that it
shares with the capturing register, so the 5% derates of the whole slice
tree stand against each such register. In the assembled design the two
share the top's tree, and flat timing credits it.

Every register behind a partition input (483 in each slice) was timed for
hold in the slice alone with 21 ps, and flat in all eight slices, on this
build and the top of this machine's first rebuild (code of top_route_5,
parasitics extracted in OpenROAD). The smallest difference, flat less
alone, is given below.

======  =====================  ==========================================
Corner  Smallest difference    Register
======  =====================  ==========================================
FF      22.6 ps                ``u_slice0/u_staging.offer_data_q[8]``
SS      75.6 ps                ``u_slice4/u_staging.request_addr_q[6]``
======  =====================  ==========================================

The shortest input was also taken flat against each slice's mean clock
arrival: 21.7 ps at FF, no more than the launching clock-to-output, so the
top adds no wire or buffer delay to be counted on. The input minimum of the
slice is therefore taken from the differences: 35 ps (a50cd4f), which keeps
the slice's own check 8.6 ps more pessimistic than flat timing at FF.
``make slice-input-margin`` measures the margin on every build (063aec8). It
read 8.6 ps at FF and 61.6 ps at SS here, and failed at -6.4 ps with 50 ps
put into a copy of the constraints. The derivation is in the constraints
document, section 5.

5 Not run
=========

The slice was not signed off again on this build with 35 ps, since its
layout is rebuilt with the new extraction (slice_route_5).
