======================================================
eco_late_1: W channel on the east edge, 518 ps on data
======================================================

1 Run
=====

The late revision was built by ``make views-late LATE_BASE_STAGE=`` with
``LAYOUT_CORES`` at 4, from the base revision's final database. That
database had been rebuilt by ``make final-top`` from a clean build folder at
3dc98c5, whose layout scripts equal those of 7d60799, and its final reports
equal those of top_route_5 (func SS setup -0.2 ps on one end, FF hold
+11.7 ps). The ECO was run four times as its scripts were mended, and the
figures below are those of the last run (commit 619ffa6) unless a section
names another.

2 Pins and port cells
=====================

The pin stage (``eco/late_pins.tcl``) gave the figures below in every run
since 605e59a.

=================================  =============================================
Item                               Result
=================================  =============================================
W pins moved                       1,155 (1,024 data, 128 strobes, 3 handshake)
Edge and stretch                   east, y = 2.080 to 161.000 um
Order, south to north              wvalid, wready, wlast, wdata[0:1023], wstrb[0:127]
Layers                             578 on M4, 577 on M6, each pin on a track
Port cells moved                   1,155 (1,154 buffers, the tie cell of wlast)
Port cells added                   0
Farthest port cell from the edge   0.43 um
Nets rerouted                      2,189
DRC after detailed route           0
=================================  =============================================

In the first run (bf91bd3) the handshake came last, at the north end of the
stretch, and axi_wready then missed setup at SS by 67.8 ps before repair on
its way to the lanes' clock gates, which stand 10 to 75 um above the south
edge. With the handshake first it met by 6.4 ps before repair.

3 Timing
========

3.1 Cause
---------

The base database alone, timed at SS under the late flow constraints, shows
what the 94 ps of the late budget cost before any pin moves. The figures are
worst slacks with the base revision's final parasitics, extracted inside
the layout program.

====================  ===========  ===========
Paths                 424 ps       518 ps
====================  ===========  ===========
W outputs             +93.0 ps     -1.0 ps
R data inputs         +46.0 ps     -48.0 ps (183 ends)
axi_wready            +10.4 ps     +10.4 ps
====================  ===========  ===========

The 1,033 W output registers stand between x = 569 and 853 um and
y = 5 and 83 um, and lane 0's between x = 571 and 615 um, so its paths to
the east edge run about 270 um. They are clocked about 68 ps after the mean
arrival that the budgets count from, which leaves about 327 ps at SS for
clock to output, the wire and the port buffer. With the pins on the east
edge the W outputs missed by 109.5 ps on 272 ends before repair, on
OpenROAD's extraction (64.7 ps on 108 ends on the layout program's). The
ECO's setup repair gained nothing on them in the first run, bf91bd3
(-84.5 ps before, -85.8 ps after), nor in trials with more area allowed
(-84.5 ps) or with the old repeaters taken out and the nets buffered anew
(-98.9 ps).

R data is registered at its pins by registers clocked about 70 ps before
the mean, behind up to five hold buffers of the base revision (227 ps at SS
on the worst path). The ends that missed setup at SS kept 71 ps or more of
hold slack at FF.

3.2 Fix
-------

The W registers stay where the base revision placed them. Every cell on a
W output path within 5 ps of a miss, from the register on, is taken to SLVT
and then one size up, in the SS sessions (929 cells in the first of the
last run, 47 in its last). Of the 1,033 registers, 178 became SLVT in
place, and none moved (their places were compared with the base database).

The trim session loads both corners. In the run of 605e59a it left R data
at 0.0 ps, and the final report read -13.7 ps on 69 ends whose hold slack
at FF was 71 ps or more. Port paths within 15 ps of a miss therefore also
give up their hold buffers as far as hold at FF allows with 6 ps left,
which took off 3,897 hold buffers in the last run. A last SS session then
sizes what the trim left.

Up to 9e4f7e2 the ECO sessions extracted inside the layout program, while
the final report, since 0103ad5, reads OpenROAD's extraction of the DEF, as
sign-off does. On the final database of 9e4f7e2 the final report put the
slices' clock pins 11 to 16 ps later than the sessions' extraction did
(u_slice0 323.6 ps against 311.0 ps at SS), with the trunk buffers' loads up
to 1.3 fF higher, and found 14 ends at up to -10.9 ps that the sessions
read as met. The base database gives the same clock arrivals as the late
one under the layout program's extraction (309 to 317 ps), so the ECO had
not moved them. From 619ffa6 the sessions read OpenROAD's extraction too
(``flow/scripts/extracted.tcl``).

3.3 Results
-----------

