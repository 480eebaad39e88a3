==============================================================
slice_utilization_1: utilization of the slice after each stage
==============================================================

1 Run
=====

The slice was built from synthesis to its final database with ``make
final-slice`` (4 threads) on commit 3dc98c5, in a build folder of its own.
Its RTL, constraints, synthesis script and layout settings are those of
slice_route_3 (38a8c5d). The census of ``scripts/check_targets.tcl``, which
the target check uses, was then run on the database of each stage. It counts
the core area (20,022 um2), with the banks and tap cells in and the fillers
out.

The run repeats slice_route_3. Synthesis gave 25,007 cells and detailed
placement 53.5%, and the routed slice reads 54.78% with 31,211 cells. The
target check of top_route_3 read the same 54.78% on the slice of
slice_route_3.

2 Results
=========

The floorplan stage reports the synthesized netlist (9,785.0 um2 of
instances, an effective utilization of 0.489; the log lines are kept with
the tool files), then the scan swap, and then the area with the banks
placed and the tap cells in::

    scan swap: 7921 flops, 0 left as they are
    Design area 10364 um^2 52% utilization.
    Design area 10432 um^2 52% utilization.

The census of each stage is given below, with what the stage added as its
log gives it.

==========================  ======  ===========  ====================================================
Stage                       Cells   Utilization  Added
==========================  ======  ===========  ====================================================
Floorplan, as synthesized   25,007  48.9%
Floorplan, scan swap        25,051  51.76%       7,921 flops swapped to scan flops
Floorplan, tap cells        25,051  52.10%       tap cells
Global placement            28,308  53.38%       1,206 port buffers, repair of timing-driven placement
Detailed placement          28,611  53.53%       setup repair
Clock tree                  29,913  54.30%       clock buffers, bank clock taps, 981 hold buffers
Global route                31,211  54.87%       setup repair, 1,487 hold buffers
Routed, after the ECO       31,211  54.78%       resizing by the routed ECO
==========================  ======  ===========  ====================================================

The 48.9% is the floorplan tool's own figure for the netlist as synthesized.
The other rows are the census.

3 Conclusion
============

The slice is at 52% at the end of the floorplan stage, after the scan swap
and with the tap cells. The stages after the floorplan add 2.7 points, most
of them at global placement (port buffers and repair) and in the hold repair
of the clock tree and global route stages. The floorplan check in CI reads
the globally placed slice (53.4% in this run, ``floorplan check passed``)
and the target check reads the routed slice, so both allow 3 points either
side of 52%. The specification,
section 9.2, gives the basis.

4 Not checked
=============

No sign-off was run on this build. Its timing, routing and electrical
figures were not compared with those of slice_route_3, only the cell counts
and the utilization.
