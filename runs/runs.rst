=========================
Greenling-A2A layout runs
=========================

1 Runs
======

Every layout run that decided something is listed below, newest last.
Placed runs are timed at the SS corner with ideal clocks, scan flops, clock
gates, 5% derates (10% on the staging banks) and 28 ps of setup uncertainty,
under the layout constraints of the run's commit, and their overflow counts
the congested edges of a trial global route. Routed runs give sign-off's
figures, with hold at the worst corner. Top
figures rest on the abstract of the placed slice and on the typical-only bank
view, so they are estimates. Each run has a record of the same title, except
where a later record covers it.

==================  ===========  =========  ==========  ========  ============  =========  ===========
Run                 Stage        WNS (ps)   TNS (ns)    Hold      Overflow      DRC        Cell area
==================  ===========  =========  ==========  ========  ============  =========  ===========
slice_place_1       placement    -647.7     -1104.0     -5.7      12 edges      not run    5,810 um2
slice_place_2       placement    -566.7     -1114.3     -1.0      20 edges      not run    5,838 um2
slice_place_3       placement    -61.3      -78.8       -9.0      8 edges       not run    5,546 um2
top_place_1         placement    -430.8     -180.4      40.5      2,903 edges   not run    6,876 um2
top_place_2         placement    -2193.3    -3442.7     25.7      20,000 edges  not run    9,986 um2
top_place_3         placement    -408.0     -181.8      33.2      3,473 edges   not run    6,914 um2
slice_place_4       placement    -93.0      -87.0       -9.0      none          not run    4,790 um2
top_place_4         placement    -450.8     -195.1      37.9      2,999 edges   not run    6,822 um2
slice_place_5       placement    -55.0      -56.8       -9.0      4 edges       not run    4,782 um2
top_place_5         placement    -422.6     -109.5      32.1      3,379 edges   not run    6,804 um2
slice_place_6       placement    -53.4      -56.6       -9.0      1 edge        not run    4,827 um2
top_place_6         placement    -357.0     -91.2       34.2      3,584 edges   not run    6,856 um2
top_place_7         placement    -278.4     -112.7      38.8      2,337 edges   not run    6,853 um2
slice_place_8       placement    -54.1      -64.8       -7.1      4 edges       not run    4,868 um2
top_place_8         placement    -330.8     -101.8      34.6      2,417 edges   not run    7,244 um2
slice_route_1       routed       -84.7      -138.3      5.5       none          0          5,278 um2
slice_route_2       routed       -87.7      -141.9      6.6       none          0          5,280 um2
top_place_9         placement    -846.2     -68.2       20.9      3,286 edges   not run    7,398 um2
top_place_10 a      placement    -139.5     -27.5       20.4      3,527 edges   not run    7,540 um2
top_place_10 b      placement    -162.7     -24.6       32.8      3,372 edges   not run    7,564 um2
top_place_10 c      placement    +1.6       0.0         40.8      2,939 edges   not run    8,096 um2
slice_place_9       placement    +26.7      0.0         -9.6      none          not run    5,101 um2
slice_route_3       routed       +2.2       0.0         -5.5      none          0          5,284 um2
top_place_11        placement    +19.9      0.0         5.1       2,780 edges   not run    7,822 um2
top_route_1         routed       -66.5      -18.5       10.0      499 edges     0          not read
top_route_2 a       routed       -2.2       not read    +0.1      489 edges     0          not read
top_route_2 b       routed       -6.5       -304.2      +2.2      489 edges     0          not read
top_route_3         routed       -12.7      -0.053      +6.9      not read      0          8,690 um2
top_route_4         routed       -7.3       -0.519      +6.1      not read      not run    not read
top_route_5         routed       -6.5       -0.317      +6.5      439 edges     0          8,931 um2
slice_route_4       routed       +2.2       0.0         -5.5      none          0          5,284 um2
slice_route_5       routed       +0.09      0.0         +0.72     none          0          5,286 um2
top_route_6         routed       -17.7      -0.158      +2.4      572 edges     0          8,936 um2
top_route_7         routed       -8.4       -0.042      +2.5      652 edges     0          9,219 um2
top_route_8         routed       +0.2       0.0         -4.0      652 edges     0          not read
top_route_10        routed       -6.5       -0.008      +0.9      652 edges     0          9,215 um2
eco_late_2          routed       -23.1      -0.218      +2.6      not run       0          8,850 um2
slice_route_6       routed       +0.09      0.0         +0.72     none          0          5,286 um2
top_route_12        routed       +3.1       0.0         +1.6      472 edges     0          9,064 um2
slice_route_7       routed       +1.3       0.0         +2.6      none          0          5,352 um2
top_route_13        routed       +0.8       0.0         +1.3      481 edges     0          8,783 um2
eco_late_5          routed       +0.5       0.0         +1.8      not run       0          8,957 um2
slice_route_8       routed       +0.5       0.0         +1.7      none          0          5,238 um2
top_route_14        routed       +0.7       0.0         +0.7      301 edges     0          not read
eco_late_6          routed       +0.5       0.0         +6.6      not run       0          not read
top_route_15        routed       +0.6       0.0         +1.7      293 edges     0          not read
eco_late_7          routed       +0.5       0.0         +6.6      not run       0          not read
==================  ===========  =========  ==========  ========  ============  =========  ===========

