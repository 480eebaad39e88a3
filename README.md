# Greenling-A2A

Greenling-A2A is the all-to-all exchange engine of a scale-up MoE training
accelerator. One engine serves eight 100 Gb/s link ports of one rank. It reads
per-destination send slices over a 1,024-bit AXI4 master, turns each row into
eight 128-bit flit streams, and writes what its peers send into per-source
landing zones, in a pairwise schedule of up to 128 ranks. It is built in ASAP7
at 1.0625 GHz (941 ps) as a top level with eight hardened port slices
(`a2a_port_slice`, four 256x128 SRAMs each).

Release 1.0 hands off two revisions of the top. The base revision has the
W channel (`axi_wdata`, `axi_wstrb`, `axi_wvalid`, `axi_wready`,
`axi_wlast`) at the east end of the south edge; the late revision moves it
to the east edge by an ECO on the routed base and budgets R and W data at
518 ps in place of 424 ps.

![Routed top, base revision, run top_route_13](runs/greenling_a2a_routed.png)

![Routed top, late revision, run eco_late_5](runs/greenling_a2a_late_routed.png)

The pictures are the routed tops of runs top_route_13 and eco_late_5 (the
flow of commit 6829832): the eight slices along the north edge, the top's
logic in the strip below them. In the late revision the W pins stand on the
east edge of the strip.

## Status

The slice and both revisions of the top have SIGNOFF PASS on the mended
RTL, each in a whole run: the slice and the late revision from the tree of
1be8a02, the base revision from the tree of af5234d, whose bench is older.
The slice's release run (`signoff run --release`, tree of 9b0653b) gave
SIGNOFF PASS; no release run of either top was made. Six function defects found at the ports
were mended in the RTL, each with a bench part that fails on the RTL before
and passes after (`runs/rtl_mend_1.rst`); the RTL freeze moved from 5365178
to abd3882 for these mends only. The slice and both revisions of the top
were then laid out again from synthesis. The figures below come from that
build, made by `make handoff LAYOUT_CORES=8` with the flow of 6829832
(slice_route_7, top_route_13, eco_late_5). The sign-off results of
slice_route_6, top_route_12 and eco_late_4 were made on the RTL before the
mends and no longer stand for this release.

- The port slice is signed off: a whole `signoff run
  signoff/a2a_port_slice.toml --record -j 4` on slice_route_7, from a clean
  tree of 1be8a02, gave SIGNOFF PASS with 28 checks in 24 minutes; setup
  +1.3 ps, hold +2.6 ps, drop 0.35%, DRC 0, mutants 90.0% and 95% in
  control logic (`runs/slice_route_7.rst`). The run from 23b861c had given
  the same figures but 80% in control logic.
- The base top (top_route_13) meets setup at SS and hold at FF by 0.8 ps in
  both modes in the flow's final report (`runs/top_route_13.rst`). The
  first build missed by 9.8 ps on 510 link outputs, because the ECO's trim
  chose its ends in a session with both corners loaded; the trim now takes
  them from a session of SS alone.
- The base top is signed off: a whole `signoff run
  signoff/greenling_a2a.toml --record -j 13` on top_route_13, from a clean
  tree of af5234d with nothing beside it, gave SIGNOFF PASS with 29 checks
  in 2 h 38 min (41.8 GB largest process): setup +0.8 ps at SS and hold
  +1.3 ps at FF in both modes, drop 1.94%, power 425.4 mW, DRC, LVS,
  routing, crossings, gatesim, mutants 26 of 30 and levels
  (`runs/top_route_13.rst`, section 5). An earlier run by groups on the
  same build gave the same figures.
