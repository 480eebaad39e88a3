======================================================================
top_route_8: the link inputs' port buffers sized to their window
======================================================================

1 Attempt stopped: slices clocked by RVT taps
=============================================

top_route_7 left six ``link_tx_ready`` ends 5.5 to 8.4 ps short at SS, and
section 4 of its record found that sizing the port buffer alone reaches
about 0 ps. The window of those ends would widen if each slice were clocked
earlier at FF at the same arrival at SS. The top's tree up to a slice is
mostly wire (its delay at SS about 1.3 times that at FF) and an RVT
buffer's delay at SS is 1.8 to 2.0 times that at FF, so every slice was
tapped again after the tree by a chain of up to five RVT BUFx2 from a tree
net up to 250 ps ahead, chosen so that the slice's registers stayed within
5 ps of the mean at SS. The run used the flow of b385854 with the tap code
changed (not committed) and was stopped in the ECO's first session.

The taps came out as follows (placement estimates, SS; BUFx2_R and
BUFx12f_SL stand for BUFx2_ASAP7_75t_R and BUFx12f_ASAP7_75t_SL)::

    slice tap u_slice0  on clknet_6_0__f_clk_core   by BUFx12f_ASAP7_75t_SL           registers   -3.3 ps from the mean
    slice tap u_slice1  on clknet_5_0_0_clk_core    by BUFx2_R+BUFx2_R                registers   -1.2 ps from the mean
    slice tap u_slice2  on clknet_4_0_0_clk_core    by BUFx2_R+BUFx2_R+BUFx2_R+BUFx12f_SL registers   +1.4 ps from the mean
    slice tap u_slice3  on clknet_4_0_0_clk_core    by BUFx2_R x 4                    registers   +1.6 ps from the mean
    slice tap u_slice4  on clknet_3_0_0_clk_core    by BUFx2_R x 5                    registers   +4.4 ps from the mean
    slice tap u_slice5  on clknet_4_1_0_clk_core    by BUFx2_R x 3                    registers   -1.1 ps from the mean
    slice tap u_slice6  on clknet_5_2_0_clk_core    by BUFx2_R+BUFx12f_SL             registers   -0.3 ps from the mean
    slice tap u_slice7  on clknet_6_4__f_clk_core   by BUFx12f_ASAP7_75t_SL           registers   +4.9 ps from the mean

The repair after the tree then read -122.2 ps (top_route_7: -55.0 ps), and
the ECO's first session at SS went from -61.9 to -59.7 ps. The worst ends::

    axi_wready       to u_axi_tracker.data_owed[3]   -59.7 ps
    u_slice3         to link_tx_data[410]            -41.2 ps
    u_slice2         to link_tx_data[336]            -40.9 ps

``link_tx_data[410]`` left ``u_slice3`` through five SLVT hold buffers
(25 to 30 ps each at SS) before its port buffer. The link outputs are the
mirror of the link inputs: a slice clocked earlier at FF gives its outputs
less hold against the port's minimum delay of 0, by as much as it gives its
inputs, and the repair after global route padded them. The window of the
link ports as a whole does not widen this way, and the attempt was
dropped: the taps are those of b385854 (one SLVT buffer, only for slices
more than 5 ps from the mean). The ``axi_wready`` ends into ``data_owed``
were not examined further.

2 Change
========

``flow/scripts/link_chains.tcl``, sourced by the trim
(``top_eco_trim.tcl``) after its hold buffers come off: every link input
that runs from its pin through buffers straight into a slice, and whose end
still misses setup at SS, loses its hold buffers; its port buffer then
takes the SLVT size, and a second buffer before the slice the size (or is
left out), that leaves the most of the smaller of setup at SS and hold at
FF above the trim's hold margin. The slacks are corrected by the offset of
the two-corner session's reference register from each corner's mean.

3 Run
=====

The top's build folder was restored to top_route_7's (the same clock tree,
global route and detailed route, whose stages' inputs are unchanged), and
``make final-top BUILD=/var/cache/greenling/build2 LAYOUT_CORES=8`` ran the
ECO and the final stages again.

The ECO's sessions (top_route_7's up to the trim, the same database):

==========================  =================  =================
Session                     Setup at SS        Hold at FF
==========================  =================  =================
SS, after                   -8.0 ps            (+27.4 ps at SS)
FF, after                                      +4.5 ps
Trim, before                -17.2 ps           +3.8 ps
Trim, after                 -1.2 ps            -0.9 ps
SS alone, before            -1.0 ps
SS alone, after             +0.1 ps
Final report                +0.2 ps            -4.0 ps, 2 ends
==========================  =================  =================

The link chains in the trim (slacks as sign-off would read them, one corner
at a time)::

    link chain link_tx_ready[0]  setup -17.1, hold +10.3 ps behind 2 buffers; now BUFx10: setup -0.8, hold +0.9 ps
    link chain link_tx_ready[3]  setup  -6.6, hold  +7.2 ps behind 2 buffers; now BUFx8:  setup +1.2, hold +3.5 ps
    link chain link_tx_ready[4]  setup -14.3, hold  +7.4 ps behind 2 buffers; now BUFx12: setup -1.3, hold -0.0 ps
    link chain link_tx_ready[5]  setup -15.0, hold  +9.0 ps behind 2 buffers; now BUFx4:  setup -0.7, hold +1.2 ps
    link chain link_tx_ready[6]  setup -14.5, hold  +9.7 ps behind 2 buffers; now BUFx12: setup -0.0, hold +1.7 ps
    link chain link_tx_ready[7]  setup  -8.3, hold  +4.7 ps behind 2 buffers; now BUFx8:  setup -1.1, hold +1.3 ps
    link chains: 6 chains sized, 6 hold buffers removed, 0 put in

The final report::

    greenling_a2a.func.sdc   func_SS SS  setup   0.2 ps   0.0 ps  0 ends  hold  27.4 ps   0.0 ps  0 ends
    greenling_a2a.func.sdc   func_FF FF  setup 121.1 ps   0.0 ps  0 ends  hold  -4.0 ps  -5.9 ps  2 ends

    u_slice4/link_tx_ready (a2a_port_slice)  368.60  364.57   -4.02 (VIOLATED)
    u_slice7/link_tx_ready (a2a_port_slice)  366.38  364.52   -1.86 (VIOLATED)

Setup at SS is met for the first time on the top. The last session, at SS
alone, took 1.1 ps of setup on ``link_tx_ready[4]`` and ``[7]`` by sizing
their port buffers and did not see hold at FF, which it left 4.0 and 1.9
ps short. ``link_tx_ready[4]``'s window is 1.3 ps too narrow for any size
(-1.3 ps of setup with hold at 0). A hold miss fails the part at any
clock, so the chains are now sized hold first and left dont_touch after
(top_route_9).

The routed link outputs keep 15.8 to 47.0 ps of hold at FF and 0.3 to
5.4 ps of setup at SS, slice by slice (an OpenROAD session on the final
database, one corner a session). Their slack at SS is what the RVT taps of
section 1 took.

The netlist of this run was proved equal to the RTL (``make eq-top`` with
``EQ_TOP_NETLIST`` at a copy of ``final/final.v``: EQUIVALENT, 14.9 s on 4
threads), with the copied enable logic of the W lanes in it.
