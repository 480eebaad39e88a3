==========================================
top_route_5: SLVT hold buffers in the ECO
==========================================

1 Run
=====

The top's ECO stage and the stages after it were run again with ``make
handoff LAYOUT_CORES=4 SYNTH_THREADS=4`` on commit 7d60799, from the routed
database of top_route_4 (the tree, global and detailed routes were
unchanged).

2 Cause
=======

In top_route_4 sign-off missed setup at SS by 7.3 ps on 163 link_rx_data
inputs into the slices, each behind two RVT BUFx4 hold buffers of 41 ps
at SS (``runs/top_route_4.rst``, section 4). From the kit's Liberty at
1 fF and the smallest slew, a buffer's delay at SS is 1.9 to 2.0 times its
delay at FF in RVT and 1.6 to 1.7 times in SLVT, so an SLVT hold buffer
costs less setup at SS for the same hold at FF:

=========  ==============  ==============  =====
Buffer     SS              FF              SS/FF
=========  ==============  ==============  =====
BUFx2 R    29.7 ps         15.2 ps         1.96
BUFx4 R    39.5 ps         20.6 ps         1.92
BUFx2 SL   19.6 ps         11.6 ps         1.69
BUFx4 SL   26.2 ps         16.1 ps         1.62
=========  ==============  ==============  =====

3 Fix
=====

The ECO's FF session and the trim session's hold repair take hold buffers
from the SLVT buffers alone (RVT and LVT buffers are barred for that
repair and allowed again after it).

4 Results
=========

The ECO's FF session rerouted 195 nets (1,075 in top_route_4). Before the
trim, setup at SS stood at -16.4 ps (-31.9 ps before); the trim chose 221
hold buffers to take off (650 before) and ended at 0.0 ps setup at SS and
+6.2 ps hold at FF. The final stage reads func SS setup -0.2 ps on 1 end
(-1.9 ps on 52 before) and FF hold +11.7 ps.

Sign-off, ``signoff run signoff/greenling_a2a.toml --only
slack,electrical -j 2`` on commit 7d60799 (run so_c2, 74 minutes beside
the whole run of top_route_3):

* electrical: every slew, capacitance and fanout item passes, as in
  top_route_4; the check fails only on the stale pending row for slew,
  which is removed.
* slack: setup func SS -6.5 ps on 177 of 18,181 ends; hold +6.5 ps at FF,
  +20.0 ps at TT; TT and FF setup +78.1 and +118.8 ps; shift setup +310.2
  ps at SS.

::

    fail setup/func/SS: -0.0065 ns (at least 0), axi_wready to
      u_axi_tracker.g_lane[4].u_data_gate.u_icg/ENA; 177 of 18181 endpoints
      miss, by 0.3174 ns in all

The misses are now spread: axi_wready into a lane's clock gate, link_rx_data
into u_slice5, and a path from u_slice0 to u_slice7, each by 5 to 6.5 ps,
where the flow's own timing of the same database reads them at -0.2 ps or
better. The ECO repairs setup to a margin of 0 on its own extraction, and
sign-off reads these ends about 6 ps worse; the cause of that difference
was not traced, and no margin was added without it.

``make flat-timing`` on top_route_5 (commit 7d60799): func SS setup -10.1
ps on 189 ends; the five worst, the only ones the report lists, are
link_tx_data and link_tx_first outputs behind three RVT hold buffers from
the stages before the ECO; hold +6.2 ps at FF; func FF and both shift
corners pass. Sign-off on the views does not list these outputs among its
misses, so the two readings differ by more than 10 ps on them in this
layout.

5 What was not run
==================

routing, drc, lvs, ir, grid, clocks and the other layout checks were not
run on top_route_5; their last results are those of top_route_3, whose
layout differs from this one by the tree taps and the ECO's buffers.

6 Repeat on a new machine
=========================

The build was repeated with ``make views-top LAYOUT_CORES=8
SYNTH_THREADS=8`` on 0fd4f55, whose flow code is that of 7d60799, after the
slice of slice_route_4. The flow's final report read the same figures (func
SS setup -0.2 ps on 1 end, FF hold +11.7 ps). Sign-off's timing was
repeated in an OpenROAD session set up as sign-off sets it up (the DEF
extracted in OpenROAD with the kit's via resistances, one corner loaded,
the parasitics read before the constraints): func SS setup -6.5 ps on 177
ends and FF hold +6.5 ps, as in sign-off's run so_c2. The difference is
traced in slice_route_4 and top_route_6.

Global routing of this build ended with 439 gcell edges one track over the
capacity that it keeps back for detailed routing, each with free tracks,
and none short of tracks: its log gives 439 tracks of overflow on 439
gcell edges, 0 edges short of tracks, and all 439 edges with free tracks
(the log lines are kept with the tool files).

Detailed routing of the same database ended with no violation
(``5_route_drc.rpt``). Sign-off's routing check passed on top_route_3,
whose overflow was not recorded. The overflow is therefore in the reserve, not
in tracks that detailed routing needs, and no change was made for it.
