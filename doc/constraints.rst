===========================================
Greenling-A2A timing constraints
===========================================

Greenling-A2A is constrained at two levels, the top ``greenling_a2a`` and the
port slice ``a2a_port_slice``. Each level has one SDC file for each sign-off
mode and one for layout. All times are in ps and all loads in fF, the units of
the ASAP7 Liberty. The shares of the cycle that these files carry out are
derived in the specification, section 10.

1 Files
=======

The files in ``constraints/`` are listed below. Each is complete on its own,
so that a flow may copy it to another folder and read it there.

============================  =====  =========================  ==============
File                          Level  Read by                    Test controls
============================  =====  =========================  ==============
``greenling_a2a.func.sdc``    top    sign-off, mode ``func``    held at 0
``greenling_a2a.shift.sdc``   top    sign-off, mode ``shift``   held at 1
``greenling_a2a.flow.sdc``    top    synthesis and layout       free, bounded
``a2a_port_slice.func.sdc``   slice  sign-off, mode ``func``    held at 0
``a2a_port_slice.shift.sdc``  slice  sign-off, mode ``shift``   held at 1
``a2a_port_slice.flow.sdc``   slice  synthesis and layout       free, bounded
============================  =====  =========================  ==============

The layout files are the functional files with ``scan_en`` and ``test_mode``
left free, so that the scan shift paths get hold repair along with the
functional ones. The slice's layout file also holds its link outputs 65 ps
inside their budget, because the top's synthesis builds the whole top for a
slower clock where a slice's link output arc leaves the top short of the
cycle (runs top_route_14 and slice_route_8). The flow must source its file again after clock tree
synthesis and before timing repair, with ``::clock_tree_built`` set to 1,
because the port budgets then count from the mean clock arrival at the
registers (section 4). Liberty views are written from the layout file
without its ``set_driving_cell`` line, which stands alone on one line so that
it can be filtered out. Every routed timing of the flow reads the
parasitics before the constraints, because the register that the budgets
count from is chosen as the constraints are read, and sign-off chooses it
on the extracted wires.

Every file sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so
synthesis must be allowed to read that folder.

2 Clocks
========

The clocks are listed below. Both are created on their ports, and neither has
a generated clock.

============  ========  =========  =================  ================
Clock         ``func``  ``shift``  Setup uncertainty  Hold uncertainty
============  ========  =========  =================  ================
``clk_core``  941       10,000     28                 8
``clk_cfg``   4,000     10,000     28                 8
============  ========  =========  =================  ================

The two clocks are asynchronous in every mode. They are never grouped.
Section 6.1 bounds every path between them.

3 Environment
=============

Every input, the clock ports included, is driven by ``BUFx2_ASAP7_75t_R`` and
every output carries 4 fF. That load is one gate input of about 0.5 fF and
about 20 um of wire at 0.15 to 0.19 fF/um, the kit's figures for M2 to M6.

Cells and nets are derated by 5% early and late. The staging banks
(``fakeram_256x128``) have only a typical view and are derated by 10% early
and late on their cell delays. The derate is set on the library cell, so it
applies to all 32 instances.

4 Top port budgets
==================

Port budgets are external delays against the mean clock arrival at the
registers of the port's clock. Before the clock tree is built they count from
the clock edge. Every ``-min`` delay is 0. The ``-max`` delays at the top are
listed below.

==============================================  ============  ========  =========
Ports                                           Clock         ``func``  ``shift``
==============================================  ============  ========  =========
``link_tx_*``, ``link_rx_*``                    ``clk_core``  612       4,000
``axi_rdata`` (input)                           ``clk_core``  424       4,000
``axi_wdata`` (output)                          ``clk_core``  424       4,000
other ``axi_*``, ``cmd_*``, scan chains 1-143   ``clk_core``  376.4     4,000
``reg_*``, scan chain 0                         ``clk_cfg``   1,600     4,000
==============================================  ============  ========  =========

Scan chain 0 holds the register block and is timed on ``clk_cfg``. All other
chains are timed on ``clk_core``. The clock ports and the resets have no port
delay (section 6.3).

5 Slice port budgets
====================

A path from one slice through the top to another slice gives 20% of the cycle
to the launching slice, 65% to the top and 15% to the capturing slice. A slice
output therefore has an external delay of 80% of the period and a slice input
85%. The link ports of the slice lie below the top's north band, which takes
5% of the period (47 ps) for its port buffer and wire, so they get the top's
612 ps plus 47 ps. The external delays of the slice are listed below.

