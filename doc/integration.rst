===========================================
Greenling-A2A integration notes
===========================================

Greenling-A2A is a hard block of 868.752 x 372.78 um in ASAP7 that runs one
rank's all-to-all exchanges over eight link ports and one AXI4 master. It is
delivered in two revisions. The base revision has the AXI W channel on the
south edge. The late revision has it on the east edge for the NoC router's new
place, with tighter R and W data budgets. Both revisions are held to the
same targets, and the chip top uses whichever matches its floorplan. The
README gives which checks of each revision have passed.

1 Views
=======

The views handed off for each revision are listed below.

================  ============================================================
View              Content
================  ============================================================
GDS               merged layout, macros included
LEF               abstract with pins, obstructions and supply pins
Liberty           timing model at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
Netlist           gate-level Verilog with scan inserted
SPEF              extracted parasitics, one file for each corner
SDC               one file for each mode (``func`` and ``shift``)
ECO script        the late revision's change on the base database
Equivalence       proof that the late revision equals the base netlist
================  ============================================================

The staging macros have only a typical timing view, derated by 10%. Timing
through them in the Liberty models is therefore an estimate.

2 Pins
======

Pins are placed on the edges listed below. Buses of the eight link ports are
packed with port 0 in the low bits.

=======  ==================================================  ======================
Edge     Base revision                                       Late revision
=======  ==================================================  ======================
North    ``link_*``, port 0 at the west                      unchanged
South    ``axi_ar*``, ``axi_r*``, ``axi_aw*``, ``axi_b*``,   W channel removed
         and the W channel at the east end
East     none                                                ``axi_w*`` beside the
                                                             southern 163 um
West     clocks, resets, ``scan_*``, ``test_mode``,          unchanged
         ``cmd_*``, ``reg_*``
=======  ==================================================  ======================

R data lane ``k`` lies under port slice ``k``. Every port name, width and meaning is given in the interface
specification, section 1.

3 Clocks and resets
===================

The block needs the clocks below. The two clocks are asynchronous to each
other in functional mode.

=============  ==========  ==========  =================  ================
Clock          Functional  Scan shift  Setup uncertainty  Hold uncertainty
=============  ==========  ==========  =================  ================
``clk_core``   941 ps      10 ns       28 ps              8 ps
``clk_cfg``    4 ns        10 ns       28 ps              8 ps
=============  ==========  ==========  =================  ================

The pin budgets of the ``func`` SDC are given below as external delay.

=========================  ==================  ==================
Ports                      Base revision       Late revision
=========================  ==================  ==================
``link_*``                 612 ps              612 ps
``axi_rdata``              424 ps              518 ps
``axi_wdata``              424 ps              518 ps
other ``clk_core`` ports   376 ps (40%)        376 ps (40%)
``reg_*``                  1,600 ps (40%)      1,600 ps (40%)
=========================  ==================  ==================

``rst_core_n`` and ``rst_cfg_n`` are active low and may be asserted at any
time. Each is released inside the block through a reset synchronizer. All
other registers clear synchronously, so each reset must be held for at least
8 cycles of its clock with that clock running. At power-on both resets must
be asserted together, because only that clears the record of AXI transfers
owed to the memory. A reset of one domain alone has the effects given in the
interface specification, section 5. ``scan_en`` and ``test_mode`` are tied to
0 in functional mode.

4 Protocols
===========

The link ports, the AXI4 master, the command port and the register port are
specified in the interface specification, sections 1 to 5. The link layer
must deliver each port's words in order and without loss to the same port of
the destination rank. The AXI4 slave must accept single-beat INCR transfers
of 128 bytes and return B responses in order for each ID. It must keep
answering while the engine's core domain alone is in reset, because the engine
completes every transfer it owes once the reset ends.

Software must follow the rules below for the engine to reach full rate and
to recover from faults.

* Every rank gets the same ``cmd_tag`` for one exchange, and each exchange a
  new one.
* ``TIMEOUT`` is set before the first command. At its reset value of 0 an
  exchange that loses a chunk never completes.
* ``WINDOW`` is set to ``N - 1``. The reset value of 16 limits slices of
  fewer than 8 chunks.
* ``SEND_STRIDE`` and ``LAND_STRIDE`` are at least ``1024 * cmd_chunks``, and
  the send and landing areas do not overlap. Overlapping rows end with
  undefined contents.

The throughput targets hold for slices of 3 chunks or more and for fabric
latency up to 119 cycles each way, as derived in the Greenling-A2A
specification, section 5.

5 Power
=======

The block takes power from the chip's grid on M8 and M9 over its whole area.
Static IR drop inside the block is held to 3% of the supply, 1% in the port
slices and 2% in the top's grid. The chip's drop up to the block's supply
pins is not part of this budget. Each of the 32 SRAM macros counts 3 mW. The
cells' power comes from the sustained workload's activity, and its figure is
in the run records.

6 Late revision
===============

The late revision moves the W channel (``axi_wdata``, ``axi_wstrb``,
``axi_wvalid``, ``axi_wready`` and ``axi_wlast``, 1,155 pins) to the east
edge and tightens R and W data to 518 ps. The outline, macros, clock trees,
RTL, port slices and every other pin are the same in both revisions. The
change is a script applied to the routed base database. It moves the W pins
and their port buffers, and the W output registers stay where they are. The
late revision's netlist is proved equivalent to the base netlist and signed
off again on its own.

7 Known limitations
===================

W throughput under back-pressure. The write engine keeps no copy of the rows
it reads from the landing staging, so each W beat that the memory refuses
(``axi_wready`` 0 while ``axi_wvalid`` is 1) is followed by six cycles
without a W beat while the rows in flight are read again. The W channel
runs at full rate only while ``axi_wready`` stays 1, and the 95% write goal
holds while fewer than about 0.7% of cycles refuse a beat. The workload run
with ``axi_wready`` low in a random share of cycles gave the figures below
(run w_backpressure, specification section 14).

==================  ===============  ================  ===============
``axi_wready`` low  read_beat_pct    write_beat_pct    link_word_pct
==================  ===============  ================  ===============
0%                  96.9             96.1              98.3
1%                  96.9             93.2              98.4
2%                  96.8             87.0              96.4
5%                  96.7             75.1              94.9
==================  ===============  ================  ===============

The limitation holds in both revisions, because their RTL is the same. A
memory port that can accept a W beat in every cycle avoids it.
