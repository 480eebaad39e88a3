===========================================
Greenling-A2A specification
===========================================

Greenling-A2A moves the dispatch and combine exchanges of an expert-parallel
layer between the ranks of a scale-up domain. One engine serves eight link
ports and one AXI4 memory port at 1.0625 GHz. At full rate one 1,024-bit row
enters from memory and one leaves to memory every cycle, and every link port
sends and receives one 128-bit word a cycle. The ports, link words, registers
and reset rules are given in the Greenling-A2A interface specification.
Sections 1 to 3 below are the interface between the top and the port slice,
and both levels are built to them.

1 Structure
===========

The design has two levels, listed below.

=========  ==================  ==========================  =================================================
Level      Module              Instances                   Units
=========  ==================  ==========================  =================================================
Top        ``greenling_a2a``   1                           step scheduler, memory engine, TX and RX rotators,
                                                           command port, register block, clock and reset wrappers
Partition  ``a2a_port_slice``  8, ``u_slice0`` to          link registers, flit builder, flit parser, CRC-32C,
                               ``u_slice7``                open step slots with credits, send and landing staging
=========  ==================  ==========================  =================================================

Slice ``k`` serves link port ``k`` and holds lane ``k`` (bits ``128k+127:128k``)
of every staged row of every port. The slice takes no parameter. Its index
arrives on ``slice_index``, tied at the top, so the eight instances share one
netlist and one layout.

Every SRAM, clock gate, synchronizer and reset synchronizer sits behind a
wrapper of its own (``a2a_sram_256x128``, ``a2a_clock_gate``, ``a2a_sync`` and
``a2a_reset_sync``).

2 Partition interface
=====================

2.1 Phase
---------

The top keeps one phase counter ``P(t)`` (cycle count mod 8). It delivers to
every slice a registered copy on ``phase`` that equals ``P(t)`` in cycle
``t``, so both sides use the same phase in the same cycle.

At phase ``f``, slice ``k`` makes the rotated accesses of port
``(k - f) mod 8``. Equally, port ``p`` reaches lane ``(p + f) mod 8``. Here
``f`` is the phase of the cycle in which port ``p`` requests the lane (cycle
``t`` of sections 2.3 and 2.5), and the later stages of that access keep the
same pairing.

2.2 Staging layout
------------------

Each slice has two send banks and two landing banks, each one
``fakeram_256x128`` behind ``a2a_sram_256x128``. Lanes are placed in them by
the rules below.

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

The timing of a send staging read is given below in cycles from the request.
Every signal named is driven from a register unless the row says it is a
multiplexer.

=====  ==================================================================================
Cycle  Event
=====  ==================================================================================
t      Slice p drives ``txreq_valid`` and ``txreq_addr`` for lane ``k = (p + P(t)) mod 8``.
t+1    The top register of port p drives ``strd_valid`` and ``strd_addr`` of slice ``k``
       (slice k selects port ``(k - P(t+1) + 1) mod 8``).
t+2    The address register of slice k drives send bank ``P(t) mod 2``.
t+3    The bank returns the data, which is registered at the end of the cycle.
t+4    Slice k drives ``strd_data``, and the top multiplexer drives slice p's
       ``txlane_data`` from slice ``(p + P(t+4) - 4) mod 8``.
t+5    The lane register at slice p's pins holds the lane.
t+6    The lane is in slice p's TX buffer.
=====  ==================================================================================

Slice p keeps track of its own requests, so no valid returns with the data.
The staging read takes 6 cycles, within the 7 that the rotation allows. The
lane register gives ``txlane_data`` one load a bit at the pins, where a
direct write would load all 16 entries of the TX buffer within the slice's
15% of the cycle.

2.4 Send staging write (R, row-wide)
------------------------------------

The top drives ``rwr_valid``, ``rwr_parity``, ``rwr_addr`` and ``rwr_data``
(lane k) to every slice in the same cycle, from the R input registers. A slice
registers the offer at its pins, moves it into a queue in the next cycle, and
writes it into bank ``(k - p) mod 2`` of its port p (``rwr_parity`` is the
parity of p) in the first cycle in which that bank is not in rotated use,
three or four cycles after the offer. The top never offers two rows of the
same port parity in consecutive cycles, so a slice holds at most one deferred
write. Each slice keeps a queue of four rows for margin.

The top pulses ``staged_valid`` to slice p at least 4 cycles after the last
row of a stage was offered. Slice p registers the pulse before its slots see
it, so every slice has written the stage before the builder can request it.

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

