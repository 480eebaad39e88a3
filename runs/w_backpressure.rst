=================================================================
w_backpressure: W throughput with axi_wready low in random cycles
=================================================================

1 Run
=====

The workload run was repeated with ``axi_wready`` held low in 1%, 2% and 5%
of cycles, each cycle drawn independently, and every other setting of the
workload as it is (N = 128, ``cmd_chunks`` = 8, memory latency 200 to 260
cycles, fabric latency 100 to 120 cycles, seed 1). The command was ``make -f
tb/bench.mk backpressure BENCH_DIR=build/bench_backpressure`` on commit
4c5124d, with the RTL frozen at 5365178. The run is outside the sign-off
bench. Its runs judge every check of the bench but the throughput goals.
Seeds 2 and 3, run by hand with the same binary, gave write beats of 94.2%
(both) at 1%, 87.3 and 87.4% at 2%, and 74.4 and 73.4% at 5%.

The runs were made again after the credit-word trigger was changed, with
``make -f tb/bench.mk backpressure BENCH_DIR=build/bench BENCH_JOBS=3`` and
the bench of 4c5124d, which the main line carries unchanged up to b79e649.
The first set took the RTL of 692324f with the trigger of 47c2993 alone,
and the specification cited it with that change. The second took the main
line at b79e649, which also holds the TX builder change of 2d2a213, the
reset changes and the early-credit and cut-chunk changes. The
specification, section 14, now cites the second set.

The figures of each setting are given below as read, write and link
percentages. The row at 0% is the sign-off workload run of the same binary
(``make -f tb/bench.mk bench-one TEST=workload``).

==================  ==================  ==================  ==================
``axi_wready`` low  5365178 (before)    47c2993 alone       b79e649
==================  ==================  ==================  ==================
0%                  96.9 / 96.1 / 98.3  97.0 / 96.1 / 98.2  97.4 / 96.1 / 98.8
1%                  96.9 / 93.2 / 98.4  97.0 / 92.9 / 98.4  97.6 / 94.1 / 98.8
2%                  96.8 / 87.0 / 96.4  97.0 / 88.0 / 97.5  97.4 / 89.0 / 98.4
5%                  96.7 / 75.1 / 94.9  97.0 / 73.8 / 95.0  97.1 / 74.9 / 95.1
==================  ==================  ==================  ==================

The exchange took the cycles below.

==================  ================  =============  =======
``axi_wready`` low  5365178 (before)  47c2993 alone  b79e649
==================  ================  =============  =======
0%                  9,244             9,242          9,325
1%                  9,516             9,534          9,466
2%                  10,112            9,984          9,919
5%                  11,614            11,816         11,711
==================  ================  =============  =======

Every run ended with BENCH PASS. The backpressure target printed these
lines for the 1% setting at b79e649::

    axi_wready low in 1% of cycles
      FIGURE read_beat_pct 97.6
      FIGURE write_beat_pct 94.1
      FIGURE link_word_pct 98.8
      FIGURE cycles 9466

The bench then took the window of specification section 14 (from the last
stream to start to the first to stop), its peer ranks the credit-word rule
of interface section 2.4, and the workload its conditions (``WINDOW`` = 127,
fabric latency 100 to 119 cycles). The same command on that bench and the
RTL of 7afb9da gave the figures below, which section 14 now cites.

==================  ===================  =======
``axi_wready`` low  read / write / link  cycles
==================  ===================  =======
0%                  97.7 / 96.4 / 99.7   9,239
1%                  97.8 / 94.2 / 100.0  9,506
2%                  97.8 / 87.5 / 100.0  10,046
5%                  97.9 / 72.8 / 100.0  11,948
==================  ===================  =======

2 Cause
=======

The W output register in ``a2a_axi_tracker`` holds one beat, and the write
engine keeps no copy of the rows read from the landing staging. When a row
arrives in a cycle in which ``axi_wvalid`` is 1 and ``axi_wready`` is 0, the
register cannot take it, and ``a2a_write_engine`` rewinds: in the next cycle
the landing read pointer returns to the ring head and the epoch flips, so the
reads in flight (5 cycles of read latency) are dropped on arrival. The rewind
starts from a flop a cycle after the refusal (782f997, which took
``axi_wready`` off the read issue for timing), and the arrival in the rewind
cycle is dropped as well.

A trace of the write engine in the 1% run at 5365178, taken with a probe bound into the
top for this record and not kept, shows the sequence. The refusal is at
cycle 3315, the held beat goes at 3316, and ``axi_wvalid`` stays 0 for the
six cycles while the row at the ring head is read again::

    cycle  wvalid wready  accepted  arrival  taken  rewind
    3315   1      0       0         1        0      0
    3316   1      1       1         0        0      1
    3317   0      1       0         0        0      0
     ...
    3322   0      1       0         1        1      0
    3323   1      1       1         1        1      0

Every refused beat therefore costs seven beat times, its own and six more.
A low ``axi_wready`` while ``axi_wvalid`` is 0 costs nothing, so a share
``p`` of low cycles holds W near ``1 / (1 + 7p)`` of the cycles, or 93.5,
87.7 and 74.1% at 1, 2 and 5%. Every measured figure lies within 1.3 points
of that. The probe counted 83 rewinds in the 1% run and 385 in the 5% run.

The link figure follows from W. Landing stages are held until their last W
beat, so their credits return later. At 5365178 the least busy port fell
below its 97% goal from 2% on, and in both later sets only at 5%. The R
side is not affected.

3 Fix
=====

None. The write engine is unchanged, so each refused beat still costs seven
beat times. The loss is given in the specification (sections 2.6 and 14)
and the integration notes as a known limitation. A buffer for the rows in
flight ahead of the W register would remove it, at the cost of about six
1,024-bit entries.

4 Not checked
=============

Only independent single-cycle refusals were run, and the two later sets at
seed 1 alone. Bursts of ``axi_wready`` low, back-pressure on AR, AW or B
together with W, and the gate-level netlist were not run with
back-pressure.
