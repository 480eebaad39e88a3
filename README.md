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

![Routed top, base revision, run top_route_15](runs/greenling_a2a_routed.png)

![Routed top, late revision, run eco_late_7](runs/greenling_a2a_late_routed.png)

The pictures are the routed tops of runs top_route_15 and eco_late_7 (the
flow of commit a3f873d): the eight slices along the north edge, the top's
logic in the strip below them. In the late revision the W pins stand on the
east edge of the strip.

## Status

The slice and the base revision of the top are signed off: each whole
sign-off run on this build gave SIGNOFF PASS. The late revision is not:
it has no whole sign-off run on this build, only runs of single checks,
and the row of `signoff/pending` stands for it. The figures below come
from one build of the flow of a3f873d (later commits change only comments
and documents) from an empty build folder, with `make views-late` and
`make handoff` at the default of 4 threads (slice_route_8, top_route_15,
eco_late_7).

- The port slice: a whole `signoff run signoff/a2a_port_slice.toml
  --record -j 6` gave SIGNOFF PASS with 28 checks in 39 minutes (setup
  +0.5 ps, hold +1.7 ps, drop 0.33%, power 43.6 mW, mutants 90.0% and 95%
  in control logic); its routed utilization of 54.55% is inside the
  52 +- 3 of the project's target check (`runs/slice_route_8.rst`).
- The base top (top_route_15): a whole `signoff run
  signoff/greenling_a2a.toml --record -j 10` gave SIGNOFF PASS with 29
  checks in 4 h 58 min: setup +0.6 ps at SS, hold +1.7 ps at FF, drop
  1.95%, power 423.0 mW, DRC and LVS clean (`runs/top_route_15.rst`,
  section 4). `make check-targets` passes all 13 items on it. The trim
  sizes each link input chain whose hold at FF is under 2.5 ps. The final
  report reads setup +0.7 ps at SS and hold +1.7 ps at FF, and flat timing
  passes in both modes (func SS +0.7 ps, FF hold +1.7 ps).
- The late revision (eco_late_7, the ECO scripts of `eco/` on
  top_route_15) meets setup at SS by 0.5 ps and hold at FF by 6.6 ps in both
  modes in its final report, `make check-late-budgets` reads 518 ps on R
  and W data from its constraints, and flat timing with the late
  constraints passes (func SS +0.5 ps, FF hold +4.7 ps). `make handoff`
  proved the base's final netlist equal to the RTL and the late one equal
  to the base's and to the RTL (each EQUIVALENT; `runs/eco_late_7.rst`).
  Run alone, sign-off's frozen check passes, with 7.33% of the top's
  instances touched, and its slack check passes (setup +0.5 ps at SS,
  hold +6.6 ps at FF), and so does its power check; the drop of VDD read
  1.91% (`runs/eco_late_7.rst`, section 3). DRC, LVS, routing, the drop
  of VSS, the audits and the record of this revision were not run to the
  end on this build.
- Project checks on this build: scan shift at both levels, the four-state
  run and the slice input margin pass (13.3 ps at FF and 59.7 ps at SS on
  the base, 13.4 ps and 59.7 ps on the late revision). `make
  check-targets` passes on the base (13 of 13).
- The function checks pass on the bench of 96c2808, which adds two parts
  to the `registers` run for the early-credit table's change of `dest`
  (the specification, section 5.5): a stale credit of the old `dest` must
  be cleared, and the other parity's credits kept. The top's draw caught 27 of 30
  mutants (90.0%) and 18 of 20 in control logic in the function set of
  96c2808 and in the base's whole run, with the survivors that
  `runs/rtl_mend_1.rst`, section 5, gives reasons for; the slice's draw
  caught 27 of 30 and 19 of 20.
- `make signoff` was not run as one command on this build; its sign-off
  runs and checks were run one by one. No release run was made. A top's
  whole run on this build took 4 h 58 min with a largest process of
  41.9 GB of the machine's 47 GB, so the two revisions cannot run side by
  side, and the late revision's whole run does not fit in the same
  session as the base's.

Each run is recorded in `runs/`. The RTL is frozen at abd3882 (`runs/rtl_freeze.rst`).

