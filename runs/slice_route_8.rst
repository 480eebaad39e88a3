===================================================================
slice_route_8: scan chains behind clock gates, link output reserve
===================================================================

1 Cause
=======

The routed slice of slice_route_7 took 55.12% of its core, 0.12 points
over the 3 points that the project's target check allows after the
floorplan. Its post-floorplan cells were counted by instance name in the
routed DEF:

=====================  =========  ============
Added after floorplan  Instances  Area (um2)
=====================  =========  ============
Setup rebuffering      2,361      176.1
Hold buffers           2,014      160.3
Port buffers           1,145      92.9
Clock tree             284        about 50
=====================  =========  ============

Following each scan input back through its hold buffers to the flop that
drives it, and each clock pin back to its clock gate, 1,779 of the hold
buffers served scan inputs. The stitch had taken flops by location alone,
so 3,583 hops joined flops behind different clock gates, and 1,601 of them
carried hold buffers, against 117 of the 4,375 hops behind one gate. The
branches behind two gates reach their flops up to 30 ps apart at FF (one
hop from ``u_tx.g_entry[1]`` to ``u_tx.g_entry[0]`` had its capture clock
27 ps after its launch). Trials that only lowered ``HOLD_SLACK_MARGIN``
from 10 to 6, 3 and 0 ps, in build folders of their own, saved 419 to 760
hold buffers and read 54.98% to 54.84%.

2 Fixes
=======

Scan stitch (commit a9dd7d7). The flops clocked straight from the tree stay
in the strips as before, and each chain takes its share of the flops behind
the clock gates, one gate after another, at the turn of its strip. A first
trial that cut one gate sequence into chains missed setup at SS by up to
79 ps on scan outputs whose chains ended far from their pins. The build with
the fix has 64 hops across gates, 489 hold buffers, 5,298.6 um2 of cells and
54.52%, and its whole sign-off run gave SIGNOFF PASS (setup +1.7 ps, hold
+9.7 ps). The scan wires grew from 12.4 mm to 28 mm, and the slice's wire
length from 322 mm to 337 mm.

Link output reserve. On that slice the top's synthesis took its clock as
missed by 20 ps, on ``u_slice0/link_tx_valid`` to ``link_tx_valid[0]``,
where slice_route_7 had left it 1 ps to spare. ``link_tx_valid`` is the one
link output behind a gate (``out_valid_q & link_reset_q``), and its arrival
at SS had grown from 387.5 ps to 399.5 ps with a weaker output buffer. The
top built for the slower clock then missed setup by up to 23.8 ps on its own
paths (run top_route_14). The slice's layout constraints now keep the link
outputs inside their budget by a reserve, which binds on ``link_tx_valid``
alone. At 80 ps the path stopped 15 ps short with every cell on it SLVT and
the repair left 12 other ends failing, so the reserve is 65 ps. The path
then arrives at 361.8 ps, and the top's synthesis meets its clock by its
estimate.

Routed ECO. On the slice with the reserve, ``u_rx.wrow_valid_q`` missed by
2.9 ps at SS behind ``wrow_ready``, its register's clock 44 ps before the
mean with every gate before it SLVT, and the repair stopped there. The ECO
now gives the SLVT cell of the same size to the register of an end that
still misses, or for an output to the register that launches it, reads the
constraints again and repairs once more. Changing registers moved the
register from which the port budgets count, so the final report read three
outputs 5 ps worse than the session had; the ECO therefore runs SS, FF, SS
and FF in sessions of their own, each reading the budgets from the database
as it then is. The last SS session also swaps where an end is short of the
2 ps margin, except for registers behind nothing but an input's port
buffer, whose hold is the least: one such link input register held 0.05 ps
at FF after a swap. The ECO's repair also prices period higher
(``tools/layout_hooks.tcl``), since it touches few cells.

3 Result
========

The flow's final report of the build::

    a2a_port_slice.func.sdc   func_FF  FF  setup  49.0 ps  hold 1.6 ps
    a2a_port_slice.func.sdc   func_SS  SS  setup   0.3 ps  hold 2.4 ps
    a2a_port_slice.shift.sdc  shift_FF FF  setup 893.1 ps  hold 1.6 ps
    a2a_port_slice.shift.sdc  shift_SS SS  setup 843.4 ps  hold 2.4 ps

The ECO sessions::

    before ECO at SS: setup -2.9 ps, hold 8.1 ps
    SLVT registers: 1 swapped, setup 0.0 ps
    before ECO at FF: setup 48.9 ps, hold -4.7 ps
    after ECO at FF: setup 48.9 ps, hold 0.1 ps
    before ECO at SS: setup -5.4 ps, hold 7.9 ps
    SLVT registers: 5 swapped, setup 0.0 ps
    after ECO at SS: setup 0.3 ps, hold 2.3 ps
    after ECO at FF: setup 49.0 ps, hold 1.6 ps

The census of the routed DEF, fillers out, banks and tap cells in:

=========================  ===============  ===============
Figure                     slice_route_7    slice_route_8
=========================  ===============  ===============
Cells after synthesis      25,545           25,545
Hold buffers               2,014            532
Cell area with taps        5,418.9 um2      5,304.9 um2
Routed utilization         55.12%           54.56%
Setup at SS, flow          +1.4 ps          +0.3 ps
Hold at FF, flow           +2.6 ps          +1.6 ps
=========================  ===============  ===============

4 Sign-off
==========

The first build (scan stitch alone) gave SIGNOFF PASS with 28 checks in 25
minutes (``signoff run signoff/a2a_port_slice.toml --record -j 4``): setup
+1.7 ps, hold +9.7 ps, 5,231.2 um2 of cells by the sign-off's count. That
build was replaced by the one above. On the build above, the same command
from a work tree whose files were those of 9a636e3, before that commit was
made (the top's scripts changed after it, and the slice's run reads none of
them), gave SIGNOFF PASS with 28 checks in 24 minutes, 6.2 GB largest process::

    PASS  slack        36 of 36 items passed, 447 s
    PASS  ir           2 of 2 items passed, 1089 s
    PASS  drc          3 of 3 items passed, 1299 s
    PASS  gatesim      24 of 24 items passed, 1330 s
    PASS  mutants      2 of 2 items passed, 1438 s
    figures: ... cell_area_um2=5237.6 wire_length_um=3.3689e+05 power_mw=43.557
      setup_slack_ns=0.000492 hold_slack_ns=0.001685
    SIGNOFF PASS a2a_port_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The drop was 0.33% (2.3 mV on VSS), mutants 90% (27 of 30) and 95% in
control logic (19 of 20), lines 100% and branches 99.7%. ``--record``
wrote the figures to ``runs/signoff.csv``. ``make check-targets`` on this
slice and top_route_14 reads::

    slice utilization (%)                54.55          52.0 +- 3.0        pass

5 Not checked
=============

No release run was made on this slice. The scan wires were measured from
the routed DEF by a scratch count that is not part of the project.
