===========================================
Greenling-A2A interface specification
===========================================

Greenling-A2A is seen from outside as one block, ``greenling_a2a``, with eight
link ports, one AXI4 master, a command port on the core clock and a register
port on the config clock. This document gives every port, word format,
register and ordering rule that a testbench needs. Sizes come from the
package ``a2a_pkg``.

1 Ports
=======

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=================  =====  =====  ==================================================
Port               Dir    Width  Meaning
=================  =====  =====  ==================================================
``clk_core``       in     1      core clock, 941 ps
``clk_cfg``        in     1      config clock, 4 ns, asynchronous to ``clk_core``
``rst_core_n``     in     1      core reset, active low, sampled on ``clk_core``
``rst_cfg_n``      in     1      config reset, active low, sampled on both clocks
``scan_en``        in     1      scan shift enable, 0 in functional mode
``test_mode``      in     1      1 holds the synchronized resets off for scan
``scan_in``        in     144    scan chain inputs
``scan_out``       out    144    scan chain outputs, 0 while ``scan_en`` is 0
=================  =====  =====  ==================================================

1.2 Link ports
--------------

Buses of the eight ports are packed, port 0 in the low bits. Every link port
is on ``clk_core``.

====================  =====  =====  ==============================================
Port                  Dir    Width  Meaning
====================  =====  =====  ==============================================
``link_tx_valid``     out    8      word valid, one bit a port
``link_tx_ready``     in     8      link layer takes the word
``link_tx_first``     out    8      word is a header or a credit word
``link_tx_data``      out    1024   128 bits a port
``link_rx_valid``     in     8      word valid; there is no ready
``link_rx_first``     in     8      word is a header or a credit word
``link_rx_data``      in     1024   128 bits a port
====================  =====  =====  ==============================================

A TX word moves in a cycle in which valid and ready are both 1. Once valid is
1, the word and its first flag hold until the word moves. An RX word is taken
in every cycle in which valid is 1.

1.3 AXI4 master
---------------

The AXI4 ports are on ``clk_core``. Signals not listed (cache, protection,
lock, QoS, user) are not present and take the AXI4 defaults.

=====================  =====  =====  ============================================
Port                   Dir    Width  Meaning
=====================  =====  =====  ============================================
``axi_arvalid``        out    1
``axi_arready``        in     1
``axi_araddr``         out    48     row address, a multiple of 128
``axi_arid``           out    3      always 0
``axi_arlen``          out    8      always 0 (one beat)
``axi_arsize``         out    3      always 7 (128 bytes)
``axi_arburst``        out    2      always 1 (INCR)
``axi_rvalid``         in     1
``axi_rready``         out    1
``axi_rdata``          in     1024
``axi_rid``            in     3      ignored
``axi_rresp``          in     2      not OKAY sets the memory error
``axi_rlast``          in     1      ignored
``axi_awvalid``        out    1
``axi_awready``        in     1
``axi_awaddr``         out    48     row address, a multiple of 128
``axi_awid``           out    3      the link port of the landing row
``axi_awlen``          out    8      always 0
``axi_awsize``         out    3      always 7
``axi_awburst``        out    2      always 1
``axi_wvalid``         out    1
``axi_wready``         in     1
``axi_wdata``          out    1024
``axi_wstrb``          out    128    all ones, or all zeros for a beat owed after
                                     a core reset or a time-out
``axi_wlast``          out    1      always 1
``axi_bvalid``         in     1
``axi_bready``         out    1
``axi_bid``            in     3      the AWID of the write
``axi_bresp``          in     2      not OKAY sets the memory error
=====================  =====  =====  ============================================

1.4 Command port
----------------

The command port is on ``clk_core``.

======================  =====  =====  ============================================
Port                    Dir    Width  Meaning
======================  =====  =====  ============================================
``cmd_valid``           in     1      command offered
``cmd_ready``           out    1      command accepted when valid and ready
``cmd_send_base``       in     48     send area base, a multiple of 128
``cmd_land_base``       in     48     landing area base, a multiple of 128
``cmd_chunks``          in     8      slice length per peer, in 1 KB chunks (0 to 255)
``cmd_tag``             in     8      exchange number, carried in every link word (2.3)
``cmd_done_valid``      out    1      completion, one cycle
``cmd_done_tag``        out    8      the exchange number of that command
``cmd_done_status``     out    5      error bits, 0 when the exchange succeeded
======================  =====  =====  ============================================

1.5 Register port
-----------------

The register port is on ``clk_cfg``.

