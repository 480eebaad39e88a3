==============================================================
equivalence_top: routed top and late revision against the RTL
==============================================================

1 Proofs
========

The routed base top, and the late revision made from it by ECO, were proved
equal to the frozen RTL (5365178, unchanged at the commits below) and to each
other. Each check is a make target of ``tools/equivalence.mk`` and writes its
job, report and verdict into ``build/equivalence/NAME/``. A target passes only
when the checker answers equal. The netlists are named by the first 12 hex
digits of their SHA-256.

===========  ========================  ==========================  ===============
Netlist      File                      Made by                     SHA-256
===========  ========================  ==========================  ===============
base         greenling_a2a/final       base build of 3dc98c5       b23737ef6d7f
late         greenling_a2a_late/final  ECO on the base, 23:03      3fc4e4542098
===========  ========================  ==========================  ===============

The base netlist holds 73,450 instances, the eight slices and 6,646 flip-flops
among them. The late netlist holds 73,668, with 238 instances added, 20
removed and 1,336 of another cell type. Its ECO scripts are
those of the checkout at that time, 605e59a being the last ECO commit before
it.

The results are listed below. The wall time is the checker's own, on 4
threads. The make target adds about 3 s for the reference.

==================  ================  ====================  ============  =========
Target              Golden            Registers             Result        Wall (s)
==================  ================  ====================  ============  =========
``eq-top``          RTL               free                  equal         11.0
``eq-late-base``    base netlist      paired one to one     equal         3.6
``eq-late-rtl``     RTL               free                  equal         14.3
==================  ================  ====================  ============  =========

``eq-top`` and its fault run were made at 5ca4f6c, the late checks at
ff1df7d, with the same tool files. Every proof holds ``scan_en`` and
``test_mode`` at 0 and takes the scan outputs off both sides, because the
chains are stitched in the layout. The slices are boxes compared at their
pins, eight in each proof. Against the RTL the registers are free, each
power-up of the netlist must act as some power-up of the RTL, and an unknown
of the RTL may not be chosen to suit the netlist. Between the two layouts the
registers are paired by name and polarity, so the ECO changed no register
and no register's logic.

Before either routed netlist existed, the three targets were run on the
synthesized top (the late targets on it as both netlists). All three passed
in 3 to 15 s.

2 Cause and fix
===============

The first ``eq-top`` on the routed netlist gave no answer. The search for a
register relation used up its budget at 517 s (exit 2), because the checker
dropped every synthesis stage given as a hint. The stage netlists instantiate
``a2a_port_slice`` without defining it. The synthesized top had proved
without the stages, since it is close to the reference.

The fix appends the box definitions of the reference to each copy of the
stage netlists. The stages are only guides, and nothing in them is taken as
proved. The figures before and after are given below.

==========================  ===================  ===================
Figure                      Before               After
==========================  ===================  ===================
Result                      no answer (exit 2)   equal (exit 0)
Wall time, 4 threads        517 s                11.0 s
CPU time                    1,822 s              31 s
Peak memory                 1.47 GB              0.98 GB
==========================  ===================  ===================

3 Deliberate faults
===================

``tools/fault_netlist.py`` writes a copy of a netlist with one AND2 cell turned
into an OR2, and marks the copy as a deliberate fault. The targets
``eq-fault-top``, ``eq-fault-late-base`` and ``eq-fault-late-rtl`` run each
proof on such a copy and pass only when the checker answers not equal
(exit 1). A setup failure of the proof script ends with exit 6, so it never
counts as a found fault.

The first version changed the first AND2 of the file. In both the
synthesized and the routed top that cell gates a scan output, which the
proofs take off, so the copy proved equal and every fault target failed. The
script now takes the first AND2 that drives the D pin of a flip-flop. In both
routed netlists that is ``_45946_`` (AND2x2, SLVT), in the next-state logic
of the top's phase counter.

The fault runs are listed below.

========================  ============  ===============================  =========
Target                    Netlist       Difference reported at           Wall (s)
========================  ============  ===============================  =========
``eq-fault-top``          base          slice 0 pin ``phase[0]``         70.4
``eq-fault-late-base``    late          register ``phase[0]``            4.2
``eq-fault-late-rtl``     late          slice 0 pin ``phase[0]``         77.4
========================  ============  ===============================  =========

The verdict lines of every run in this record are kept in
``tools/logs/eq_top.txt``.

4 Not checked
=============

The proofs say nothing about glitches or crossings between ``clk_core`` and
``clk_cfg``, which are left to the sign-off crossing check, and nothing about
the shift mode. The inside of the slices is outside these proofs. The routed
slice netlist was not proved here, only its boundary. The sign-off command's
own equivalence check was not run for this record.

The late netlist was proved while the late revision's final stage was still
writing its timing reports, from the netlist file that stage had already
written. The stage then ended with the same file (same SHA-256). Flow and constraint commits after 3dc98c5 (0103ad5, a50cd4f,
7884971) came after the base netlist was written, so a rebuild of either
revision needs ``make eq-all eq-faults`` again.
