==================================================
top_route_3: M7 straps across the slices' middles
==================================================

1 Run
=====

The top was rebuilt from the floorplan with ``make handoff LAYOUT_CORES=8
SYNTH_THREADS=8`` on commit f91f768, on the slice of slice_route_3 (the
slice's stages were unchanged). The change is in the top's power grid and
in the slew margin of the ECO.

2 Cause
=======

The drop analysis of top_route_2 b (``signoff run --only ir``, its
``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv``) was read node by node.
Each slice counts 43.5 mW, 62 mA at 0.7 V. The analysis draws a slice's
current at the middle of each of its 38 M6 VDD pins, about 1.6 mA a pin.
Those pins are 0.288 um wide (1.32 ohm/um), and the nearest M7 straps of
the top stood 9.7 and 11.9 um from the middle of u_slice7, so about 11 mV
of the 21.4 mV worst drop lay along the pins.

The worst drop among the top's own cells was 18.1 mV, in the bottom row at
x = 775 um. The port buffers along the south edge make the rows there the
busiest of the top, as the table below shows, and the rail of the bottom
row lost 11 mV over the 10.8 um from an M7 strap to the middle of its run.

=================================  ==========
Rows of the top (run top_route_2)  Power
=================================  ==========
Bottom rail (y = 1.35 um)          1.62 mW
Median of 303 rails                0.15 mW
Rails under the north edge         0.86 mW
=================================  ==========

3 Fix
=====

The M7 straps now repeat at 9.936 um, an eleventh of the slice pitch of
109.296 um, with a VSS and VDD pair 0.772 um either side of the middle of
every slice (``flow/scripts/top_pdn.tcl``). The pins' run to a strap falls
from about 10 um to under 1 um, and the rails' longest run from 10.8 to
5 um. M7 carried 5.4% of its tracks in signals at global route, so the
closer straps cost little routing. The same commit gives both ECO sessions
``repair_design -slew_margin 5`` against the six slews of 0.3245 ns that
sign-off read at SS in top_route_2 b.

4 Stages
========

The stages of the rebuilt top are given below beside top_route_2 b, at SS
unless named. The ECO figures are the ECO sessions' own, on their
extraction.

==========================  ===================  =====================
Stage                       top_route_2 b        top_route_3
==========================  ===================  =====================
Placement, setup and hold   +21.0 ps, +26.2 ps   +23.4 ps, +27.9 ps
Detailed route              0 DRC violations     0 DRC violations
ECO at SS, setup            -37.9 to -3.3 ps     -26.5 to -6.9 ps
ECO at FF, hold             +1.0 to +12.4 ps     +6.6 ps, nothing to do
Trim, setup at SS           -41.6 to -2.0 ps     -7.0 to -7.0 ps
Trim, hold at FF            +12.4 to +5.9 ps     +6.8 to +6.8 ps
Hold buffers removed        981 at 588 ends      43 at 21 ends
==========================  ===================  =====================

The trim removed 43 hold buffers and resized 148 cells, and gained nothing
at the worst end. Its log reports "0 nets to route again", because the
router had already taken the wires off the 32 nets that the removal
changed (GRT-1347), so the script's count of nets whose wires it destroyed
stays at 0. The detailed route after it wired them with no violation.

5 Sign-off
==========

The rebuilt top was copied aside and judged with ``signoff run
signoff/greenling_a2a.toml --only GROUP --out FOLDER`` while the whole run
of top_route_2 b went on. The static drop passes at 1.91% on VDD (13.4 mV)
and 1.95% on VSS (13.6 mV), against 2% (run so_b1, 99 minutes at -j 1,
commit f91f768). The worst nodes are the middles of slices 1, 3, 5 and 7
at 13.3 mV, and those of slices 0, 2, 4 and 6 read 7 to 10 mV, since the
M9 straps repeat at 43.2 um and fall differently over alternate slices.
The top's own cells read at most 10.5 mV, along the north edge.

=============  =================  =================
Net            top_route_2 b      top_route_3
=============  =================  =================
VDD            21.4 mV, 3.06%     13.4 mV, 1.91%
VSS            21.0 mV, 3.01%     13.6 mV, 1.95%
=============  =================  =================
