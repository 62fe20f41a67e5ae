.. ==========================================================================
.. r19_merged_rtl.rst : bench, coverage and mutants of the merged RTL
.. ==========================================================================

==============================================================
Run r19: bench, coverage and mutants of the RTL of release 1.3
==============================================================

The RTL of release 1.3 is that of commit fc15134, in which a ``COUNT_CLEAR``
write keeps the count of its own cycle. This change was the ECO patch of
release 1.2, and its model and testbench changes came with it. This run
checks the merged sources with the sign-off's function checks, and settles
the write time at ``LANES = 16`` (review row D4) in the specification.

1. Write time at LANES = 16
===========================

``make sim-lanes16`` failed since run r14 on the write time of every record:
the RTL writes 43 cycles after the last beat, where the specification gave
46, while every record equalled the model's. The cause was the
specification's derivation. At 16 lanes each lane owns one field of a beat,
so the last channel reaches the lanes one cycle after the closing beat, not
five, and the reduction tree has one register stage more. The specification
(section 3) now derives the write time for every ``LANES`` value as
``W = 64 / LANES + log2(LANES) + 35``, which gives 53, 46 and 43 cycles at
4, 8 and 16 lanes. The testbench takes ``W`` from the formula for the
``LANES`` that it reads from the block's register, where it had a table of
46 and 43. The RTL is unchanged.

A probe outside the repository counted, from the closing beat to the FIFO
write enable, 45 cycles for every one of 2,000 events at 8 lanes and 42 at
16, which is a write 46 and 43 edges after the accepting edge. The probe
reads inside the design, so it is not part of the bench.

.. table:: Write time checks, commit a173c44

   ===========================  ===============================================  =========
   Target                       Result                                           State
   ===========================  ===============================================  =========
   ``make sim-lanes16``,        0 record errors, 2,000 write-time errors         fails, as
   bench before the change                                                       in r14
   ``make sim-lanes16``         0 record errors, 0 write-time errors, BENCH      passes
                                PASS, 2,000 records timed from a write 43
                                cycles after the last beat
   ``make mutant-110``          3,999 record errors against the model, 0 on      passes
                                the unmutated copy
   ``make mutant-93``           ``grid_access_in_time`` fails 18 times           passes
   ``make bench``               12 of 12 runs BENCH PASS, write at 46,           passes
                                8.000 cycles per event
   ``make model-test``          83 checks pass in both simulators                passes
   ===========================  ===============================================  =========

2. Sign-off function checks
===========================

``signoff run signoff/evp.toml --only lock,design,bench,coverage,mutants -j 4``
ran on commit fc15134 with the bench of that commit, and ``--only
lock,design,bench`` again on the bench of commit a173c44. The lines below
are from the first run.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 268 s
   PASS  coverage     lines 694 of 694 (100%), branches 286 of 286 (100%)
   PASS  mutants      all 30 of 30 caught (100%, at least 85), control 18 of 20 (90%, at least 70), 481 s

Mutants 23, 29 and 95 were proved equivalent. The same two control mutants
survive as before the change: 93 (``grid_busy`` inverted in
``grid_busy & grid_req``) and 110 (``stage_valid[4]`` inverted as the hold
enable). No other mutant survives, so no new test was written. Both stay
listed, as in run r14: 93 is caught by an assertion that the sign-off's bench
may not hold, and 110 only at ``LANES = 16``. The second run passed lock,
design (14 of 14) and bench (17 of 17), with 8 cycles per event and 47
cycles of latency at the ports.

Every bench run prints two warnings of a unique case with no matching item
at ``rtl/evp_regs.sv`` line 101 before the first reset edge, as in earlier
runs (specification, section 8).