=================  =====  =====  ==================================================
Port               Dir    Width  Meaning
=================  =====  =====  ==================================================
``reg_req``        in     1      access requested
``reg_write``      in     1      1 for a write
``reg_addr``       in     16     byte address
``reg_wdata``      in     32     write data
``reg_ack``        out    1      access done, one cycle
``reg_rdata``      out    32     read data, valid with ``reg_ack``
=================  =====  =====  ==================================================

A request is sampled on the clock edge at which ``reg_req`` is 1 and no
acknowledge is pending. ``reg_ack`` is 1 in the following cycle, for one cycle.
The requester holds ``reg_req`` and its fields until it sees ``reg_ack``, and
may present the next request in the cycle after it. A request still present
in the acknowledge cycle is not sampled again.

2 Exchange
==========

2.1 Steps and ports
-------------------

The engine is rank ``r`` of ``N`` ranks (registers ``RANK`` and ``NRANKS``).
An exchange runs steps ``s`` = 1 to ``N - 1``. In step ``s`` the engine sends
its slice for rank ``d = (r + s) mod N`` and lands the slice from rank
``q = (r - s) mod N``. Step ``s`` uses link port ``s mod 8`` for both
directions. The local slice is not moved.

Steps are opened in increasing order. Step ``s`` opens when its port has a
free slot and ``s < oldest + WINDOW``, where ``oldest`` is the lowest step
whose sent or landed bit is still 0.

2.2 Memory addresses
--------------------

Each send slice and landing zone is ``cmd_chunks`` chunks of 1,024 bytes, and
each chunk is 8 rows of 128 bytes.

===============================  ======================================================
Row                              Address
===============================  ======================================================
send, peer d, chunk c, row w     ``cmd_send_base + d * SEND_STRIDE + 1024 c + 128 w``
landing, peer q, chunk c, row w  ``cmd_land_base + q * LAND_STRIDE + 1024 c + 128 w``
===============================  ======================================================

Addresses wrap at 2^48. Every read and write moves one whole row with all
strobes set, except the zero-strobe writes of sections 3 and 5.

2.3 Link words
--------------

Every link word is 128 bits. A chunk is a header, 64 payload words and a
trailer, sent back to back on one port with no other word between them. A
credit word stands alone between chunks. Headers and credit words carry
``first`` = 1, and payload words and trailers ``first`` = 0.

The fields of headers and credit words are given below.

============  ========  =========================================================
Bits          Field     Meaning
============  ========  =========================================================
127:96        check     CRC-32C of bits 95:0
95:92         type      1 header, 2 credit word; other values fail the check
91:84         exchange  exchange number (``cmd_tag``)
83:77         dest      rank that the word is for
76:70         src       rank that sent the word
69:63         step      step of the chunk (header); 0 in a credit word
62:55         chunk     chunk index within the slice (header); 0 in a credit word
54            cr_valid  1 when the word returns credits
53:47         cr_step   step whose sender gets the credits
46:43         cr_count  credits returned, 1 to 8
42:0          zero      sent as 0, not checked
============  ========  =========================================================

A payload word holds 16 bytes of the slice, byte ``i`` in bits ``8i+7:8i``.
Payload word ``j`` of chunk ``c`` is lane ``j mod 8`` of row ``j / 8`` of that
chunk, so the words of a row go in lane order 0 to 7. The trailer holds the
chunk's CRC-32C in bits 31:0 and zero above.

Both CRCs are CRC-32C (Castagnoli, reflected polynomial 0x82F63B78, initial
value and final XOR 0xFFFFFFFF), taken over bytes in increasing order. The
header check covers the 12 bytes of bits 95:0, and the chunk CRC the 1,024
payload bytes. The CRC of the ASCII string ``123456789`` is 0xE3069283.

Successive commands to an engine carry successive exchange numbers
(``cmd_tag`` + 1 modulo 256), and every rank gives one exchange the same
number. Every receive check and the early-credit table compare all 8 bits.
The link layers deliver the words from one rank to another on one plane in
order and lose none.

2.4 Credits
-----------

A credit lets a sender put one chunk of one step on the link. Each port of a
receiver has a landing pool of 8 chunks. The receiver grants a credit only
against a free pool chunk, which it reserves, and grants at most
``cmd_chunks`` credits to each step. Among its open steps that still need
credits, the lowest step is served first.

Credits for step ``s`` go to the sender ``q = (r - s) mod N`` on port
``s mod 8``, with ``cr_step`` = ``s``. They are carried by the next header
that the port sends to ``q``, or by a credit word when the owed count reaches
3 or when the step has been granted all its credits. A credit word is sent
before the next chunk and carries every credit of its step owed when it is
built, which may be more than 3.

Fewer than 3 owed credits wait only at the lowest step that still needs
credits, and only while the pool has no free chunk. The other chunks of the
pool (at least 6) are then held by credits already sent or due, or by chunks
being landed. Each of them is freed in turn and granted to that step, so the
exchange never stalls for a credit that is owed.

