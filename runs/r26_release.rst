.. ==========================================================================
.. r26_release.rst : release 1.5 sign-off from a clean checkout
.. ==========================================================================

==========================================
Run r26: release 1.5
==========================================

Release 1.5 is commit 0363479: the RTL frozen at 06c9ba0 with the change
of release 1.4 in its source, the clock gates of run r25, the new spare
groups, downsizing and the trunk stage's fixes, inside the outline of
release 1.4. A clean checkout of that commit beside the working checkout,
so that the sign-off's ``lock`` check compared the locked limits and the
locked testbench, with ``build/`` linked to an empty folder, ran ``make -k
signoff SIGNOFF_FLAGS=--record``. It synthesized, placed, clocked and
routed the block, signed it off with ``signoff/evp.toml``, ran the
self-tests of the own checks and the own checks, and then the power
analysis of the signed-off layout. It took 74 minutes on 8 threads, of
which the DRC took 54 minutes. ``r26_signoff_excerpt.txt`` and
``r26_own_checks_excerpt.txt`` hold the summary lines, with the folders
outside the checkout replaced by the checkout's own paths.

The power analysis stopped at first, because its group table still named
a group of ``clk_apb`` spare flops that the new spares no longer hold.
Commit 2785127 removed that group from the table and its bad case, and the
same checkout, pulled to that commit, ran ``make power-analysis
power-analysis-fault`` again on the same build. No input of the layout or
of the sign-off changed.

1. Verdicts
===========

The sign-off passed every check, with the locked files compared and the
outline, pins and macro places frozen against release 1.4, and every own
check passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 209 s
   PASS  drc          3 of 3 items passed, 3226 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS evp: 30 passed; not applicable: rebuilt, levels, faults, record
   own-checks-selftest: PASS: every check failed on its bad input
   own-checks: PASS: all 9 checks
   power_units: spares 0.435 mW within 0.600 mW, 3.00% within 3.00% of the cell area

``goals`` now holds the release's own targets, workload power at most
46.0 mW and cell area at most 1,110,000 um2, beside the locked ones.
``record`` wrote the figures to ``runs/signoff.csv``. ``signoff run
signoff/evp.toml --release`` then ran on the same checkout and build and
compared the figures with the file just recorded
(``r26_release_excerpt.txt``, 20 minutes):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evp: 31 passed; not applicable: rebuilt, levels, faults

Release 1.5 is signed off at 140 MHz under the long-life grade, inside the
outline of release 1.4, and meets its own targets of power and area. The
views were built and read back on the same build (``make views
check-views check-views-fault``, ``r26_views_excerpt.txt``).

2. Figures
==========

The table gives release 1.4 (run r23) against release 1.5. Timing is the
sign-off's, with extracted parasitics and the end-of-life derate.

.. table:: Release 1.4 and 1.5, runs r23 and r26

   =====================================  =====================  =====================
   Figure                                 Release 1.4 (r23)      Release 1.5 (r26)
   =====================================  =====================  =====================
   setup slack, func, slow                +0.404 ns              +0.466 ns
   setup slack, shift, slow               +2.338 ns              +1.742 ns
   hold slack, worst (both modes, fast)   +0.088 ns              +0.098 ns
   own timing, setup and hold             +0.132 ns, +0.083 ns   +0.171 ns, +0.077 ns
   clock latency, clk_core, slow          1.616 ns               1.724 ns
   clock skew, port skew                  0.289 ns, 0.175 ns     0.237 ns, 0.134 ns
   own clock-path slew, worst             0.295 ns               0.268 ns
   own clk_core insertion and skew        1.923 ns, 0.316 ns     2.030 ns, 0.252 ns
   own SRAM clock window                  0.141 ns               0.110 ns
   trunks, pieces off the rule            627, 0                 652, 0
   utilization, floorplan and final       52.0%, 60.6%           51.3%, 57.0%
   power, workload                        56.85 mW               40.64 mW
   sequential, clock, combinational       34.02, 12.20, 10.33    23.29, 8.31, 8.75
   SRAMs                                  0.29 mW                0.29 mW
   static IR drop, worst rail             0.090% (1.07 mV)       0.092% (1.10 mV)
   DRC markers, LVS                       0, pass                0, pass
   throughput, latency                    8, 47 cycles           8, 47 cycles
   outline (die)                          3,160,748 um2          3,160,748 um2
   cells placed, cell area                77,022, 1,197,364 um2  69,135, 1,091,345 um2
   cells synthesized                      51,804 (patched RTL)   48,445
   scan flops on 16 chains                8,903                  8,423
   control outputs known after reset      20 of 20               20 of 20
   spare cells, area                      8,139, 110,047 um2     3,537, 32,432 um2
   spare power per instance               4.00 mW (r24)          0.435 mW
   wire length                            3,677,989 um           3,537,956 um
   coverage, lines and branches           100%, 100%             99.7%, 99.6%
   mutants, control mutants               30 of 30, 18 of 20     30 of 30, 19 of 20
   =====================================  =====================  =====================

Workload power fell by 16.2 mW, or 28%, and cell area by 106,019 um2, or
8.9%. By the per-unit table of run r24, which gives both releases side by
side, the four gated units draw 12.2 mW less (ingest 4.0, correction 5.2,
depth 2.0, divider 1.0 mW), and the spares, whose flops fell from 571 to
69, 4.4 mW less with their share of the clock tree, while the other units
moved by 0.4 mW with the placement. The spares take 32,432 um2, 2.97% of the
cell area, and 32,706 um2 or 3.00% with the 36 cells that only they load,
so the 3% target holds at its limit, and they draw 0.435 mW per instance,
0.419 mW of it in their 69 flops. The shift mode's setup slack fell from
2.338 to 1.742 ns, well inside the 40 ns period. The lone surviving control
mutant is 93, which ``make mutant-tests`` catches, and mutant 110 is no
longer drawn, because the gated correction unit has no hold enable there.

3. Proofs of the gated units
============================

``make gating-proofs`` ran on commit 7ed6b08, whose RTL is that of the
release, in 35.5 minutes on two solver threads (``r26_proofs_excerpt.txt``):
the ingest and divider by induction, the depth unit over every event
schedule after one reset, the correction unit on one fixed schedule, each
with its bad input failing. The proofs of the depth and correction units
with free event timing reached no verdict (run r25) and were not run.

4. CI
=====

``.ci/run`` on a clean clone of commit 7ed6b08, with an empty home, passed
the function checks, the bench and the mutant targets, the flow through
placement, the equivalence proof and the early sign-off, but stopped at the
floorplan check's bad input. That input moved a spare inverter, which the
new groups no longer hold, and the check broke off on the missing
instance. Commit 71452e4 moves a spare buffer instead and makes an edit
that names no instance stop the check with its name. ``.ci/run`` then
passed on clean clones of commit 71452e4 in 14.5 minutes and of commit
6e19abc, which holds the README of release 1.5, in 13.5 minutes. Neither file is
an input of the layout or of the sign-off.

5. Not run
==========

Metal density was not checked, and the block carries no fill. The SRAMs
are black boxes in DRC and LVS, and their timing and power rest on the
kit's Liberty views. The region of the register file was not used
(physical specification, section 7.2).
