===========================================
Greenling-A2A integration notes
===========================================

Greenling-A2A (``greenling_a2a``) is the all-to-all exchange engine of one
rank of the accelerator, and the chip top places four of them. Each is a hard
block of 868.752 x 372.78 um in ASAP7 that runs at 1.0625 GHz (941 ps). It
connects to eight link layers through 128-bit link ports on its north edge
and to the NoC through a 1,024-bit AXI4 master. It also has a command port
on the core clock and a register port on a 250 MHz config clock. It contains
eight hardened port slices (``a2a_port_slice``) with 32 SRAM macros, and the
chip sees it as one macro with its own GDS, abstract and timing models.

The block is delivered in two revisions, which differ only in the items
listed below.

==============================  ==============================  ==============================
Item                            Base revision                   Late revision
==============================  ==============================  ==============================
W channel pins (1,155)          east end of the south edge      strip's part of the east edge
``axi_rdata``, ``axi_wdata``    424 ps of external delay        518 ps of external delay
Layout                          routed by the flow              the routed base after an ECO
Hand-off folder                 ``greenling_a2a``               ``greenling_a2a_late``
==============================  ==============================  ==============================

The RTL, clock trees, macros, outline and every other pin are the same in
both. The chip top uses the revision that matches its floorplan. Both are
built to the same targets. This document gives the budgets that each
revision is built to, and the results of each revision's runs are in the
README and in ``runs/``.

1 Outline
=========

The outline, the core and the slice row are the same in both revisions. They
are set in the top's layout settings and derived in the Greenling-A2A
specification, section 9. Coordinates are in um from the south-west corner
of the die.

==================  ======================================================
Item                Value
==================  ======================================================
Die                 0, 0 to 868.752, 372.78 (0.324 mm\ :sup:`2`, 2.33:1)
Core                1.08, 1.08 to 867.672, 371.70
Strip (top logic)   full width, y = 0 to 163.08
Slice row           y = 163.08 to 367.74, slices of 101.034 x 204.66
Channels            8.262 between neighbouring slices
Link band           full width, y = 367.74 to 372.78
Slice keep-out      1.08 round each slice
==================  ======================================================

The slices stand in one row, unrotated (``R0``), slice ``k`` serving link
port ``k``. The west edge of slice ``k`` is at
``x_k = 1.296 + 109.296 k``, which gives the positions below.

=======  ============  =========  =========
Slice    Instance      x from     x to
=======  ============  =========  =========
0        ``u_slice0``  1.296      102.330
1        ``u_slice1``  110.592    211.626
2        ``u_slice2``  219.888    320.922
3        ``u_slice3``  329.184    430.218
4        ``u_slice4``  438.480    539.514
5        ``u_slice5``  547.776    648.810
6        ``u_slice6``  657.072    758.106
7        ``u_slice7``  766.368    867.402
=======  ============  =========  =========

The top routes signals on M2 to M7 and the slices on M1 to M6. M8 and M9
carry power. The LEF abstract obstructs every metal layer, M1 to M9, over
the whole outline, so the chip routes nothing across the block and connects
only to its edge pins and its M9 supply pins.

2 Pins
======

Every signal pin is placed by the layout scripts, which find the ports by
name and the slices by instance, so the stretches given here follow from the
scripts and the outline. Within a stretch the pins of a group are spread
evenly in the order given, bits in ascending order, with the layers taken in
turn. Each pin is 0.192 um deep and as wide as its layer's wire, centred on a
routing track of its layer. The exact centre of every pin is given by the
LEF abstract of each revision (``greenling_a2a.lef`` in its hand-off
folder).

The stretches were checked against the final DEF of both revisions, built
with the pin scripts of commit 605e59a (``make final-top`` and
``make final-late``). In both, every one of the 4,919 signal pins lies in its
stretch on one of its layers, and every pin outside the W channel has the
same place and layer in the two revisions.

The pins are counted by edge below.

