=============================================
top_place_7: padding in global placement
=============================================

1 Run
=====

The run of top_place_6 was repeated with four sites of padding on each side
of every cell in global placement, to spread the logic that gathers in the
middle of the strip.

2 Result
========

The figures are given below. The functional figures use the functional
constraints without the scan ports. The padding stays at 0.

=============================  ===============  ===============
Figure                         top_place_6      top_place_7
=============================  ===============  ===============
Setup WNS / TNS                -357.0 / -91.2   -278.4 / -112.7
Functional WNS / TNS           -230.1 / -75.7   -276.7 / -94.8
Congested edges                3,584            2,337
Top cell area                  6,856 um2        6,853 um2
=============================  ===============  ===============

Padding cut the congestion by a third and shortened the ``scan_en`` wires to
the slices, which set the layout WNS. The functional paths in the memory
engines and the rotators grew longer, so the functional TNS rose by a quarter.
