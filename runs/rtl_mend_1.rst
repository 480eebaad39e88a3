======================================================================
rtl_mend_1: six function defects at the ports, mended and tested
======================================================================

1 Defects
=========

Six defects were found at the block's ports on the RTL of 692324f (frozen at
5365178). Each is mended at its cause, and each has a bench part that fails
on that RTL and passes on the mended one. The mends are listed below.

===  ==========================================  ===============  ==========================================
No.  Defect                                      Commits          Mend
===  ==========================================  ===============  ==========================================
1    Early credits for a new ``RANK`` dropped    a2bb883          an early-credit entry keeps its ``dest``
     until the configuration copy is loaded                       and is judged when its step opens
2    Idle cycles between back-to-back chunks     2d2a213          a header leaves in the cycle its first
     of one peer                                                  payload word is written
3    A cut chunk sent again loses a later        b79e649,         a cut chunk keeps its landing stage for
     chunk of its port while rows wait for W     abd3882          the same chunk sent again, and its rows
                                                                  are written at once
4    Credit words take more link time than       47c2993          a credit word waits for three owed
     the framing table                                            credits or the step's last grant
5    Handshake outputs fall between edges        e1939b6          resets are sampled at edges, and every
     with a reset                                                 handshake output comes from registers
6    Reset pins ORed ahead of the AXI reset      b62c13a          both resets together are taken from the
     synchronizer                                                 two synchronized levels
===  ==========================================  ===============  ==========================================

The sign-off configurations' reset crossings now name only the
synchronizers' first stages (6a95cbb). The specification, the interface
specification, the integration notes and the design review state what the
mended RTL does.

2 Bench
=======

The new parts sit in the sign-off bench's twelve runs (the eleven runs
before, and ``flow``). Each part can be run alone with ``+part=NAME``. The
bench of e5fc5ba was built with the RTL files of 692324f, and each part run
alone gave the first failure below.

==================  ========  ============================================================================
Part                Defect    First failure on the RTL of 692324f
==================  ========  ============================================================================
early_power_on      1         power-on at rank 1: saw no chunk in the 1500 cycles after the command
early_rank_change   1         RANK changed from 0 to 1: saw no chunk
early_copy          1         rank 1, credit 2 cycles after the command: saw no chunk
early_core_reset    1         core reset while idle, at rank 3: saw no chunk
bubbles             2         27 idle cycles on link_tx_valid before a credited and staged chunk, port 2
cut_early           3         0 of 8 rows of step 1 chunk 3 and no row landing for 1000 cycles
cut_whole_resent    3         0 of 8 rows of step 1 chunk 3 and no row landing for 1000 cycles
cut_slow            3         2 of 8 rows of step 1 chunk 10
framing             4         1001 credit words for 1143 chunks at cmd_chunks 3 (0.876 a chunk)
edge_response       5         cmd_ready still 0 200 cycles after the memory was last owed a transfer
edge_read_beat      5         cmd_ready still 0 200 cycles after the memory was last owed a transfer
edge_command        5         cmd_ready while exchange 01 runs: taken at cycle 176, not completed
edge_completion     5         a host 300 ps from the pin sees cmd_done_valid 1, one 50 ps from it sees 0
handover_5ps        6         AR changes before it is accepted (axi_arvalid 0)
handover_800ps      6         AR changes before it is accepted (axi_arvalid 0)
==================  ========  ============================================================================

The parts cut_slow, bubbles, framing, edge_response and edge_read_beat show
the lines above with the bench's check of the engine's credit words turned
off in a copy, because on the old RTL that check fires first (a credit word
of 1 for a step that holds 1 of its 12 credits). The part cut_whole_lost (a
chunk cut after its 64th payload word and never sent again) passes on
692324f and fails on b79e649, where the cut stage held its last row back (7
of 8 rows written). It passes from abd3882 on.

On 75be98a every run passes (``make -f tb/bench.mk bench``, 4 threads, in
33 s of run time together):

====================  =========
Run                   Cycles
====================  =========
workload              9,239
small                 25,541
stalls                15,673
withhold              40,062
errors                30,215
timeout               6,501
core_reset            19,053
cfg_reset             23,052
skew                  26,408
registers             22,594
slots                 13,275
flow                  18,852
====================  =========

