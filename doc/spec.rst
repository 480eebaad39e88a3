===========================================
Greenling-A2A specification
===========================================

Greenling-A2A moves the dispatch and combine exchanges of an expert-parallel
layer between the ranks of a scale-up domain. One engine serves eight link
ports and one AXI4 memory port at 1.0625 GHz. The ports, word formats and
registers are given in the interface specification; this document gives the
structure, the partition interface, the floorplan, the clocks and the
budgets.

.. note:: Sections 1 to 4 are the contract between the top and the port
   slice. Sections on floorplan, clocking, budgets and derivations follow.

1 Structure
===========

The design has two levels.

=========  ==================  ==========================  =================================================
Level      Module              Instances                   Units
=========  ==================  ==========================  =================================================
Top        ``greenling_a2a``   1                           step scheduler, memory engine, TX and RX rotators,
                                                           command port, register block, clock and reset wrappers
Partition  ``a2a_port_slice``  8, ``u_slice0`` to          link registers, flit builder, flit parser, CRC-32C,
                               ``u_slice7``                open step slots with credits, send and landing staging
=========  ==================  ==========================  =================================================

Slice ``k`` serves link port ``k`` and holds lane ``k`` (bits ``128k+127:128k``)
of every staged row of every port. The slice takes no parameter; its index
arrives on ``slice_index``, tied at the top.

Every SRAM, clock gate, synchronizer and reset synchronizer sits behind a
wrapper of its own: ``a2a_sram_256x128``, ``a2a_clock_gate``, ``a2a_sync`` and
``a2a_reset_sync``.

2 Partition interface
=====================

2.1 Phase
---------

The top keeps one phase counter ``P(t)`` (cycle count mod 8). It delivers to
every slice a registered copy on ``phase`` that equals ``P(t)`` in cycle
``t``, so both sides use the same phase in the same cycle.

At phase ``f``, slice ``k`` makes the rotated accesses of port
``(k - f) mod 8``. Equally, port ``p`` reaches lane ``(p + f) mod 8``.

2.2 Staging layout
------------------

Each slice has two send banks and two landing banks, each one
``fakeram_256x128`` behind ``a2a_sram_256x128``.

==========================  ======================================================
Item                        Rule
==========================  ======================================================
bank of lane k, port p      ``(k - p) mod 2``
address in the bank         ``64 * (p / 2) + 8 * stage + row``
send stage                  one of the port's 8 send chunks (``stage``)
landing stage               one of the port's 8 landing chunks
==========================  ======================================================

The rotated access of slice ``k`` in phase ``f`` therefore always uses bank
``f mod 2``. Row-wide accesses use the other bank.

2.3 Send staging read (TX rotation)
-----------------------------------

The timing below counts cycles from the request. Every signal named is driven
from a register unless the row says it is a multiplexer.

=====  ==================================================================================
Cycle  Event
=====  ==================================================================================
t      slice p drives ``txreq_valid``/``txreq_addr`` for lane ``k = (p + P(t)) mod 8``
t+1    top register of port p drives ``strd_valid``/``strd_addr`` of slice ``k``
       (slice k selects port ``(k - P(t+1) + 1) mod 8``)
t+2    slice k address register drives the send bank ``P(t) mod 2``
t+3    bank read data; registered at the end of the cycle
t+4    slice k drives ``strd_data``; the top multiplexer drives slice p's ``txlane_data``
       from slice ``(p + P(t+4) - 4) mod 8``
t+5    the lane is in slice p's TX buffer
=====  ==================================================================================

Slice p keeps track of its own requests, so no valid returns with the data.
The staging read takes 5 cycles, within the 7 that the rotation allows.

2.4 Send staging write (R, row-wide)
------------------------------------

