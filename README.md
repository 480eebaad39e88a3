# Greenling-A2A

Greenling-A2A is the all-to-all exchange engine of a scale-up MoE training
accelerator. One engine serves eight 100 Gb/s link ports of one rank. It reads
per-destination send slices over a 1,024-bit AXI4 master, turns each row into
eight 128-bit flit streams, and writes what its peers send into per-source
landing zones, in a pairwise schedule of up to 128 ranks. It is built in ASAP7
at 1.0625 GHz (941 ps) as a top level with eight hardened port slices
(`a2a_port_slice`, four 256x128 SRAMs each).

![Placed top level, run top_route_3](runs/greenling_a2a_placed.png)

The picture is the placed top of run top_route_3 (commit f91f768): the eight
slices along the north edge, the top's logic in the strip below them. Builds
top_route_4 and top_route_5 keep this placement.

## Status

The design is **not signed off**. Both levels reach GDS and every hand-off
view with `make handoff`. The slice has a complete sign-off run in both
modes at every corner, open on hold only. The top has its first complete
sign-off report, a whole run of build top_route_3 (layout of f91f768, run
on 756ee7d, 4 h 55 min at -j 10): SIGNOFF OPEN, 26 checks pass (DRC, LVS,
routing, IR, grid, clocks and every function check among them), open on
setup (-12.7 ps), slew (6 pins) and levels (the slice is open)
(`runs/top_route_3.rst`, section 6). Two later builds mend the slew and
move the setup misses: top_route_4 (6c08aff) and top_route_5 (7d60799,
the current layout), judged with `signoff run --only slack,electrical`:
electrical passes, setup at SS misses by 6.5 ps on 177 ends
(`runs/top_route_4.rst`, `runs/top_route_5.rst`). Their other layout checks
were not run again. The RTL is frozen at 5365178 (`runs/rtl_freeze.rst`).
Open items with their figures stand in `signoff/pending`, and each run is
recorded in `runs/`.

| Item                                  | State  | Where                                         |
|---------------------------------------|--------|-----------------------------------------------|
| Specification, interface, review      | done   | `doc/`                                        |
| Murphi models of protocol and slots   | pass   | `make model`, `doc/models.rst`                |
| RTL and testbench, 11 runs            | pass   | `make -f tb/bench.mk bench`                   |
| RTL freeze                            | 5365178 | `runs/rtl_freeze.rst`                        |
| Slice to GDS and views                | done   | `make views-slice`, slice_route_3             |
| Slice sign-off                        | open   | hold at FF -5.5 ps on pin-registered inputs   |
| Top placement at SS                   | met    | +23.4 ps, top_route_3                         |
| Top to GDS and views                  | done   | `make handoff`, top_route_5                   |
| Top sign-off, complete run            | open   | top_route_3: SIGNOFF OPEN, 26 pass; setup -12.7 ps, slew 6 pins, levels |
| Top sign-off, current layout          | open   | top_route_5: setup func SS -6.5 ps (177 ends), electrical pass; other checks not rerun |
| Flat timing of both levels            | open   | top_route_5: func SS setup -10.1 ps (189 ends), hold met |
| Late W-channel ECO                    | not started |                                          |

## Targets and measured results

Each figure names the run that made it. Run records are in `runs/`.
Figures that rest on the typical-only SRAM view are estimates.

| Target                          | Specification        | Measured                          | Run, commit                  |
|---------------------------------|----------------------|-----------------------------------|------------------------------|
| Slice setup at SS (941 ps)      | >= 0                 | +2.2 ps                           | slice_route_3, 38a8c5d       |
| Slice hold, every corner        | >= 0                 | -5.5 ps at FF (127 ends)          | slice_route_3, 38a8c5d       |
| Slice placed WNS at SS          | >= -47 ps            | +26.7 ps                          | slice_route_3, 38a8c5d       |
| Top placed WNS at SS            | >= -47 ps            | +23.4 ps                          | top_route_3, f91f768         |
| Top setup at SS, routed         | >= 0                 | -6.5 ps (177 ends)                | top_route_5 sign-off (so_c2), 7d60799 |
| Top hold, routed                | >= 0                 | +6.5 ps at FF, met at every corner | top_route_5 sign-off (so_c2), 7d60799 |
| Top slew, routed                | <= 0.32 ns           | pass                              | top_route_5 sign-off (so_c2), 7d60799 |
| Flat timing, func at SS         | >= 0                 | setup -10.1 ps, hold +23.0 ps     | top_route_5, 7d60799         |
| Flat timing, func at FF         | >= 0                 | setup +125.0 ps, hold +6.2 ps     | top_route_5, 7d60799         |
| Slice cells after synthesis     | about 19,000         | 25,007 (`OPEN_SLOTS` = 8)         | slice_route_3, 38a8c5d       |
| Top cells after synthesis       | about 17,000         | 30,830                            | top_route_1, d137971         |
| Total cells after synthesis     | about 169,000        | 230,886 (8 x 25,007 + 30,830)     | as above                     |
| SRAM macros                     | 32                   | 32                                | top_route_1                  |
| Slice utilization               | 52%                  | 53.5% placed                      | slice_route_3                |
| Channels between slices         | <= 12 um             | 8.262 um                          | `make check-targets`, top_route_3 |
| SLVT share                      | <= 28% of cells      | 10.8% of 323,130 cells            | `make check-targets`, top_route_5 |
| Slice IR drop                   | <= 1%                | 0.28%                             | slice_route_3                |
| Top IR drop                     | <= 2%                | 1.95% worst                       | top_route_3 whole run, 756ee7d |
| Slice DRC, LVS                  | clean                | pass                              | slice_route_3                |
| Top DRC, LVS                    | clean                | pass (DRC on 662 drawn windows)   | top_route_3 whole run, 756ee7d |
| Slice power at TT               | none                 | 43.5 mW                           | slice_route_3                |
| R beats in workload             | >= 95%               | 96.9%                             | bench workload, 5365178      |
| W beats in workload             | >= 95%               | 96.1%                             | bench workload, 5365178      |
| Link words, least busy port     | >= 97%               | 98.3%                             | bench workload, 5365178      |
| Mutants caught, top             | >= 85%               | 90.0% (27 of 30)                  | sign-off mutants, a353047    |
| Mutants caught, slice           | >= 85%               | 86.7% (26 of 30)                  | sign-off mutants, 56dc776    |
| Slice coverage, lines, branches | >= 90%               | 100%, 99.6%                       | slice_route_3                |

The slice and top are larger than the estimates with `OPEN_SLOTS` at 8, the
lowest accepted value, so no setting of it brings them nearer. No function
was cut or added to approach a size.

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
| `make` (`make handoff`)      | both levels to GDS and every hand-off view                    |
| `make signoff`               | both levels to GDS, then the sign-off run of each             |
| `make checks`                | the project's own scan, four-state, flat timing and target checks |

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

A clean clone of f6ebbf6 ran `.ci/run` with an empty HOME in 1,415 s, held
to 6 of the 15 cores because the machine was shared (run ci_2 of
`runs/ci_time.rst`). Every step passed but the slice's early run, whose
constraints check fails since a50cd4f raised the slice's least input delay
to 35 ps. On the whole machine CI is estimated at 12 to 16 minutes, set by
the flow steps. That time has not been measured.

`runs/signoff.csv` is written by `signoff run --record`.