The ECO sessions of the last run gave the figures below, each on
OpenROAD's extraction and the late flow constraints.

=========================  ==========  ==========  ==========  ==========  ==========
Session                    Setup SS    W outputs   R data      axi_wready  Hold FF
=========================  ==========  ==========  ==========  ==========  ==========
Before the SS session      -109.5 ps   -109.5 ps   -59.1 ps    -4.7 ps
After the SS session       -17.0 ps    -17.0 ps    -5.1 ps     +0.8 ps
FF session                                                                 +6.1 ps
After the trim             0.0 ps      +1.9 ps     +15.1 ps                +5.5 ps
After the last SS session  0.0 ps      +4.2 ps     +15.1 ps    +4.0 ps
=========================  ==========  ==========  ==========  ==========  ==========

Before the SS session 272 W output ends and 225 R data ends missed. The FF
session found nothing to repair. Every detailed route after a session left
0 DRC violations.

The final reports of ``make final-late`` are given below, in both modes.

===========  ==============================  ===========
Mode         Setup (TNS, ends)               Hold
===========  ==============================  ===========
func, SS     -0.4 ps (-0.4 ps, 1 end)        +19.3 ps
func, FF     +119.3 ps                       +5.5 ps
shift, SS    +310.1 ps                       +19.3 ps
shift, FF    +624.2 ps                       +5.5 ps
===========  ==============================  ===========

By groups, func at SS: W outputs +3.9 ps, R data +14.7 ps, axi_wready
+3.7 ps. Hold at FF: W outputs +35.4 ps, R data +11.8 ps.

The four runs ended as follows at func SS and FF.

=========  ==========================================  ===================  ========
Commit     Change                                      Setup SS             Hold FF
=========  ==========================================  ===================  ========
605e59a    handshake first, W sizing, trim             -13.7 ps, 256 ends   +6.4 ps
2c24357    trim of port paths within 15 ps of a miss   -10.9 ps, 17 ends    +5.4 ps
9e4f7e2    last SS session, 5 ps on W paths            -10.9 ps, 14 ends    +6.3 ps
619ffa6    sessions on OpenROAD's extraction           -0.4 ps, 1 end       +5.5 ps
=========  ==========================================  ===================  ========

3.4 What still misses
---------------------

One end misses at func SS: link_tx_ready into u_slice1, by 0.37 ps. The
base revision's final report had one miss of the same kind (link_rx_data
into u_slice4, -0.2 ps). No W or R data path misses. Hold at FF is met
everywhere, but at +5.5 ps it is under the 6 ps margin that the ECO aims
at, which the trim's hold repair does not restore.

4 Cells added and moved
=======================

The sign-off frozen check compares the final DEF with the base revision's.
It was run with ``signoff run signoff/greenling_a2a_late.toml --only
frozen,placement,goals`` on the final databases of three runs. The share
of the top's instances added or moved is the configuration's goal (at most
20%), and passed in each. The goals of the bench had no figure in runs that
leave the bench out. The frozen check found no change in ports, logic,
clock tree or outline, and every changed pin was a W pin.

=============================  ============  ============  ============
Figure                         605e59a       9e4f7e2       619ffa6
=============================  ============  ============  ============
cells_added                    238           260           473
cells_moved                    1,171         1,179         1,206
cells_removed                  20            3,504         3,897
cells_resized                  1,336         1,627         1,703
placed_cells (final)           73,660        70,198        70,018
Share added or moved           1.92%         1.96%         2.29%
frozen: ports, logic           pass          pass          pass
frozen: clock tree, outline    pass          pass          pass
frozen: pins (W pins)          pass, 1,155   pass, 1,155   pass, 1,155
placement                      pass          pass          pass
=============================  ============  ============  ============

The removed cells are mostly the trim's hold buffers, which the share does
not count. The first start of the check on 9e4f7e2 stopped when the disk
filled ("no space left on device").

5 Checks
========

``make check-late-budgets`` passed on the final database of 619ffa6: every
one of the 1,024 bits of axi_rdata and of axi_wdata has at least 518 ps of
outside delay in the late functional constraints. On the base revision's
functional constraints it fails, at 424 ps. The views (LEF, Liberty and
SPEF at SS, TT and FF, netlist, GDS and both modes' constraints) were
written by ``make views-late``.

6 What was not run
==================

No whole sign-off run of the late revision was made. Equivalence, the
bench on the netlists, DRC, LVS, routing, antennas, IR drop and sign-off's
own timing were not run on it from this build, so sign-off's reading of
the end of section 3.4 is not known. The flow's final report put the static
drop at 1.37% on VDD and 1.39% on VSS (OpenROAD's analysis in the final
stage, not sign-off's).
