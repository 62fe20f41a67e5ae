.. ==========================================================================
.. r14_mutant_tests.rst : bench checks that catch the two control mutants
.. ==========================================================================

==============================================
Run r14: tests for the two surviving mutants
==============================================

Run r12 left two control mutants of ``evp_correct`` alive in the sign-off's
mutant check. Mutant 93 inverts ``grid_busy`` in ``grid_busy & grid_req``,
and mutant 110 inverts ``stage_valid[4]`` as the enable of the hold
registers. This run adds a bench check for each and shows it failing on a
copy of the RTL that carries the mutant, and repeats the formal runs of
run r12 from files now kept in the repository. The RTL is that of commit
9d9920a, unchanged, and the targets are those of commit 72b90aa. The logs lie in ``build/sim/copies/NAME/`` with the default build
folder.

1. Checks
=========

1.1 Grid access delay
---------------------

The interface specification (section 3, conflicts) states that an APB grid
access that meets a pipeline read of its bank is performed in the next cycle,
at most one cycle later. The correction unit takes a request in the first
cycle of ``grid_req`` when no pipeline read meets it and raises ``grid_ack``
three cycles later. The assertion ``grid_access_in_time`` therefore requires
``grid_ack`` 3 or 4 core cycles after ``grid_req`` rises, outside a core
reset. It is bound into ``evp_correct`` from ``tb/evp_tb_grid_timing.sv``,
because at the block's ports the late acknowledge still falls inside the same
APB access (run r12).

The sign-off's bench may not reach into the design. With the bind in
``tb/evp_tb.sv`` its design check failed as below, so the file is compiled by
``make bench``, ``make bench-verilator`` and the mutant targets, and not by
the sign-off.

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/evp_tb.sv:1894 bind evp_correct

1.2 Run at LANES = 16
---------------------

``make sim-lanes16`` runs the ``workload`` run on a copy of the RTL whose
``evp_top`` has ``LANES = 16``. The bench may not override parameters, so the
sign-off's twelve runs stay at 8. The bench reads ``LANES`` from its register
and sends 2,000 events at the admission limit of 5 cycles. The model has no
lane parameter, because a record does not depend on ``LANES``. Errors against
the model are counted apart from errors of the write time.

1.3 Mutant targets
------------------

``make mutant-93`` and ``make mutant-110`` copy ``rtl/``, apply the mutant
with one ``sed`` on its exact expression and refuse a copy in which the edit
did not change exactly one line. Mutant 110 also gets ``LANES = 16``. The RTL
assertions are taken out of both copies, as the sign-off's mutant check reads
the RTL without them. ``mutant-93`` passes only if ``contention`` fails on
``grid_access_in_time`` with no other error and the bench's own verdict is
``BENCH PASS``. ``mutant-110`` passes only if the LANES = 16 workload finds
records that differ from the model, where the unmutated run finds none.
``make mutant-tests`` runs both.

2. Results
==========

The table below gives each run. The simulator is the one that ``tools/``
names, and Verilator is the one that the sign-off runs. The sign-off ran
with 8 cores.

.. table:: Runs of r14

   ==============================  ===========  ==================================================  =========
   Run                             Simulator    Result                                              Time
   ==============================  ===========  ==================================================  =========
   bench, 12 runs, RTL             Verilator    12 of 12 ``BENCH PASS``                             67 s build,
                                                                                                    14 s runs
   bench, 12 runs, RTL             simulator    12 of 12 ``BENCH PASS``, no simulator error         5.6 s
   sign-off ``design,bench``       Verilator    14 of 14 and 17 of 17 items passed                  80 s
   ``mutant-93``                   simulator    18 failures of ``grid_access_in_time``, pass        1.9 s
   ``contention``, mutant 93       Verilator    stops on ``grid_access_in_time`` at 106,513 ns      73 s
   ``sim-lanes16``                 simulator    0 record errors, 2,000 write-time errors, fail      1.5 s
   ``mutant-110``                  simulator    3,999 record errors, pass                           1.4 s
   ``mutant-tests``                simulator    both pass                                           3.7 s
   ==============================  ===========  ==================================================  =========

``mutant-93`` printed the lines below. The bench's own checks passed on the
mutant, and the run on ``rtl/`` passed.

.. code-block:: text

   mutant-93: unmutated BENCH PASS, 0 simulator errors
   mutant-93: 18 failures of grid_access_in_time, 0 other simulator errors, exit 1
   mutant-93: BENCH PASS
   mutant-93: PASS, caught by grid_access_in_time

Verilator stopped the same run at the first conflict.

.. code-block:: text

   [106513000] %Error: evp_tb_grid_timing.sv:28: Assertion failed in evp_tb.dut.u_correct.u_grid_timing.grid_access_in_time: grid_access_in_time: no grid_ack 3 or 4 cycles after grid_req rose

The LANES = 16 workload ran at the admission limit with every record equal
to the model's (``build/sim/copies/lanes16/workload.log``).

.. code-block:: text

   [631100] LANES = 16, event period P = 5 cycles
   FIGURE cycles_per_event 5.000
   run workload: latency bound 43 to 44 cycles over 2000 records
   BENCH FAIL: 2000 errors, first: record 093229417e915125: ser_valid rose at 52345.7 ns, write due at 52333.3 ns

