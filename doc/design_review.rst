===========================================
Greenling-A2A design review
===========================================

The design was reviewed three times by working concrete cases through it and
keeping only faults that a case shows. The first review covered the
architecture before any design work, the second the interface specification,
and the third the specification and the interface specification together,
with its budgets recomputed. A fourth review covered the first layout pass
through sign-off at both levels. Every fault is listed below with the test or run
that covers it. Testbench runs are named by their ``+test`` argument. Items
marked open need a change that is not yet made.

1 Architecture
==============

The faults found in the architecture are listed below. All are fixed.

.. list-table::
   :header-rows: 1
   :widths: 7 7 38 26 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - high
     - Rank r+s opens step s 300 cycles before rank r and grants its credits.
       Rank r has no slot for step s and drops them, so step s never moves.
       Back to back, credits of the next exchange land in a still-open slot of
       the last one and vanish with it.
     - Exchange number in every header and credit word, and an early-credit
       table per port that a slot takes over when it opens.
     - ``+test=skew``, and the message model with skewed starts and two
       exchanges back to back.
   * - DR-02
     - high
     - With an 8-word TX buffer, 5 reads in flight and lanes waiting up to 7
       cycles for their turn, one cycle of ``link_tx_ready`` low overwrites a
       word, and back-to-back chunks keep the link at most 94% busy.
     - 16-word buffer, and a lane is requested only against a reserved entry.
     - ``+test=stalls``, and ``link_word_pct`` in ``+test=workload``.
   * - DR-03
     - high
     - Send staging filled as a ring but drained by credit. New R beats
       overwrite unsent chunks of a step still waiting for credit, silently and
       with a good CRC.
     - Chunk-sized send stages from a free list per port, taken at read issue
       and freed when the trailer leaves.
     - ``+test=withhold``
   * - DR-04
     - high
     - With ARID equal to the port, memory may return the even ports' beats
       first. All lanes then hit one bank per slice and R falls to half rate.
       W from one parity alone runs at half rate too.
     - One ARID, an in-order tag FIFO, strict parity alternation at AR and W
       issue, R bank queues of four rows, and landing rows written as they
       fill.
     - ``+test=workload`` with random memory latency, and an assertion that
       no row-wide access meets the bank in rotated use.
   * - DR-05
     - high
     - A core reset alone with about 200 reads and an AW without its W
       outstanding. Old R beats become new staging rows, old B responses count
       as new landings, and the first new W beat completes the orphaned AW.
     - Record of owed transfers cleared only when both resets are asserted.
       After a core reset owed R and B are dropped, owed W beats are sent with
       zero strobes, and ``cmd_ready`` stays 0 until nothing is owed.
     - ``+test=core_reset``, with a command in the first cycle after release
       and the memory contents checked.
   * - DR-06
     - high
     - The core copies rank, N and window from ``clk_cfg`` flops without a
       synchronizer. A write of N from 0x40 to 0x80 in that cycle can give
       0x00 or 0xC0, and the exchange hangs or indexes past the bitmaps.
     - Request and acknowledge through synchronizers, registers held until
       released, a bounded delay on the held bus with a written reason, and
       ``cmd_ready`` 0 until the copy is done.
     - ``+test=registers``, ``+test=cfg_reset``, and the sign-off crossing
       check.
   * - DR-07
     - high
     - A bit error turns a step 9 header into step 1. The chunk counts for
       step 1, step 9 never lands, and a credit word read as step 9 lets a
       sender overrun the landing pool.
     - Check field on every header and credit word, tested before any lookup.
       Failing or unexpected chunks go whole to a discard sink, and the
       progress timer ends a stalled exchange.
     - ``+test=errors`` (header and credit word bit flips, a chunk for a
       closed step) and ``+test=timeout``.
   * - DR-08
     - high
     - Port p carries headers only to ranks r+s', while credits go to ranks
       r-s. On six ports every freed chunk needs its own credit word (67 words
       a chunk), so beats reach at most 95.5%, and 92.7% with the link at 97%.
     - Credits in headers where possible, otherwise credit words carrying all
       credits owed to a rank. The cost is derived in the specification,
       section 5.1.
     - Beat figures of ``+test=workload`` at N = 128, and ``+test=slots``,
       in which headers carry the credits of every slot of ports 1 and 5.
   * - DR-09
     - medium
     - A slice output port with 15% of the cycle keeps 113 ps. At SS an RVT
       scan flop and a port buffer take 130 to 145 ps, so about 450 ports per
       slice fail.
     - Boundary budgets of 20% launch, 15% capture and 65% top, with SLVT
       allowed on boundary registers and port buffers.
     - Slice placement timing on its ports, and flat timing of the block.
   * - DR-10
     - medium
     - With 8 slots each slot stays open about 580 cycles through memory
       latency and B, so a port with one-chunk peer slices runs at 76 to 91%.
     - Slot freed once sent and its landing rows' W beats are accepted, with
       B counted per chunk outside the slot.
     - ``+test=workload`` at ``OPEN_SLOTS`` = 8, outside the sign-off
       testbench.

