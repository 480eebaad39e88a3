===================================================
top_place_2: top logic fenced under its slices
===================================================

1 Run
=====

To spread the logic of top_place_1 along the strip, each slice's column of
the strip received a region holding the cells whose whole output goes to that
slice (its rotator multiplexers, R lane registers and register copies, about
1,420 cells a slice). A further region at the east end held the 2,187 cells of
the W channel's output cone. The regions were 60 um high under the slices and
120 um wide at the east end.

2 Result
========

The run was worse in every figure, as listed below, and the regions were
removed again.

==========================  ===============  ===============
Figure                      top_place_1      top_place_2
==========================  ===============  ===============
Setup WNS / TNS             -430.8 / -180.4  -2,193 / -3,443
Congested edges             2,903            20,000
Top cell area               6,876 um2        9,986 um2
Run time                    1.5 min          7.5 min
==========================  ===============  ===============

3 Diagnosis
===========

The placer keeps every cell that is not in a region out of all regions. The
shared logic of the scheduler and the memory engines lost the upper strip and
the east end, and its paths to the slices and to the W registers grew long
enough to need twice the repair buffers. Fences that leave the shared logic
its space near the slices would need a region per lane that holds only the
multiplexers, which the flat netlist names by number alone.
