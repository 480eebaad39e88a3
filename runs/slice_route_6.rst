=================================================================
slice_route_6: link_tx_ready's register branches padded at FF
=================================================================

1 Why
=====

In top_route_10 the top's last misses were ``link_tx_ready[4]`` (-6.5 ps at
SS), ``[0]`` and ``[7]`` (-0.6 ps): a link input that runs from the top's pin
through its port buffer straight into the slice. The top's window for it at
zero delay is about 10 ps (setup at SS +24.0 ps, hold at FF -13.7 ps on
``link_tx_ready[4]``), and one SLVT buffer costs 14 to 17 ps at SS for 8 to
9 ps at FF, so no chain of buffers fits.

The slice's own timing of that input, read on slice_route_5 with the
constraints of functional mode (router session on ``final.odb`` and the
views' parasitics)::

    FF, hold                                    SS, setup
    u_tx.trailer_left_q/D     16.1 ps           u_tx.skid_valid_q/D       19.6 ps
    u_tx.out_valid_q/D        22.8 ps           u_tx.u_out_gate.u_icg/ENA 24.0 ps
    u_tx.skid_valid_q/D       25.0 ps           u_tx.out_valid_q/D        46.6 ps
    u_tx.u_out_gate.u_icg/ENA 64.7 ps           u_tx.trailer_left_q/D     56.0 ps

The input reaches the output clock gate's enable and three registers. The
slice's hold arc for the pin is set by the trailer register, its setup arc by
the skid register and the clock gate. Between the trailer's hold (16.1 ps)
and the skid register's (25.0 ps) lie 8.9 ps that the top's window loses for
nothing.

2 First attempt, stopped: a minimum input delay in the constraints
=====================================================================

The slice's three constraint files were given ``set_input_delay -min -24``
on ``link_tx_ready`` (the top delivers it at FF through one port buffer about
26 ps before the slice's mean register clock, top_route_10), and the slice
was built again from synthesis (``make views-slice``, 8 threads). The hold
repair after the tree put two RVT hold buffers on the input's shared net
before the port buffer, and another on the output valid branch::

    u_tx.out_valid_q/D  func SS setup -28.5 ps; u_tx.u_out_gate.u_icg/ENA -19.7 ps;
    u_tx.skid_valid_q/D -14.4 ps   (3 ends, the slice's final report)

The setup arc at SS rose from 23 to 72 ps. The change was reverted and the
build folder's slice taken back to slice_route_5's.

3 Run: a pad in the slice's ECO at FF
=====================================

``flow/scripts/slice_eco.tcl`` (commit a7f8cba) now pads, in its FF session,
each register branch of ``link_tx_ready`` whose hold at FF lies more than
1 ps under the branch that holds most, with SLVT buffers at the register's
D pin, one at a time. The shared net and the clock gate's branch are left
alone. The routed slice of slice_route_5 went through the ECO again (stages
before it unchanged)::

    link pad: u_tx.trailer_left_q$_SDFF_PP0_/D   hold +24.6 ps at FF, 1 buffers, the most +25.0 ps
    link pad: u_tx.out_valid_q$_SDFF_PP0_/D      hold +31.7 ps at FF, 1 buffers, the most +25.0 ps
    link pad: u_tx.skid_valid_q$_SDFF_PP0_/D     hold +25.0 ps at FF, 0 buffers, the most +25.0 ps
    link pad: 2 buffers

The final report::

    a2a_port_slice.func.sdc   func_FF  FF  setup  53.6 ps  hold 1.4 ps
    a2a_port_slice.func.sdc   func_SS  SS  setup   1.2 ps  hold 7.0 ps
    a2a_port_slice.shift.sdc  shift_FF FF  setup 890.9 ps  hold 1.4 ps
    a2a_port_slice.shift.sdc  shift_SS SS  setup 839.3 ps  hold 7.0 ps

Every net has wires after the ECO (a check of the final database). The
slice's Liberty for ``link_tx_ready``, first entry of each table (ps)::

                         slice_route_5   slice_route_6
    FF hold,  rise/fall  82.7 / 93.4     82.7 / 84.9
    FF setup, rise/fall  -11.4 / -17.4   -11.4 / -17.4
    SS hold,  rise/fall  97.4 / 116.6    97.4 / 100.9
    SS setup, rise/fall  23.3 / 6.6      23.3 / 8.8

The hold arc at FF is 8.5 ps lower and the setup arc at SS is unchanged on
the rising edge, which binds.

4 Sign-off
==========

``signoff run signoff/a2a_port_slice.toml -j 6 --record`` on this build
(commit a7f8cba's flow; 29 minutes, beside the top's layout)::

    PASS  equiv        6 of 6 items passed, 244 s
    PASS  slack        36 of 36 items passed, 322 s
    PASS  drc          3 of 3 items passed, 1648 s
    PASS  mutants      2 of 2 items passed, 1762 s
    SIGNOFF PASS a2a_port_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Its worst setup (+0.086 ps, ``lwr_data[59]`` to
``u_staging.land_wdata_q[59]``) and hold (+0.72 ps at FF,
``link_rx_data[83]``) are slice_route_5's paths and figures; the two pad
buffers changed the cell area from 5,285.63 to 5,285.77 um2.
