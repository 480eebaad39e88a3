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
changed (as its log says), so the script's count of nets whose wires it destroyed
stays at 0. The detailed route after it wired them with no violation.

5 Sign-off
==========

The rebuilt top was copied aside and judged with ``signoff run
signoff/greenling_a2a.toml --only GROUP --out FOLDER`` on commit f91f768,
first beside the whole run of top_route_2 b and then, once that was
stopped, in the groups of the table at the end of this section. The static
drop passes at 1.91% on VDD (13.4 mV)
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

Setup at SS misses at 6 of 18,181 ends by -12.7 ps at worst (101 ends and
-6.5 ps in top_route_2 b), all link_tx_ready inputs into the slices. Hold
is met at every corner, +6.9 ps at FF (+2.2 ps before). The slices'
link_tx_data outputs now keep 38.9 ps at SS, where they kept about 4 ps,
so a later clock at the slices' pins would take the remaining misses. The
report's failing lines were:

::

    fail setup/func/SS: -0.012726 ns (at least 0), link_tx_ready[1] to
      u_slice1/link_tx_ready; 6 of 18181 endpoints miss, by 0.05259 ns in all
    fail slew/func/SS: 6 pins over; worst _34701_/A1 0.329 ns (at most
      0.32), _44922_/A1 0.329 ns (at most 0.32)

The slew margin did not take the six slews. The ECO's slew repair found
only 2 nets to mend at SS and none in the trim session, so the router's own
timing reads these nets under 0.304 ns where sign-off reads 0.329 ns. They
lie behind the INVx1 ``_34699_``, which drives five loads from a chain of
load_slew buffers.

DRC, LVS and routing pass at the top for the first time. The DRC check ran
the deck on 662 of the die's 3,306 windows, drawn by the check, and left
351,134 markers in 16 rules that stock blocks break too, which it does not
judge.

6 Own checks
============

``make checks`` ran on the rebuilt top, with the target check reading the
top's drop from the run of section 5. The scan shift passes at both levels
(16 chains each, 752 and 682 cycles), and the four-state run passes
(1,200 cycles after three resets). The target check passes all 13 items:
SLVT 10.7% of 321,898 cells, slice utilization 54.78%, channels 8.262 um,
and the drop of slice and top together at 2.23% against 3%.

Flat timing fails, as the table below gives.

============  ===========================  ==============================
Mode, corner  Setup                        Hold
============  ===========================  ==============================
func SS       -17.8 ps, 723 ends           +23.0 ps
func FF       +118.9 ps                    -5.8 ps, 264 ends
shift SS      +305.0 ps                    +23.0 ps
shift FF      +626.0 ps                    -5.8 ps, 264 ends
============  ===========================  ==============================

The setup misses are link_tx_data outputs of the slices (worst
link_tx_data[596]), which sign-off reads on the slices' views at +38.9 ps,
and the hold misses are link_rx_data inputs at the slices' pin registers
(worst u_slice3, pin_data_q[98]), which sign-off reads at +6.9 ps. For
top_route_2 b the two readings differed by about 6 ps on the outputs; here
they differ by 57 ps. The constraints take the port budgets from a register
near the mean clock arrival of the registers that are loaded, and in flat
timing most of those are the slices' own. The cause of the larger gap was
not traced, and the flat figures stand as misses.

The groups run on the rebuilt top, each with its own output folder, and
their results are below.

========================================  ===================================
Checks                                    Result
========================================  ===================================
ir                                        pass, 1.95% worst (so_b1)
slack, electrical                         open, as above (so_b2)
routing, drc, lvs                         pass (so_b3)
crossings, placement, grid, macros,       pass (so_b4)
power, clocks, exceptions, constrained,
sdc
lock, size, structure, design, rtl,       pass (so_b6)
equiv, bench (15), coverage, gatesim
mutants                                   no result when recorded (so_b6)
parasitics, corners, levels, goals,       no result when recorded (so_b5)
faults
========================================  ===================================

No whole run of this build was made, so the top still has no single
complete sign-off report.

6 Whole run
===========

A whole run of this build, ``signoff run signoff/greenling_a2a.toml
--record -j 10``, was made on commit 756ee7d (a clean worktree of the
project, the build's files copied aside), from 15:24 to 20:19, 4 hours
55 minutes. It is the top's first complete sign-off report, in both modes
at every corner: **SIGNOFF OPEN**, 26 checks pass, and slack, electrical
and levels are open, each under its pending row of that commit. Its 17
figures are in ``runs/signoff.csv``. The report's lines:

::

    PASS  lock, size, structure, design, equiv, bench (15), rtl, coverage,
          gatesim, mutants, placement, lvs, crossings, grid, drc, parasitics,
          corners, power, macros, exceptions, clocks, constrained, sdc, ir,
          routing, goals
    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 6 pins over; worst _34701_/A1 0.329 ns (at most 0.32)
          fail slew/shift/SS: 6 pins over; worst _34701_/A1 0.329 ns (at most 0.32)
    OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.012726 ns (at least 0), link_tx_ready[1] to
          u_slice1/link_tx_ready; 6 of 18181 endpoints miss, by 0.05259 ns in all
    OPEN  levels       0 of 1 items passed
          fail a2a_port_slice: build/signoff/a2a_port_slice/report.json says OPEN
    N/A   rebuilt, frozen, antenna, faults, record
    SIGNOFF OPEN greenling_a2a (not signed off): 26 passed; open: slack,
          electrical, levels

Figures of the run: static drop 1.95% (13.6 mV) worst, DRC 0 violations on
662 of 3306 windows, router 0 violations, 72,210 placed cells at the top,
clock skew 25.5 ps, clock latency 500.2 ps, power 424.2 mW, mutants 90.0%,
lines 99.9% and branches 99.7%. The figures agree with those of the groups
above.

``make check-targets`` on this build and this report (the slice of
slice_route_3 and its report): 13 passed, 0 failed; SLVT share 10.7% of
321,898 cells, channels 8.262 um, top drop 1.95%, slice and top 2.23%.
