===========================================
slice_place_1: slice in the planned outline
===========================================

1 Run
=====

The port slice was synthesized at the SS corner and taken through the
floorplan, scan swap, global placement, scan stitch, repair and detailed
placement in the planned outline of 92 x 197 um. The RTL was an earlier
revision of the slice, before it landed, with the layout constraints of
that time.

2 Result
========

The placed slice did not fit its utilization target.

==========================  ============
Figure                      Value
==========================  ============
Cells after placement       37,356
Cell area                   5,810 um2
Banks                       4, 5,618 um2
Core                        17,506 um2
Utilization, banks counted  65.3%
Setup WNS / TNS             -647.7 ps / -1,104 ns
Hold WNS                    -5.7 ps
SLVT share                  10.7%
==========================  ============

3 Cause and fix
===============

The plan counted 3,800 um2 of cells in a slice. Synthesis gave 31,000 to
36,000 cells, of which the floorplan step removes the buffer trees left to
layout, and placement with repair ended at 5,800 um2. The outline was grown
to 101 x 227 um, with the core 1.08 um inside the die, which places the same
netlist at 51.6%. The width grows with the height so that eight slices, seven
8 um channels and the 168 um band of the top keep the top near 2.2:1
(8 x 101 + 56 = 864 um by 5 + 227 + 163 = 395 um).