slice_route_8's figures are its whole sign-off run's (SIGNOFF PASS; cell area by the sign-off's count), which the build of a3f873d gave again. top_route_15's slacks come from the slack check of its whole sign-off run, which was stopped before its end; its DRC count is the router's. eco_late_7's are the flow's final report. top_route_14's and eco_late_6's are the flow's final reports of the build of 9259ba1, as no sign-off run of them was made; top_route_14's DRC count is the router's after detailed routing, and the cell areas of both were not read. slice_route_6's, top_route_12's and slice_route_7's slack figures are their whole sign-off runs' (SIGNOFF PASS; the flow's final report read +2.5 and +1.3 ps for top_route_12). top_route_13's are its whole sign-off run (SIGNOFF PASS, tree of af5234d), whose DRC count and cell area are also given, and eco_late_5's its whole sign-off run (SIGNOFF PASS, tree of 1be8a02; a run from 2521650 gave the same figures); both are on the mended RTL of abd3882, as slice_route_7 is. top_route_12's cell area counts the final database's standard cells without taps, fillers and decaps (top_route_10 reads 8,877 um2 by the same count; its figure above was read another way); its overflow is top_route_11's global route, which it shares. The figures of top_route_6 to top_route_12 and eco_late_2 are the flow's final reports (top_route_8's cell area was not read before its build was replaced by top_route_10's),
which read the parasitics and constraints as sign-off does; sign-off's
own timing run of them is named in their records where it ended. The top's cell area counts the top's own cells only. The eight slices add
165,421 um2 (183,316 um2 in the outline of slice_place_3). The overflow,
DRC and area of top_route_5 come from its repeat on a new machine, on
0fd4f55 with the same flow code and 8 threads, which gave the same final
slack (-0.2 ps in the flow's report) and the same sign-off slack in an
OpenROAD session set up as sign-off's. The top's overflow counts gcell
edges one track over the capacity that global routing keeps back for
detailed routing, each with free tracks. Detailed routing of the same
database ended with no violation. The overflow and area of top_route_3
and top_route_4 were not read before their builds were removed.

2 Equivalence
=============

The equivalence runs of the slice's global-placement netlist are listed
below.

==================  ==========  ================================  ==========  ======
Run                 Commit      Netlist                           Result      Time
==================  ==========  ================================  ==========  ======
eq_slice_1          d4478d4     as placed                         equal       13 s
eq_slice_1          d4478d4     one AND2 turned into OR2          not equal   67 s
eq_slice_1          b55237e     as placed                         equal       13 s
eq_slice_1          33bb0ae     as placed                         equal       9 s
==================  ==========  ================================  ==========  ======
