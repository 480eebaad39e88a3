====================================================================
top_route_15: link inputs sized for hold at FF
====================================================================

1 Hold miss at sign-off
=======================

A clean checkout of 1923c2e was built with ``make views-late`` at the
default of 4 threads, in an empty build folder. Synthesis gave the top
31,966 cells, and the slice's whole sign-off run gave the figures of
slice_route_8 again (SIGNOFF PASS, setup +0.49 ps, hold +1.69 ps). The
top's flow read setup +0.7 ps at SS and hold +0.7 ps at FF, as in
top_route_14. ``signoff run signoff/greenling_a2a.toml --only slack`` on
that top then failed hold at FF in both modes::

    fail hold/func/FF: -0.000157 ns (at least 0), link_rx_first[5] to u_slice5/link_rx_first; 1 of 18192 endpoints miss
    fail hold/shift/FF: -0.000157 ns (at least 0), link_rx_first[5] to u_slice5/link_rx_first; 1 of 18323 endpoints miss
    figures: period_ns=0.941 setup_slack_ns=0.000611 hold_slack_ns=-0.000157

2 Cause
=======

The path runs from the port through its port buffer (BUFx2, SLVT) into the
slice. Its launch is the port budget's reference register, which the
constraints choose near the mean clock arrival as they are read. The three
sessions that judged it picked different registers:

======================================  ==================  ============
Session                                 Reference at FF     Hold at FF
======================================  ==================  ============
Trim, both corners loaded               351.4 ps            +1.6 ps
Flow's final report, FF alone           350.5 ps            +0.7 ps
Sign-off, FF alone                      349.6 ps            -0.16 ps
======================================  ==================  ============

Sign-off took ``u_step_scheduler.oldest[4]``. The trim corrects its
readings by its reference's offset from the mean (+1.0 ps at fast), but it
sized only the link chains whose ends missed setup at SS, and the chain of
``link_rx_first[5]`` had 47 ps of setup. After the ECO's session at FF
every end held 10.4 ps or more; in the trim, once its hold trade had taken
out 3,618 hold buffers, that chain had its port buffer alone and read
+0.8 ps, corrected. The trim's hold repair, which works to -0.5 ps so that
ends that meet hold are not padded further, left it at +1.6 ps in its
uncorrected reading. Which of the trade's choices took the chain's hold
buffer was not traced. Below 3 ps of hold at FF the final report held
31 ends, every one a link input into a slice.

3 Fix and run
=============

The trim now sizes every link chain whose corrected hold at FF is below the
margin as well, and the margin is 2.5 ps (a3f873d). The late revision's
trim calls the same procedure with the same margin. From the same routed
database the eco-top stage read::

    link chains: reference register -1.1 ps from the mean at slow, +1.0 ps at fast
    link chain link_rx_first[5]       setup +46.9, hold +0.8 ps behind 1 buffers; now BUFx5: setup +44.2, hold +3.1 ps
    link chains: 23 chains sized, 12 hold buffers removed, 12 put in
    after trim: setup 2.8 ps (slow), hold 3.5 ps (fast)
    before ECO at SS: setup 0.7 ps, hold 24.3 ps      (last session)

The final report, before and after:

=====================  ==============  ==============
Final report           top_route_14    top_route_15
=====================  ==============  ==============
func SS setup          +0.7 ps         +0.7 ps
func FF hold           +0.7 ps         +1.7 ps
shift FF hold          +0.7 ps         +1.7 ps
worst FF hold end      u_slice5/link_rx_first  u_slice5/link_rx_data[118]
=====================  ==============  ==============

The ends now lowest at FF are link inputs that the trim read at 2.5 ps or
more; the final report reads them 0.8 ps lower, and sign-off's reference
was 0.9 ps earlier than the final report's.

4 Sign-off
==========

A whole ``signoff run signoff/greenling_a2a.toml --record -j 10`` on this
build, with the slice's whole run of the same build in
``build/signoff/a2a_port_slice``, gave SIGNOFF PASS in 4 h 58 min, with a
largest process of 41.9 GB. Runs of single checks of the late revision
shared the machine for part of it (``runs/eco_late_7.rst``, section 3).
Excerpt of its summary::

    PASS  gatesim      24 of 24 items passed, 618 s
    PASS  crossings    6 of 6 items passed, 799 s
    PASS  mutants      2 of 2 items passed, 1008 s
    PASS  power        4 of 4 items passed, 6963 s
    PASS  lvs          7 of 7 items passed, 9632 s
    PASS  electrical   13 of 13 items passed, 10367 s
    PASS  slack        36 of 36 items passed, 10372 s
    PASS  drc          3 of 3 items passed, 10428 s
            note: the deck ran on 662 of the die's 3306 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 14964 s
    PASS  exceptions   3 of 3 items passed, 14964 s
    PASS  constrained  19 of 19 items passed, 14965 s
    PASS  sdc          21 of 21 items passed, 14980 s
    PASS  ir           2 of 2 items passed, 16024 s
    PASS  routing      6 of 6 items passed, 17800 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS greenling_a2a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==================================
setup, func SS         +0.6 ps (0.000611 ns)
hold, FF               +1.7 ps (0.001718 ns)
IR drop                1.95% (13.6 mV), static
power                  423.0 mW
DRC violations         0 (in the deck's 662 sampled windows)
wire length            2,605,158 um
=====================  ==================================

The run's figures are in ``runs/signoff.csv``. The synthesized cell count
there (31,966) was written by ``signoff run --only size --record`` on this
build and equals this run's.