The workload run reads 97.7% read beats, 96.4% write beats and 99.7% link
words. The flow run reads 0.333 credit words a chunk at ``cmd_chunks`` = 3.
The workload over seeds 1 to 32 at ``cmd_chunks`` of 3, 4 and 8 met every
goal in all 96 runs (specification, section 14).

3 Not covered
=============

- The bench's cut injection hits the cycle in which a held stage is resumed
  as it leaves the row order only in a scratch bench that was not kept, so
  that path of abd3882 is not covered by the committed runs.
- A resent chunk that is cut a second time, and an early-credit entry
  replaced by a credit with another ``dest``, are not run.
- The closing edges after a reset's release (top logic from edge 4, slices
  from edge 6) are not judged by the bench. Its resets last 2 to 6 cycles,
  shorter than the 8 cycles of the integration notes.
- Only one reset timing is driven between edges: 200 ps before an edge, with
  the memory and host 300 ps and 50 ps from the pins.
- A wrong ``dest`` on a credit for the early-credit table replaces that
  parity's entries, so a misaddressed word that passes its check can cost a
  peer's credits and end in a time-out.

4 Mutants
=========

The top's function set, ``signoff run signoff/greenling_a2a.toml --only
lock,design,bench,coverage,mutants -j 3``, on the bench of ef13d97 caught 25
of 30 mutants over all modules (83.3%, at least 85 needed) and failed. One
survivor sat in the TX builder's new flag (``rtl/a2a_slice_tx.sv``, in
``u_slice6``): a header could leave before its first payload word, which
shows only as an idle cycle inside a chunk. The bench now fails a run on
such a cycle while ``link_tx_ready`` is 1 (23b861c), with a ``starts`` part
in the flow run that puts a header at every phase of the lane rotation, and
cuts chunks on every port (40bf580). The same command on that bench caught
26 of 30 (86.7%) and 18 of 20 in control logic (90%), and passed.

The survivors left, and why:

==============================================  ================================================
Survivor                                        Reason
==============================================  ================================================
``a2a_step_scheduler.sv:107``, landed_seen      no port behaviour shows it: the landed bits are
                                                cleared at each command
``a2a_config_copy.sv:124``, watch count         the interface specification gives no pin cycle
                                                for a copy "being taken"
``a2a_progress_timer.sv:29``, TIMEOUT bit 20    needs the reset value, about a million cycles
                                                without progress
``a2a_slice_rx.sv:250`` and ``:268``, held      each mutant acts on one landing stage, and the
stage choice (the second in control logic)      bench's cut chunks always land in stage 1
``a2a_slice_slots.sv:880``, credit_port_ok      not examined (control logic)
==============================================  ================================================

The slice's own function set, within its whole sign-off run, caught 90.0%
of its mutants and 80.0% in control logic.

5 Survivors after the bench's cut and reset parts
=================================================

Two later bench commits (c43e624, 2521650) add cut chunks held in all eight
landing stages of every port at once, sent again in and against arrival
order, a check that no landing row is written twice, resets held for at
least 8 cycles of their own clock, and checks of each port over the edges
after a release. The mutant draw is fixed, so the figures compare directly.

=============================  ===================  ===================
Function set                   Bench of 23b861c     Bench of 2521650
=============================  ===================  ===================
Top, all modules               26 of 30 (86.7%)     27 of 30 (90.0%)
Top, control logic             18 of 20 (90%)       18 of 20 (90%)
Slice, all modules             90.0%                27 of 30 (90.0%)
Slice, control logic           80.0%                18 of 20 (90%)
=============================  ===================  ===================

The top's figures on the new bench come from the mutant check of the late
revision's whole sign-off run (tree of 2521650), the slice's from ``signoff
run signoff/a2a_port_slice.toml --only lock,design,bench,coverage,mutants
-j 2`` on the tree of bbb803f, whose bench and RTL are those of 2521650
(8 min 26 s, SIGNOFF PARTIAL, 5 passed).