=======  =====  =====
Edge     Base   Late
=======  =====  =====
North    2,088  2,088
South    2,326  1,171
West     505    505
East     0      1,155
Total    4,919  4,919
=======  =====  =====

Every port name, width and meaning is given in the Greenling-A2A interface
specification, section 1. Buses of the eight link ports are packed with port
0 in the low bits.

2.1 North edge
--------------

The north edge is the same in both revisions. Every link pin stands directly
above the slice pin that it feeds or reads, on M5, so port ``k`` lies over
slice ``k``. Its two stretches are listed below, with ``x_k`` from section 1.

===========================================================  =====  =====  ==============================
Group of port ``k``                                          Pins   Layer  x
===========================================================  =====  =====  ==============================
``link_tx_data[128k+127:128k]``, ``link_tx_first[k]``,       131    M5     ``x_k + 2.000`` to
``link_tx_ready[k]``, ``link_tx_valid[k]``                                 ``x_k + 50.017``
``link_rx_data[128k+127:128k]``, ``link_rx_first[k]``,       130    M5     ``x_k + 51.017`` to
``link_rx_valid[k]``                                                       ``x_k + 99.034``
===========================================================  =====  =====  ==============================

Port 0 therefore takes x = 3.296 to 100.330 and port 7 x = 768.368 to
865.402.

2.2 South edge
--------------

The groups of the south edge are listed below from west to east. The late
revision has the same pins in the same places, without the W channel.

=================================================  =====  ==========  ======================  ============
Group                                              Pins   Layers      x                       Late
=================================================  =====  ==========  ======================  ============
``axi_rdata`` lanes 0 to 3, lane ``k`` being       512    M3, M5      ``x_k + 0.5`` to        same
bits ``128k+127:128k``                                                ``x_k + 100.534``
R handshake: ``axi_rid``, ``axi_rlast``,           8      M3, M5      431.218 to 437.480      same
``axi_rready``, ``axi_rresp``, ``axi_rvalid``
``axi_rdata`` lanes 4 to 6                         384    M3, M5      ``x_k + 0.5`` to        same
                                                                      ``x_k + 100.534``
``axi_rdata`` lane 7                               128    M3, M5      766.868 to 786.297      same
AR (``axi_ar*``)                                   66     M3, M5, M7  786.797 to 790.922      same
AW (``axi_aw*``)                                   66     M3, M5, M7  790.922 to 795.047      same
B (``axi_b*``)                                     7      M3, M5, M7  795.047 to 795.485      same
W: ``axi_wdata``, ``axi_wlast``, ``axi_wready``,   1,155  M3, M5, M7  795.485 to 867.672      east edge
``axi_wstrb``, ``axi_wvalid``
=================================================  =====  ==========  ======================  ============

R data lane ``k`` lies under slice ``k``, where its input registers are. The
R handshake enters in the channel between slices 3 and 4, because the read
engine sits in the middle of the strip. AR, AW, B and W are packed from the
core's east edge westward at 16 pins a micron over three layers
(``SOUTH_EAST_DENSITY``), which puts the start of AR at x = 786.797 and cuts
lane 7 short there. The scripts order the W channel by name:
``axi_wdata[0]`` to ``axi_wdata[1023]``, ``axi_wlast``, ``axi_wready``,
``axi_wstrb[0]`` to ``axi_wstrb[127]`` and ``axi_wvalid``. The stretch that
W holds in the base revision is left empty in the late one.

2.3 West edge
-------------

The west edge is the same in both revisions. Its pins are spread from
y = 2.080 to 161.000, below the slice row's keep-out, 0.315 um apart on M4
and M6 in turn. The groups are listed below from south to north.

===================================================  =====  ===================  ==================
Group                                                Pins   Layers               y
===================================================  =====  ===================  ==================
``scan_in[c]`` and ``scan_out[c]`` in pairs,         288    M4 (``scan_in``),    2.080 to 92.712
``c`` = 0 to 143                                            M6 (``scan_out``)
``cmd_*``, in name order                             128    M4, M6               92.712 to 132.992
``clk_cfg``, ``clk_core``, ``rst_cfg_n``,            6      M4, M6               132.992 to 134.880
``rst_core_n``, ``scan_en``, ``test_mode``
``reg_*``, in name order                             83     M4, M6               134.880 to 161.000
===================================================  =====  ===================  ==================

