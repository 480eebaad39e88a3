==========================================
top_place_8: both levels at commit 33bb0ae
==========================================

1 Run
=====

Both levels were taken through placement on commit 33bb0ae, which adds the
slice's register stages on the bank requests, the phase pin and
``link_tx_ready``, and 32 chunks of reads in flight for each port parity. The
layout settings are those of top_place_6. CI's flow, the equivalence check of
the slice and the floorplan check of both levels passed on a clean export of
this commit.

2 Result
========

The figures against top_place_6 and slice_place_6 are given below.

=============================  ===============  ===============
Figure                         commit b55237e   commit 33bb0ae
=============================  ===============  ===============
Slice cells after synthesis    23,718           23,619
Slice flops, chains            7,467, 16 x 467  7,597, 16 x 475
Slice utilization              52.2%            52.4%
Slice WNS / TNS                -53.4 / -56.6    -54.1 / -64.8
Top cells after synthesis      28,132           31,024
Top flops                      5,617            6,045
Top cell area                  6,856 um2        7,244 um2
Top WNS / TNS                  -357.0 / -91.2   -330.8 / -101.8
Top functional WNS / TNS       -230.1 / -75.7   -272.9 / -85.8
Top congested edges            3,584            2,417
=============================  ===============  ===============

3 Failing paths
===============

The slice's worst path is still ``scan_en`` to its flops
(``u_staging.land_wdata_q``). The top's worst functional endpoints are listed
below. All are logic depth or wire in one cycle, and none is closed by repair.

============================================================  ========
Endpoint                                                      Slack
============================================================  ========
``u_axi_tracker.read_owed[9]``                                -272.9
``u_read_engine.g_fetch[0].u_chunk_tags.count[5]``            -247.1
``u_write_engine.lrd_addr[59]``                               -177.3
TX rotator to ``u_slice*/txlane_data``                        -138.9
``axi_araddr[43]`` output                                     -126.9
============================================================  ========

The 56 unconstrained slice pins remain, so ``make ci-top`` still fails.
