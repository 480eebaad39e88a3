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

![Routed top, base revision, run top_route_12](runs/greenling_a2a_routed.png)

![Routed top, late revision, run eco_late_4](runs/greenling_a2a_late_routed.png)

The pictures are the routed tops of runs top_route_12 and eco_late_4 (the
flow of commit 8a14a3c): the eight slices along the north edge, the top's
logic in the strip below them. In the late revision the W pins stand on the
east edge of the strip.

## Status

**Release 1.0 is not signed off.** Its figures come from the build of the
flow of commit 8a14a3c (slice_route_6, top_route_12, eco_late_4). Both
revisions of the top meet setup and hold in both modes at SS and FF in the
flow's final reports, which read parasitics and port budgets as sign-off
does. The base top is signed off (SIGNOFF PASS on top_route_12); the late
revision's whole sign-off run was not made, `make signoff` was not
run as a whole on one commit, and no release run of the sign-off command was
made.

- The port slice is signed off: a whole `signoff run
  signoff/a2a_port_slice.toml --record` on slice_route_6 (flow of a7f8cba)
  gave SIGNOFF PASS with 28 checks passed in 29 minutes at -j 6
  (`runs/slice_route_6.rst`). Its ECO now pads the register branches of
  `link_tx_ready` so that the slice's hold arc for that pin is 8.5 ps lower
  at FF, which gives the top room for one port buffer on that input.
