======================================================
slice_place_5: slice outline for eight open slots
======================================================

1 Run
=====

Commit b55237e set ``OPEN_SLOTS`` to 8. In the 101.034 x 226.8 um outline the
slice then placed at 46.9% (slice_place_4), under the 52% target, and the
floorplan check failed on it. The outline was lowered to 101.034 x 204.66 um
and both levels were run again from synthesis (slice_place_5, top_place_5).

2 Outline
=========

The new core follows from the placed area of slice_place_4 at 52%:
(4,790 um2 of cells + 5,618 um2 of banks) / 0.52 = 20,015 um2. The width is
kept, so that the top keeps its width and its pin plan, and the core height
is 20,015 / 98.874 = 202.4 um, rounded to 750 rows (202.5 um). The banks keep
their 29.7 um south band, which leaves 3.7 um between the upper bank and the
core edge, so the link logic lies between the bank columns. The top loses 22.1 um of height and becomes 868.752 x 372.78 um (2.3:1).

3 Result
========

The figures before and after are given below.

=============================  ===============  ===============
Figure                         slice_place_4    slice_place_5
=============================  ===============  ===============
Cells after synthesis          23,718           23,718
Flops, chains                  7,467, 16 x 467  7,467, 16 x 467
Cells after placement          29,102           29,056
Cell area                      4,790 um2        4,782 um2
Utilization, banks counted     46.9%            51.9%
Setup WNS / TNS                -93.0 / -87.0    -55.0 / -56.8
Hold WNS                       -9.0 ps          -9.0 ps
SLVT share                     9.4%             7.2%
Congested edges                0                4
WNS / TNS after trial route    not reported     -48.1 / -42.7
=============================  ===============  ===============

The worst path is ``scan_en`` to the enables of the slot flops
(``u_slots.early_xchg_q``), a tree of 7,467 loads under the one-period bound.
The floorplan check, CI's checks after global placement and the equivalence
check pass on this run without a raised chain limit.
