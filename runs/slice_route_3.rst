============================================================
slice_route_3: slice routed with pin registers, setup met
============================================================

1 Run
=====

The slice was built from synthesis to its routed views with ``make handoff``
(8 threads) on the merge commit 38a8c5d, and signed off with ``signoff run
signoff/a2a_port_slice.toml --record`` (21 minutes). Equivalence, DRC, LVS,
IR drop, power, gate-level simulation and coverage passed.

2 Changes since slice_route_2
=============================

- ``txlane_data`` is registered at the pins, one load a bit, so each bit no
  longer feeds the 16 word-buffer entries (staging read of 6 cycles).
- The row-wide offer (``rwr_*``) is registered at the pins before its queue,
  and the landing write data register loads in every cycle, since its clock
  gate took the ``lwr_valid`` pin as enable and missed setup by 87.9 ps.
- Inputs launched by a register in the top or another slice carry a minimum
  delay of 21 ps, the fastest launching flop's clock-to-output at FF.
- A layout hook keeps every port buffer through the repairs, which had
  removed those of ``xchg_number[2]``, ``[3]`` and ``[7]``.
- The link registers no longer take the reset pin directly.
- The routed ECO repairs hold only on failing ends, with no margin.

3 Results
=========

The sign-off figures against slice_route_2 are given below.

===========================  ===============  ===============
Figure                       slice_route_2    slice_route_3
===========================  ===============  ===============
Placed WNS / TNS at SS       not recorded     +26.7 ps / 0
Setup WNS at SS, func        -87.7 ps         +2.2 ps
Setup WNS at TT, func        -23.6 ps         met
Hold WNS (SS / TT / FF)      +6.6 ps          -4.2 / -2.8 / -5.5 ps
Hold failing ends at FF      0                127
Port buffers (electrical)    3 missing        pass
Cells after synthesis        24,561           25,007
Flops                        7,649            7,921
Longest scan chain           not recorded     496 of 500
Cell area                    5,280 um2        5,284 um2
Power at TT                  43.1 mW          43.5 mW
===========================  ===============  ===============

The report's hold lines are below.

::

    fail hold/func/FF: -0.005477 ns (at least 0), rwr_data[94] to
      u_staging.offer_data_q[94]$_DFF_P_/D; 127 of 16366 endpoints miss
    fail hold/func/SS: -0.004185 ns (at least 0), strd_addr[5] to
      u_staging.rotated_addr_q[5]$_DFF_P_/D; 31 of 16366 endpoints miss

4 Diagnosis
===========

The failing ends are inputs registered at their pins (``rwr_data``,
``rwr_addr``, ``strd_addr``, ``open_dest``, ``lwr_data``). Their 15% setup
budget leaves a few picoseconds between setup at SS and hold at FF, and the
smallest hold buffer costs about 34 ps at SS. The ECO's own extraction read
these ends at +0.1 ps of hold, sign-off's down to -5.5 ps. An ECO round on
sign-off's parasitics, or a faster hold cell, has not been tried. The ``sdc``
check failed on the 21 ps minimum input delay, which the port entry did not
allow; the entry was corrected in 4a6fd99 and not run again in this record.

5 Not checked
=============

Mutants ran with the bench of that commit (1 of 2 items passed). The flat
timing across both levels, which gives the hold of these inputs with the
real launching registers, was not run in this record.
