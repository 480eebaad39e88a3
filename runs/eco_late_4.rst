=====================================================================
eco_late_4: the late revision on top_route_12, both modes met in the flow
=====================================================================

1 Changes since eco_late_3
==========================

- The trim sizes the link chains into the slices as the base's trim does
  (``link_chains.tcl``), after it has taken off the base chains' dont_touch;
  every chain is dont_touch again afterwards (commit 4d50a15).
- A last session with both corners loaded repairs hold alone
  (``late_trim.tcl`` with ``TRIM_MODE=hold``, 1 ps margin), after the last
  SS session. In eco_late_3 that SS session resized an R data port buffer
  (``input1042``, BUFx3 to BUFx2), its net to the register was routed again
  with 11.9 fF where the trim's route had 22.9 fF, and
  ``u_read_engine.g_lane[7].lane_data[10]`` missed hold at FF by 11.0 ps.
- The base is top_route_12 (flow of 8a14a3c, slices of slice_route_6).

2 Run
=====

``make views-late BUILD=... LAYOUT_CORES=8`` (ECO scripts of 4d50a15, link
chains of 8a14a3c), 14:11 to about 15:20 beside sign-off's timing of the
base::

    W channel: 1155 ports; east edge: pins from y = 2.080 to 161.000 um; 578 on M4, 577 on M6
    SS:        before setup -103.3 ps (W outputs, 370 failing); after -26.7 ps
    FF:        before hold 1.5 ps; after hold 7.4 ps (807 cells added)
    trim:      before setup -30.7 ps (slow), hold 7.4 ps (fast); 2,166 hold buffers off
               link chain link_tx_ready[7]  setup -10.1, hold +10.9 ps behind 4 buffers;
                 now BUFx10 + BUFx24 + BUFx24: setup +7.5, hold +1.0 ps
               after setup 2.7 ps (slow), hold 1.3 ps (fast)
    SS last:   before setup -17.8 ps (W outputs, 7 failing); after 4.6 ps, W outputs +5.3 ps
    hold last: before setup 4.6 ps (slow), hold 1.3 ps (fast); 1,184 cells added, 55 resized;
               after setup 4.6 ps (slow), hold 1.3 ps (fast)

The final report::

    greenling_a2a.func.sdc   func_SS  SS  setup   4.6 ps  0 ends  hold 23.1 ps  0 ends
    greenling_a2a.func.sdc   func_FF  FF  setup 119.7 ps  0 ends  hold  0.8 ps  0 ends
    greenling_a2a.shift.sdc  shift_SS SS  setup 375.2 ps  0 ends  hold 23.1 ps  0 ends
    greenling_a2a.shift.sdc  shift_FF FF  setup 611.0 ps  0 ends  hold  0.8 ps  0 ends

``make check-late-budgets``::

    BUDGET axi_rdata* input   1024 bits, least -max 518.0000 ps, at least 518 ps: pass
    BUDGET axi_wdata* output  1024 bits, least -max 518.0000 ps, at least 518 ps: pass

The last hold session added 1,184 cells while its own reading of the worst
hold at FF stayed at 1.3 ps before and after. Its log (``hold_last.log``,
read after the run; the lines are kept with the tool files) gives the
cause: the hold repair found no violation and then padded 704 endpoints
that meet hold by less than the router's allowance for coupling and
variation (up to 0.6% of the area), with 1,184 buffers and 111 resized
cells. The router's message says that a hold margin just under zero leaves
that padding out. The padding
raised R data hold from 22.0 to 27.1 ps. It was left in: the added and
moved cells stay about 5% of the top's instances against the 20% limit.

3 Equivalence and hand-off
==========================

``make handoff BUILD=... LAYOUT_CORES=8`` on this build ran the three
proofs and copied the views of the slice and both revisions::

    eq-top        EQUIVALENT, exit 0, wall 12.9 s   (base netlist against the RTL)
    eq-late-base  EQUIVALENT, exit 0, wall  3.3 s   (late netlist against the base's, register by register)
    eq-late-rtl   EQUIVALENT, exit 0, wall 12.1 s   (late netlist against the RTL)

Not run on this build: the late revision's sign-off (``signoff run
signoff/greenling_a2a_late.toml``), whose frozen check was started and had
not ended when the session landed, and flat timing of the late revision.

4 Frozen check
==============

``signoff run signoff/greenling_a2a_late.toml --only frozen -j 2 --out ...``
on this build (979 s)::

    PASS  frozen       6 of 6 items passed, 979 s
            note: pins: frozen.except allows 1155 changes
    logic: 0 changes; cells added 2,398, removed 2,091, moved 1,219, resized 1,858

Added and moved cells are 3,617, about 5% of the routed top's instances
(about 72,000); with the resized ones 5,475, about 8%. The goal on that
share was not run (``goals`` needs the whole run's figures).

5 Flat timing
=============

``make flat-timing-late BUILD=...`` (new with this record) times the late
revision flat: the late database and the SPEF that its views extract, the
slice's netlist and SPEF in all eight instances, and the late constraints
of each mode (518 ps on R and W data). Until now the flat script read the
base constraints only. Its folder is ``checks/flat_timing_late``::

    FLAT func  SS setup worst      4.6 ps  TNS        0.0 ps       0 failing endpoints
    FLAT func  SS hold  worst     23.1 ps  TNS        0.0 ps       0 failing endpoints
    FLAT func  FF setup worst    119.8 ps  TNS        0.0 ps       0 failing endpoints
    FLAT func  FF hold  worst      1.1 ps  TNS        0.0 ps       0 failing endpoints
    FLAT shift SS setup worst    375.2 ps  TNS        0.0 ps       0 failing endpoints
    FLAT shift SS hold  worst     23.1 ps  TNS        0.0 ps       0 failing endpoints
    FLAT shift FF setup worst    611.0 ps  TNS        0.0 ps       0 failing endpoints
    FLAT shift FF hold  worst      1.1 ps  TNS        0.0 ps       0 failing endpoints
    MARGIN SS flat hold less the slice's own, smallest 59.1 ps at u_slice2/u_staging.request_valid_q$_SDFF_PP0_/D, 3864 registers
    MARGIN FF flat hold less the slice's own, smallest 1.9 ps at u_slice0/u_staging.offer_data_q[29]$_DFF_P_/D, 3864 registers

All four mode and corner pairs pass, and so does the slice input margin at
both corners. Flat func SS setup equals the flow's final report (+4.6 ps);
flat FF hold reads 1.1 ps against the flow's 0.8 ps.

Two failures were seen on purpose: ``flat_timing.tcl`` given a constraints
folder that does not exist stops with ``FLAT FAIL: .../greenling_a2a.func.sdc
is missing`` (exit 1), and ``make slice-input-margin`` given a top database
newer than flat timing's netlists stops with ``MARGIN FAIL: flat-timing's
netlists are older than the layouts; run flat-timing again``. The second
guard is new: until now the margin check read whatever netlists flat timing
had last written.
