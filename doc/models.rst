===========================================
Greenling-A2A protocol models
===========================================

The exchange protocol and the slot pipeline of a port are checked in Murphi
before their RTL is final. The message model holds three ranks and their
link words, and the slot pipeline model holds one port cycle by cycle. Both
are built and run by ``make model`` (``murphi/model.mk``), outside CI. The
rules they check are those of the interface specification, sections 2.4 and
2.5, and of the specification, sections 2.7 and 2.8, with the changes of
section 4 below.

1 Message model
===============

``murphi/exchange.m`` holds three ranks whose two steps share one port, as
on one fabric plane, so that every rank is at once the sender and the
receiver of each of its peers. Each rank takes two commands in turn and
starts each one when the model chooses, so every skew between the ranks is
covered. Every rank keeps its own step scheduler, slots, send stages,
landing pool and early-credit table. Between each ordered pair of ranks a
link of two words keeps its words in order. A header carries its chunk, so
a chunk is one message.

The sizes of a run are listed below against those of the design.

=======================  ==========  =============  =========================
Item                     Model       Design         Note
=======================  ==========  =============  =========================
ranks                    3           up to 128
steps on the port        2           up to 16
chunks per step          2           0 to 255       1 in the reset run
landing pool             2           8
send stages              2           8              at most 1 uncovered
open slots               2           16             1 in one run
``WINDOW``               2           1 to 255       1 in one run
exchanges per rank       2           any            3 in the reset run
exchange numbers         4 (2 bits)  256 (8 bits)   the first one is 3
words in flight a link   2           any
=======================  ==========  =============  =========================

The model checks the properties below. Any link word that no state of a
correct run expects is an error. After a core reset the receive checks may
discard stale words, but a stale word must never be used.

=============  =================================================================
Property       Check
=============  =================================================================
ownership      A header takes only a landing chunk reserved for its step, a step
               holds as many landing chunks as credits granted and not yet
               written, and a send stage is filled only when free.
data           Every chunk lands once, in the zone of its source, at its index,
               and carries the running exchange number.
order          A header is accepted only for the next chunk of its step.
credits        No step holds more credits than chunks, and every accepted header
               uses a credit that its receiver has returned.
deadlock       Every exchange completes, and no state before the end is stuck.
=============  =================================================================

Grants are made when a step opens and when a landing chunk is freed, and a
credit word leaves as soon as its rule allows. Fetches are issued as soon as
the staging rule allows and are staged at once, so the stages hold as many
uncovered chunks as the rule permits.

In the reset run, rank 0 is reset once at any point of its first exchange
(exchange 3). Its next command uses exchange 0, as the command gives it. The
other ranks may end exchanges 3 and 0 by time-out, but only when nothing can
move at that rank. Exchange 1, which has the parity of exchange 3, must
complete at every rank with the right data.

2 Slot pipeline model
=====================

``murphi/slot_pipeline.m`` holds one port cycle by cycle. Each cycle the
parser may deliver one credit (from a credit word or a header) for this
exchange or the next, the top may open the next step, a chunk may be staged
and a slot's landing rows may complete. The model holds two slots, three
steps, two chunks a step, the early-credit table for both parities, the
builder's next-chunk register and a link that carries a chunk in three
cycles. Two exchanges run back to back.

Every read in a cycle is of the registers at its start, and every write is
their update at its end. The parser looks up the slots by step and exchange
number. The builder picks, while its next-chunk register is empty, the
lowest step with a staged chunk and a credit, and decrements that credit in
the same cycle. A slot opens in the first free entry and takes its entry of
the early-credit table. It frees once its chunks have left on the link and
its landing rows are written. The model has no other stall and only the two
bypasses of section 4. Because the check and the decrement share one cycle,
the builder can pick whenever its register is empty, and the no-bubble
check below would fail on any stall added to the pick.

The properties checked are listed below.

=============  =================================================================
Property       Check
=============  =================================================================
credits        For every exchange and step, credits granted equal credits used
               plus those held in a slot or the early-credit table.
no bubble      In no cycle does the builder stand idle while a staged chunk
               holds a credit.
sent           A slot never sends more chunks than credits it used.
deadlock       Every step of both exchanges is sent.
=============  =================================================================

3 Decisions
===========

The rules below were ambiguous, and the models implement the reading given.

1. The fetcher takes the lowest open step whose next chunk is covered by a
   credit, or is uncovered while fewer than half of the stages hold
   uncovered chunks. The stricter reading, in which only the lowest open
   step with chunks left may fetch, also passes at these sizes.
2. A credit for an early-credit entry that holds another exchange number
   replaces it. A credit for the same number adds to it.
3. The link layers keep the order of the words from one rank to another on
   one plane. The stale-credit argument of section 4.3 rests on it.
4. A step opened with credits already in the early-credit table grants and
   fetches in the cycle that it opens, as any other open step.

4 Findings and changes to the specifications
============================================

4.1 Credits that reach a rank between exchanges
-----------------------------------------------

A peer that starts an exchange first grants credits to a rank that has not
yet taken its command. The specification, section 2.7, has the slice drop
every link word while no exchange runs, so these credits are lost and the
exchange hangs. The model found this in the first steps of a run with
skewed starts (run ``exchange_idle_drop``). The sentence must read:

   While ``xchg_active`` is 0 the slice holds every slot free, drops headers
   with their chunks, and clears its staging free lists and credit counts.
   Credit words and the credit fields of headers whose check is right are
   still filed in the early-credit table.

The interface specification, section 2.5, gains: "A credit word that
arrives while no exchange runs goes to the early-credit table."

4.2 A rank two exchanges ahead
------------------------------

