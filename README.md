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

![Routed top, base revision, run top_route_10](runs/greenling_a2a_routed.png)

![Routed top, late revision, run eco_late_3](runs/greenling_a2a_late_routed.png)

The pictures are the routed tops of runs top_route_10 and eco_late_3 (the
flow of commit 7a42b03): the eight slices along the north edge, the top's
logic in the strip below them. In the late revision the W pins stand on the
east edge of the strip.

## Status

**Release 1.0 is not signed off.** Its figures come from the build of the
flow of commit 7a42b03 (slice_route_5, top_route_10, eco_late_3);
`make signoff` as a whole was not run on one commit, and no release run of
the sign-off command was made, since levels are open.

- The port slice is signed off: a whole `signoff run
  signoff/a2a_port_slice.toml --record` on b546bb6 gave SIGNOFF PASS with
  28 checks passed (`runs/slice_route_5.rst`, 34 minutes at -j 6). The
  slice has not changed since.
- The base top misses setup at SS by 6.5 ps on `link_tx_ready[4]` and by
  0.6 ps on `link_tx_ready[0]` and `[7]` in the flow's final report, which
  reads the parasitics and port-budget reference as sign-off does; hold is
  met at every corner (+0.9 ps at FF) (`runs/top_route_10.rst`). These link
  inputs run from their pins straight into the slices, and their window at
  the top is narrower than one buffer's step: the slice's setup and hold
  arcs for `link_tx_ready` lie far apart, and the top's 560 ps clock tree
  carries 5% derates with no reconvergence credit against a port's
  reference register. Sign-off's timing of this layout (`signoff run --only timing`, stopped after
  its slack, electrical, parasitics and corners checks) reads the same: slack
  OPEN, setup func SS -6.5 ps on `link_tx_ready[4]`, 3 of 18,181 ends; electrical
  PASS. Its other checks (DRC, LVS, IR, routing) were last run on top_route_3.
- The late revision: the ECO on top_route_10's base (eco_late_3) misses setup at SS by 14.6 ps
  on 11 ends (the same `link_tx_ready` inputs, worse than in the base, and
  five `rwr_addr` registers) and hold at FF by 11.0 ps on one W lane data
  register in its final report; W outputs (+1.6 ps) and R data (+22.5 ps) meet
  the 518 ps budgets in its trim session (`runs/eco_late_3.rst`). Its
  equivalence, frozen check and sign-off were not run on this build; the
  last proofs and frozen check are those of eco_late_2 (`runs/eco_late_2.rst`,
  `runs/equivalence_top.rst`).
- Both revisions' hand-off views build with `make handoff`. They were last built on 7884971's layouts; `make handoff` was not run on
  this session's build.

The base top went from -17.7 ps on 21 ends (top_route_6) to -6.5 ps on 3
ends in this session's runs: the W lane clock-gate enables are copied to
their gates after the tree builder moves them, the repairs take SLVT hold
buffers, the ECO keeps 2 ps of hold margin where it kept 6, and each link
input into a slice gets a port buffer sized to its window
(`runs/top_route_7.rst`, `runs/top_route_8.rst`, `runs/top_route_10.rst`;
an attempt with RVT slice taps is recorded there and was dropped).

Open items with their figures stand in `signoff/pending`, and each run is
recorded in `runs/`. The RTL is frozen at 5365178 (`runs/rtl_freeze.rst`).

| Item                                  | State  | Where                                         |
|---------------------------------------|--------|-----------------------------------------------|
| Specification, interface, review      | done   | `doc/`                                        |
| Murphi models of protocol and slots   | pass   | `make model`, `doc/models.rst`                |
| RTL and testbench, 11 runs            | pass   | `make -f tb/bench.mk bench`                   |
| RTL freeze                            | 5365178 | `runs/rtl_freeze.rst`                        |
| Slice sign-off                        | **PASS** | slice_route_5, b546bb6                      |
| Top, base revision, setup at SS       | open   | -6.5 ps in sign-off and in the flow, 3 ends, top_route_10 |
| Top, base revision, whole sign-off    | open   | last whole run top_route_3 (SIGNOFF OPEN)     |
| Top, late revision, setup and hold    | open   | -14.6 ps at SS, hold -11.0 ps at FF in the flow, eco_late_3 |
| Equivalence, base and late            | pass / not run | `make eq-top` on top_route_10; late proofs last on eco_late_2 |
| Flat timing of both levels            | open   | func SS setup -6.6 ps on 4 ends, FF and shift pass, top_route_10 |
| Slice input hold margin               | pass   | 5.9 ps at FF, 67.4 ps at SS, top_route_10     |
| Scan shift, four-state run            | pass   | top_route_10 build                            |
| Hand-off views of both revisions      | built  | `make handoff`, 7884971 layouts (not rebuilt) |

## Targets and measured results

Each figure names the run that made it. Run records are in `runs/`.
Figures that rest on the typical-only SRAM view are estimates.