2 Interface specification
=========================

The faults found in the interface specification are listed below. All are
fixed in it.

.. list-table::
   :header-rows: 1
   :widths: 7 7 38 26 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - After a core reset or repeated time-outs, one parity bit cannot tell
       old exchanges from new, and stale credits or chunks are taken.
     - 8-bit exchange number from ``cmd_tag`` in every header and credit word,
       compared in full and stored with each early credit.
     - ``+test=core_reset``, ``+test=timeout``, ``+test=skew``, and the
       message model.
   * - R2-2
     - high
     - A core reset in mid-chunk leaves the link parsers out of step, and
       payload words are read as headers.
     - ``link_tx_first`` and ``link_rx_first``. A first word always starts a
       header or credit word and cuts a chunk as an error. After a reset or
       a bad header, words are discarded up to the next first word.
     - ``+test=core_reset`` and ``+test=errors``.
   * - R2-3
     - high
     - A core reset alone withdraws AXI requests and can shift all later
       write data by one beat.
     - AR, AW and W output registers and the owed record reset only when both
       resets are asserted. No W beat before its AW is offered, and the record
       keeps whichever of AW and W is still owed.
     - ``+test=core_reset``
   * - R2-4
     - high
     - A config reset during the configuration copy starts an exchange with
       mixed settings.
     - After loading the copy the core watches the acknowledge for longer
       than the synchronizer latency. If it falls, the copy is discarded and
       the command completes with the config bit before any AXI access.
     - ``+test=cfg_reset`` and ``+test=registers``.
   * - R2-5
     - medium
     - Credit words raise the link overhead to 4.5% at N = 128.
     - Credits returned three to a word, or fewer when the step has been
       granted all its credits (interface specification, section 2.4). The
       round trip is derived in the specification, section 5.2.
     - Beat figures of ``+test=workload``.

3 Specification
===============