- The late revision (eco_late_5, the ECO scripts of `eco/` on top_route_13)
  meets setup at SS by 0.7 ps and hold at FF by 2.0 ps in both modes in its
  final report, and `make check-late-budgets` reads 518 ps on R and W data
  from its constraints (`runs/eco_late_5.rst`). Its final netlist is proved
  equal to the base's and to the RTL (`make eq-late-base`, `make
  eq-late-rtl`, both EQUIVALENT). Flat timing with the late constraints
  passes in both modes at SS and FF (func SS +0.8 ps, FF hold +2.0 ps).
- The late revision is signed off: a whole `signoff run
  signoff/greenling_a2a_late.toml --record -j 13` on eco_late_5, from a
  clean tree of 1be8a02, gave SIGNOFF PASS with 30 checks in 2 h 22 min
  (44.5 GB largest process): setup +0.5 ps and hold +1.8 ps in both modes,
  frozen (5.4% of instances touched), DRC, LVS, routing, gatesim, levels,
  drop 1.95%, power 427.1 mW (`runs/eco_late_5.rst`, section 3). The run
  from 2521650 had the same figures but ended SIGNOFF FAIL on a stale
  pending row of the project's, since removed.
- The function checks pass on the bench of b979555, which holds cut chunks
  in every landing stage and at the head of the landing order, resets of at
  least 8 cycles, a core reset with the link held, and checks of each port
  after a release. The top's draw caught 27 of 30 mutants (90.0%) and 18 of
  20 in control logic (90%), in the late revision's whole run and in the
  base top's function set (`signoff run signoff/greenling_a2a.toml --only
  lock,design,bench,coverage,mutants -j 12`, tree of 1be8a02, SIGNOFF
  PARTIAL with 5 passed, 9 min). The slice's draw caught 27 of 30 and 19 of
  20 (95%). Five survivors of the top and four of the slice remain, each
  with its reason in `runs/rtl_mend_1.rst`, section 5. The base top's whole
  run used the bench of af5234d (86.7% at the top), and it was not run
  again on 1be8a02, since a whole top run takes about 2 h 30 min.
- Project checks on this build pass: scan shift at both levels, the
  four-state run, flat timing of the base (func SS +0.8 ps, FF hold +0.9 ps)
  and the slice input margin (5.6 ps at FF, 38.3 ps at SS). `make
  check-targets` passes 12 of 13 and fails one: the routed slice takes
  55.12% of its core, 0.12 points over the 3 points that the check allows
  after the floorplan, where it reads 52.5% (`runs/top_route_13.rst`,
  section 5). The miss stays listed.
- `make signoff` was not run as a whole, and no release run of a top was
  made. The rebuild takes under 2 hours (from the base's ECO to the
  hand-off, 1 h 21 min here), and each top's whole sign-off run 2 h 22 min to 2 h 38 min
  here. Two cannot run side by side, since one run's largest process held
  41.8 to 48.3 GB of the 47 GB. One late run was stopped by the kernel for
  lack of memory when a 1 GB function set ran beside it; the run that
  passed had 12 GB of swap on the machine.
- The late revision's ECO scripts and constraint patches (`eco/`) run
  unchanged on the new base; no ECO script or patch of the earlier layout
  was left unused.

The design is not signed off while the row of `signoff/pending` stands and no whole `make signoff` run has passed.
Each run is recorded in `runs/`. The RTL is frozen at abd3882 (`runs/rtl_freeze.rst`).

| Item                                  | State  | Where                                         |
|---------------------------------------|--------|-----------------------------------------------|
| Specification, interface, review      | done   | `doc/`                                        |
| Murphi models of protocol and slots   | pass   | `make model`, `doc/models.rst`                |
| RTL and testbench, 12 runs            | pass   | `make -f tb/bench.mk bench`, b979555          |
| Six function defects at the ports     | mended | `runs/rtl_mend_1.rst`                         |
| RTL freeze                            | abd3882 | `runs/rtl_freeze.rst`                        |
| Slice sign-off                        | **PASS** | slice_route_7, whole run, tree of 1be8a02   |
| Slice release run                     | **PASS** | slice_route_7, `--release`, tree of 9b0653b |
| Top, base revision, flow timing       | met    | +0.8 ps at SS, +0.8 ps hold at FF, top_route_13 |
| Top, base revision, sign-off          | **PASS** | top_route_13, whole run, tree of af5234d   |
| Top, late revision, flow timing       | met    | +0.7 ps at SS, +2.0 ps hold at FF, eco_late_5 |
| Top, late revision, sign-off          | **PASS** | eco_late_5, whole run, tree of 1be8a02     |
| Top function checks (CI's set)        | pass   | mutants 90.0% and 90%, tree of 1be8a02        |
| Equivalence, base and late            | pass   | `make eq-top`, `eq-late-base`, `eq-late-rtl`, EQUIVALENT |
| Flat timing, base and late            | pass   | top_route_13, eco_late_5                      |
| Slice input hold margin               | pass   | 5.6 ps at FF, 38.3 ps at SS, top_route_13     |
| Scan shift, four-state run            | pass   | top_route_13 build                            |
| Hand-off views of both revisions      | built  | `make handoff` on slice_route_7, top_route_13, eco_late_5 |

## Targets and measured results

Each figure names the run that made it. Run records are in `runs/`.
Figures that rest on the typical-only SRAM view are estimates.

| Target                          | Specification        | Base revision                     | Late revision                     | Run, commit                  |
|---------------------------------|----------------------|-----------------------------------|-----------------------------------|------------------------------|
| Slice setup at SS (941 ps)      | >= 0                 | +1.3 ps                           | same slice                        | slice_route_7 sign-off, 1be8a02 |
| Slice hold, every corner        | >= 0                 | +2.6 ps                           | same slice                        | slice_route_7 sign-off, 1be8a02 |
| Top setup at SS, routed         | >= 0                 | +0.8 ps (sign-off slack; flow +0.8 ps)| +0.5 ps (sign-off slack; flow +0.7 ps) | top_route_13, eco_late_5, 6829832 |
| Top hold, routed                | >= 0                 | +1.3 ps at FF (sign-off slack; flow +0.8 ps)| +1.8 ps (sign-off slack; flow +2.0 ps) | as above                |
| W outputs, late budget          | 518 ps (55%)         | n/a                               | met in the final report; 518 ps read from the constraints | eco_late_5, `make check-late-budgets` |
| R data, late budget             | 518 ps (55%)         | n/a                               | met in the final report; 518 ps read from the constraints | eco_late_5, `make check-late-budgets` |
| Flat timing, func at SS         | >= 0                 | setup +0.8 ps, hold +28.3 ps      | setup +0.8 ps, hold +22.5 ps      | top_route_13, eco_late_5, 6829832 |
| Flat timing, func at FF         | >= 0                 | setup +117.8 ps, hold +0.9 ps     | setup +117.7 ps, hold +2.0 ps     | top_route_13, eco_late_5, 6829832 |
| Top slew, routed                | <= 0.32 ns           | electrical pass (sign-off)        | 0 violations in the ECO           | top_route_13; eco_late_5 flow ECO |
| Touched top instances           | <= 20%               | n/a                               | 5.4% (frozen check pass)          | eco_late_5 sign-off          |
| Slice cells after synthesis     | about 19,000         | 25,545 (`OPEN_SLOTS` = 8)         |                                   | slice_route_7                |
| Top cells after synthesis       | about 17,000         | 32,943                            |                                   | top_route_13                 |
| Total cells after synthesis     | about 169,000        | 237,303 (8 x 25,545 + 32,943)     |                                   | as above                     |
| SRAM macros                     | 32                   | 32                                | 32                                | top_route_13                 |
| Slice utilization               | 52% at floorplan     | 52.5% at floorplan; routed 55.12%, over the check's 55.0 (**miss**) |                  | slice_route_7, `make check-targets` |
| Channels between slices         | <= 12 um             | 8.262 um (top_route_12; the floorplan is unchanged) | same outline        | `make check-targets`, top_route_12 |
| SLVT share                      | <= 28% of cells      | 16.1% of 326,193 cells            | 16.8% of 328,062 cells            | `make check-targets`, `check-targets-late` |
| Slice IR drop                   | <= 1%                | 0.35% (2.5 mV)                    | same slice                        | slice_route_7 sign-off       |
| Top IR drop                     | <= 2%                | 1.94% worst (sign-off ir)         | 1.95% (sign-off ir)               | top_route_13, eco_late_5     |
| Slice DRC, LVS                  | clean                | pass                              | same slice                        | slice_route_7 sign-off       |
| Top DRC, LVS                    | clean                | pass (sign-off drc, lvs)          | pass (sign-off drc, lvs)          | top_route_13, eco_late_5 sign-off |
| Slice power at TT               | none                 | 43.5 mW                           |                                   | slice_route_7 sign-off       |
| R beats in workload             | >= 95%               | 97.7%                             | same RTL                          | bench workload, 1be8a02      |
| W beats in workload             | >= 95%               | 96.4%                             | same RTL                          | bench workload, 1be8a02      |
| Link words, least busy port     | >= 97%               | 99.7%                             | same RTL                          | bench workload, 1be8a02      |
| Mutants caught, top             | >= 85%               | 90.0% (27 of 30), control 90%     | same RTL                          | late sign-off run and base function set, 1be8a02 (86.7% in the base's whole run, af5234d) |
| Mutants caught, slice           | >= 85%               | 90.0% (27 of 30), control 95%     | same RTL                          | slice_route_7 sign-off, 1be8a02 |
| Slice coverage, lines, branches | >= 90%               | 100%, 99.7%                       | same RTL                          | slice_route_7 sign-off, 1be8a02 |

W throughput falls below 95% when `axi_wready` is low in more than about
0.7% of cycles (94.2% at 1%, `runs/w_backpressure.rst`), a known limitation
of this revision. The slice and top are larger than the estimates with
`OPEN_SLOTS` at 8, the lowest accepted value, so no setting of it brings
them nearer. No function was cut or added to approach a size.

## Building and checking

The project needs the installed tools named in `tools/README.rst` (synthesis,
layout, simulation and equivalence), OpenROAD-flow-scripts at `$FLOW_HOME`,
the ASAP7 platform it holds, and the machine's `signoff` command, which is
the project's sign-off. `build/` holds every result and is not committed.

| Command                      | Does                                                          |
|------------------------------|---------------------------------------------------------------|
| `make ci`                    | the test command of CI (`.ci/run`), 12 to 14 minutes          |
| `make -f tb/bench.mk bench`  | the twelve testbench runs on the RTL                          |
| `make -f tb/bench.mk slice-loopback` | the slice's own loopback test, eight slices with every link looped back, outside sign-off and CI |
| `make model`                 | the Murphi models (needs the rumur package), outside CI       |
| `make views-slice`           | the slice from synthesis to GDS, LEF, Liberty, netlist, SPEF  |
| `make place-top`             | the top through placement on the routed slice's views         |
| `make` (`make handoff`)      | the slice and both revisions of the top to GDS, every hand-off view and the equivalence proofs, in `build/handoff` |
| `make signoff`               | every level and both revisions to GDS, the sign-off run of each, and the checks below |
| `make checks`                | the project's own scan, four-state, flat timing, slice input margin and target checks |
| `make views-late`            | the late revision by ECO on the routed base top, to its views  |
| `make check-late-budgets`    | the late revision's 518 ps data budgets, read from its constraints |
| `make flat-timing-late`      | flat timing and the slice input margin of the late revision, with its constraints |

`make ci` runs the function checks of both levels beside the flow steps.
The function checks of each level are one `signoff run --only
lock,design,bench,coverage,mutants`. The flow steps run in turn: the slice's
flow through global placement with its equivalence check, the top's flow
through global placement on the placed slice's abstract, `signoff run
--early` on both placed levels, and the floorplan and scan check. They keep
4 threads, and the function checks share the other cores 5 to 2 between the
top and the slice. `CI_CORES` gives the number of cores, which is otherwise
what `nproc` reports. Each step leaves its log in `build/ci`, and the summary
lists each step's verdict with its wall and CPU seconds. The layout runs use
`LAYOUT_CORES` threads (4 unless given); the figures above come from runs at
8 (`make handoff LAYOUT_CORES=8`, synthesis at its default of 4 threads), and a run repeats exactly
at a fixed count.

A clean clone of 525ebf5 passed `.ci/run` with an empty HOME (8 passed, 0
failed) in 3,466 s, held to 6 cores (`CI_CORES=6`) while layout and
sign-off runs shared the machine; the top's function checks took most of
it. On the whole machine CI is estimated at 12 to 16 minutes
(`runs/ci_time.rst`), which has not been measured. Later commits change
the top's flow after global placement, records and documents; CI was not
run again on them by hand. The CI service passed commit 405faf3 in 733 s
and 8938dd5, which holds the flow of 8a14a3c, in 799 s
(`runs/ci_time.rst`, section 7), and 692324f in 634 s. A clean clone of 546fd67,
with the RTL mends, passed `.ci/run` with an empty HOME on all 15 cores in
561 s (8 passed, 0 failed; `runs/ci_time.rst`, section 8), and one of
9b0653b, with the bench of b979555, in 737 s on 10 cores (section 9).

`runs/signoff.csv` is written by `signoff run --record`.
