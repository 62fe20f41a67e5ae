.. ==========================================================================
.. r23_release.rst : release 1.4 sign-off from a clean checkout
.. ==========================================================================

==========================================
Run r23: release 1.4
==========================================

Release 1.4 is the metal-only ECO of record r22 on the release 1.3 layout.
A clean checkout of commit f3ae416 beside the working checkout, so that the
sign-off's ``lock`` check compared the locked files, with ``build/`` linked
to an empty folder, ran ``make -k signoff SIGNOFF_FLAGS=--record``. It
rebuilt release 1.3 and signed it off with ``signoff/evp.toml``, ran the
self-tests of the own checks and the own checks, then built the ECO layout
in ``build/evp_eco``, signed it off with ``signoff/evp_eco.toml``, and ran
the own checks on it, the digest and the XOR of the base layers, the bad
inputs of the proof, the digest and the XOR, and the mutants of the new
flag. It took 142 minutes on 8 threads, of which the two DRC runs took 55
minutes each. ``r23_signoff_excerpt.txt`` and ``r23_own_checks_excerpt.txt``
hold the summary lines, with the folders outside the checkout replaced by
the checkout's own paths.

1. Verdicts
===========

Both configurations passed every check, with the locked files compared:

.. code-block:: text

   SIGNOFF PASS evp: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS evp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       13 of 13 items passed, 381 s
   PASS  goals        8 of 8 items passed, 0 s
   own-checks: PASS: all 9 checks
   base_digest: PASS: build/evp/6_final.def matches signoff/evp_release_1.3.digest: die, 427 rows and 185963 instances
   gds_xor: PASS: 9 layers below Metal1 match, XOR empty
   eco-signoff: PASS: sign-off run, own checks, base layers, bad inputs and mutants

``record`` wrote the ECO's 15 figures to ``runs/signoff.csv`` and left the
release 1.3 rows as they were, since its figures equal those of run r21.
The rebuilt release 1.3 DEF and the ECO DEF are byte for byte those of the
working checkout's run r22. ``signoff run --release`` then ran on the same
checkout and build for each configuration (17 and 18 minutes,
``r23_release_excerpt.txt``), and compared the figures with the file just
recorded:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evp: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evp_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.4 is signed off at 140 MHz under the long-life grade, on the base
layers of release 1.3: both configurations pass, and every own check passes
on both layouts.

2. Frozen base layers
=====================

The ECO's ``frozen`` check compared the ECO layout with the rebuilt release
1.3 layout of the same run, and found no change in the ports, pins, pin
order, outline, placement, clock tree and base layers, or in any wire or
via on Via3 to TopMetal1. Its figures, which the goals judge:

.. code-block:: text

   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 56

The digest compare found the rebuild equal to the committed digest in its
die, 427 rows and 185,963 instances, fill included, and the XOR of the two
GDS files found no difference on the 9 layers below Metal1 (Activ,
GatPoly, Cont, the implants, the wells and the outline). ``equiv`` proved
the ECO netlist equal to the patched RTL's synthesis, and ``rtl`` matched
it to the patched RTL with 708 of 26,949 compare points on 20,000 random
cycles. ``crossings`` passed with no new entry, and ``structure`` with the
open spare outputs and the tie cells that now drive fewer inputs.

3. Figures
==========

The table gives release 1.3 (run r21) against release 1.4. Every figure of
the rebuilt release 1.3 layout in this run equals run r21's.

.. table:: Release 1.3 and 1.4, runs r21 and r23

   =====================================  =====================  =====================
   Figure                                 Release 1.3 (r21)      Release 1.4 (r23)
   =====================================  =====================  =====================
   setup slack, func, slow                +0.404 ns              +0.404 ns
   setup slack, shift, slow               +2.338 ns              +2.338 ns
   hold slack, worst (both modes, fast)   +0.088 ns              +0.088 ns
   own timing, setup and hold             +0.132 ns, +0.082 ns   +0.132 ns, +0.083 ns
   clock latency, clk_core, slow          1.616 ns               1.616 ns
   clock skew, port skew                  0.289 ns, 0.175 ns     0.289 ns, 0.175 ns
   own clock-path slew, worst             0.295 ns               0.295 ns
   own clk_core insertion and skew        1.923 ns, 0.316 ns     1.923 ns, 0.316 ns
   own SRAM clock window                  0.141 ns               0.141 ns
   trunks, pieces off the rule            627, 0                 627, 0
   utilization, floorplan and final       52.0%, 60.6%           52.0%, 60.6%
   power, workload                        56.85 mW               56.85 mW
   static IR drop, worst rail             0.090% (1.07 mV)       0.090% (1.07 mV)
   DRC markers, LVS                       0, pass                0, pass
   throughput, latency                    8, 47 cycles           8, 47 cycles
   outline (die)                          3,160,748 um2          3,160,748 um2
   cells placed, cell area                77,022, 1,197,364 um2  77,022, 1,197,364 um2
   cells synthesized                      51,720                 51,804 (patched RTL)
   scan flops on 16 chains                8,903                  8,903
   control outputs known after reset      20 of 20               20 of 20
   spare check, used spares               9 items, none          10 items, 25
   wire length                            3,674,383 um           3,677,989 um
   mutants, control mutants               30 of 30, 18 of 20     30 of 30, 18 of 20
   =====================================  =====================  =====================

The change adds 3.6 mm of wire, mostly the repeater chains, and no cell.
The worst paths of every mode are those of release 1.3, because the
changed paths keep at least +0.745 ns of setup and +0.216 ns of hold after
routing (record r22). The patched RTL synthesizes to 84 more cells than the
frozen RTL, where the change took 25 spares, because synthesis and the
mapping build the new term differently; ``equiv`` and the proof of record
r22 compare the function, not the structure.

4. What was run outside the record run
======================================

On the same checkout and build, ``make views``, ``make check-views`` and
``make check-views-fault`` built both layouts' views and read them back:
the ECO's abstract, GDS, netlists, SDC and models passed, with the models
within the 0.020 ns tolerance of flat timing at every corner, and every
read-back failed on its bad input. ``make views`` itself stopped at its
last step, a listing of its files that named the ECO's target, which commit
8d649f8 mends.

The checkout was then moved to commit 8d649f8, whose ECO source adds a
``STATUS`` read to the four-state reset bench, and ``make eco-own-checks
eco-xcheck-fault`` ran on the same build. Only the mapping ran again, for a
changed report line, with the same connections, so nothing was routed
again. Every own check passed, and the four-state check failed on the
ECO netlist with the flag's reset left on its tie:

.. code-block:: text

   reset_xcheck: PASS: 20 of 20 control outputs known from 200 ns to 2600 ns, release at 400 ns, STATUS bit 2 reads 0
   reset_xcheck: FAIL: 20 of 20 control outputs known from 200 ns to 2600 ns, release at 400 ns, STATUS bit 2 unknown

The case ``status_dropped`` failed on the release 1.3 RTL with 40 errors,
all ``STATUS.DROPPED reads 0`` and no other, in ``make eco-bench-frozen``
of CI on a clean clone of commit e45bb4a and in the working checkout (run
r22), and passed in the ECO's bench and gate-level runs of this run, where
it closes the ``reset_link`` run.

``.ci/run`` passed with an empty ``HOME`` on clean clones of commit
e45bb4a (15 minutes, while the release run ran beside it) and of commit
a790873, which holds these records and the README (13 minutes). Its ECO
part applied the patches, saw the new case fail on the release 1.3 RTL,
caught the five mutants of the flag and passed the ECO's ``lock``,
``design`` and ``bench`` checks.
