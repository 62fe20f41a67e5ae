.. ==========================================================================
.. r31_release.rst : release 1.7 sign-off of both configurations
.. ==========================================================================

==============================================
Run r31: release 1.7, both configurations
==============================================

Release 1.7 is commit 85e8cb2: the RTL with the loss flag fix, both
configurations laid out from its netlist with the flow of run r30, and the
release 1.7 digests of both layouts, written from the working builds of
run r30. A clean checkout beside the working checkout, so that the
sign-off's ``lock`` check compared the locked limits and the locked
testbench, with ``build/`` linked to an empty folder, ran ``make -k
signoff SIGNOFF_FLAGS=--record``. It synthesized once, built ``evp`` and
then the compact to GDS at 8 threads (17 minutes), and signed off both
side by side at 7 threads each, with their own checks and self-tests,
their power analyses, their GDS digests and their metal-only dry runs
(98 minutes, of which the DRC took 77 and 80; 115 minutes in all).
``r31_signoff_excerpt.txt`` and ``r31_own_checks_excerpt.txt`` hold the
summary lines, with the folders outside the checkout replaced by the
checkout's own paths.

1. Verdicts
===========

Both configurations pass every check, with the locked files compared:

.. code-block:: text

   SIGNOFF PASS evp: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS evp_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   own-checks-selftest: PASS: every check failed on its bad input
   own-checks: PASS: all 9 checks
   power_units: spares 0.428 mW within 0.600 mW, 2.87% within 3.00% of the cell area
   power_units: spares 0.510 mW within 0.600 mW, 2.84% within 3.00% of the cell area
   eco-dry-run: PASS: the empty change keeps release 1.7 of evp, base layers and GDS
   eco-dry-run: PASS: the empty change keeps release 1.7 of evp_compact, base layers and GDS
   selftest: build/checks_selftest/evp/gds_digest.txt failed, but not on '^gds_digest: FAIL: .* 1 of [0-9]* layers differ (10/0)'
   signoff: FAIL: sign-off

Every step passed on both configurations but one: the self-test of the
GDS digest compare. Its bad input moved a Metal2 shape and a spare buffer
at places of release 1.5's layout, where neither release 1.7 layout has
one, so the compare stopped before it could fail on them:

.. code-block:: text

   gds_digest: FAIL: cannot compare: edits tests/cases/gds_digest_bad.txt: 0 shapes of evp_top on 10/0 hold (244.325, 700) um

Commit e8447af gives each configuration a bad input at a Metal2 wire and a
spare buffer of its own layout. The same checkout, pulled to that commit,
ran ``make check-gds-digest check-gds-digest-fault`` for each
configuration on the same build, and both self-tests failed on the moved
shape and the moved instance as they must:

.. code-block:: text

   gds_digest: FAIL: build/evp/6_final.gds with its edits against signoff/evp_release_1.7_gds.digest: 1 of 34 layers differ (10/0), and instances
   selftest: failed on the bad input as expected
   gds_digest: FAIL: build/evp_compact/6_final.gds with its edits against signoff/evp_compact_release_1.7_gds.digest: 1 of 34 layers differ (10/0), and instances
   selftest: failed on the bad input as expected

``record`` wrote the figures of both to ``runs/signoff.csv``. ``signoff
run signoff/NAME.toml --release`` then ran on both configurations, side by
side at 5 threads each, on the same checkout and build, each in its own
folder, and compared the figures with the file just recorded
(``r31_release_excerpt.txt``, 35 minutes):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evp: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evp_compact: 31 passed; not applicable: rebuilt, levels, faults

Release 1.7 is signed off in both configurations at 140 MHz under the
long-life grade, ``evp`` inside its frozen outline and ``evp_compact``
inside its derived one, each meeting the targets of release 1.5, and the
compact its die area goal.

2. Digests
==========

The clean build reproduced the layouts of run r30, from which the
release 1.7 digests were written, on every digest:

.. code-block:: text

   base_digest: PASS: build/evp/2_place.def matches signoff/evp_release_1.7_place.digest: die, 427 rows and 60341 instances
   base_digest: PASS: build/evp_compact/2_place.def matches signoff/evp_compact_release_1.7_place.digest: die, 400 rows and 60308 instances
   base_digest: PASS: build/evp/6_final.def matches signoff/evp_release_1.7.digest: die, 427 rows and 187079 instances
   base_digest: PASS: build/evp_compact/6_final.def matches signoff/evp_compact_release_1.7.digest: die, 400 rows and 156440 instances
   gds_digest: PASS: build/evp/6_final.gds matches signoff/evp_release_1.7_gds.digest: 34 layers, 383 cells and 718207 instances
   gds_digest: PASS: build/evp_compact/6_final.gds matches signoff/evp_compact_release_1.7_gds.digest: 34 layers, 383 cells and 685887 instances

