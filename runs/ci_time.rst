=============================================
ci_time: contents and duration of CI
=============================================

1 Change
========

Since RTL freeze, CI (``make ci``, ``scripts/ci_checks``) runs coverage and
mutants at both levels. The function checks of each level are one
``signoff run --only lock,design,bench,coverage,mutants``, and until this
change the slice's run had no coverage or mutants and the top's no coverage.

The function checks do not depend on the flow, so the two groups now run
side by side. The flow steps still run in turn, because the top is placed on
the placed slice's abstract and two make runs would otherwise build the same
slice stages. Synthesis, layout and equivalence keep their 4 threads, since a
placement repeats exactly only at a fixed count, and the early runs are
given 4 cores. The function checks share the other cores 5 to 2 between the
top and the slice, which is 8 and 3 on the 15-core machine. ``CI_CORES``
sets the number of cores, which is otherwise what ``nproc`` reports. Each
step keeps its log and verdict in ``build/ci``, and the summary adds its
start, end, wall and CPU seconds.

2 Conditions
============

Every run below was started by ``.ci/run`` in a clean clone outside the
working tree, with an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` in the environment. The machine was shared
with other layout runs of 8 threads, so each run was held to 6 of the 15
cores with ``taskset -c 0-5``. The base run kept the old script, with its
steps in turn and the sign-off runs on the 6 cores they could see. The two
runs of the new script had ``CI_CORES=8``, so the function checks took 4
threads between them beside the flow's 4, and 8 threads shared the 6 cores
until the flow steps ended.

The runs are listed below.

========  =======  ==========================  =============================  ========
Run       Commit   Function cores (top/slice)  Result                         Wall
========  =======  ==========================  =============================  ========
ci_base   3dc98c5  6 / 6, one step at a time   8 passed                       1,728 s
ci_1      a642b0f  2 / 2                       8 passed                       2,007 s
ci_2      f6ebbf6  3 / 1                       7 passed, early_slice failed   1,415 s
========  =======  ==========================  =============================  ========

Before these runs, the clean-clone CI of 7d60799 took 1,313 s on the whole
machine, without coverage or the slice's mutants. Its step times were not
kept.

3 Step times
============

The step times of the three runs are given below in seconds. The base run
did not record CPU time, and its function steps ran fewer checks (bench and
top mutants only).

==================  ========  ===========  ===========
Step                ci_base   ci_1         ci_2
                    wall      wall / CPU   wall / CPU
==================  ========  ===========  ===========
function_top        917       2007 / 3586  1393 / 3487
function_slice      86        879 / 1421   1415 / 1290
flow_slice          68        88 / 102     72 / 86
equivalence_slice   18        24 / 44      18 / 34
flow_top            199       274 / 377    259 / 355
early_slice         146       283 / 528    277 / 574
early_top           266       403 / 802    378 / 837
floorplan           28        33 / 33      26 / 26
Whole CI            1728      2007         1415
==================  ========  ===========  ===========

The flow steps ended at 1,105 s in ci_1 and at 1,030 s in ci_2, so the
function checks set both times. An even split left the top's checks alone on
the critical path for the last 15 minutes of ci_1, which led to the 5 to 2
split of ci_2.

The new checks gave the same figures in both runs.

========  ======================  =====================  ======================  ======================
Level     Lines                   Branches               Mutants, all            Mutants, control
========  ======================  =====================  ======================  ======================
top       99.9% (1,724 of 1,726)  99.7% (617 of 619)     90.0% (27 of 30)        90.0% (18 of 20)
slice     100% (904 of 904)       99.6% (279 of 280)     86.7% (26 of 30)        90.0% (18 of 20)
========  ======================  =====================  ======================  ======================

4 Estimate on the whole machine
===============================

With 15 cores the function checks get 8 cores for the top and 3 for the
slice. A wall time of a serial part plus a part divided by the cores, fitted
through the two new runs of each level, gives 165 s + 3,684 s / cores for
the top and 343 s + 1,072 s / cores for the slice, or about 625 s and
700 s. Both new runs had 8 threads on 6 cores while the flow ran, so the
fit leans toward the slow side. The flow steps took 725 s in turn in ci_base,
where the early runs had 6 cores. With 4 cores, and the early runs' times
scaled by 6 to 4, they would take 930 s, so the flow takes between 725 s and
930 s and is the critical path. CI on an idle machine is therefore estimated
at 12 to 16 minutes. No run was made on the whole machine, so this figure is
an estimate.

5 Failure in ci_2
=================

The slice's early run failed its constraints check in ci_2:

.. code-block:: text

   FAIL  sdc          19 of 20 items passed, 276 s
           fail input_delay/func: fetch_ready, lrd_addr[0], lrd_addr[1] and 479 more:
           [0.035, 0.7998] ns as written at SS (min at most 0.021643, max at least 0.79985)

Commit a50cd4f raised the least input delay of the slice's inputs from the
top and the other slices from 21 ps to 35 ps in the slice constraints. The
slice's sign-off configuration still gives these inputs a minimum of 2.3% of
the period (21.6 ps), so the check fails. ci_1 ran before that commit and
passed. Neither file is part of CI, and the mismatch is left open. The same
check will fail in the slice's whole sign-off run.

6 Not checked
=============

The split on the whole machine (8, 3 and 4 cores) has not been run, and the
time above for it is an estimate. The base run's CPU time and the step times
of the 7d60799 run are not known.

7 The CI service's runs
=======================

The CI service, which runs ``.ci/run`` on each landed commit, reported
these results (wall time as it gives them; its step times were not read):

========  =====================  ========
Commit    Result                 Wall
========  =====================  ========
405faf3   passed                 733 s
8938dd5   passed                 799 s
========  =====================  ========

These are the only whole-machine figures of the CI that has coverage and
mutants at both levels: about 12 to 13 minutes, within the estimate of
section 4 and under the 20 minutes aimed at. The service's machine is not
known to be this one.

8 Clean clone of the mended RTL on this machine
===============================================

A clean clone of 546fd67 ran ``.ci/run`` with an empty HOME on all 15
cores, with no other job on the machine, and passed: 8 passed, 0 failed in
561 s. The steps, from ``build/ci``::

    --- flow_slice passed in 38 s
    --- equivalence_slice passed in 11 s
    --- flow_top passed in 104 s
    --- early_slice passed in 118 s
    --- function_slice passed in 437 s (1194 s of CPU)
    --- early_top passed in 177 s
    --- floorplan passed in 18 s
    --- function_top passed in 561 s (3643 s of CPU)

The lock check was not applicable in the clone, which stood outside the
project's folder. The top's mutant draw read 86.7% there, and 90.0% in control logic.

9 Clean clone of 9b0653b
========================

A clean clone of 9b0653b, whose bench holds the parts of b979555, ran
``.ci/run`` with an empty HOME, held to 10 cores (``CI_CORES=10``) while a
sign-off run of the slice shared the machine, and passed: 8 passed, 0 failed
in 737 s. The steps, from ``build/ci``::

    step               verdict   start     end    wall     cpu
    function_top       passed        0     660     660    2968
    function_slice     passed        0     737     737     738
    flow_slice         passed        0      29      29      45
    equivalence_slice  passed       29      37       8      18
    flow_top           passed       37     113      76     159
    early_slice        passed      113     194      81     202
    early_top          passed      194     328     134     330
    floorplan          passed      328     342      14      13

The lock check was not applicable in the clone, which stood outside the
project's folder.

10 Clean clone of c870fb9
=========================

A clean clone of c870fb9, with the new scan stitch of the slice, ran
``.ci/run`` with an empty HOME on 12 cores (``CI_CORES=12``) while nothing
else ran, and passed: 8 passed, 0 failed in 594 s. The steps::

    step               verdict   start     end    wall     cpu
    function_top       passed        0     594     594    3144
    function_slice     passed        0     414     414     801
    flow_slice         passed        0      29      29      45
    equivalence_slice  passed       29      37       8      18
    flow_top           passed       37     111      74     153
    early_slice        passed      111     201      90     224
    early_top          passed      201     347     146     358
    floorplan          passed      347     360      13      12

An earlier clone of 9259ba1 on 6 cores, started beside the late
revision's layout, ended with an error of the function set's mutant run
when the disk filled (no space left on device); it is not counted. The lock
check was not applicable in the clone, which stood outside the project's
folder.