2.4 East edge
-------------

The base revision has no signal pin on the east edge. In the late revision
the ECO places the W channel on the strip's part of that edge, from 1 um
above the core's south edge to 1 um below the slices' keep-out, on M4 and M6
in turn. Each pin takes the track of its layer nearest to its even share of
the stretch (0.138 um), or the next free track above. The groups are listed
below from south to north.

=============================================  =====  ======  ==================
Group                                          Pins   Layers  y
=============================================  =====  ======  ==================
``axi_wvalid``, ``axi_wready``, ``axi_wlast``  3      M4, M6  2.080 to 2.493
``axi_wdata[0]`` to ``axi_wdata[1023]``        1,024  M4, M6  2.493 to 143.388
``axi_wstrb[0]`` to ``axi_wstrb[127]``         128    M4, M6  143.388 to 161.000
=============================================  =====  ======  ==================

The handshake lies at the south end, nearest the AXI transfer tracker's
registers and the W lanes' clock gates. Lane 0 of W data, whose registers
stand farthest west, lies lowest.

2.5 Supply pins
---------------

``VDD`` and ``VSS`` are M9 straps that run the full height of the core, 1.6
um wide, in pairs on a 43.2 um pitch. The abstract of the base build above
(``make views-top``) holds 20 of each, the first ``VSS`` strap starting at
x = 11.08 and the first ``VDD`` strap at x = 14.68. The ECO does not touch
the grid, so both revisions have the same supply pins. The LEF abstract
gives their shapes.

3 Clocks, resets and modes
==========================

The block has the two clocks listed below. Both enter on the west edge, are
asynchronous to each other in every mode, and have no generated clock. Their
trees start at the pins and are the same in both revisions.

=============  ==========  ==========  =================  ================
Clock          ``func``    ``shift``   Setup uncertainty  Hold uncertainty
=============  ==========  ==========  =================  ================
``clk_core``   941 ps      10 ns       28 ps              8 ps
``clk_cfg``    4 ns        10 ns       28 ps              8 ps
=============  ==========  ==========  =================  ================

``rst_core_n`` and ``rst_cfg_n`` are active low and may change at any time.
Each is sampled by a two-stage synchronizer on every clock that it reaches
(``rst_core_n`` on ``clk_core``, ``rst_cfg_n`` on ``clk_cfg`` and on
``clk_core``), and no register has an asynchronous clear. A reset therefore
acts only while the clocks that sample it run, and each reset must be held
low for at least 8 cycles of its own clock with those clocks running. At
power-on both resets must be held low together for at least 8 core cycles,
because only both together clear the record of AXI transfers owed to the
memory. A handover from one reset to the other acts as two resets alone.
The overlap that counts as both together is given in the Greenling-A2A
interface specification, section 5.

A reset of one domain alone leaves the other running, with the effects given
in the Greenling-A2A interface specification, section 5, and in the
Greenling-A2A specification, section 3. In short, a core reset alone aborts
the running exchange and keeps the registers, and the block then completes
every AXI transfer it owes before ``cmd_ready`` rises again. A config reset
alone returns the registers to their defaults and lets a running exchange
finish on its copy, and no command is accepted until it ends. While a domain
is in reset, no port of that domain accepts a transfer.

The modes are set by the test controls as listed below.

==========  ===========  =============  =====================================
Mode        ``scan_en``  ``test_mode``  Use
==========  ===========  =============  =====================================
``func``    0            0              normal operation
``shift``   1            1              scan shift at 100 MHz on both clocks
==========  ===========  =============  =====================================