| Item                                  | State  | Where                                         |
|---------------------------------------|--------|-----------------------------------------------|
| Specification, interface, review      | done   | `doc/`                                        |
| Murphi models of protocol and slots   | pass   | `make model`, `doc/models.rst`                |
| RTL and testbench, 12 runs            | pass   | `make -f tb/bench.mk bench`, 96c2808          |
| Six function defects at the ports     | mended | `runs/rtl_mend_1.rst`                         |
| RTL freeze                            | abd3882 | `runs/rtl_freeze.rst`                        |
| Slice sign-off                        | **PASS** | slice_route_8, whole run, build of a3f873d    |
| Slice release run                     | not run | on slice_route_8                             |
| Top, base revision, flow timing       | met    | +0.7 ps at SS, +1.7 ps hold at FF, top_route_15 |
| Top, base revision, sign-off          | **PASS** | top_route_15, whole run, build of a3f873d    |
| Top, late revision, flow timing       | met    | +0.5 ps at SS, +6.6 ps hold at FF, eco_late_7 |
| Top, late revision, sign-off          | partial | eco_late_7: frozen, placement, slack and power pass, run alone; no whole run (`signoff/pending`) |
| Top function checks (CI's set)        | pass   | mutants 90.0% and 90%, 96c2808                |
| Equivalence, base and late            | pass   | `make eq-top`, `eq-late-base`, `eq-late-rtl`, EQUIVALENT, top_route_15 and eco_late_7 |
| Flat timing, base and late            | pass   | top_route_15, eco_late_7                      |
| Slice input hold margin               | pass   | 13.3 ps at FF, 59.7 ps at SS, top_route_15 (13.4 ps at FF, eco_late_7) |
| Scan shift, four-state run            | pass   | slice_route_8, top_route_15                   |
| Target checks                         | pass (base) | `make check-targets` 13 of 13 on top_route_15; the late revision has no whole sign-off report (`signoff/pending`) |
| Hand-off views of both revisions      | built  | `make handoff` on slice_route_8, top_route_15, eco_late_7 |

## Targets and measured results

Each figure names the run that made it. Run records are in `runs/`.
Figures that rest on the typical-only SRAM view are estimates.

| Target                          | Specification        | Base revision                     | Late revision                     | Run, commit                  |
|---------------------------------|----------------------|-----------------------------------|-----------------------------------|------------------------------|
| Slice setup at SS (941 ps)      | >= 0                 | +0.5 ps                           | same slice                        | slice_route_8 sign-off       |
| Slice hold, every corner        | >= 0                 | +1.7 ps                           | same slice                        | slice_route_8 sign-off       |
| Top setup at SS, routed         | >= 0                 | +0.6 ps (sign-off; flow +0.7 ps) | +0.5 ps (slack check run alone; flow +0.5 ps) | top_route_15, eco_late_7, a3f873d |
| Top hold, routed                | >= 0                 | +1.7 ps at FF (sign-off; flow +1.7 ps) | +6.6 ps at FF (slack check run alone; flow +6.6 ps) | as above |
| W outputs, late budget          | 518 ps (55%)         | n/a                               | met in the final report; 518 ps read from the constraints | eco_late_7, `make check-late-budgets` |
| R data, late budget             | 518 ps (55%)         | n/a                               | met in the final report; 518 ps read from the constraints | eco_late_7, `make check-late-budgets` |
| Flat timing, func at SS         | >= 0                 | setup +0.7 ps, hold +19.7 ps      | setup +0.5 ps, hold +19.7 ps      | top_route_15, eco_late_7, a3f873d |
| Flat timing, func at FF         | >= 0                 | setup +115.6 ps, hold +1.7 ps     | setup +115.7 ps, hold +4.7 ps     | top_route_15, eco_late_7, a3f873d |
| Top slew, routed                | <= 0.32 ns           | electrical check passed (whole run) | 0 slew violations in the ECO    | top_route_15, eco_late_7     |
| Touched top instances           | <= 20%               | n/a                               | 7.33% (frozen check run alone)    | eco_late_7                   |
| Slice cells after synthesis     | about 19,000         | 25,545 (`OPEN_SLOTS` = 8)         |                                   | slice_route_8                |
| Top cells after synthesis       | about 17,000         | 31,966 (sign-off's count)         |                                   | top_route_15                 |
| Total cells after synthesis     | about 169,000        | 236,326 (8 x 25,545 + 31,966)     |                                   | as above                     |
| SRAM macros                     | 32                   | 32                                | 32                                | top_route_15                 |
| Slice utilization               | 52% at floorplan     | 52.5% at floorplan; routed 54.55% (check: 52 +- 3) |                  | slice_route_8, `make check-targets` |
| Channels between slices         | <= 12 um             | 8.262 um                          | same outline                      | `make check-targets`, top_route_15 |
| SLVT share                      | <= 28% of cells      | 16.0% of 312,366 cells            | 17.0% of 314,374 cells            | `make check-targets`, top_route_15; late: `check-targets-late`, eco_late_6 |
| Slice IR drop                   | <= 1%                | 0.33% (2.3 mV)                    | same slice                        | slice_route_8 sign-off       |
| Top IR drop                     | <= 2%                | 1.95% (13.6 mV)                   | VDD 1.91% (13.4 mV); VSS not measured | top_route_15 sign-off; eco_late_7, ir run alone, stopped |
| Slice DRC, LVS                  | clean                | pass                              | same slice                        | slice_route_8 sign-off       |
| Top DRC, LVS                    | clean                | pass                              | not run on eco_late_7             | top_route_15 sign-off        |
| Slice power at TT               | none                 | 43.6 mW                           |                                   | slice_route_8 sign-off       |
| Top power at TT                 | none                 | 423.0 mW                          | not read: the power check passed in a run stopped before its report | top_route_15 sign-off        |
| R beats in workload             | >= 95%               | 97.7%                             | same RTL                          | bench workload, slice_route_8 sign-off |
| W beats in workload             | >= 95%               | 96.4%                             | same RTL                          | as above                     |
| Link words, least busy port     | >= 97%               | 99.7%                             | same RTL                          | as above                     |
| Mutants caught, top             | >= 85%               | 90.0% (27 of 30), control 90%     | same RTL                          | base whole run and function set, 96c2808 |
| Mutants caught, slice           | >= 85%               | 90.0% (27 of 30), control 95%     | same RTL                          | slice_route_8 sign-off       |
| Slice coverage, lines, branches | >= 90%               | 100%, 99.7%                       | same RTL                          | slice_route_8 sign-off       |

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
the default of 4, synthesis at its default of 4 threads too, and a run
repeats exactly at a fixed count.

A clean clone of c870fb9 passed `.ci/run` with an empty HOME on 12 cores
in 594 s (8 passed, 0 failed; `runs/ci_time.rst`, section 10). Later
commits change the top's flow after global placement, the bench, records
and documents; the CI service passed 5a0598c in 936 s.

`runs/signoff.csv` is written by `signoff run --record`.