A rank is never more than one exchange ahead of another only while every
exchange completes. Rank 0 was reset in exchange 3 and held in reset while
ranks 1 and 2 ended exchanges 3 and 0 by time-out and started exchange 1.
Their credits of exchange 1 for rank 0 were dropped during the reset, so
exchange 1 hung at every rank once rank 0 reached it (run
``exchange_no_barrier``). A variant of the same case was found while the
time-out could still end an exchange that was moving. There a rank two
exchanges ahead sent a credit that its peer filed under the parity of its
own running exchange and discarded when it opened that step. The interface
specification, section 5, must add:

   After a core reset of any rank, or an exchange that ended with the
   time-out bit, the next command is given to a rank only when every rank
   is out of reset and has ended that exchange. The exchange running at the reset, and the next
   one where a rank had already started it, may end with the time-out bit.
   Later exchanges complete.

4.3 Exchange numbers
--------------------

Stale credits from before a core reset reach the early-credit table under
the parity of the exchange two later. With the exchange number compared in
full they are discarded when the step opens or replaced by the new
exchange's credits. With the parity bit alone they were added to the new
credits (run ``exchange_parity_tag``). The interface specification,
section 1.4, must add to ``cmd_tag``:

   Successive commands to an engine carry successive tags (``cmd_tag`` + 1
   modulo 256), and every rank gives one exchange the same tag. Every
   receive check and the early-credit table compare all 8 bits.

4.4 Credit and decrement in one cycle
-------------------------------------

A credit that arrives for a slot in the cycle in which the builder takes a
credit from it was lost when the two updates were separate writes (run
``slot_no_add_bypass``, three cycles). The specification, section 2.8, must
add: "When a credit reaches a slot in the cycle in which the builder takes
one from it, the count becomes the old count plus the credits less one."

4.5 Credit in the cycle of the open
-----------------------------------

A credit that arrives in the cycle in which its step opens misses the slot,
which is not yet open, and is written to the early-credit table after the
slot has read it. The credit then stays in the table and the step never
sends (run ``slot_no_open_bypass``). The specification, section 2.8, must
add: "A credit that arrives in the cycle in which its step opens is added
to the credits that the slot takes from the early-credit table, and the
entry is cleared."

4.6 Credits held for a whole word
---------------------------------

A credit word waits for 3 owed credits or for the last grant of its step,
so the lowest step still short of credits can hold one or two while the
pool is empty. The word is then completed when a chunk covered by a credit
already sent is freed. That holds only while the pool has more chunks than
a word waits for. With a landing pool of one chunk and two chunks a step, the first
credit of a step waits for a grant that only its own chunk could free, and
every rank stops (run ``exchange_small_pool``). The design's pool of 8
chunks leaves at least 6 in use beside a held word of at most 2. The
interface specification, section 2.4, states the rule and this bound.

5 Runs
======

The runs of ``make model`` are listed below, each with 4 threads and a
limit of 300 s. The runs after the first four hold a rule as first written,
a bypass left out or a pool too small for the credit rule, and each must
stop on the error given. The whole set takes about 11 minutes. The rows of
``exchange``, ``exchange_lowest_fetch`` and ``exchange_small_pool`` were
run with 3 threads.

=========================  ====================  ==========  ========  ==================================
Run                        Verdict               States      Time (s)  Change from the model as written
=========================  ====================  ==========  ========  ==================================
``exchange``               pass                  3,508,256   70
``exchange_one_slot``      pass                  15,880      below 1   1 open slot, ``WINDOW`` 1
``exchange_lowest_fetch``  pass                  1,674,143   35        strict lowest-step fetch
``exchange_reset``         pass                  5,537,822   80        reset run, 1 chunk a step
``exchange_idle_drop``     deadlock              44,094      1         idle rank drops credits, 1 chunk
``exchange_no_barrier``    deadlock              13,653,259  204       reset run without the rule of 4.2
``exchange_parity_tag``    early credits         1,466,735   20        reset run, 1-bit exchange numbers
                           overflow
``exchange_small_pool``    deadlock              49          below 1   landing pool of 1 chunk
``slot_pipeline``          pass                  632,969     41
``slot_no_add_bypass``     credit lost           343         below 1   no bypass of 4.4
``slot_no_open_bypass``    deadlock              679,097     42        no bypass of 4.5
=========================  ====================  ==========  ========  ==================================

The threads share the search, so a run that stops on an error reports a
slightly different count each time. The ``exchange_no_barrier`` run finds
its deadlock near the end of its state space, so it is the run closest to
the limit.

6 Not modelled
==============

The models leave out the items below. They are covered by the testbench or
follow from the sizes chosen.

* Check-field, type and CRC errors, bit errors and cut chunks. A chunk is
  one message, so no ``first`` = 1 word can arrive inside one.
* Memory and link latency as such. A fetch is staged at once, and the
  landed bit is set when the slot frees, without a separate B response.
* The prefetch of a step's first chunk before it opens.
* The ``dest`` check and the ``dest`` that the early-credit table keeps for
  each parity. Ranks keep their numbers, and every message reaches its
  ``dest``.
* More than three ranks, more than one port, and a window wider than two.
* The owed-count trigger of 3 credits, which two chunks a step never
  reach. Every credit word of the model waits for the last grant of its
  step instead.
* A config reset, the progress timer outside the reset run, and
  ``cmd_chunks`` of 0.
* In the reset run, a reset of a rank other than rank 0 or outside its
  first exchange, and two chunks a step, which ran past five minutes.
* In the runs without a reset, starts in which rank 0 is not the first to
  take its command. The ranks are symmetric under rotation, so these add
  no case.