Scan has 144 chains of at most 500 flops. Chain 0 holds the register block
on ``clk_cfg`` and the others are on ``clk_core``. ``scan_out`` is 0 while
``scan_en`` is 0, and ``test_mode`` holds the synchronized resets off, so
scan alone sets the registers.

4 Port budgets
==============

The port budgets are the external delays of the block's constraints, in ps.
An input budget is the time that the chip takes outside the block before the
pin, and an output budget the time that it needs after the pin. Both count
from the mean arrival of the port's clock at the block's registers
(Greenling-A2A timing constraints, section 4). Every ``-min`` delay is 0.
Each input is driven by ``BUFx2_ASAP7_75t_R`` and each output carries 4 fF,
with 5% derates early and late. Setup is checked at SS (0.63 V, 100 C) and
hold at SS and FF (0.77 V, 0 C).

The ``-max`` delays of mode ``func`` are listed below. The rows that the
late revision changes are marked.

==================================================  =====  ============  ==========  ==============
Ports                                               Dir    Clock         Base        Late
==================================================  =====  ============  ==========  ==============
``link_tx_ready``, ``link_rx_valid``,               in     ``clk_core``  612         612
``link_rx_first``, ``link_rx_data``
``link_tx_valid``, ``link_tx_first``,               out    ``clk_core``  612         612
``link_tx_data``
``axi_rdata``                                       in     ``clk_core``  424         518, changed
``axi_wdata``                                       out    ``clk_core``  424         518, changed
``axi_arready``, ``axi_rvalid``, ``axi_rid``,       in     ``clk_core``  376.4       376.4
``axi_rresp``, ``axi_rlast``, ``axi_awready``,
``axi_wready``, ``axi_bvalid``, ``axi_bid``,
``axi_bresp``
``axi_arvalid``, ``axi_araddr``, ``axi_arid``,      out    ``clk_core``  376.4       376.4
``axi_arlen``, ``axi_arsize``, ``axi_arburst``,
``axi_rready``, ``axi_aw*``, ``axi_wvalid``,
``axi_wstrb``, ``axi_wlast``, ``axi_bready``
``cmd_valid``, ``cmd_send_base``,                   in     ``clk_core``  376.4       376.4
``cmd_land_base``, ``cmd_chunks``, ``cmd_tag``
``cmd_ready``, ``cmd_done_valid``,                  out    ``clk_core``  376.4       376.4
``cmd_done_tag``, ``cmd_done_status``
``reg_req``, ``reg_write``, ``reg_addr``,           in     ``clk_cfg``   1,600       1,600
``reg_wdata``
``reg_ack``, ``reg_rdata``                          out    ``clk_cfg``   1,600       1,600
``rst_core_n``, ``rst_cfg_n``                       in     none          bounded     bounded
``scan_en``, ``test_mode``, ``scan_in``             in     none          held at 0   held at 0
``scan_out``                                        out    none          constant    constant
==================================================  =====  ============  ==========  ==============

The link budgets are 65% of the period, because the link layers launch and
capture deep inside their hard macros. R and W data take 45% in the base
revision and 55% in the late one, and every other port 40% of its clock's
period. R data is registered at its pins and W data leaves from registers,
so the block's own share of a data path is a register, a port buffer and
the wire to the pin. The resets have no budget and are bounded to 941 ps
from the pin with no hold check (Greenling-A2A timing constraints, section
6.3).

In mode ``shift`` every port has 40% of the 10 ns period, 4,000 ps, in both
revisions. The chains on ``clk_core`` and the link, AXI and command ports
are timed against ``clk_core``, and chain 0 and the register port against
``clk_cfg``. ``scan_en`` and ``test_mode`` are held at 1. The late patch of
the shift constraints changes no budget, because 4,000 ps is longer than the
functional 518 ps.

5 Protocols
===========

The link ports, the AXI4 master, the command port and the register port are
specified in the Greenling-A2A interface specification, sections 1 to 5. The
link layer must deliver each port's words in order and without loss to the
same port of the destination rank. The AXI4 slave must accept single-beat
INCR transfers of 128 bytes and return B responses in order for each ID. It
must keep answering while the engine's core domain alone is in reset,
because the engine completes every transfer it owes once the reset ends.

