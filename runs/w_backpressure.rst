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

The figures of each setting are given below. The row at 0% is the sign-off
workload run of the same binary.

==================  =============  ==============  =============  ======
``axi_wready`` low  read_beat_pct  write_beat_pct  link_word_pct  cycles
==================  =============  ==============  =============  ======
0%                  96.9           96.1            98.3           9,244
1%                  96.9           93.2            98.4           9,516
2%                  96.8           87.0            96.4           10,112
5%                  96.7           75.1            94.9           11,614
==================  =============  ==============  =============  ======

Every run ended with BENCH PASS. Seeds 2 and 3, run by hand with the same
binary, gave write beats of 94.2% (both) at 1%, 87.3 and 87.4% at 2%, and
74.4 and 73.4% at 5%.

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

A trace of the write engine in the 1% run, taken with a probe bound into the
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
``p`` of low cycles bounds W at ``1 / (1 + 7p)`` of the cycles, or 93.5, 87.7
and 74.1% at 1, 2 and 5%. The measured figures lie within a point of the
bound. The probe counted 83 rewinds in the 1% run and 385 in the 5% run.

The link figure follows from W. Landing stages are held until their last W
beat, so their credits return later, and from 2% on the least busy port
falls below its 97% goal. The R side is not affected.

3 Fix
=====

None in this revision, because the RTL is frozen. The loss is given in the
specification (sections 2.6 and 14) and the integration notes as a known
limitation. A buffer for the rows in flight ahead of the W register would
remove it, at the cost of about six 1,024-bit entries.

4 Not checked
=============

Only independent single-cycle refusals were run. Bursts of ``axi_wready``
low, back-pressure on AR, AW or B together with W, and the gate-level
netlist were not run with back-pressure.
