=========================
Greenling-A2A layout runs
=========================

1 Runs
======

Every layout run that decided something is listed below, newest last.
Timing is at the SS corner with ideal clocks, scan flops, clock gates, 5%
derates (10% on the staging banks) and 28 ps of setup uncertainty. Overflow
counts the congested global-routing edges of a trial route. No run has been
routed yet, so no DRC count exists. Each run has a record of the same title.

==================  ===========  =========  ==========  ========  ==========  =========  ===========
Run                 Stage        WNS (ps)   TNS (ns)    Hold      Overflow    DRC        Cell area
==================  ===========  =========  ==========  ========  ==========  =========  ===========
slice_place_1       placement    -647.7     -1104.0     -5.7      12 edges    not run    5,810 um2
slice_place_2       placement    -566.7     -1114.3     -1.0      20 edges    not run    5,838 um2
==================  ===========  =========  ==========  ========  ==========  =========  ===========