The build of ``evp`` compared its placement with the digest before its
tree was built, as its flow does; the compact's placement was compared
after the run with ``make check-place-digest CONFIG=evp_compact``.

The metal-only dry run took the whole metal-only flow through a change
that connects no spare, on each configuration's rebuilt release layout.
Its netlist was proved equal to the RTL, nothing was routed, and its
layout kept the base and GDS digests of release 1.7.

3. Figures
==========

The table gives both configurations of release 1.7. Timing is the
sign-off's, with extracted parasitics and the end-of-life derate.

.. table:: Release 1.7, run r31

   =====================================  =====================  =====================
   Figure                                 evp                    evp_compact
   =====================================  =====================  =====================
   die                                    2230.56 x 1417.02 um   2067.36 x 1314.96 um
   die area                               3,160,748 um2          2,718,496 um2
   utilization, floorplan and final       51.2%, 57.0%           59.8%, 66.7%
   setup slack, func, slow                +0.360 ns              +0.415 ns
   setup slack, shift, slow               +2.212 ns              +1.879 ns
   hold slack, worst (fast)               +0.099 ns              +0.040 ns
   own timing, setup and hold             +0.036 ns, +0.083 ns   +0.046 ns, +0.042 ns
   clock latency, clk_core, slow          2.083 ns               1.775 ns
   own clk_core insertion and skew        2.480 ns, 0.312 ns     2.149 ns, 0.427 ns
   own clock-path slew, worst pin         0.281 ns               0.334 ns
   own SRAM clock window                  0.132 ns               0.124 ns
   trunks, pieces off the rule            687, 0                 715, 0
   power at the workload, typical         40.88 mW               41.30 mW
   cell area                              1,089,556 um2          1,090,676 um2
   wire length                            3.582 m                3.589 m
   static IR drop                         1.00 mV (0.083%)       1.34 mV (0.112%)
   spare groups, cells, area              425, 3,355, 2.87%      411, 3,282, 2.84%
   spare power per instance               0.428 mW               0.510 mW
   scan flops on 16 chains                8,425                  8,428
   band density at placement              42.3 to 46.8%          54.9 to 55.8%
   DRC markers, LVS                       0, clean               0, clean
   =====================================  =====================  =====================

Against release 1.6 (run r29), ``evp`` keeps 0.106 ns less setup slack in
the functional mode and draws 0.24 mW more, with 1.2% more wire and 0.2%
less cell area; the compact keeps 0.027 ns more setup slack, 0.043 ns less
hold slack and draws 0.30 mW more. Throughput is 8 cycles an event and
latency 47 cycles in both, which share the RTL. The band densities were
read by the floorplan check on the placements of run r30, which the
release build matched by its placement digests.

CI (``.ci/run`` with an empty home folder) passed on a clean checkout of
commit 6c3decc in 16.9 minutes, while this run's DRC went on beside it at
a lower priority, and on a clean checkout of commit 7da6864, which holds
this record, in 14.2 minutes. Its placement of both configurations and
their checks are those of this release.

4. Views
========

``make views check-views check-views-fault`` ran for each configuration on
a copy of the same build, side by side (7 minutes each,
``r31_views_excerpt.txt``). Each wrote its views in its own folder. Every
view of ``evp`` read back, and each read-back failed on its bad input.
The compact's slow-corner Liberty model missed the tolerance at one port:

.. code-block:: text

   dig_ready        output clock-to-output late       1     +0.022 ns  dig_ready  over
   dig_ready        output setup slack                1     -0.022 ns  dig_ready  over
   check_model: FAIL: corner slow, 405 ports, 408 model pins, 3 clock pins, 2 faults

The model gives ``dig_ready`` 0.022 ns more clock-to-output delay than flat
timing with the slow SPEF view, against a tolerance of 0.020 ns; ``evp``'s
slow model differs by 0.020 ns at the same port, and the compact's fast
and typical models by 0.016 and 0.019 ns. The model is the more
pessimistic, so the chip's timing against it is safe, but the check
fails, and the miss stands in ``signoff/pending``. The compact's other
view checks passed, and ``make check-views-fault`` failed on each bad
input as it must.

5. Not run or not judged
========================

- No metal-only change has run on either release layout beyond the dry
  runs.
- No metal density check and no fill.
- The compact's slow Liberty model misses its tolerance at ``dig_ready``
  (section 4); no change was tried on it.
