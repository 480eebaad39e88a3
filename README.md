# Greenling-A2A

Greenling-A2A is the all-to-all exchange engine of a scale-up MoE training
accelerator. One engine serves eight 100 Gb/s link ports of one rank. It reads
per-destination send slices over a 1,024-bit AXI4 master, turns each row into
eight 128-bit flit streams, and writes what its peers send into per-source
landing zones, in a pairwise schedule of up to 128 ranks. It is built in ASAP7
at 1.0625 GHz (941 ps) as a top level with eight hardened port slices
(`a2a_port_slice`, four 256x128 SRAMs each).

![Placed top level, run top_place_8](runs/greenling_a2a_placed.png)

The picture is the placed top of run top_place_8: the eight slices along the
north edge, the top's logic in the strip below them.

## Status

The design is **not signed off**. The slice has been routed to GDS and its
sign-off run ends `SIGNOFF OPEN` with mutants, setup slack and three port
buffers open. The top level is placed but has no clock tree, routing or GDS
yet, and its placed timing misses the placement target by about 800 ps on
paths from the reset pins. The RTL is not frozen. Open items with their
figures stand in `signoff/pending`, and each run is recorded in `runs/`.

| Item                                  | State  | Where                                  |
|---------------------------------------|--------|----------------------------------------|
| Specification, interface, review      | done   | `doc/`                                 |
| Murphi models of protocol and slots   | pass   | `make model`, `doc/models.rst`         |
| RTL and testbench, 10 runs            | pass   | `make -f tb/bench.mk bench`            |
| Slice to GDS and views                | done   | `make views-slice`, slice_route_2      |
| Slice sign-off                        | open   | mutants, slack, electrical             |
| Top placement                         | open   | WNS -846.2 ps against -47 ps           |
| Top clock tree, routing, GDS, sign-off| not built | no `final-top` stage yet            |
| Late W-channel ECO                    | not started |                                   |

## Targets and measured results

Each figure names the run that made it. Run records are in `runs/`.
Figures of the top rest on the slice's abstract and on the typical-only
SRAM view, so they are estimates.

| Target                          | Specification        | Measured                      | Run, commit                  |
|---------------------------------|----------------------|-------------------------------|------------------------------|
| Clock period                    | 941 ps               | slice setup at SS -87.7 ps    | slice_route_2, d00f781       |
| Slice hold, every corner        | >= 0                 | +6.6 ps                       | slice_route_2, d00f781       |
| Top placed WNS at SS            | >= -47 ps            | -846.2 ps                     | top_place_9, 1608e2f         |
| Slice cells after synthesis     | about 19,000         | 24,561 (`OPEN_SLOTS` = 8)     | slice_route_2, d00f781       |
| Top cells after synthesis       | about 17,000         | 30,930                        | top_place_9 synthesis, 1608e2f |
| Total cells after synthesis     | about 169,000        | 227,418 (8 x 24,561 + 30,930) | as above                     |
| SRAM macros                     | 32                   | 32                            | top_place_9                  |
| Slice utilization               | 52%                  | 52.4% placed                  | slice_place_8                |
| Channels between slices         | <= 12 um             | 8.262 um                      | `flow/greenling_a2a/config.mk` |
| SLVT share                      | <= 28% of cells      | top 20.7% placed              | top_place_9                  |
| Slice IR drop                   | <= 1% (share of 3%)  | passes sign-off               | slice_route_2                |
| Slice DRC, LVS                  | clean                | pass                          | slice_route_2                |
| Slice power at TT               | none                 | 43.1 mW                       | slice_route_2                |
| R beats in workload             | >= 95%               | 97.3%                         | bench workload, 263a6d9      |
| W beats in workload             | >= 95%               | 96.0%                         | bench workload, 263a6d9      |
| Link words, least busy port     | >= 97%               | 98.8%                         | bench workload, 263a6d9      |
| Mutants caught, top             | >= 85%               | 80% (24 of 30)                | sign-off mutants, 263a6d9    |
| Mutants caught, slice           | >= 85%               | 80% (24 of 30)                | slice_route_2                |
| Slice coverage, lines, branches | >= 90%               | pass                          | slice_route_2                |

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
| `make ci`                    | the test command of CI (`.ci/run`), about 20 minutes          |
| `make -f tb/bench.mk bench`  | the ten testbench runs on the RTL                             |
| `make model`                 | the Murphi models (needs the rumur package), outside CI       |
| `make views-slice`           | the slice from synthesis to GDS, LEF, Liberty, netlist, SPEF  |
| `make place-top`             | the top through placement on the slice's views                |
| `make signoff-slice`         | the slice's sign-off run                                      |
| `make checks`                | the project's own scan, four-state, flat timing and target checks |

`make ci` runs the bench with mutants at both levels, the slice's flow
through global placement with its equivalence check, the top's flow through
global placement, `signoff run --early` on both placed levels, and the
floorplan and scan check. `make signoff` and `make` (the hand-off views)
need the top's back end, which is not written yet, and fail until then.

`runs/signoff.csv` is written by `signoff run --record`.
