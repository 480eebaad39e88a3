=========================================
top_place_3: lower placement density
=========================================

1 Run
=====

The run of top_place_1 was repeated with a placement density of 0.20 in place
of 0.35, to see whether spreading the logic cut the congestion in the middle of
the strip.

2 Result
========

The figures are given below. The density stays at 0.35.

==========================  ===============  ===============
Figure                      top_place_1      top_place_3
==========================  ===============  ===============
Setup WNS / TNS             -430.8 / -180.4  -408.0 / -181.8
Congested edges             2,903            3,473
Top cell area               6,876 um2        6,914 um2
==========================  ===============  ===============

The congestion comes from wires that cross the strip between the slices, not
from the density of cells, so a lower density spread the cells without
shortening those wires.