| Target                          | Specification        | Base revision                     | Late revision                     | Run, commit                  |
|---------------------------------|----------------------|-----------------------------------|-----------------------------------|------------------------------|
| Slice setup at SS (941 ps)      | >= 0                 | +0.09 ps                          | same slice                        | slice_route_5 sign-off, b546bb6 |
| Slice hold, every corner        | >= 0                 | +0.72 ps                          | same slice                        | slice_route_5 sign-off, b546bb6 |
| Top setup at SS, routed         | >= 0                 | -6.5 ps (sign-off and flow, 3 ends) | -14.6 ps (flow, 11 ends)        | top_route_10, eco_late_3, 7a42b03 |
| Top hold, routed                | >= 0                 | +0.9 ps at FF                     | -11.0 ps at FF (flow, 1 end)      | as above                     |
| W outputs, late budget          | 518 ps (55%)         | n/a                               | +1.6 ps                           | eco_late_3 trim session      |
| R data, late budget             | 518 ps (55%)         | n/a                               | +22.5 ps                          | eco_late_3 trim session      |
| Flat timing, func at SS         | >= 0                 | setup -6.6 ps, hold +23.7 ps      | not run                           | top_route_10, 7a42b03        |
| Flat timing, func at FF         | >= 0                 | setup +121.6 ps, hold +0.9 ps     | not run                           | top_route_10, 7a42b03        |
| Top slew, routed                | <= 0.32 ns           | electrical pass (sign-off)        | 0 violations in the ECO           | top_route_10 sign-off; eco_late_3 flow ECO |
| Touched top instances           | <= 20%               | n/a                               | 2.29% (frozen check pass)         | eco_late_1, 619ffa6, top_route_5's base |
| Slice cells after synthesis     | about 19,000         | 25,007 (`OPEN_SLOTS` = 8)         |                                   | slice_route_5                |
| Top cells after synthesis       | about 17,000         | 30,830                            |                                   | top_route_1, d137971         |
| Total cells after synthesis     | about 169,000        | 230,886 (8 x 25,007 + 30,830)     |                                   | as above                     |
| SRAM macros                     | 32                   | 32                                | 32                                | top_route_1                  |
| Slice utilization               | 52% at floorplan     | 52.1% floorplan, 54.8% routed     |                                   | slice_utilization_1          |
| Channels between slices         | <= 12 um             | 8.262 um                          | same outline                      | `make check-targets`, top_route_3 |
| SLVT share                      | <= 28% of cells      | 10.8% of 323,130 cells            | not measured                      | `make check-targets`, top_route_5 |
| Slice IR drop                   | <= 1%                | within limit (ir pass)            | same slice                        | slice_route_5 sign-off       |
| Top IR drop                     | <= 2%                | 1.95% worst                       | not run                           | top_route_3 whole run, 756ee7d |
| Slice DRC, LVS                  | clean                | pass                              | same slice                        | slice_route_5 sign-off       |
| Top DRC, LVS                    | clean                | pass (DRC on 662 drawn windows)   | not run                           | top_route_3 whole run, 756ee7d |
| Slice power at TT               | none                 | 43.6 mW                           |                                   | slice_route_5 sign-off       |
| R beats in workload             | >= 95%               | 96.9%                             | same RTL                          | bench workload, 5365178      |
| W beats in workload             | >= 95%               | 96.1%                             | same RTL                          | bench workload, 5365178      |
| Link words, least busy port     | >= 97%               | 98.3%                             | same RTL                          | bench workload, 5365178      |
| Mutants caught, top             | >= 85%               | 90.0% (27 of 30)                  | same RTL                          | sign-off mutants, a353047    |
| Mutants caught, slice           | >= 85%               | 86.7% (26 of 30)                  | same RTL                          | slice_route_5 sign-off       |
| Slice coverage, lines, branches | >= 90%               | 100%, 99.6%                       | same RTL                          | slice_route_5 sign-off       |

W throughput falls below 95% when `axi_wready` is low in more than about
0.7% of cycles (93.2% at 1%, `runs/w_backpressure.rst`), a known limitation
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
| `make ci`                    | the test command of CI (`.ci/run`), 12 to 16 minutes          |
| `make -f tb/bench.mk bench`  | the eleven testbench runs on the RTL                          |
| `make model`                 | the Murphi models (needs the rumur package), outside CI       |
| `make views-slice`           | the slice from synthesis to GDS, LEF, Liberty, netlist, SPEF  |
| `make place-top`             | the top through placement on the routed slice's views         |
| `make` (`make handoff`)      | the slice and both revisions of the top to GDS, every hand-off view and the equivalence proofs, in `build/handoff` |
| `make signoff`               | every level and both revisions to GDS, the sign-off run of each, and the checks below |
| `make checks`                | the project's own scan, four-state, flat timing, slice input margin and target checks |
| `make views-late`            | the late revision by ECO on the routed base top, to its views  |
| `make check-late-budgets`    | the late revision's 518 ps data budgets, read from its constraints |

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
8 (`make handoff LAYOUT_CORES=8 SYNTH_THREADS=8`), and a run repeats exactly
at a fixed count.

A clean clone of 525ebf5 passed `.ci/run` with an empty HOME (8 passed, 0
failed) in 3,466 s, held to 6 cores (`CI_CORES=6`) while layout and
sign-off runs shared the machine; the top's function checks took most of
it. On the whole machine CI is estimated at 12 to 16 minutes
(`runs/ci_time.rst`), which has not been measured. Later commits change
the top's flow after global placement, records and documents; CI was not
run again on them.

`runs/signoff.csv` is written by `signoff run --record`.