===============  ===================  ========  =========
Ports            Share                ``func``  ``shift``
===============  ===================  ========  =========
``link_*``       top budget and 5%    659.05    4,047
other inputs     85%                  799.85    8,500
other outputs    80%                  752.8     8,000
``slice_index``  none                 bounded   bounded
===============  ===================  ========  =========

An input therefore leaves the slice 141 ps from its pin to the capturing
register, 113 ps after setup uncertainty, and must meet a register at once.
This holds for ``rst_n`` and ``phase`` as well.

The ``-min`` delays of the slice are listed below.

===============  ========  ==================================================
Ports            ``-min``  Launched by
===============  ========  ==================================================
``link_*``       0         the link layers, whose timing is not known here
``scan_in``      0         the block's scan pins, through the top's gate
other inputs     35        a register in the top or in another slice
all outputs      0         a register in the slice
===============  ========  ==================================================

Every slice input other than the link and scan ports comes from a register
in the top or in another slice (specification, section 10.1). The smallest
clock-to-output of the kit's FF Liberty for each flop type that synthesis
and the scan swap use is given below, at the least clock slew (5 ps) and
load (0.72 fF) of the tables. The larger drive strengths are slower.

==============  =======  =======  =======
Cell            RVT      LVT      SLVT
==============  =======  =======  =======
``DFFHQNx1``    32.2     26.0     22.3
``SDFHx1``      33.3     26.8     22.9
==============  =======  =======  =======

The smallest, 22.3 ps, less the 5% early derate, is 21.2 ps. With 21 ps the
slice's own hold check failed by up to 5.5 ps at FF on 127 registers placed
at their pins (run slice_route_4). The check counts the input delay from
the early clock arrival of one reference register, and gives no credit for
the clock path that the capturing register shares with it, so at each corner
the 5% derates of the whole slice tree (about 130 ps at FF and 230 ps at SS)
stand against the register. In the assembled design the launching register
and the capturing one share the top's tree, and flat timing credits it.

The ``-min`` is therefore taken from the assembled design. Every register
behind a partition input was timed for hold in the slice alone, with 21 ps,
and flat in all eight slices (``make slice-input-margin``). Flat timing held
each of them at least 22.6 ps better at FF and 75.6 ps better at SS (run
slice_route_4, 483 registers in each slice). An input delay of 35 ps
keeps the slice's own check 8.6 ps more pessimistic than the assembled
design at FF. That target checks the margin on every build and fails
where the slice's check would pass a register that flat timing holds worse.
The top's hold check against the slice's Liberty, whose hold arcs do not
depend on this figure, and flat timing time the actual paths.

Outputs keep a ``-min`` of 0. A path between slices is held at its
capturing end, so an output need only not change before its own clock edge.

6 Exceptions
============

Every exception is listed below with its reason. None is a multicycle path,
and no false path cuts a setup check.

==========================================  ==========  ===========  ==========================
Paths                                       Bound       Files        Reason
==========================================  ==========  ===========  ==========================
``clk_core`` to ``clk_cfg`` and back        941         top          synchronizers (6.1)
held registers to ``clk_core``              1,882       top          configuration copy (6.2)
from ``rst_core_n`` and ``rst_cfg_n``       941         top          reset pins (6.3)
from ``slice_index``                        941         slice        tied at the top (6.4)
``scan_en`` and scan inputs of the slice    4,000       layout       static control (6.5)
``scan_en`` and scan ports of the top       6,000       layout       static control (6.5)
``scan_en`` and ``test_mode``               held at 0   ``func``     functional mode (6.5)
slice ``scan_in``                           held at 0   ``func``     gated at the top (6.5)
``scan_en`` and ``test_mode``               held at 1   ``shift``    scan shift mode (6.5)
==========================================  ==========  ===========  ==========================

Every ``set_max_delay`` takes ``-ignore_clock_latency``, and every bound is
paired with a hold false path on the same paths, except the bounds on the
scan ports in the layout files. These keep the port budgets' clock and their
hold checks, so that layout repairs hold on the shift paths. The shift files keep the
functional bounds, because the data checks of ASAP7 scan flops do not depend
on the scan enable, so the functional paths between the domains are still
timed in shift mode.

6.1 Crossings
-------------