Survivor 25 (``a2a_slice_rx.sv:250``, the held stage's choice) is now caught
by the errors run. Survivor 91 of the top (``a2a_slice_rx.sv:268``) still
survives. In the mutated netlist it clears the running ``resume_popped`` of
stages 0 to 5 as it enters the loop's iteration for stage 6, in
``u_slice2``, so it acts only when ``held_pick`` has two bits set in one
cycle. By reading the RTL, ``held_pick`` is at most one-hot in every state
reached from reset: a held stage keeps its slot open, a slot holds one stage
at a time and resumes it with its own chunk, and no two open slots share a
step and source. A probe bound into ``a2a_slice_rx`` (kept out of the tree)
saw ``held_pick`` with at most one bit set in every cycle of all twelve
runs. No stimulus at the pins can then reach this mutant. The sign-off's check did not find it
equivalent, and it is counted as a survivor. This
one-hot argument was not proved formally.

The same probe found that the term ``offer_pop & (offer_stage == s)`` of
that line, a held stage that leaves the arrival order in the cycle it
resumes, is never exercised by the bench. No mutant of the draw sits there.

The survivors left in the top's draw, and why:

==============================================  ================================================
Survivor                                        Reason
==============================================  ================================================
``a2a_step_scheduler.sv:107``, landed_seen      the specification gives no way for a step to be
                                                landed while no exchange runs
``a2a_config_copy.sv:124``, watch count         the specification bounds in no cycle count when
                                                a config reset meets the copy
``a2a_progress_timer.sv:29``, TIMEOUT bit 20    needs the reset value, about a million cycles
                                                without progress
``a2a_slice_slots.sv:880``, credit_port_ok      the interface specification does not say what a
                                                credit word with another port's step, or a
                                                count of 0, must do
``a2a_slice_rx.sv:268``, resume_popped          unreachable by the argument above
==============================================  ================================================

The slice's draw on the bench of 2521650 left five survivors. Each was read
in the RTL and applied by hand to a scratch copy of its file, and the twelve
runs were made on each copy.

==============================================  ================================================
Survivor                                        Finding
==============================================  ================================================
``a2a_slice_tx.sv:539``, skid_after_hold        caught by the new ``link_held`` part of the
(control)                                       core_reset run: "port 0 sends a word while no
                                                exchange runs"
``a2a_slice_rx.sv:553``, stage_popped_q         the drawn copy inverts stage 7 alone and still
                                                survives; applied to stage 0 or to every stage,
                                                the new ``cut_order_head`` part of the errors
                                                run fails it ("completion after 336 of 512
                                                landing responses")
``a2a_slice_staging.sv:308``, return_load_q     zeros load ``lrd_data`` only in cycles with no
                                                read return, which the slice specification
                                                (section 2.6) leaves undefined; a probe saw
                                                every W load take a loaded return register in
                                                all twelve runs, and the copy's cycle counts
                                                equal the RTL's
``a2a_slice_slots.sv:378``, head_staged         delays the builder's pick by one cycle when a
                                                chunk is staged just as it could be picked; no
                                                specification bounds the time from the last R
                                                beat to the header above its minimum of 4
                                                cycles, and the workload figures are unchanged
``a2a_slice_slots.sv:969``, sent_step_q         changes ``sent_step`` only while ``sent_valid``
(control)                                       is 0, and the scheduler reads it only with that
                                                pulse; the copy's runs match the RTL's cycle
                                                for cycle
==============================================  ================================================

The last three findings are by reading and runs, not by proof. Stage 7 of
the second survivor needs a resumed chunk at the head of the landing order
in stage 7, with stages 0 to 6 busy and out of the order and eight stages
queued behind it. Freeing stages for those needs W to move, which drains the
head, and no short stimulus was found that reaches it. In every cut part of
the bench the resumed chunk takes stage 0, which is a listed weakness.

With the two parts in the bench (b979555), ``signoff run
signoff/a2a_port_slice.toml --only lock,design,bench,coverage,mutants -j 2``
gave SIGNOFF PARTIAL with 5 passed (6 min 38 s): the slice's draw caught 27
of 30 (90.0%) and 19 of 20 in control logic (95%), with lines 100% and
branches 99.68%. The twelve runs took 31.8 and 31.7 s of CPU in two passes,
against 31.9 and 31.4 s before, on a machine shared with a sign-off run.
