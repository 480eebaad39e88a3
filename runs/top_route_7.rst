===========================================================================
top_route_7: W lane enables copied to their clock gates, SLVT hold buffers
===========================================================================

1 Diagnosis of top_route_6
==========================

top_route_6's final database was read again at SS and FF with its
extracted parasitics and the functional constraints (OpenROAD sessions on
``final/final.odb`` and ``final/func_{SS,FF}/routed.spef``, one corner a
session). Its 21 ends that miss setup at SS fall in three causes.

1.1 The registers' mean did not move in the repair
--------------------------------------------------

top_route_6 gave the repair after the tree as the reason why the slices'
registers ended 8 to 10 ps before the top's mean (section 3 of its record).
That was wrong. On the same database, after the repair, the mean reads
532.5 ps with a bare clock and 574.2 ps once the constraints are read, and
``u_slice0/clk_core`` 327.6 and 358.9 ps:

=============================  ================  =====================
                               Register mean     ``u_slice0/clk_core``
=============================  ================  =====================
Clock alone                    532.5 ps          327.6 ps
Constraints read               574.2 ps          358.9 ps
=============================  ================  =====================

The constraints add the clock port's driving cell (about 15 ps everywhere)
and the 5% late derate, which scales the top's whole tree up to the
registers (532 ps) but only the top's part of a slice's (328 ps): the
slice's own tree enters by its view's table, undearated. The taps are chosen
before the constraints are read, so in the frame that sign-off times the
slices come out about 9 ps early. The taps were left as they are, for the
reason in 1.3.

1.2 The enable of the W lane clock gates
----------------------------------------

The eight W lane clock gates share the enable ``w_taken``. Global
placement puts the gates and their enable logic together at x = 518 um
(``3_3_place_gp.odb``); the tree builder then moves each gate towards its
128 W output registers, to x = 596 to 849 um (``4_1_cts.odb``), and the
enable logic stays behind. ``axi_wready`` ran from its pin at x = 860 um
west through seven buffers to the OA21 at x = 533 um and east again through
four to lane 4's gate: 320 ps from the pin to the enable, -16.8 ps.

1.3 The link inputs into the slices
-----------------------------------

``link_tx_ready`` and ``link_rx_data`` go from the pin through the port
buffer straight into a slice. At SS the top may spend at most about 30 ps
between the pin and ``u_slice7/link_tx_ready`` (required 1199.8 ps, the
external delay ends at 1170.3 ps); at FF it must spend at least 16.6 ps
(slice clock pin 267.9 ps, uncertainty 8 ps, the view's hold arc 93.8 ps,
against the reference register at 353.1 ps). The two are apart by the
derates on the top's tree: the reference register's path and the slice's
clock path share 235 ps of tree at SS, but a port's reference pin gets no
clock reconvergence credit (the path reads 0.0 ps of it, where a
register-to-register path through the same buffers reads 21 to 30 ps).

Shifting a slice's clock does not widen that window: a later clock gives
setup at SS what it takes from hold at FF, and each ps of hold at FF costs
1.6 to 1.9 ps at SS in an SLVT buffer. What the top can choose is the cost
of the hold delay:

==========================  =====================  ==================
``link_rx_data[814]`` into  top_route_6 buffers     Delay at FF / SS
``u_slice6``
==========================  =====================  ==================
``hold41279``               BUFx2, RVT             11.4 / 28.3 ps
``hold41280``               BUFx2, RVT             11.2 / 27.9 ps
``input2067``               BUFx2, RVT (port)      11.2 / 28.0 ps
``hold56065``               BUFx2, RVT             12.1 / 29.7 ps
==========================  =====================  ==================

Hold there was +17.3 ps at FF and setup -4.8 ps at SS. The RVT buffers came
from the repairs after the tree (2,615 hold buffers) and after global
route (5,857), which chose from every threshold; only the ECO's FF session
kept to SLVT. The ECO and the trim also kept 6 ps of hold at FF, a margin
set when flat timing read hold 4 ps worse than the views (top_route_2);
the two now agree (top_route_6: +2.4 ps in both and in sign-off).

``link_tx_ready[7]`` into ``u_slice7``: hold +8.8 ps at FF behind two hold
buffers (``hold55884`` 8.7 / 16.4 ps, ``hold59773`` 7.6 / 13.2 ps), setup
-17.7 ps at SS. Without them hold would read -6.5 ps and setup +12.4 ps;
6.5 ps at FF from SLVT buffers costs 11 to 12 ps at SS, so this end can
close only by about 1 ps, with buffers sized to it.

