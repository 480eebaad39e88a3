==================================================================
top_route_4: slices at the registers' mean, slews on test_mode
==================================================================

1 Run
=====

The top was rebuilt from the clock tree with ``make handoff LAYOUT_CORES=4
SYNTH_THREADS=4`` on commit 6c08aff, on the slice of slice_route_3 and the
placement of top_route_3 (the slice's stages and the top's stages up to
placement were unchanged).

2 Causes
========

Setup. In top_route_3 the clock tree left the slices' registers 5.6 to
18.9 ps before the mean clock arrival of the top's registers (the tree
step's log, ``slice tree`` lines), within the tolerance of 30 ps then set.
The link_tx_ready inputs go straight into the slices' own registers, so
their setup at SS missed by 12.7 ps at u_slice1, whose registers stood
17.9 ps early.

Slew. The six pins at 0.329 ns in sign-off (``_34701_/A1``, ``_44922_/A1``
and four more) are the loads of the INVx1 ``_34699_``, which inverts
test_mode. A session on the routed top of top_route_3 read their slew at
35 ps with the constraints as given, and at 389.6 ps once
``unset_case_analysis [get_ports test_mode]`` was run: the constraints hold
test_mode at 0, timing then carries no transition along its nets, and the
ECO's slew repair never saw them. Sign-off judges them all the same.

3 Fixes
=======

* The slice tolerance is 5 ps. The tree step tapped seven slices again and
  left them -6.4 to +1.8 ps from the mean (u_slice7, +1.8 ps, was not
  tapped).
* Both ECO sessions repair slews with test_mode free and set the constant
  again for timing; the ECO prints the count of slew violations with
  test_mode free before and after.

4 Results
=========

Flow (the ECO's and the final stage's own reports):

================================  ===========  =======================
Item                              top_route_3  top_route_4
================================  ===========  =======================
Slews over, test_mode free        6            0 (after the ECO at SS)
ECO at SS, setup after            not read     -8.4 ps
After trim, setup SS / hold FF    not read     0.0 / +5.5 ps
Final, func SS setup              not read     -1.9 ps, 52 ends
Final, func FF hold               not read     +11.1 ps
================================  ===========  =======================

Sign-off, ``signoff run signoff/greenling_a2a.toml --only
slack,electrical -j 2`` on commit 6c08aff (run so_c1, 65 minutes):

* electrical: every slew, capacitance and fanout item passes; the check
  fails only because the pending row for slew no longer has anything under
  it (the row is removed with this record).
* slack: setup func SS -7.3 ps on 163 of 18,181 ends (top_route_3: -12.7
  ps on 6), hold +6.1 ps at FF (+6.9 before); TT and FF setup +78.1 and
  +118.8 ps; shift setup +310.2 ps at SS.

::

    fail setup/func/SS: -0.007317 ns (at least 0), link_rx_data[674] to
      u_slice5/link_rx_data[34]; 163 of 18181 endpoints miss, by 0.5187 ns in all

The misses moved from link_tx_ready to link_rx_data inputs into the
slices. With the slices' registers now later, hold at FF on link_rx_data
(minimum external delay 0) needed more delay, and the FF session of the
ECO put two RVT BUFx4 hold buffers behind the input buffer of each such
port, 41 ps each at SS::

    612.0 1141.7 v input external delay
     39.4 1183.6 v input1907/Y (BUFx4_ASAP7_75t_R)
     40.7 1224.4 v hold42239/Y (BUFx4_ASAP7_75t_R)
     41.2 1265.7 v hold59002/Y (BUFx4_ASAP7_75t_R)

The trim session keeps a hold buffer wherever taking it off would leave
less than 6 ps of hold at FF, so these stayed.

5 Flat timing
=============

The flat script's port budgets now count from a register of the top, as
sign-off chooses it on the slices' views (commit 4b90521). Before, the
63,000 registers inside the slices took part in the mean, and the
reference in top_route_3 was a slice register whose clock came 34 ps
earlier than the top's reference; that took 34 of the 57 ps between the
flat reading of link_tx_data (-17.8 ps) and sign-off's (+38.9 ps). The
first version of the change compared the pin's name instead of its
instance's, found no register at the top, fell back to no reference and
read hold at -399 ps; it now stops with a failure when the tree is built
and no top register is found.

``make flat-timing`` on top_route_4 (commit 4b90521, 2 minutes 46 s):

=========  ==================  ==================
Mode       SS setup / hold     FF setup / hold
=========  ==================  ==================
func       +0.1 / +23.0 ps     +125.0 / +5.5 ps
shift      +273.3 / +23.0 ps   +609.1 / +5.5 ps
=========  ==================  ==================

The flat run passes; sign-off on the views reads setup at SS 7.4 ps worse
on the same layout (link_rx_data into the slices), a disagreement not
traced further here.