Every path between ``clk_core`` and ``clk_cfg`` ends at the first stage of an
``a2a_sync``, except the configuration bus of section 6.2. These are the copy
request into the register block, and the acknowledge and the synchronized
config reset into ``a2a_config_copy``. Each is bounded to one core period
from the launching clock pin. This keeps the delay of a crossing below one
core cycle, which the watch window of ``a2a_config_copy`` counts on, and
keeps the two bits of its synchronizer within one cycle of each other. Hold
is not checked, because the clocks have no edge relation. The sign-off check ``crossings`` verifies that each
crossing is synchronized.

6.2 Configuration copy
----------------------

The held registers of the register block (``u_register_block.held_*``)
reach the core's copy registers without a synchronizer. The sequence below
fixes how long the held bus is steady before the core loads it. It is set
by the register block and by ``SETTLE_CYCLES`` = 2 in ``a2a_config_copy``.

=====================================================  =====================
Event                                                  Earliest time
=====================================================  =====================
``clk_cfg`` edge at which ``hold`` rises, last load    H
of the held registers
``copy_acknowledge`` rises                             H + 4,000
first stage of the acknowledge synchronizer samples    H + 4,000
``acknowledge_seen`` rises                             H + 4,941
state ``COPY_SETTLE`` entered                          H + 5,882
``capture`` asserted                                   H + 6,823
copy registers loaded                                  H + 7,764
=====================================================  =====================

The bound is ``config_settle_cycles`` core periods, 1,882 ps, and
``config_settle_cycles`` must equal ``SETTLE_CYCLES``. It leaves over 5.8 ns
for setup, uncertainty and the difference of the two clock latencies that the
bound ignores. The held registers do not change again until the core drops
its request, which it does only after the load. The sequence above is the
proof of the bound. The testbench runs ``+test=registers`` and
``+test=cfg_reset`` check the function of the copy.

6.3 Resets
----------

``rst_core_n`` and ``rst_cfg_n`` change at any time. Each pin reaches only
the first stage of its ``a2a_reset_sync`` instances, which sample it like any
other asynchronous input (``u_core_reset_sync`` for ``rst_core_n``, and
``u_config_reset_sync`` and ``u_config_reset_core_sync`` for ``rst_cfg_n``).
The pins therefore have no port budget and are bounded to one core period
from the pin, as the other synchronizer inputs are. Hold is not checked. The
reset of both together is formed from the synchronized levels on
``clk_core`` and is timed as core logic. Under ``test_mode`` the synchronized
resets are held off, so the resets are held steady while the chains shift
and scan alone sets the registers.

6.4 Slice index
---------------

The top ties ``slice_index`` of each slice to its own number, so the port
never changes in the assembled design. At the slice level it has no port
budget and is bounded to one core period from the pin, with no hold check.

6.5 Test controls
-----------------

``scan_en`` and ``test_mode`` are held by case analysis, at 0 in ``func`` and
at 1 in ``shift``. In the layout files ``scan_en`` is free and bounded from
the pin with no hold check, because it is steady while the core runs and
changes only between scan loads, and ``test_mode`` is held at 0.

The top gates the slices' scan inputs and outputs with ``scan_en``, so in
``func`` they are constant and carry no timing. The slice's functional file
holds ``scan_in`` at 0 for that reason, because the timer otherwise checks
the scan data pins of the flops against the core clock even with ``scan_en``
at 0. The top's layout file bounds the scan ports from and to the pin like
``scan_en``. The slice's bounds its scan inputs so, and keeps the partition
budget on its scan outputs, which ``func`` times. ``shift`` times all of them
against the shift clock.

7 Names
=======

The constraints find the objects below by name. A change of these names in
the RTL must be followed here.

========================================  ==================================
Object                                    Found as
========================================  ==================================
held configuration registers              ``*register_block*held_*``
register block's scan chain               ``scan_in[0]``, ``scan_out[0]``
port groups                               the ports of the interface
                                          specification, section 1
========================================  ==================================

If no cell matches that pattern, the top files stop with an error, because the
bound of section 6.2 would otherwise cover every path into ``clk_core``.

8 Checks
========

The early sign-off check (``signoff run --early``) judges the files on the
synthesized netlist of each level, with ideal clocks and no parasitics. At the
top the slices are black boxes, so paths into and out of them are not judged
there. Port budgets against the real clock tree, slack, and flat timing across
both levels are judged only by the full sign-off run and by the flat timing
script. The results of each run are recorded in ``runs/``.