The faults found in the specification and the interface specification
together are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 7 38 26 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R3-1
     - high
     - Rank 1 completes exchange 7 and its host starts exchange 8 at once.
       Rank 1 opens step 1 and sends rank 0 a credit word for exchange 8.
       Rank 0 has also completed exchange 7, but its next command comes 300
       cycles later. With ``xchg_active`` at 0 the slice drops the word, so
       rank 0 never sends step 1 and exchange 8 stops at both ranks.
     - Open. While ``xchg_active`` is 0 the slice still files credit words
       that pass their checks into the early-credit table, and drops only
       chunks.
     - ``+test=skew`` with a gap between exchanges at one rank only, and the
       message model with the same gap.
   * - R3-2
     - medium
     - ``rst_core_n`` falls 300 ps before an edge at which ``cmd_valid`` and
       ``cmd_ready`` are 1. Registers clear only at that edge, so the command
       is taken while the core is in reset and never completes. A link word,
       an R beat or a B response can be taken the same way, and
       ``reg_ack`` on the config side.
     - Each reset pin is sampled at clock edges, and every handshake output
       is a register or is gated with a registered reset level. A port closes
       at the edge at which the logic behind it is cleared, and a transfer at
       an earlier edge is taken and counted as in normal operation (interface
       specification, section 5).
     - ``+test=core_reset`` and ``+test=cfg_reset``, with the reset asserted
       between edges during a transfer.
   * - R3-3
     - medium
     - ``rst_cfg_n`` falls just after a core edge. The core sees it through a
       synchronizer two edges later, and a command offered meanwhile is
       accepted while the config domain is in reset.
     - A reset synchronizer of ``rst_cfg_n`` on ``clk_core`` gates
       ``cmd_ready``, which closes at the third core edge of the config
       reset. A command taken before then starts its configuration copy,
       which the config reset meets as in the interface specification,
       section 4.3.
     - ``+test=cfg_reset``
   * - R3-4
     - medium
     - ``ERR_ENABLE`` = 0 and ``TIMEOUT`` = 1,000. A peer stops, the exchange
       is aborted, and ``cmd_done_status`` is 0, which reads as success.
     - Open. The time-out and config bits are reported whatever
       ``ERR_ENABLE`` holds.
     - ``+test=timeout`` with ``ERR_ENABLE`` = 0.
   * - R3-5
     - medium
     - All registers at reset values (``TIMEOUT`` = 0). A header bit error
       discards a chunk that is never sent again, so the exchange never
       completes and only a core reset frees the engine.
     - Software sets ``TIMEOUT`` before the first command (specification,
       section 7). A nonzero reset value would remove the trap.
     - ``+test=errors`` with ``TIMEOUT`` set, and ``+test=registers`` for
       the reset value.
   * - R3-6
     - medium
     - N = 128, ``cmd_chunks`` = 1, ``WINDOW`` = 16, memory latency 200 and
       fabric 100. A step takes about 570 cycles to land, so at most 16 steps
       move in that time and beats run near 23%. The ``OPEN_SLOTS`` = 8 run
       would measure the window, not the slots.
     - The window needed is derived in the specification, section 5.4.
       Software and the workload runs set ``WINDOW`` to N - 1.
     - ``+test=workload``, and the ``OPEN_SLOTS`` = 8 run.
   * - R3-7
     - medium
     - N = 128 and ``cmd_chunks`` = 1. Each step's single credit leaves alone
       in a credit word, so chunks cost 67 words. Beats reach at most 95.5%,
       and under 95% whenever the link is below 99.5% busy.
     - The throughput goals are measured at ``cmd_chunks`` of 3, 4 and 8,
       and met at all three (specification, section 14). A credit word
       carrying several steps would remove the limit and is not taken.
     - ``+test=workload`` at ``cmd_chunks`` = 8, and ``+test=small`` for
       short slices.
   * - R3-8
     - low
     - Fabric latency of 130 cycles each way with the credit word meeting a
       chunk just begun. The first credit of each batch of three returns
       late, the port settles at one chunk every 69.7 cycles, and beats fall
       to 92%.
     - The 8 landing stages cover fabric latency up to 119 cycles each way,
       and the workload stays within it (specification, section 5.2).
     - ``+test=workload``
   * - R3-9
     - medium
     - The late revision moves the W output registers to the east edge, but
       the clock tree is frozen. Their clock wires stretch by up to 160 um
       from leaf buffers that cannot move, and skew at the W port registers
       cannot be corrected.
     - The W output registers stay in the south-east corner, within reach of
       both pin sites, and the script moves only pins and port buffers
       (specification, section 13).
     - Sign-off of the late revision (port skew and timing at the W
       registers) and its equivalence proof.
   * - R3-10
     - low
     - Exchange 4 times out at rank 0 with early credits for step 9 held.
       Rank 9 then runs exchange 6, of the same parity, and sends credits
       for step 9. The contract does not say whether they add, replace or
       are dropped. Adding lets rank 0 overrun rank 9's pool, and dropping
       stops step 9.
     - Credits with another exchange number replace the entry
       (specification, section 5.5).
     - ``+test=timeout`` followed by an exchange of the same tag parity, and
       the message model.
   * - R3-11
     - low
     - ``LAND_STRIDE`` at its reset value of 0 and N = 4. Three ports write
       the same row with different AWIDs, and the contract gives no outcome.
     - The engine orders no read against a write and no write of one port
       against another, and overlapping rows end undefined (specification,
       section 4.3).
     - The scoreboard accepts any of the written rows where areas overlap.
   * - R3-12
     - low
     - A register write arrives during the configuration copy and is read
       back at once. One rule says writes apply at the release, another that
       a read returns every earlier write.
     - Reads return the live registers and the exchange sees the held copy
       (specification, section 7).
     - ``+test=registers``
   * - R3-13
     - low
     - ``TIMEOUT`` is written with 0xFFFFFFFF and read back. Its width is not
       given, so the expected value is unknown.
     - 32 bits.
     - ``+test=registers``
   * - R3-14
     - low
     - ``rst_n`` enters a slice as a synchronous reset for about 7,000 flops.
       The slice's capture share leaves 113 ps, too little to buffer 7,000
       loads over the slice.
     - The top drives ``rst_n`` from a register, and the slice registers it
       again at its boundary. The slices enter and leave reset two edges
       after the top (specification, section 3).
     - Slice placement timing and flat timing.