The top drives ``rwr_valid``, ``rwr_port``, ``rwr_addr`` and ``rwr_data``
(lane k) to every slice in the same cycle, from the R input registers. A slice
writes the lane into bank ``(k - rwr_port) mod 2`` in the first cycle in which
that bank is not in rotated use, at most one cycle later. The top never
offers two rows of the same port parity in consecutive cycles, so a slice
holds at most one deferred write. Each slice keeps a queue of four rows for
margin.

The top pulses ``staged_valid`` to slice p at least 4 cycles after the last
row of a stage was offered, so every slice has written it before the builder
can read it.

2.5 Landing staging write (RX rotation)
---------------------------------------

In cycle t, slice p drives ``rxlane_valid``, ``rxlane_addr`` and
``rxlane_data`` from registers for lane ``(p + P(t)) mod 8``. The top
multiplexer drives slice k's ``lwr_*`` in the same cycle from port
``(k - P(t)) mod 8``. Slice k registers it and writes landing bank
``P(t) mod 2`` in cycle t+1.

Slice p raises ``wrow_valid`` for a landing row no earlier than 3 cycles after
it drove the row's last lane, so every lane is written before the row is read.

2.6 Landing staging read (W, row-wide)
--------------------------------------

The top accepts a row on ``wrow_valid``/``wrow_ready`` and later drives
``lrd_valid``, ``lrd_port`` and ``lrd_addr`` to every slice in one cycle t,
from registers. Slice k reads landing bank ``(k - lrd_port) mod 2`` in the first
cycle that bank is free, and drives ``lrd_data`` from a register in cycle t+4
in every case. The top never issues two reads of the same port parity in
consecutive cycles. The top pulses ``wdone_valid`` with the stage to slice p
when the W beat of that row has been accepted.

2.7 Steps and chunks
--------------------

The top offers a step on ``open_*`` with its destination ``(r + s) mod N`` and
source ``(r - s) mod N``. ``open_ready`` is 1 while the slice has a free slot.
The slice pulses ``sent_valid`` when the last chunk of a step has left on the
link, and frees the slot when the step is sent, every landing row of it has
had its W beat accepted, and its last trailer was checked.

The slice asks for chunks on ``fetch_*``: destination rank, chunk index and
the send stage to fill. The top issues the 8 row reads and pulses
``staged_valid`` (2.4). A stage returns to the free list when its trailer
leaves.

A landing row is offered on ``wrow_*`` with its stage, row, source rank, chunk
index and step. ``wrow_last`` marks the last row of the step's last chunk. The
top writes it to ``land_base + src * LAND_STRIDE + 1024 chunk + 128 row`` with
AWID equal to the port, and sets the step's landed bit when the B response of
the ``wrow_last`` row returns. B responses return in order for each AWID, so
every earlier row of the step has landed by then.

While ``xchg_active`` is 0 the slice holds every slot free, drops link words,
and clears its staging free lists and credit counts. The early-credit table is
cleared only by reset.

2.8 Fetch and credit rules
--------------------------

A slot fetches its chunks in order, the lowest open step first. At most 4 of
a port's 8 send stages may hold chunks that no credit covers yet, so credited
chunks can always be fetched. The builder sends, among staged chunks that hold
a credit, the one of the lowest step. The receiver grants credits to its lowest
open step that still needs them. With these rules the lowest incomplete step
of all ranks always moves, which the message model checks.

3 Clocks, resets and modes
==========================

The clocks are given below with their periods in each mode.

=============  ====  ==========  ==========  ===================================
Clock          Edge  Functional  Scan shift  Domain
=============  ====  ==========  ==========  ===================================
``clk_core``   west  0.941 ns    10 ns       everything but the register block
``clk_cfg``    west  4.0 ns      10 ns       register block
=============  ====  ==========  ==========  ===================================

Each reset is asserted asynchronously and released through ``a2a_reset_sync``
in its own domain. All other registers have synchronous resets. The AXI
output registers and the record of owed AXI transfers are reset only when
both resets are asserted together, through a reset synchronizer of their
own.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz.