2 Changes
=========

Commit b385854:

- ``flow/scripts/top_enable_clones.tcl``, sourced after the tree in
  ``top_post_cts.tcl``: for each W lane clock gate, the gates on the paths
  from the ``axi_wready`` port buffer to its enable are copied and placed at
  the clock gate; the copies take their other inputs from the original
  nets, and cells left without loads are removed. In this build: 8 clock
  gates, 72 cells copied, 1 removed.
- The repairs after the tree and after global route take hold buffers from
  the SLVT buffers only (``top_post_cts.tcl``, ``top_pre_grt.tcl``).
- ``TOP_ECO_HOLD_MARGIN`` and ``TOP_TRIM_HOLD_MARGIN`` from 6 to 2 ps.

3 Run
=====

``make final-top BUILD=/var/cache/greenling/build2 LAYOUT_CORES=8`` on
b385854, from the clock tree on; the slice and the top's placement are
those of top_route_6 (their stages' inputs unchanged). About 60 minutes from
the tree to the final reports.

The repair after the tree read -55.0 ps of setup on placement estimates,
against -165.3 ps in top_route_6; the enable paths had been its worst. The
ECO's sessions:

==========================  =================  =================
Session                     Setup at SS        Hold at FF
==========================  =================  =================
SS, before                  -27.8 ps           (+7.1 ps at SS)
SS, after                   -8.0 ps            (+27.4 ps at SS)
FF, before                                     -5.1 ps
FF, after                                      +4.5 ps
Trim, before                -17.2 ps           +3.8 ps
Trim, after                 -8.7 ps            +1.7 ps
SS alone, before            -8.3 ps
SS alone, after             -8.3 ps
Final report                -8.4 ps, 6 ends    +2.5 ps
==========================  =================  =================

The final report (``final/*/summary.txt``)::

    greenling_a2a.func.sdc   func_SS SS  setup  -8.4 ps  -41.9 ps  6 ends  hold  27.4 ps  0.0 ps  0 ends
    greenling_a2a.func.sdc   func_FF FF  setup 118.5 ps    0.0 ps  0 ends  hold   2.5 ps  0.0 ps  0 ends
    greenling_a2a.shift.sdc  shift_SS SS setup 383.6 ps    0.0 ps  0 ends  hold  27.4 ps  0.0 ps  0 ends
    greenling_a2a.shift.sdc  shift_FF FF setup 613.1 ps    0.0 ps  0 ends  hold   2.5 ps  0.0 ps  0 ends

The clock-gate enables and the ``link_rx_data`` inputs no longer miss. The
six ends left are ``link_tx_ready`` into slices 0 and 3 to 7 (-8.4 to -5.5
ps), each behind its port buffer (BUFx3, 16.5 to 16.8 ps at SS) and one
SLVT hold buffer (BUFx6f, 13.9 to 14.0 ps).

4 Sizing the link chains, measured
==================================

``flow/scripts/link_chains.tcl`` was run in a session with both corners
loaded on this final database, as the trim loads them; the session read
the database and wrote nothing. For each of the six
ends it removes the hold buffer and tries every SLVT buffer size as the
single port buffer, and a second buffer of every size before the slice
(the reference register of the two-corner session lies +0.1 ps from the
mean at slow and -0.7 ps at fast, by which the slacks are corrected):

=====================  ===================  ===============================
End                    Before (setup/hold)  Best found (setup / hold at FF)
=====================  ===================  ===============================
``link_tx_ready[0]``   -8.6 / +5.2 ps       BUFx10 alone: -0.8 / +0.9 ps
``link_tx_ready[3]``   -6.6 / +7.2 ps       BUFx8 alone: +1.2 / +3.5 ps
``link_tx_ready[4]``   -6.8 / +2.7 ps       BUFx12 alone: -1.3 / -0.0 ps
``link_tx_ready[5]``   -7.5 / +4.3 ps       BUFx4 alone: -0.7 / +1.2 ps
``link_tx_ready[6]``   -5.7 / +4.5 ps       BUFx12 alone: -0.0 / +1.7 ps
``link_tx_ready[7]``   -8.3 / +4.7 ps       BUFx8 alone: -1.1 / +1.3 ps
=====================  ===================  ===============================

Sizing alone brings these ends to within about 1 ps of the window's
middle, not inside it with a margin: setup and hold add up to 0 to 5 ps.
The window has to widen, which section 1.3 says the slices' clock can do
only by its balance across the corners.