Software must follow the rules below for the engine to reach full rate and
to recover from faults.

* Every rank gives one exchange the same ``cmd_tag``, and successive
  commands carry successive tags (``cmd_tag`` + 1 modulo 256).
* ``TIMEOUT`` is never set to 0, because 0 turns the progress timer off and
  an exchange that loses a chunk to a bad header then never completes. Its
  reset value is 0x100000 core cycles.
* ``WINDOW`` stays at its reset value of 127 for full rate. A smaller window
  paces the exchange at the cost of rate (Greenling-A2A specification,
  section 5.4).
* ``SEND_STRIDE`` and ``LAND_STRIDE`` are at least ``1024 * cmd_chunks``,
  and the send and landing areas do not overlap. Overlapping rows end with
  undefined contents.
* After a core reset of any rank, or an exchange that ended with the
  time-out bit, the next command is given only when every rank is out of
  reset and has ended that exchange.

The throughput targets hold for slices of 3 chunks or more and for fabric
latency up to 119 cycles each way, as derived in the Greenling-A2A
specification, section 5.

6 Power
=======

The block takes power from the chip's grid at its M9 straps over its whole
area. Static IR drop inside the block is held to 3% of the supply, 1% in the
port slices and 2% in the top's grid, measured at the typical corner
(0.70 V). The chip's drop up to the block's supply pins is not part of this
budget. Each of the 32 SRAM macros counts 3 mW. The cells' power comes from
the sustained workload's activity, and its figure is in the run records.

7 Late revision
===============

The late revision is made by a script on the routed base database, so the
base stays as the flow builds it. The script moves the 1,155 W pins to the
east edge (section 2.4), moves each W port's own buffer beside its pin, and
reroutes those nets. It then repairs timing at SS and at FF, each corner in
a session of its own, and removes hold buffers that FF does not need from
paths that miss setup at SS. The W output registers keep their places in
the south-east corner of the strip, because their clock tree is frozen.
Where W output paths fail, the repair takes their cells to SLVT and to
larger sizes.

The clock trees, macros, outline, RTL, port slices and every other pin are
kept. The late sign-off configuration checks this against the routed base,
and holds the share of the top's instances added or moved to at most 20%.
The late netlist is compared with the base netlist and with the RTL by
equivalence proofs (section 8), and the late revision has a sign-off run of
its own (``make signoff-late``).

8 Hand-off
==========

``make handoff`` (the default target) builds both levels to GDS, the views
of the slice and of both revisions of the top, and the three equivalence
proofs. It then empties ``build/handoff`` and fills it with one folder for
each level and revision. A stage target skips its work when its inputs are
unchanged, and ``make views-late`` builds the base top first.

The Liberty models are written one corner a session, SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C), from the level's layout constraints
without their ``set_driving_cell`` line. These are the functional budgets
with ``test_mode`` held at 0, and for the late revision the patched copy
with 518 ps. The parasitics are extracted as sign-off extracts them, one
file a corner. The arcs of the timing models that pass through a staging
macro rest on its typical-only view, derated by 10%, and are estimates. The
top's models are built on the slices' own models.

The files of ``build/handoff/greenling_a2a`` are listed below with the make
target that builds each.

==========================================  ===========================================  ===============
File                                        Content                                      Target
==========================================  ===========================================  ===============
``greenling_a2a.gds``                       layout with the eight slices merged          ``final-top``
``greenling_a2a.lef``                       abstract with pins, supply pins and          ``views-top``
                                            obstructions
``greenling_a2a_SS.lib``, ``_TT.lib``,      timing model, one a corner                   ``views-top``
``_FF.lib``
``greenling_a2a.v``                         gate-level netlist with scan, slices as      ``final-top``
                                            instances of ``a2a_port_slice``