4 First full layout pass
========================

The review of the first layout pass through sign-off at both levels found
the faults below. Each is fixed at its cause or answered with a
measurement.

.. list-table::
   :header-rows: 1
   :widths: 7 7 38 26 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R4-1
     - high
     - The slice misses hold by up to 5.5 ps at FF on 127 inputs registered
       at their pins, where its own flow reads +0.1 ps.
     - The flow reads the constraints after the parasitics, as sign-off
       does. The input minimum is 35 ps, from flat hold margins of at least
       22.6 ps above the slice's own check (constraints document, section
       5). No hold buffer was added.
     - slice_route_4, slice_route_5 (SIGNOFF PASS),
       ``make slice-input-margin``
   * - R4-2
     - high
     - The top's ECO reads setup 6 ps better than sign-off on the same
       database.
     - The router's extractor gave 12% more capacitance than sign-off's.
       Every routed timing now reads parasitics extracted in OpenROAD as
       sign-off extracts them, and the constraints after them. The top's
       flow and sign-off's setup now agree within 0.6 ps (+2.5 and +3.1 ps).
     - slice_route_4, top_route_6, top_route_12 (SIGNOFF PASS)
   * - R4-3
     - medium
     - Flat and view-based timing differ by 10 ps on ``link_tx_data`` and
       7 ps on ``link_rx_data``.
     - Flat timing takes the levels' parasitics from their views, extracted
       as sign-off extracts, and fails without them. On top_route_6 both
       read -17.7 ps at SS and +2.4 ps at FF.
     - top_route_6
   * - R4-4
     - medium
     - About 500 gcell edges end one track over the adjusted capacity.
     - None needed: the edges are in the router's reserve with free
       tracks, none is short of tracks, and detailed routing ends with no
       violation.
     - top_route_5 (section 6), top_route_6
   * - R4-5
     - medium
     - CI lacks coverage and the slice's mutants, and takes 23 to 25
       minutes.
     - Coverage and mutants at both levels, function checks beside the
       flow steps. The time on a whole machine is estimated, not measured.
     - ci_time, CI run of c83b713
   * - R4-6
     - medium
     - W throughput under ``axi_wready`` back-pressure is not stated.
     - Measured at 1%, 2% and 5% of low cycles and stated as a known
       limitation (specification and integration notes).
     - w_backpressure
   * - R4-7
     - low
     - The late change is sized against 17,000 top cells.
     - Recounted against the routed top's 72,210 cells.
     - Specification, late change
   * - R4-8
     - low
     - The stage at which the slice's 52% is measured is not given.
     - Measured at the floorplan, with a 3-point allowance for what
       follows it.
     - slice_utilization_1