A sender sends the chunks of a step in order, one credit each. Credits that
arrive for a step that is not open are kept in an early-credit table of the
port, one entry per exchange parity and step, with their exchange number.
The table also keeps one ``dest`` for each parity. A credit whose ``dest``
differs from the one kept clears every entry of that parity, and its own
``dest`` is kept instead. When a slot opens a step, it takes the step's entry
over if the entry's exchange number is that of the opening exchange and the
``dest`` kept for its parity equals ``RANK`` of that exchange. Any other
entry is discarded at opening.

2.5 Receive checks
------------------

A header or credit word is used only if its check is right and its type is 1
or 2. While an exchange runs, every header, and every credit of that
exchange, must also carry this rank in ``dest``. A credit of another
exchange, and any credit that arrives while no exchange runs, keeps its
``dest`` for the early-credit table to judge at opening (section 2.4),
because ``RANK`` of the exchange that it serves is loaded only with that
exchange's command. Here a credit means a credit word or the credit fields
of a header.

A header is accepted only if ``exchange`` is the running exchange, a slot
holds ``step`` with sender ``src``, ``chunk`` is the next chunk expected from
it, and an unused credit of that step is outstanding. A credit of the
running exchange goes to the open step whose step and destination match its
``cr_step`` and ``src``. A credit word of another exchange, or one that
matches no open step, goes to the early-credit table and records no error.
The other failed checks each record a protocol error.

The credit fields of a header that passes the checks above for credits are
used even when its chunk is discarded. A credit word, or the credit fields
of a header, that arrives while no exchange runs goes to the early-credit
table. Every other word that arrives while no exchange runs is dropped and
records nothing. A discarded chunk is dropped up to the next word with
``first`` = 1. Payload words outside a chunk are dropped, and whether they
record a protocol error is free. A ``first`` = 1 word that arrives inside a
chunk cuts the chunk: the protocol error is recorded, the rows already
complete are still written, and the chunk does not count. When the same
chunk is sent again, those rows are not written again and the rest of the
chunk lands as usual. Where the cut attempt completed all 8 rows, the last
row is written once more when the chunk sent again ends with its trailer. Words from before a core reset, and any word while
the core is in reset, fail these checks or are dropped.

A chunk whose trailer CRC is wrong is written and counts, and a CRC error is
recorded. The exchange then ends with that error in its status.

3 Command and completion
========================

``cmd_ready`` is 1 when no exchange runs, the core is out of reset, the config
domain is out of reset, and no AXI transfer from before a reset or abort is
owed. The command's fields are taken in the cycle it is accepted. The engine
then copies the configuration registers (section 4.3), and ``cmd_ready``
stays 0 until the exchange completes.

The exchange completes when every step carries its sent bit (its last chunk
has left on the link) and its landed bit (every B response of its landing
rows has returned). ``cmd_done_valid`` is then 1 for one cycle with the tag
and status. With ``cmd_chunks`` = 0 or ``NRANKS`` = 1 the exchange completes
without any link word or AXI transfer.

The status bits are listed below. The crc, protocol and memory bits are
reported only when their enables in ``ERR_ENABLE`` are 1. The time-out and
config bits are always reported, because they end the exchange.

======  ============  ==========================================================
Bit     Name          Set when
======  ============  ==========================================================
0       crc           a trailer CRC was wrong
1       protocol      a link word failed the checks of 2.5
2       timeout       nothing moved for ``TIMEOUT`` cycles; the exchange is aborted
3       config        a config reset met the configuration copy; nothing moved
4       memory        an R or B response was not OKAY
======  ============  ==========================================================

Progress for the time-out is any accepted R beat, W beat or B response, and
any step opened, sent or landed. An exchange aborted by the time-out drops
its slots and staging. A chunk that is being sent is left unfinished, so its
receiver sees it cut. The W beats still owed are sent with zero strobes, as
after a core reset (section 5), and ``cmd_done_valid`` comes once every owed
AXI transfer is done.

4 Registers
===========

4.1 Map
-------

The registers are listed below. Only the addresses listed are mapped. Any
other address, including one that is not a multiple of 4, reads 0 and
ignores writes. Write data bits above a register's width are ignored and
read 0.