The top accepts a row on ``wrow_valid`` and ``wrow_ready``, and later drives
``lrd_valid``, ``lrd_parity`` (the parity of the row's port p) and
``lrd_addr`` to every slice in one cycle t,
from registers. Slice k reads landing bank ``(k - p) mod 2`` in the
first cycle that bank is free, and drives ``lrd_data`` from a register in
cycle t+4 in every case. The top never issues two reads of the same port
parity in consecutive cycles. The top pulses ``wdone_valid`` with the stage to
slice p in the cycle after the W beat of that row is accepted.

The top keeps no copy of a row in flight. When the W output register cannot
take a row that arrives (``axi_wready`` low), that row and every later one in
flight are read again from the landing staging, so a slice keeps a landing
row until its ``wdone_valid``. The rewind starts in the cycle after the row
that was not taken, so ``axi_wready`` drives no more than the W register and
one flop. The W channel therefore runs at full rate while ``axi_wready`` is 1.
After each beat that it refuses, the held beat goes in the next cycle and
``axi_wvalid`` then stays 0 for six cycles while the row at the ring head is
read again. Section 14 gives the throughput that results.

2.7 Steps and chunks
--------------------

The top offers a step on ``open_*`` with its destination ``(r + s) mod N`` and
source ``(r - s) mod N``. ``open_ready`` is 1 while the slice has a free slot.
The slice pulses ``sent_valid`` when the last chunk of a step has left on the
link. It frees the slot when the step is sent, every landing row of it has had
its W beat accepted, and its last trailer was checked.

The slice asks for chunks on ``fetch_*`` with the destination rank, the chunk
index and the send stage to fill. The top issues the 8 row reads and pulses
``staged_valid`` (section 2.4). A stage returns to the free list when its
trailer leaves.

A landing row is offered on ``wrow_*`` with its stage, row, source rank, chunk
index and round (``wrow_round``, the step divided by 8, because the low step
bits equal the port). ``wrow_last`` marks the last row of the step's last chunk.
The last row of a chunk is offered only once the chunk has ended, by its
trailer or by a cut, and only a trailer lets it carry ``wrow_last``, so the
rows of a cut chunk never carry it. A cut returns the chunk's credit to its
slot, and its landing stage waits for the same chunk sent again (section
4.2). When the cut attempt completed all 8 rows, the chunk sent again writes
none of them and offers its last row once more at its trailer, with
``wrow_last``, so the chunk counts.
On the TX side a header waits for its chunk's first payload word, so a chunk
leaves without gaps once it has started. The
top writes it to ``land_base + src * LAND_STRIDE + 1024 chunk + 128 row`` with
AWID equal to the port, and sets the step's landed bit when the B response of
the ``wrow_last`` row returns. B responses return in order for each AWID, so
every earlier row of the step has landed by then.

While ``xchg_active`` is 0 the slice holds every slot free, drops chunks, and
clears its staging free lists and credit counts. Credit words and the credit
fields of headers whose check and type are right still go to the
early-credit table with their ``dest``, because a peer that has started the
next exchange grants credits for it before this rank's command arrives. The
slice judges that ``dest`` only when the step opens, against ``xchg_rank``
of the opening exchange (section 5.5). The early-credit table is cleared
only by reset.

2.8 Fetch and credit rules
--------------------------

A slot fetches its chunks in order, the lowest open step first. At most 6 of
a port's 8 send stages may hold chunks that no credit covers yet, so credited
chunks can always be fetched. A chunk takes about 300 cycles from its fetch
request to staged (memory latency of 200 to 260 cycles and about 40 in the
engine), which is 4.5 chunk times on the link, so a limit of 4 left the link
idle whenever credits arrived just in time. The builder sends, among staged chunks that hold
a credit, the one of the lowest step. The receiver grants credits to its lowest
open step that still needs them. With these rules the lowest incomplete step
of all ranks always moves, which the message model checks.

Two cases in the slot pipeline need a bypass, which the slot pipeline model
checks:

* When a credit reaches a slot in the cycle in which the builder takes one
  from it, the count becomes the old count plus the credits less one.
* A credit that arrives in the cycle in which its step opens is added to the
  credits that the slot takes from the early-credit table, and the entry is
  cleared.

3 Clocks, resets and modes
==========================

The clocks are given below with their periods in each mode.

=============  ====  ==========  ==========  ===================================
Clock          Edge  Functional  Scan shift  Domain
=============  ====  ==========  ==========  ===================================
``clk_core``   west  0.941 ns    10 ns       everything but the register block
``clk_cfg``    west  4.0 ns      10 ns       register block
=============  ====  ==========  ==========  ===================================

Each reset pin is sampled by an ``a2a_reset_sync`` (two flops with no clear)
on every clock that it reaches. ``rst_core_n`` is sampled by
``u_core_reset_sync`` on ``clk_core``, and ``rst_cfg_n`` by
``u_config_reset_sync`` on ``clk_cfg`` and by ``u_config_reset_core_sync`` on
``clk_core``. A reset is therefore asserted and released at clock edges, and
no register has an asynchronous clear. The pins reach no other logic.

The synchronized levels are used as listed below.

==========================  ====================================================
Logic                       Reset
==========================  ====================================================
top core logic              ``core_rst_n``, from the register ``core_reset_q``
                            after ``u_core_reset_sync``
``axi_bready``              a second copy of ``core_reset_q``, beside the B pins
slices                      ``slice_rst_n``, a register of ``core_rst_n``,
                            registered again in the slice
register block              ``u_config_reset_sync``
``cmd_ready``               also gated with ``u_config_reset_core_sync``
AR, AW and W output         ``axi_reset_q``, low for both resets together
registers, owed AXI record
==========================  ====================================================

``core_reset_q`` and the register of ``axi_bready`` load the same level at
the same edge, so B responses are taken in exactly the cycles in which the
core logic is out of reset. ``axi_reset_q`` goes low when the core level and
the ``clk_core`` level of the config reset have both been low for three core
cycles. Both levels pass two stages on ``clk_core``, so a pin overlap
shorter than one core cycle shows both low for at most two cycles, and a
handover acts as two resets alone. The overlap that counts as both together
is given in the interface specification, section 5.

The slice registers ``rst_n`` at its boundary like every other input and
drives its own reset tree from that register. The slices therefore enter
and leave reset two clock edges after the top's core logic, and each reset
tree has a whole cycle.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz.

4 Data flow
===========

4.1 Send path
-------------

The step scheduler opens step ``s`` on port ``s mod 8`` under the rules of the
interface specification, section 2.1. The slice asks for the chunks of its
open steps (section 2.7), and the memory engine issues their row reads. Steps
open ahead of the one being sent, so the next step's first chunk is staged
before the link needs it. A chunk's send stage is taken from the port's free
list when its reads are issued.

Every read is one beat with ARID 0, so R beats return in issue order. A tag
FIFO with one entry per chunk gives each beat its port, stage and row. Reads
alternate strictly between even and odd ports, because each port parity maps
lanes to one bank per slice (section 2.2). When only ports of one parity have
chunks to fetch, reads run at half rate. This happens at small ``N`` and near
the end of an exchange, never in the steady state of a large one.

The flit builder of port ``p`` picks, among staged chunks that hold a credit,
the chunk of the lowest step. The credit check and decrement take one cycle,
so back-to-back chunks to one peer never bubble. The builder then requests
the chunk's lanes one a cycle in the order the rotation brings them
(section 2.3). A 16-word TX buffer puts the lanes back in order 0 to 7 and
absorbs ``link_tx_ready`` backpressure. A lane is requested only when an entry
is reserved for it, counting the reads in flight. The builder sends a header,
the 64 payload words and a trailer with the CRC-32C of the payload. The stage
returns to the free list when the trailer leaves.

4.2 Receive path
----------------

The parser of port ``p`` checks a header's own check field before any lookup
and then finds the slot by exchange number and step. The checks are those of
the interface specification, section 2.5. A chunk that fails goes whole to a
discard sink and records a protocol error.

Payload words go into an eight-entry RX buffer indexed by lane. The RX rotator
carries lane ``k`` to slice ``k``, which writes it into the landing stage that
was reserved when the credit was granted (the interface specification,
section 2.4). Each landing row is written to memory as soon as its eight lanes
are in, with AWID equal to the port and rows of even and odd ports
alternating. The landing stage is freed
when its eighth W beat has been accepted and its trailer checked. A bad CRC is
recorded, and the chunk still counts.

A chunk that is cut (the interface specification, section 2.5) keeps its
landing stage, held for its slot. The credit that the cut returns to the
slot is covered by that stage, so the landing pool is not charged for it and
never goes below zero. The slot's next accepted header can only be the same
chunk sent again, and it resumes the held stage even when no other stage is
free. The rows that the cut attempt completed are written to memory once.
Their words in the chunk sent again are checked by the chunk CRC and not
written, and the remaining rows land as usual. A held stage is not freed
until its chunk is sent again, so a cut chunk that is never sent again
keeps its stage until the exchange ends.

B responses return in order for each AWID. The top counts them per port and
sets a step's landed bit when the B response of its ``wrow_last`` row returns
(section 2.7).

4.3 Memory ordering
-------------------

The engine orders no read against any write, and no write of one port against
a write of another. Where the send area overlaps a landing zone, or landing
zones overlap (for example with ``LAND_STRIDE`` at its reset value of 0), the
final memory contents depend on the memory's order and are not defined.

5 Chunks, credits and slots
===========================

5.1 Framing
-----------

A chunk is 8 rows (1 KB, 64 payload words) and takes 66 words on the link.
Credits are returned three to a credit word, and the last one or two
credits of a step in a word of their own (the interface specification,
section 2.4). At
``N`` = 128 a credit rarely finds a header going to its rank, because port
``p`` sends headers to ranks ``r + s'`` with ``s' mod 8 = p`` while the
credits of step ``s`` go to ``r - s``. The framing cost is therefore 66 + 1/3
words for 64 payload words, or 3.5% of the link.

Each port carries one eighth of every row, so the beat rate is the link load
times the payload share. The payload share is 64 / 66.33 = 96.5%, so beats
reach 95% when the links are 98.5% busy.

A credit word carries the credits of one step only. A step that is granted
all its credits at once sends them at once, so short slices pay more framing.
The cost for each slice length is given below, as the most that the rule
sends.

==============  =======================  =============  ================================
``cmd_chunks``  Credit words per chunk   Payload share  Link load for 95% of beats
==============  =======================  =============  ================================
1               1                        95.5%          99.5%
2               1/2                      96.2%          98.7%
3               1/3                      96.5%          98.5%
4               1/2                      96.2%          98.7%
8               3/8                      96.4%          98.5%
large           1/3                      96.5%          98.5%
==============  =======================  =============  ================================

A credit word that waits behind a chunk also takes the credits granted in
the meantime, so a port sends a little less. Over seeds 1 to 32 the workload
of section 14 measured at most 0.333, 0.467 and 0.365 credit words per chunk
at ``cmd_chunks`` 3, 4 and 8.

Short slices therefore pay more framing, and section 14 gives the slice
lengths at which the throughput goals were measured and met.

5.2 Credit round trip
---------------------

A landing stage that is freed is granted again at once, and its credit then
travels to the sender, becomes a chunk, and returns over the fabric. With
fabric latency ``F`` each way the cycle of one landing stage is made of the
parts below. The pipeline depths are those of sections 2 and 4, and an error
of a few cycles in them moves the bound by half as much.

=========================================================  ==================
Part                                                       Cycles
=========================================================  ==================
grant after the free                                       1
wait for two more credits of the same word                 up to 133
wait for the end of the chunk on the port                  up to 65
credit word to the pin, fabric, sender's parser            2 + F + 6
header to trailer at the sender, fabric back               65 + F
trailer to the free after the last W beat                  20
=========================================================  ==================

The sum is ``2F + 94`` cycles plus the two waits. The port frees one stage
every 66.33 cycles at full rate, so the 8 landing stages (528 words of the
link) must come round within 531 cycles. In the worst alignment of both waits
this holds for ``F`` up to 119 cycles, and at ``F`` = 100 the margin is 39
cycles. Beyond 119 cycles the link idles for part of each three-credit batch.
At ``cmd_chunks`` = 1 the credit leaves without batching, and the bound is
``F`` = 186.

The sender's staging covers memory latency in the same way. A send stage is
refilled and sent again within 531 cycles while the read latency is below
about 450 cycles.

5.3 Open slots
--------------

A slot holds one step in both directions from its opening until the step is
sent and every landing row of it has had its W beat accepted. It is not held
through the write response. Its life is the credit's trip to the source, the
source's chunks and their trip back, and the last landing writes. For a step
of ``c`` chunks that is about ``2F + 159 + 66.33 (c - 1)`` cycles, or 359
cycles at ``F`` = 100 and ``c`` = 1.
A port completes one chunk every 66.33 cycles, so it needs 6 slots for
one-chunk steps at ``F`` = 100. ``OPEN_SLOTS`` = 8, the lowest accepted
value, therefore covers the slot round trip for any slice length while ``F``
is at most 186 cycles, and the landing pool of section 5.2 is the tighter
bound.

``OPEN_SLOTS`` is set after the first synthesis to bring the slice nearest
19,000 cells, within 8 to 32.

5.4 Window
----------

A step stays inside ``WINDOW`` until its landed bit is set, which waits for
the write response as well. With memory write latency ``M`` a step lives about
``2F + M + 102 + 66.33 c`` cycles from opening to landing. Each port therefore
needs ``1 + (2F + M + 102) / (66.33 c)`` steps inside the window, and the
window must hold eight times that. The values below are for ``F`` = 100 and
``M`` = 200.

==============  =================  ================
``cmd_chunks``  Steps per port     ``WINDOW`` needed
==============  =================  ================
1               8.6                69
2               4.8                39
4               2.9                24
8               1.9                16
==============  =================  ================

The reset value of 127 leaves the slots as the only limit, which is what full
rate needs. A smaller window paces the exchange at the cost of rate.

5.5 Early credits
-----------------

Credits that arrive for a step that is not open wait in the port's
early-credit table, one entry per exchange parity and step, with their
exchange number. Credits whose exchange number differs from the one held in
their entry replace the entry. Words on one port from one rank arrive
in order, so the later exchange is always the one to keep. This case arises
only after an exchange was aborted at one rank and not at another.

The table keeps one ``dest`` for each parity rather than one for each entry,
because every credit of one exchange names the same rank. A credit with
another ``dest`` clears the entries of its parity. The slice's copy of
``RANK`` is loaded only while a command is taken, so the ``dest`` of a credit
that arrives before then cannot be judged on arrival. A register compares
the ``dest`` kept for the parity of ``xchg_number`` with ``xchg_rank`` in
every cycle, and at opening it gates the entry's count, which settles before
the exchange compare. The rule seen at the link is given in the interface
specification, sections 2.4 and 2.5.

6 Staging layout and rotation
=============================

Every cycle at full rate a slice needs one rotated access and one row-wide
access in each direction. The layout of section 2.2 puts the two in different
banks, so each bank has a row-wide slot every other cycle. The row-wide demand
on a bank is half a row per cycle times the payload share, or 0.48, so 96%
of its row-wide slots are used. The queues of four rows for R writes and two
for landing reads absorb the jitter of strict parity alternation.

A lane waits in the TX buffer up to 7 cycles for its turn in lane order. At
full rate the buffer therefore holds the reads in flight plus at most 8 words,
which is 14 of the 16 entries for the 6-cycle read of section 2.3. The spare
cycle of the 7 that the rotation allows is kept for a register stage in the
TX rotator, should the wire across the strip not close in one cycle. The RX
rotator has no such spare cycle.

The phase counter makes every slice serve each port once in 8 cycles.
Because the bank follows the phase parity, no rotated access ever waits, and
row-wide accesses wait at most one cycle (sections 2.4 and 2.6).

7 Steps, commands and registers
===============================

Steps, addresses and link words follow the interface specification, section
2. Commands and completion follow its section 3, and the registers its
section 4.

On accepting a command the core asks the register block for a copy of the
registers through ``a2a_sync``. The register block loads a held copy of
every register and raises its acknowledge. The core loads the held copy two
core cycles after the acknowledge leaves its synchronizer, under the bound of
section 10.3. It then keeps watching the acknowledge for longer than the
synchronizer latency. If the acknowledge falls in that time, a config reset
has met the copy, so the copy is discarded and the command completes with the
config status bit before any AXI access.

Register reads return the live registers, so a read after a write sees it even
while the held copy is in use. The held copy is what the exchange sees.

The progress timer counts core cycles without progress as defined in the
interface specification, section 3. At ``TIMEOUT`` = 0 it is off, and an
exchange that loses a chunk to a bad header then never completes. Software
sets ``TIMEOUT`` before the first command.

8 Memories
==========

All 32 macros are the kit's ``fakeram_256x128``, four in each slice. Their
properties are listed below.

======================  ==========================================================
Property                Value
======================  ==========================================================
Size                    16.72 x 84 um (1,404 um\ :sup:`2`)
Organization            256 words of 128 bits, one read or write a cycle
Pins                    west long edge in M4, read data at the south end
Clock to output         218 ps, 240 ps with derate
Setup and hold          50 ps each, 55 ps with derate
Timing view             typical only, derated by 10%
Clock                   tapped about 30 ps early
Power                   3 mW each for the power grid
======================  ==========================================================

The early clock trades setup time at the macro inputs for output time and
hold. With it, hold at the inputs needs 55 - 30 + 8 = 33 ps of data delay,
which costs few buffers. The kit's simulation model ORs written data into the
word, so the project simulates the macro with its own model. Every figure that
depends on the macro's timing rests on the typical-only view and is an
estimate.

9 Floorplan
===========

9.1 Outline
-----------

The block is a rectangle of 868.752 x 372.78 um (0.32 mm\ :sup:`2`, 2.33:1).
The regions are given below from north to south.

==================  =============================================  ======================
Region              Place                                          Size
==================  =============================================  ======================
Link band           along the north edge, port buffers             868.752 x 5.04 um
Slices 0 to 7       below the band, slice 0 at the west            101.034 x 204.66 um
Channels            between neighbouring slices                    8.262 um
Strip               along the south edge, top logic and wiring     868.752 x 163.08 um
==================  =============================================  ======================

Eight slices and seven channels take 866.106 um of the width, starting
1.296 um from the west edge. The outline was corrected after the first
synthesis so that each slice is at 52% utilization with its macros counted.
The plan's first estimate of 800 x 365 um rested on 3,800 um\ :sup:`2` of
slice cells. The wider outline leaves the ratio at 2.33:1, against the
specification's 2.2:1 given as an approximate figure.

9.2 Slice
---------

A slice holds four macros (5,618 um\ :sup:`2`). The first synthesis gave
about 23,600 cells, and placement with scan and repair measured 4,868
um\ :sup:`2` of cells (run slice_place_8), to which the clock tree and
hold repair add about 8%. With 5,130 um\ :sup:`2` of cells the slice needs
a die of 20,650 um\ :sup:`2` at 52%. Its height is set by two stacked macros
(168 um), the gap between them (1.08 um), a south band of 29.7 um, a north
band of 3.72 um and a core margin of 1.08 um on each side, which is
204.66 um (758 rows). The width is then 100.9 um, rounded up to 1,871
sites, or 101.034 um. Placement measured 52.4% (run slice_place_8).

The 52% target is measured at the end of the floorplan stage, after the scan
swap and with the tap cells in. It is the share of the core (20,022
um\ :sup:`2`) that the banks and cells take, with fillers left out. The
netlist of slice_route_3 (25,007 cells) reads 52.1% there, and the later
stages add cells as the table below gives (run slice_utilization_1, which
repeats slice_route_3).

==================  ===========  ===============================================
Stage               Utilization  Cells added
==================  ===========  ===============================================
Floorplan           52.1%        scan flops of the swap, tap cells
Global placement    53.4%        port buffers, repair
Detailed placement  53.5%        setup repair
Clock tree          54.3%        clock buffers, bank clock taps, hold buffers
Routed              54.8%        setup repair and hold buffers
==================  ===========  ===============================================

The project's floorplan check reads the globally placed slice and its target
check the routed slice, so both allow 3 points either side of 52%. The
allowance covers the port buffers, clock tree, repair and hold buffers that
come after the floorplan, 2.7 points on this netlist. With the outline
frozen, the routed slice of run slice_route_8 takes 54.55%, within the
allowance.

The send macros stand in a column at the west edge, mirrored (``MY``), and the
landing macros in a column at the east edge, unrotated (``R0``). Both pin
edges face the logic between the columns, and both read data ends face the
south band. The link registers lie in the north band under their pins. The
rotator, R and W lane registers lie in the south band.

The slice's pins are counted below.

=============  =====  ======  ================================================
Edge           Pins   Layers  Contents
=============  =====  ======  ================================================
North          261    M5      link TX to the west half, link RX to the east
South          about  M3, M5  staging data and addresses, step, fetch and
               986            landing control, clock, reset, scan
=============  =====  ======  ================================================

The south edge offers about 4,400 M3 and M5 tracks, so the pins take about one
track in four.

9.3 Strip
---------

The strip holds, under each slice, that lane's rotator multiplexers and, at
the south edge, its R input registers. Its height is set by wiring rather than
cells. At the eastern cuts it carries about 3,350 horizontal wires (two
rotators of 1,024 bits each, the W gather of about 1,000 bits, and control).
The horizontal tracks of the kit are listed below.

=====  ==================  ==============
Layer  Pitch               Tracks per um
=====  ==================  ==============
M2     36 nm, 7 per row    25.9
M4     48 nm               20.8
M6     64 nm               15.6
=====  ==================  ==============

M2 is left to the cells' own connections and rails. M4 and M6 offer 36.5
tracks per micron, and 3,350 wires in 163 um use 56% of them. The rest is
left to the power grid's via stacks and to pin access. The rotators take the
tracks nearest the slices, on M6 first, to keep their wires short. The top's
own cells (about 17,000, and the repeaters) fill only a few percent of the
strip.

9.4 Pins of the block
---------------------

The block's pins are placed as listed below.

=======  ================================================  ===================
Edge     Pins                                              Count
=======  ================================================  ===================
North    ``link_*``, port 0 at the west, each port above   2,088
         its slice
South    ``axi_r*`` lane k under slice k, then AR, AW, B,  2,326
         and the W channel at the east end
West     ``clk_*``, ``rst_*``, ``scan_*``, ``test_mode``,  505
         ``cmd_*``, ``reg_*``
=======  ================================================  ===================

The W output registers sit in the south-east corner, within reach of both the
south edge and the strip's part of the east edge (section 13).

10 Timing budgets
=================

10.1 Clock and corners
----------------------

The core period is 941 ps. Setup is checked at SS (0.63 V, 100 C) and hold at
SS and FF (0.77 V, 0 C), with 5% on-chip variation on cells and nets. The
setup uncertainty is 28 ps and the hold uncertainty 8 ps. Every path between
the slices and the top starts or ends at a register in the slice, and
``rst_n`` and ``phase`` are no exception.

10.2 Port budgets
-----------------

The budgets below are shares of the core period. Each slice's own
constraints carry the rest of the period as external delay, and the setup
uncertainty is charged to the slice's share, so the top keeps its whole
share.

=========================  ========  =========  ===============================
Path                       Share     ps         Left after uncertainty
=========================  ========  =========  ===============================
Slice launch               20%       188        160
Slice capture              15%       141        113
Top between slices         65%       612        612
Link pin to slice          35%       329        301
North band of the top      5%        47         within the 329
Slice link ports           30%       282        254
R and W data, base         55%       517        489
R and W data, late         45%       423        395
Other core ports           60%       565        537
Config ports               60%       2,400      2,372
All ports in ``shift``     60%       6,000      5,972
=========================  ========  =========  ===============================

A link input that runs from its pin through the port buffer straight into a
slice, such as ``link_tx_ready``, has little room at the top: in top_route_7
setup at SS allowed about 30 ps from the pin to the slice, and hold at FF
asked for about 17 ps, the two apart by the 5% derates on the top's tree,
for which a port's reference register earns no clock reconvergence credit.
Each ps of hold delay costs 1.5 to 1.9 ps at SS, the least in the large
SLVT buffers at a light load, so the flow gives each such input one port
buffer sized to its window, and a second before the slice where that fits
better (``flow/scripts/link_chains.tcl``). The link outputs have the mirror
window, with 15 to 47 ps of hold to spare at FF and a few ps of setup at SS.

Inside the slice, ``link_tx_ready`` reaches the output clock gate's enable
and three registers; the register with the least hold sets the slice's hold
arc for the pin, and the skid register and the clock gate its setup arc. The
slice's ECO pads each register branch at its D pin until it holds within
1 ps of the branch that holds most (run slice_route_6: the hold arc at FF
fell by 8.5 ps, the setup arc at SS stayed), so that one port buffer fits
the top's window.

At SS an RVT scan flop's clock-to-output and a port buffer take 130 to 145 ps,
so the slice's launching budget leaves 15 to 30 ps. The boundary registers and
port buffers of the slices may be SLVT. There are about 1,250 of each per
slice, about 13% of the slice's cells.

The rotators and the W gather run from a register in one slice to a register
in another slice, or to a W output register, across up to about 800 um of
strip and 200 um of descent. An estimate from the flow's layer resistance and
capacitance and the slow-corner inverters gives about 47 to 58 ps per 100 um
on M6 with RVT repeaters and 37 to 44 ps with SLVT ones, and about 25% more on
M4. The TX rotator's 612 ps therefore needs M6 and may need SLVT repeaters.
The SLVT limit of 28% of cells leaves room for both.

10.3 Exceptions
---------------

The clocks are asynchronous, and every path between them has a written
reason. The exceptions are listed below.

=====================================  =========================  ==============================================
Paths                                  Exception                  Reason
=====================================  =========================  ==============================================
``clk_core`` to ``clk_cfg`` and back   max delay 941 ps, no hold  every such path ends at an ``a2a_sync``
Held registers to ``clk_core``         max delay 1,882 ps         the copy is steady a core cycle longer
``rst_core_n``, ``rst_cfg_n``          max delay 941 ps, no hold  reach only ``a2a_reset_sync`` first stages
``scan_en``, ``test_mode`` in func     constant 0                 tied off in functional mode
slice ``scan_in`` in func              constant 0                 gated with ``scan_en`` at the top
``slice_index`` in the slice           no timing                  tied at the top
=====================================  =========================  ==============================================

11 Power
========

Static IR drop is limited to 3% of the supply on each rail, and sign-off
measures it at the typical corner (0.70 V). The drops of the slice's own grid
and of the top's grid add, so the slice takes 1% (7.0 mV) and the top 2%
(14.0 mV). The routed slice drops 0.33% (2.3 mV, run slice_route_8). The
top's drop on its current layout (run top_route_15) has not been measured;
the earlier layout of run top_route_13 dropped 1.94%. The slices route and strap on
M1 to M6 with their supply pins on M6. The top routes signals up to M7 and
carries power on M8 and M9, fed from bump sites over the die. Each macro
counts 3 mW, so the macros take 12 mW a slice and 96 mW in all. The cells'
power comes from the workload run's activity.

12 Scan and clock gating
========================

Scan is full, with chains of at most 500 flops, each in one clock domain, so
no lockup latches are needed. Each slice has 16 chains, brought to its south
edge, which hold up to 8,000 flops. The slice is estimated at 7,000 flops,
about 440 a chain. A slice of more than 8,000 flops needs more chains and
more scan ports at the top. The top has 16 chains. Chain 0 holds the register
block on ``clk_cfg`` and the others are on ``clk_core``. The top routes all
144 chains to the west edge. No chain ends on the first stage of a
synchronizer.

The chains are stitched by placed location after the first global
placement. In the slice, each chain climbs one strip of the flops clocked
straight from the tree and comes back down beside it, so it starts and ends
near its ports. At the turn it takes its share of the flops behind the clock
gates, one gate after another, so that a hop rarely joins two branches of
the tree whose arrivals differ. Hops between such branches needed a hold
buffer about every second time (run slice_route_8).

``test_mode`` holds the synchronized resets off, so the reset pins reach no
logic but the synchronizers and scan alone sets the registers. The slices'
chains are gated with ``scan_en`` at the top, at both ends, so their ports and
the wires to the west edge stay quiet outside a shift. The layout gates the
top's own scan outputs with ``scan_en`` in the same way. Clock gates are
``a2a_clock_gate``, with the test enable driven by ``scan_en``.

13 Late change
==============

The chip top has moved the NoC router east. The late revision moves the W
channel (``axi_wdata``, ``axi_wstrb``, ``axi_wvalid``, ``axi_wready`` and
``axi_wlast``, 1,155 pins) to the east edge and tightens R and W data to
518 ps. Both revisions ship.

The clock trees, macros, outlines, all other pins and the RTL are frozen. The
slices stay untouched, and at most 20% of the top's instances may be added or
moved. The change is a script on the routed database, proved equivalent and
signed off again.

The base design is laid out for it. The W pins of the base are grouped at the
east end of the south edge, and the W output registers sit in the south-east
corner, fed by slice registers a whole cycle away. The late pins lie on the
strip's part of the east edge (163 um, 5,950 M4 and M6 tracks). The W output
registers do not move, because their clock tree is frozen and moving over a
thousand clocked registers by up to 160 um would stretch its leaf wires and
skew the port registers. The script therefore moves the pins and their port
buffers and reroutes those nets. Each register then has 395 ps for its
clock-to-output, port buffer and at most about 250 um of wire.

The 20% limit applies to the instances of the routed top, not to the 17,000
cells first estimated for it. Synthesis gave the top 30,830 cells (run
top_route_1), and the layout adds port buffers, repeaters, the clock tree
and repair. The routed top of run top_route_3 holds 72,210 cells of its own
besides the eight slices, taps and fillers not counted, so the limit allows
14,442 instances to be added or moved. The 1,155 port buffers that the
change moves are 1.6% of them, which leaves about 13,300 for buffers that
the change adds on the rerouted nets. The later routed tops (runs
top_route_4 and top_route_5) differ from top_route_3 only by clock tree taps
and the ECO's buffers, and their records give no count.

R data is registered at its pins, which do not move, so the tighter budget
costs nothing beyond the 395 ps left at each R input register.

14 Verification figures
=======================

The top-level testbench is written from this specification and the interface
specification by an author other than the RTL's. Its workload run prints the
figures below over the window in which every link port sends and receives
chunks and R and W move beats, from the last of these to start to the first
to stop. A link port sends from its first header to its last trailer, and
receives from the first word of its first chunk to its last trailer.

====================  ============================================  ======
Figure                Meaning                                       Goal
====================  ============================================  ======
``read_beat_pct``     R beats accepted per cycle x 100              >= 95
``write_beat_pct``    W beats accepted per cycle x 100              >= 95
``link_word_pct``     TX words per cycle x 100, least busy port     >= 97
====================  ============================================  ======

The goals apply under the conditions below, which the workload run uses.

================================  ==========================================
Condition                         Value
================================  ==========================================
Ranks                             ``N`` = 128
Slice length                      ``cmd_chunks`` of 3 or more (8 in the run)
Window                            ``WINDOW`` = 127
Memory latency                    200 to 260 cycles, reads and writes
Fabric latency                    100 to 119 cycles each way
================================  ==========================================

``OPEN_SLOTS`` is 8, the lowest accepted value, so the sign-off workload run
measures the throughput at that count. At ``cmd_chunks`` = 8 the link's
payload share is about 96.4% (section 5.1), and the write figure can read
slightly above it because rows that landed before the window are written
inside it.

The workload run was repeated over seeds 1 to 32 at three slice lengths,
with the other conditions unchanged. The ranges over the seeds are given
below. Every run meets every goal.

==============  =============  ==============  =============
``cmd_chunks``  read_beat_pct  write_beat_pct  link_word_pct
==============  =============  ==============  =============
3               99.7 to 100.0  96.5 to 96.6    98.9 to 100.0
4               98.9 to 99.7   96.3 to 96.4    99.3 to 100.0
8               97.6 to 98.1   96.4 to 96.5    99.6 to 99.9
==============  =============  ==============  =============

The figures also assume a memory that accepts every W beat offered. In this
revision each refused W beat costs its own cycle and six more (section 2.6),
which is a known limitation. With a share ``p`` of cycles in which
``axi_wready`` is 0, W runs at about ``1 / (1 + 7p)`` of the cycles, so the
write goal of 95% holds only while fewer than about 0.7% of cycles refuse a
beat. The workload run with ``axi_wready`` low in a random share of cycles,
each cycle drawn independently (``make -f tb/bench.mk backpressure``, outside
the sign-off bench), gave the figures below (run w_backpressure). In these
runs only this rank's memory refuses W beats, and its peers are unaffected.

==================  ===============  ================  ===============
``axi_wready`` low  read_beat_pct    write_beat_pct    link_word_pct
==================  ===============  ================  ===============
0%                  97.7             96.4              99.7
1%                  97.8             94.2              100.0
2%                  97.8             87.5              100.0
5%                  97.9             72.8              100.0
==================  ===============  ================  ===============

The read and link figures stay above their goals at every share measured.

The exchange protocol and the slot pipeline are model-checked before their
RTL (``make model``), with three ranks whose steps share one port, skewed
starts and two exchanges back to back.