With mutant 110 the same run delivered records of the wrong event
(``build/sim/copies/mutant110/workload.log``).

.. code-block:: text

   [52355700] BENCH ERROR: record 093229434b8d9384 is not expected (stale, repeated or wrong); next expected 093229417e915125

The table below compares the bench before and after this run.

.. table:: Mutants against the bench

   ======  ==========================================  ==================================================
   Mutant  Before                                      After
   ======  ==========================================  ==================================================
   93      every run passes                            ``contention`` fails on ``grid_access_in_time``
   110     every run passes (LANES = 8)                LANES = 16 workload fails on the records, the
                                                       LANES = 8 runs still pass
   ======  ==========================================  ==================================================

With the bench as it was before this run, ``mutant-93`` reports 0 failures
and fails, so the target is seen to fail where the check is missing.

3. Findings
===========

Mutant 93 also repeats every grid access that meets no pipeline read. Its
``grid_busy`` falls in the second cycle of the request, so ``grid_go`` rises
again two cycles after the first and the access is performed twice. The
RTL's own ``request_held`` assertion fails on that in every run (586 times in
``contention`` with the RTL assertions kept), but the sign-off's mutant check
reads the RTL without assertions.

The simulator prints a failed assertion and still runs on to the bench's
last line, so ``make bench`` passed runs in which an assertion had failed. Its
verdict now also counts the simulator's error lines. On the mutant 93 copy
with the RTL assertions kept, all twelve runs ended ``BENCH PASS`` and all
twelve are now failed.

At ``LANES = 16`` the RTL writes a record 43 cycles after the last beat, where
the specification gives 46 (the lanes one cycle less and the tree one level
more). The ingest lets ``chan_last`` follow the closing beat by
``4 * FIELDS - 3`` cycles, which is 5 at 8 lanes and 1 at 16, so the lanes
need four cycles less. A trial with the bench's constant changed passed the
write-time window at 42 and 43 cycles and failed at 41, 44 and 45. The bench
keeps the specification's 46, so ``sim-lanes16`` fails on the write time of
all 2,000 records. The latency stays inside the 48-cycle bound.

4. Formal runs again
====================

The miters of run r12 are now kept in ``formal/``. ``make formal-mutants``
(outside CI) writes the gold and mutant copies of ``rtl/evp_correct.sv`` at
run time, with each mutant made on the line that the mutant check names,
and runs every row below with a time limit of its own. A run that ends
without an answer is listed as undecided, and the target fails where an
expected counterexample is not found. The runs went side by side with 8
solver jobs at most, and the whole target took 18 minutes.

In the table below, "own banks" gives each unit its own banks. "Shared
banks" lets both units read one set, which is sound because the miter also
asserts that their bank pins agree in every cycle. "No word check" leaves
out the assertion that the tracked bank words agree, so that the first
difference found is one at the unit's ports, and "sum" compares the sum at
the record stage in place of the energy field.

.. table:: Formal runs repeated from formal/

   ======  =======  =================  ===========  ======  ======  =================================================
   Mutant  Spacing  Miter              Engine       Limit   Time    Result
   ======  =======  =================  ===========  ======  ======  =================================================
   93      5        own banks          pdr          300 s   18 s    fails at step 5 (``grid_ack``)
   93      5        own banks          bmc          300 s   4 s     fails at step 4 (bank word)
   93      8        own banks          pdr          300 s   15 s    fails at step 5 (``grid_ack``)
   93      8        own banks          bmc          300 s   3 s     fails at step 4 (bank word)
   93      8        no word check      bmc          300 s   4 s     fails at step 5 (``grid_ack``, ``grid_rdata``)
   110     5        shared banks       bmc          300 s   29 s    fails at step 12 (record data)
   110     8        shared banks       pdr          1080 s  1081 s  undecided, no answer at frame 5
   110     8        shared banks       k-induction  1080 s  1081 s  undecided, base case to step 12, induction at 17
   110     8        shared banks, sum  pdr          1080 s  1081 s  undecided, no answer at frame 9
   ======  =======  =================  ===========  ======  ======  =================================================

The summary that the target writes ends as follows.

.. code-block:: text

   formal_mutants: PASS: every expected counterexample found, 6 counterexamples and 3 undecided runs in 9

Every verdict is that of run r12. The pdr times in r12's table (444 s and
170 s) are the times that abc printed for its last pass. Those runs had been
going for about 16 and 8 minutes when they were stopped, and the
k-induction run for 10 minutes with its induction at step 18, so every
limit here is longer than the run it repeats.

5. Open items
=============

The sign-off's mutant check still lists both mutants as survivors. Its bench
files are unchanged, so its bench, coverage and mutant figures stay those of
run r13, and a mutant check made during this run (226 s) gave the same two
survivors. Its twelve runs are all at ``LANES = 8``, its bench does not hold
``grid_access_in_time``, and it reads the RTL without the ``request_held``
assertion that also catches mutant 93. The mutant targets cover both outside
the sign-off. ``sim-lanes16`` stays failed until the
specification's latency at 16 lanes and the bench's constant are settled.
The mutant and LANES = 16 targets were run in the simulator only, and
mutant 93 once in Verilator. The bench with the bind was not run on the
netlists, where the bind has no target. A bind without a target was
accepted by both simulators in a short trial.