``greenling_a2a_SS.spef``, ``_TT.spef``,    parasitics of the top, one a corner          ``views-top``
``_FF.spef``
``greenling_a2a.func.sdc``, ``.shift.sdc``  constraints of each mode, as in              ``views-top``
                                            ``constraints/``
``equivalence/top/``                        proof of the routed netlist against the      ``eq-top``
                                            RTL: job, verdict, report and log
==========================================  ===========================================  ===============

``build/handoff/greenling_a2a_late`` holds files of the same names, built by
the targets below. The module keeps its name ``greenling_a2a`` in both
revisions, so the folder tells them apart.

==========================================  ===========================================  ==================
File                                        Content                                      Target
==========================================  ===========================================  ==================
``greenling_a2a.gds``, ``greenling_a2a.v``  layout and netlist after the ECO             ``final-late``
``greenling_a2a.lef``, ``_SS.lib``,         abstract, timing models and parasitics       ``views-late``
``_TT.lib``, ``_FF.lib``, ``_SS.spef``,
``_TT.spef``, ``_FF.spef``
``greenling_a2a.func.sdc``, ``.shift.sdc``  the base's constraints with the late         ``constraints-late``
                                            patches applied
``eco/late_pins.tcl``                       W pins, port buffers and reroute             source
``eco/late_repair.tcl``, ``late_trim.tcl``  timing repair and hold buffer trim           source
``eco/late_budgets.tcl``                    check of the 518 ps data budgets             source
``eco/*.sdc.patch``                         late patches of the func, shift and layout   source
                                            constraints
``eco/eco.mk``                              make stages of the ECO                       source
``equivalence/late_base/``                  proof of the late netlist against the base   ``eq-late-base``
                                            netlist
``equivalence/late_rtl/``                   proof of the late netlist against the RTL    ``eq-late-rtl``
==========================================  ===========================================  ==================

The chip top needs the slice's views for flat timing across the levels, and
``build/handoff/a2a_port_slice`` holds them. Its GDS is already merged into
both tops. Its files are listed below.

===========================================  ==========================================  ===============
File                                         Content                                     Target
===========================================  ==========================================  ===============
``a2a_port_slice.gds``                       routed slice                                ``final-slice``
``a2a_port_slice.lef``                       abstract                                    ``views-slice``
``a2a_port_slice_SS.lib``, ``_TT.lib``,      timing model, one a corner                  ``views-slice``
``_FF.lib``
``a2a_port_slice.v``                         gate-level netlist with scan                ``views-slice``
``a2a_port_slice_SS.spef``, ``_TT.spef``,    parasitics, one a corner                    ``views-slice``
``_FF.spef``
``a2a_port_slice.func.sdc``, ``.shift.sdc``  constraints of each mode                    source
===========================================  ==========================================  ===============

9 Known limitations
===================

W throughput under back-pressure. The write engine keeps no copy of the rows
it reads from the landing staging, so each W beat that the memory refuses
(``axi_wready`` 0 while ``axi_wvalid`` is 1) is followed by six cycles
without a W beat while the rows in flight are read again. The W channel
runs at full rate only while ``axi_wready`` stays 1, and the 95% write goal
holds while fewer than about 0.7% of cycles refuse a beat. The figures
measured with ``axi_wready`` low in 1, 2 and 5% of cycles are given in the
Greenling-A2A specification, section 14 (run w_backpressure).

The limitation holds in both revisions, because their RTL is the same. A
memory port that can accept a W beat in every cycle avoids it.

Late data budgets in sign-off. The locked port entries of 424 ps for
``axi_rdata`` and ``axi_wdata`` match before the late sign-off
configuration's own entries of 518 ps, and the first entry that matches
binds. Sign-off therefore holds the late constraints only to at least
424 ps on the data ports, and cannot hold them to 518 ps. Its timing runs
read the late constraints, which carry 518 ps.
``make check-late-budgets`` reads the delay that the late functional
constraints set on every bit of R and W data and fails where one is below
518 ps. ``make signoff`` runs it after the sign-off runs.
