=========================================
slice_place_3: slot and lane-pick fixes
=========================================

1 Run
=====

The slice RTL of commit 9c8b889 (16 open slots, the top's inputs registered,
the slot and lane-pick paths cut) was taken through placement in the
101 x 226.8 um outline. The scan chain limit was raised to 600 flops for this
run only, because the slice still had 8,295 flops for 16 chains.

2 Result
========

The figures before and after the RTL change are given below.

==========================  ===============  ===============
Figure                      slice_place_2    slice_place_3
==========================  ===============  ===============
Cells after synthesis       31,197           28,678
Flops                       8,608            8,295
Cells after placement       37,798           34,588
Cell area                   5,838 um2        5,546 um2
Utilization, banks counted  51.6%            50.3%
Setup WNS / TNS             -566.7 / -1,114  -61.3 / -78.8
Hold WNS                    -1.0 ps          -9.0 ps
Congested edges             20               8
==========================  ===============  ===============

The slot logic no longer sets the slack. This placement gave the abstract of
top_place_1.

3 Not met
=========

The chains were 518 and 519 flops long, over the limit of 500, so the
floorplan check failed on them. The next RTL commit set ``OPEN_SLOTS`` to 8
(slice_place_5).