- The base top (top_route_12) meets setup at SS by 2.5 ps and hold at FF by
  1.3 ps in both modes in the flow's final report; flat timing passes in
  both modes at SS and FF (func SS +2.8 ps, FF hold +1.3 ps); scan shift at
  both levels, the four-state run and the slice input margin (1.0 ps at FF)
  pass; `make eq-top` proves its netlist equal to the RTL
  (`runs/top_route_12.rst`). Sign-off's timing of this layout (`signoff run
  --only timing`) passes every slack item in both modes at SS, TT and FF,
  and its electrical, parasitics and corners checks; its one failure was the
  pending row of the earlier misses, since removed. **The whole run on this build,
  `signoff run signoff/greenling_a2a.toml --record -j 13`, gave SIGNOFF
  PASS**: 29 checks passed, levels included, in both modes at SS, TT and
  FF; setup +3.1 ps, hold +1.6 ps, drop 1.96%, DRC 0 on 662 drawn windows,
  LVS and routing clean; 4 h 37 min wall, 39.0 GB largest process
  (`runs/top_route_12.rst`, section 5).
- The late revision (eco_late_4, ECO scripts of 4d50a15 on top_route_12's
  base) meets setup at SS by 4.6 ps and hold at FF by 0.8 ps in both modes
  in its final report, and `make check-late-budgets` reads 518 ps on R and W
  data from its constraints (`runs/eco_late_4.rst`). Its final netlist is
  proved equal to the base's (`make eq-late-base`, 3.3 s) and to the RTL
  (`make eq-late-rtl`, 12.1 s), both EQUIVALENT. Sign-off's frozen check
  passes (6 of 6; 2,398 cells added and 1,219 moved, about 5% of the top's
  instances). Flat timing with the late constraints passes in both modes at
  SS and FF (func SS +4.6 ps, FF hold +1.1 ps; `make flat-timing-late`), as
  does the slice input margin (1.9 ps at FF). Its whole sign-off run was not
  run on this build.
- `make signoff` does not fit in eight hours on this machine as it stands:
  the rebuild takes about 2 hours, the base top's sign-off run took 4 h 37
  min, the late revision's will take about as long, and the two cannot run
  side by side, since one run's largest process held 39.0 GB of the 47 GB
  (a first start beside two runs of the late revision was killed for
  memory). It was not run as a whole.
- Hand-off views of the slice and both revisions were built by `make
  handoff` on this build (slice_route_6, top_route_12, eco_late_4), with the
  three equivalence proofs' reports.

The top's last misses (link_tx_ready into the slices, -6.5 ps in
top_route_10) were closed by the slice's pad (slice_route_6) and by link
chains of up to five buffers at the top (top_route_12); the earlier attempts
are recorded in `runs/top_route_7.rst`, `runs/top_route_8.rst` and
`runs/top_route_10.rst`.

Open items with their figures stand in `signoff/pending`, and each run is
recorded in `runs/`. The RTL is frozen at 5365178 (`runs/rtl_freeze.rst`).

| Item                                  | State  | Where                                         |
|---------------------------------------|--------|-----------------------------------------------|
| Specification, interface, review      | done   | `doc/`                                        |
| Murphi models of protocol and slots   | pass   | `make model`, `doc/models.rst`                |
| RTL and testbench, 11 runs            | pass   | `make -f tb/bench.mk bench`                   |
| RTL freeze                            | 5365178 | `runs/rtl_freeze.rst`                        |
| Slice sign-off                        | **PASS** | slice_route_6, a7f8cba                      |
| Top, base revision, flow timing       | met    | +2.5 ps at SS, +1.3 ps hold at FF, top_route_12 |
| Top, base revision, sign-off timing   | slack pass | `--only timing` on top_route_12: slack, electrical, parasitics, corners |
| Top, base revision, whole sign-off    | **PASS** | top_route_12, 29 checks, `--record`, tree of 8938dd5 |
| Top, late revision, flow timing       | met    | +4.6 ps at SS, +0.8 ps hold at FF, eco_late_4 |
| Top, late revision, sign-off          | open   | frozen check PASS; the rest not run on eco_late_4 |
| Equivalence, base and late            | pass   | `make eq-top`, `eq-late-base`, `eq-late-rtl`, EQUIVALENT, top_route_12 and eco_late_4 |
| Flat timing, base revision            | pass   | top_route_12                                  |
| Flat timing, late revision            | pass   | eco_late_4, `make flat-timing-late`           |
| Slice input hold margin               | pass   | 1.0 ps at FF, 59.1 ps at SS, top_route_12     |
| Scan shift, four-state run            | pass   | top_route_12 build                            |
| Hand-off views of both revisions      | built  | `make handoff` on slice_route_6, top_route_12, eco_late_4 |

## Targets and measured results

Each figure names the run that made it. Run records are in `runs/`.
Figures that rest on the typical-only SRAM view are estimates.

| Target                          | Specification        | Base revision                     | Late revision                     | Run, commit                  |
|---------------------------------|----------------------|-----------------------------------|-----------------------------------|------------------------------|
| Slice setup at SS (941 ps)      | >= 0                 | +0.09 ps                          | same slice                        | slice_route_6 sign-off, a7f8cba |
| Slice hold, every corner        | >= 0                 | +0.72 ps                          | same slice                        | slice_route_6 sign-off, a7f8cba |
| Top setup at SS, routed         | >= 0                 | +3.1 ps (sign-off; flow +2.5 ps)  | +4.6 ps (flow)                    | top_route_12, eco_late_4, 8a14a3c |
| Top hold, routed                | >= 0                 | +1.6 ps at FF (sign-off; flow +1.3 ps) | +0.8 ps at FF (flow)              | as above                     |
| W outputs, late budget          | 518 ps (55%)         | n/a                               | met in the final report; 518 ps read from the constraints | eco_late_4, `make check-late-budgets` |
| R data, late budget             | 518 ps (55%)         | n/a                               | met in the final report; 518 ps read from the constraints | eco_late_4, `make check-late-budgets` |
| Flat timing, func at SS         | >= 0                 | setup +2.8 ps, hold +23.7 ps      | setup +4.6 ps, hold +23.1 ps      | top_route_12, eco_late_4, 8a14a3c |
| Flat timing, func at FF         | >= 0                 | setup +118.2 ps, hold +1.3 ps     | setup +119.8 ps, hold +1.1 ps     | top_route_12, eco_late_4, 8a14a3c |
| Top slew, routed                | <= 0.32 ns           | electrical pass (sign-off)        | 0 violations in the ECO           | top_route_12; eco_late_4 flow ECO |
| Touched top instances           | <= 20%               | n/a                               | about 5% added or moved of about 72,000 (frozen check pass) | eco_late_4 frozen check, 8a14a3c |
| Slice cells after synthesis     | about 19,000         | 25,007 (`OPEN_SLOTS` = 8)         |                                   | slice_route_5                |
| Top cells after synthesis       | about 17,000         | 30,830                            |                                   | top_route_1, d137971         |
| Total cells after synthesis     | about 169,000        | 230,886 (8 x 25,007 + 30,830)     |                                   | as above                     |
| SRAM macros                     | 32                   | 32                                | 32                                | top_route_1                  |
| Slice utilization               | 52% at floorplan     | 52.1% floorplan, 54.8% routed     |                                   | slice_utilization_1          |
| Channels between slices         | <= 12 um             | 8.262 um                          | same outline                      | `make check-targets`, top_route_12 |
| SLVT share                      | <= 28% of cells      | 16.9% of 324,197 cells            | not measured                      | `make check-targets`, top_route_12 |
| Slice IR drop                   | <= 1%                | within limit (ir pass)            | same slice                        | slice_route_5 sign-off       |
| Top IR drop                     | <= 2%                | 1.96% worst (VSS)                 | not run                           | top_route_12 whole run, 8938dd5 |
| Slice DRC, LVS                  | clean                | pass                              | same slice                        | slice_route_5 sign-off       |
| Top DRC, LVS                    | clean                | pass (DRC on 662 drawn windows)   | not run                           | top_route_12 whole run, 8938dd5 |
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
| `make ci`                    | the test command of CI (`.ci/run`), 12 to 14 minutes          |
| `make -f tb/bench.mk bench`  | the eleven testbench runs on the RTL                          |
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
8 (`make handoff LAYOUT_CORES=8 SYNTH_THREADS=8`), and a run repeats exactly
at a fixed count.

A clean clone of 525ebf5 passed `.ci/run` with an empty HOME (8 passed, 0
failed) in 3,466 s, held to 6 cores (`CI_CORES=6`) while layout and
sign-off runs shared the machine; the top's function checks took most of
it. On the whole machine CI is estimated at 12 to 16 minutes
(`runs/ci_time.rst`), which has not been measured. Later commits change
the top's flow after global placement, records and documents; CI was not
run again on them by hand. The CI service passed commit 405faf3 in 733 s
and 8938dd5, which holds the flow of 8a14a3c, in 799 s
(`runs/ci_time.rst`, section 7).

`runs/signoff.csv` is written by `signoff run --record`.
