======================================================
eq_slice_1: slice placement netlist against the RTL
======================================================

1 Run
=====

The netlist that CI takes from the slice after global placement and scan
stitch (``make eq-slice``) was proved against the slice RTL, with
``scan_en`` and ``test_mode`` held at 0 and the scan outputs taken off both
sides. Registers are compared free, not one to one, and the four staging banks
at their pins.

2 Cause and fix
===============

Before this run the check had not finished after 5 minutes on the first
landed slice, so CI could not run it. The check now receives the intermediate
netlists that synthesis writes as search hints, and lists the clocks of the
level's design description. The hints are only a guide, and nothing in them
is taken as proved.

The figures before and after are given below.

==========================  ===================  ===================
Figure                      Before               After
==========================  ===================  ===================
Wall time, 4 threads        over 300 s, stopped  11 to 13 s
Result                      none                 equal (exit 0)
Peak memory                 not recorded         about 1 GB
==========================  ===================  ===================

3 Negative case
===============

A scratch copy of the netlist with one AND2 cell (``_33225_``) replaced by an
OR2 was not committed. The check found it not equal in 67 s and named the
write enable of send bank 0 (``u_staging.send_enable_q[0]``) among the
suspects. The verdict lines of both runs are kept with the tool files.

4 Not checked
=============

The check says nothing about glitches or crossings, and nothing about the
shift mode. The top is not proved. Its netlist holds the slices as boxes, and
no target for it exists yet.