=======  ================  ======  ==========  ======================================
Addr     Name              Access  Reset       Meaning
=======  ================  ======  ==========  ======================================
0x0000   ``ID``            RO      0x47A20001  block identity
0x0004   ``RANK``          RW      0           own rank, 7 bits
0x0008   ``NRANKS``        RW      2           ranks N, 8 bits, 1 to 128
0x000C   ``WINDOW``        RW      127         steps open past the oldest, 8 bits, at least 1
0x0010   ``SEND_STRIDE``   RW      0           bytes between send slices, 32 bits, bits 6:0 read 0
0x0014   ``LAND_STRIDE``   RW      0           bytes between landing zones, 32 bits, bits 6:0 read 0
0x0018   ``TIMEOUT``       RW      0x100000    core cycles without progress, 32 bits, 0 disables
0x001C   ``ERR_ENABLE``    RW      0x1F        status bit enables, 5 bits
=======  ================  ======  ==========  ======================================

Values outside the ranges given (``NRANKS`` of 0 or above 128, ``WINDOW`` of
0) give undefined exchanges but never hang the register port.

4.2 Register accesses
---------------------

Accesses complete in order. A read returns the value after every earlier
write, also while a configuration copy is held.

4.3 Configuration copy
----------------------

On accepting a command the core asks the register block for a copy. The
register block takes a snapshot of every register when it sees the request
and holds the snapshot steady until the core releases it. Writes go to the
registers at any time. A running exchange therefore never sees a register
change, and writes made during an exchange apply to the next one.

If the config domain is reset while the copy is requested or being taken,
the registers return to defaults, the copy is discarded, and the command
completes with the config status bit and no link word or AXI transfer.

5 Resets
========

Each reset pin is sampled by a two-stage synchronizer in every clock domain
that it reaches, so a reset is asserted and released at clock edges. Below,
edge 1 is the first edge of the domain's clock after the pin changes. Every
edge given is one later when the pin changes within the sampling window of
edge 1.

A reset of one domain alone has the effects listed below.

=============  =============================================================================
Reset          Effect
=============  =============================================================================
core alone     The exchange is aborted without completion. Slots, credits, staging and the
               early-credit table are cleared. Registers keep their values. The AR and AW
               registers each hold up to two requests. Every request that one holds at
               edge 4, where the core logic is cleared, is offered until accepted and is
               owed after the reset. A W beat loaded by that edge carries its row with
               every strobe set. Afterwards owed R beats and B responses are taken and
               dropped, and each AW still owed its W beat gets one with zero strobes.
               ``cmd_ready`` stays 0 until nothing is owed.
config alone   Registers return to defaults and ``reg_ack`` stays 0. A running exchange
               finishes on its copy. No command is accepted until the config reset ends.
both together  Everything above, and the record of owed AXI transfers is cleared. The
               memory system must then be reset with them.
=============  =============================================================================

The two resets count as both together when both pins are low for at least
four ``clk_core`` cycles. A shorter overlap may count either way. A handover,
in which one reset is released within a core cycle of the other's assertion,
has the effects of each reset alone.

After a core reset of any rank, or an exchange that ended with the time-out
bit, the next command is given to a rank only when every rank is out of reset
and has ended that exchange. The exchange running at the reset, and the next
one if a rank started it before the reset ended, may end with the time-out
bit. Later exchanges complete.

No port accepts a transfer while the logic behind it is in reset. Each
handshake output is a register output or a function of registers, so it
changes only at clock edges, and the engine counts exactly the transfers that
its pins show. The ports close at the edges listed below. A transfer at an
earlier edge is taken as in normal operation.

==================  ==========================  =========================================================
Reset               Port closed from            A transfer at an earlier edge
==================  ==========================  =========================================================
core                ``axi_rready``, edge 4      The beat is counted. The reset then drops it with the
                                                exchange.
core                ``axi_bready``, edge 4      The response is counted as returned.
core                ``cmd_ready``, edge 4       The command is accepted and then aborted by the reset,
                                                with no completion.
core                ``cmd_done_valid``, edge 4  The completion reaches the host.
core                ``link_tx_valid``, edge 6   The word is sent. A chunk left unfinished is cut.
core                ``link_rx``, edge 6         The word is taken until the slices are cleared, and
                                                dropped from then on.
config              ``cmd_ready``, core edge 3  The command starts its configuration copy, which the
                                                reset meets as in section 4.3.
config              ``reg_ack``, edge 3         The access completes before the registers return to
                                                their defaults.
==================  ==========================  =========================================================

On release the top's logic runs from edge 4 after ``rst_core_n`` rises, and
the slices from edge 6. After ``rst_cfg_n`` rises, the first register request
is sampled at the third or fourth ``clk_cfg`` edge. A W beat is never offered
before its AW has been offered.

6 Shared addresses
==================

The engine issues its reads and writes in no fixed order across ports and
steps. Where two landing rows or a landing row and a send row share an
address (for example with ``LAND_STRIDE`` = 0), the memory contents are
undefined afterwards, and the engine still completes the exchange.
