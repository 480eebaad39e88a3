===================================================================
slice_route_7: the slice on the mended RTL
===================================================================

1 Run
=====

The mends of run rtl_mend_1 change the slice's receive, transmit and slot
logic, so the slice was built again from synthesis with the flow unchanged
(``make handoff BUILD=... LAYOUT_CORES=8``, tree of abd3882). Synthesis to
views took under 10 minutes. A trial on the RTL before the last mend of the
cut chunk (b79e649) had missed setup at SS by 0.1 ps on ``u_tx.link_reset_q``
behind the reset pin; this build meets timing in every mode and corner of
the flow's final report::

    a2a_port_slice.func.sdc   func_FF  FF  setup  50.1 ps  hold  2.6 ps
    a2a_port_slice.func.sdc   func_SS  SS  setup   1.4 ps  hold 10.1 ps
    a2a_port_slice.shift.sdc  shift_FF FF  setup 891.2 ps  hold  2.6 ps
    a2a_port_slice.shift.sdc  shift_SS SS  setup 839.9 ps  hold 10.1 ps

The slice's Liberty for ``link_tx_ready`` reads a setup arc of 13.4 ps at SS
(23.3 ps in slice_route_6) and a hold arc of 86.4 ps at FF (82.7 ps).

2 Sign-off
==========

``signoff run signoff/a2a_port_slice.toml --record -j 5`` from a clean tree
of ef13d97 on this build took 22 minutes (6.2 GB largest process)::

    PASS  equiv        6 of 6 items passed, 201 s
    PASS  slack        36 of 36 items passed, 265 s
    PASS  bench        15 of 15 items passed, 856 s
    PASS  drc          3 of 3 items passed, 1079 s
    PASS  ir           2 of 2 items passed, 1115 s
    PASS  mutants      2 of 2 items passed, 1320 s
    SIGNOFF PASS a2a_port_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

A run of the same build from the tree of b86a6a6, whose bench still used
``WINDOW`` = 128 and fabric latency up to 120 cycles in its workload, had
also passed (18 minutes). After the bench gained its check of chunks sent
back to back and its cuts on every port, the same command from a clean tree
of 23b861c gave SIGNOFF PASS again with the same figures (24 minutes, -j 6,
6.2 GB), and ``--record`` left ``runs/signoff.csv`` unchanged. The figures
below are these runs'.

=============================  ===============  ===============
Figure                         slice_route_6    slice_route_7
=============================  ===============  ===============
Setup slack, worst corner      +0.09 ps         +1.3 ps
Hold slack, worst corner       +0.72 ps         +2.6 ps
Cells after synthesis          25,007           25,545
Placed cells                   not read         31,390
Cell area                      5,285.8 um2      5,351.5 um2
Utilization                    54.8%            55.1%
Power at TT (workload)         43.6 mW          43.5 mW
IR drop                        within limit     0.35% (2.5 mV)
Mutants caught                 86.7%            90.0% (control 80.0%)
Lines, branches covered        100%, 99.6%      100%, 99.7%
=============================  ===============  ===============

The same command at -j 4 from a clean tree of 1be8a02, whose bench adds a
cut chunk sent again at the head of the landing order and a core reset with
the link held (b979555), gave SIGNOFF PASS with 28 passed in 23 min 33 s
(6.3 GB largest process), while the late revision's whole run went on
beside it::

    PASS  slack        36 of 36 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 479 s
    PASS  bench        15 of 15 items passed, 890 s
    PASS  ir           2 of 2 items passed, 1006 s
    PASS  drc          3 of 3 items passed, 1294 s
    PASS  mutants      2 of 2 items passed, 1408 s
    SIGNOFF PASS a2a_port_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Slack, area, drop and coverage equal the figures above. Mutants caught rose
to 90.0% (27 of 30) and 95% (19 of 20) in control logic. The workload's
cycle count read 9,240 in place of 9,239 and its power 43.46 mW, which
``--record`` wrote to ``runs/signoff.csv``.

``signoff run signoff/a2a_port_slice.toml --release -j 4`` from a clean tree
of 9b0653b then gave SIGNOFF PASS with 29 passed in 24 minutes, its figures
compared with ``runs/signoff.csv``::

    PASS  mutants      2 of 2 items passed, 1433 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS a2a_port_slice: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
