==============================================================
top_route_6: the top timed as sign-off times it, 17.7 ps short
==============================================================

1 Run
=====

The top was rebuilt from synthesis to its views on the views of
slice_route_5 with ``make views-top BUILD=... LAYOUT_CORES=8
SYNTH_THREADS=8`` on commit 7884971 (55 minutes for the top). Against
top_route_5, every routed timing of the flow now reads parasitics from
OpenROAD's extractor on the DEF, as sign-off does, and reads the
constraints after them; the ECO ends with a session at SS alone after the
two-corner trim (slice_route_4, section 3.1). The slice's views changed
with slice_route_5, so the top was synthesized and placed again.

2 ECO
=====

The ECO's sessions read as follows.

==========================  =================  =================
Session                     Setup at SS        Hold at FF
==========================  =================  =================
SS, before                  -28.9 ps           (+16.1 ps at SS)
SS, after                   -16.8 ps           (+28.1 ps at SS)
FF, before                                     -2.7 ps
FF, after                                      +7.4 ps
Trim, before                -40.5 ps           +7.2 ps
Trim, after                 -23.9 ps           +5.4 ps
SS alone, before            -21.8 ps
SS alone, after             -16.0 ps
Final report                -17.7 ps, 21 ends  +2.4 ps
==========================  =================  =================

The hold repair at FF to its 6 ps margin put hold buffers on 971 ends that
then missed setup at SS, and the trim took most of them back. With the
router's extractor, top_route_5's ECO had read -0.2 ps where sign-off read
-6.5 ps; here the flow's reading is sign-off's, and it is worse.

3 Failing paths
===============

The 21 ends that miss at SS in the final report fall in three groups.

- ``axi_wready`` into the clock gates of W lanes 4 to 7 (-16.8 ps). The
  enable ``w_taken`` of ``a2a_axi_tracker`` is formed by an OA21 that the
  placer put beside its other inputs at x = 533 um, while the pin and the
  clock gates lie at x = 596 to 860 um. ``axi_wready`` runs 330 um west to
  it through seven buffers and its result 180 um back east through four.
  The clock gates' clock pins arrive 178 ps before the registers' mean, from
  which the 376 ps input budget counts.
- ``link_tx_ready`` into ``u_slice7`` and ``u_slice6`` (-17.7 and -15.5 ps)
  and ``link_rx_data`` into ``u_slice7``. The slice taps were chosen against
  the registers' mean before the repair after the tree, which moved that
  mean from 567.5 to 574.2 ps, and the slices' registers ended 8.3 to 9.9 ps
  before it against a tolerance of 5 ps::

      register mean clock arrival 567.5 ps over 6388 registers
      register mean clock arrival after repair 574.2 ps
      slice clock u_slice7  pin  360.1 ps  slew  10.2 ps  registers   -9.1 ps from the mean

- Outputs from ``u_slice1`` and ``u_slice2`` to ``link_tx_data``, within a
  few ps.

4 Attempt on the enable path
============================

An ECO step was tried on a copy of the routed database at SS: the gate
that drives each failing clock-gate enable through buffers was moved to the
middle of its clock gates, its inputs were taken from the heads of their
buffer chains (behind the port buffer), and the buffers between it and the
clock gates were removed before the repair. It moved two of the three
copies of the gate (``remap39037``, three clock gates, seven buffers off;
``remap39045``, two, five off). The ECO session then read -27.2 ps on lane
3, whose copy ``remap38091`` had not been failing and was not moved, and
-17.1 ps on the link paths. The step was not kept. A fix needs the enable
logic of the W lanes placed by the clock gates at global placement, or
every copy of the gate moved together.

5 Other results
===============

Global routing ended with 572 gcell edges one track into the router's
reserve, none short of tracks; detailed routing ended with no violation.
The final report at FF reads setup +115.2 ps and hold +2.4 ps; shift
passes at both corners.

6 Sign-off's timing
===================

``signoff run signoff/greenling_a2a.toml --only slack,electrical -j 8`` on
commit 0e2bce4, on the layout of 7884971 (an earlier attempt was stopped
with the shell that ran it). Its func SS report reads the same paths as the flow's final
report, 0.3 ps apart::

    -0.0180 slack (VIOLATED)  link_tx_ready[7] to u_slice7
    -0.0172 slack (VIOLATED)  axi_wready to u_axi_tracker.g_lane[4].u_data_gate.u_icg
    -0.0158 slack (VIOLATED)  link_tx_ready[6] to u_slice6

The flow's reading and sign-off's now differ by 0.3 ps where they differed
by 6 ps on top_route_5.

The run ended after 75 minutes::

    PASS  electrical   13 of 13 items passed, 4487 s
    OPEN  slack        41 of 42 items passed, 4488 s
      fail setup/func/SS: -0.017977 ns (at least 0), link_tx_ready[7] to
        u_slice7/link_tx_ready; 21 of 18181 endpoints miss, by 0.1647 ns in all

Hold passes at every corner in both modes, and so does setup outside func
at SS.
