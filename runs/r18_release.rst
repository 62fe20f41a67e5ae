.. ==========================================================================
.. r18_release.rst : release 1.2 sign-off from a clean checkout
.. ==========================================================================

==========================================
Run r18: release 1.2
==========================================

Release 1.2 is commit c9576aa: the release 1.1 sources, unchanged, and the
ECO of record r17. A clean checkout of that commit beside the working
checkout, so that the sign-off's ``lock`` check compared the locked limits,
with ``build/`` linked to an empty folder, ran ``make -k signoff
SIGNOFF_FLAGS=--record``. It built the release 1.1 layout from the frozen
sources and signed it off with ``signoff/evp.toml``, ran the self-tests of
the own checks and the own checks, then built the ECO layout on it and
signed that off with ``signoff/evp_eco.toml`` and the own checks. It took
92 minutes on 8 threads. ``r18_signoff_excerpt.txt`` and
``r18_own_checks_excerpt.txt`` hold the summary lines, with the folders
outside the checkout replaced by the checkout's own paths.

1. Verdicts
===========

Both configurations passed every check, with the locked limits compared, and
every own check passed on both layouts:

.. code-block:: text

   SIGNOFF PASS evp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own-checks-selftest: PASS: every check failed on its bad input
   own-checks: PASS: all eight checks
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 283 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS evp_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   own-checks: PASS: all eight checks

``record`` wrote the figures of both configurations to
``runs/signoff.csv`` rather than compare them. The release 1.1 DEF of this
run equals that of run r16 byte for byte, and the ECO's DEF equals the one
that ``make eco-gds`` built in the working checkout. ``signoff run
--release`` then ran on both configurations, on the same checkout and build
(14 and 16 minutes, ``r18_release_excerpt.txt``). It compared the figures
with the file just recorded:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evp_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2 is signed off at 140 MHz under the long-life grade, inside the
frozen outline: the sign-off command passes on both configurations, and
every own check passes on both layouts.

2. The ECO's checks
===================

``equiv`` proved the ECO's final netlist equal to the synthesized patched
RTL, and ``rtl`` matched it to the patched RTL of ``build/evp_eco/source``,
703 of 26,946 compare points on 20,000 random cycles. The bench, coverage,
mutants and gate-level simulation ran the patched testbench on the patched
RTL and netlists. The ``frozen`` check compared the ECO layout with the
release 1.1 final DEF:

.. table:: Frozen check and goals, run r18

   ======================  ========  ======
   Item or figure          Goal      Value
   ======================  ========  ======
   ports                   kept      kept
   pins, pin order         kept      kept
   outline                 kept      kept
   placement               kept      kept
   clock tree              kept      kept
   cells added             <= 4      4
   cells removed           none set  0
   cells resized           0         0
   cells moved             0         0
   nets rerouted           <= 14     14
   ======================  ========  ======

The check does not count fill cells: the four ``sg13g2_fill_8`` removed and
the four ``sg13g2_fill_1`` added (record r17) are not among its figures.

3. Figures
==========

The table gives every figure of the release 1.1 layout, on which the ECO
was made, against the ECO layout, both from this run.

.. table:: Release 1.1 and 1.2 layouts, run r18

   =====================================  =====================  =====================
   Figure                                 Release 1.1            Release 1.2 (ECO)
   =====================================  =====================  =====================
   setup slack, func, slow                +0.310 ns              +0.310 ns
   setup slack, shift, slow               +2.636 ns              +2.636 ns
   hold slack, worst (both modes, fast)   +0.107 ns              +0.107 ns
   own timing, setup and hold             +0.161 ns, +0.096 ns   +0.161 ns, +0.096 ns
   clock latency, clk_core, slow          1.598 ns               1.598 ns
   clock skew, port skew                  0.215 ns, 0.121 ns     0.215 ns, 0.121 ns
   clock slew at typical, worst register  137 ps                 137 ps
   own clock-path slew, worst             0.264 ns               0.264 ns
   own clk_core insertion and skew        1.881 ns, 0.230 ns     1.881 ns, 0.230 ns
   own SRAM clock window                  0.121 ns               0.121 ns
   trunk pieces off the rule              0                      0
   power, workload                        52.17 mW               52.17 mW
   static IR drop, VDD                    0.104% (1.25 mV)       0.104% (1.25 mV)
   DRC markers, LVS                       0, pass                0, pass
   throughput, latency                    8, 47 cycles           8, 47 cycles
   outline (die)                          3,160,748 um2          3,160,748 um2
   cells synthesized                      51,642                 51,720
   cells placed                           67,855                 67,859
   cell area                              1,076,571 um2          1,076,621 um2
   wire length, vias                      3,596,929 um, 495,790  3,597,461 um, 495,834
   mutants, control mutants               30 of 30, 18 of 20     30 of 30, 18 of 20
   =====================================  =====================  =====================

No worst path of any mode or corner passes through the new gates, so the
slacks equal those of release 1.1. On the flow's extraction the paths
through the gates keep 1.938 ns of setup and 0.261 ns of hold slack. The
power grew by 0.5 uW, and the cell area by the four gates' 50.8 um2.

4. Views
========

``make eco-views`` and ``make eco-check-views`` built and read back the
views of the ECO layout in the working checkout, on the layout that equals
this run's. Every read-back passed:

.. code-block:: text

   check_gds: PASS: 5 passed, 0 failed
   check_model: PASS: corner slow, 405 ports, 408 model pins, 3 clock pins, 0 faults
   check_model: PASS: corner fast, 405 ports, 408 model pins, 3 clock pins, 0 faults
   check_model: PASS: corner typ, 405 ports, 408 model pins, 3 clock pins, 0 faults
   check-views: PASS: abstract, GDS, netlists, SDC and models

``make eco-check-views-fault`` then saw every read-back check fail on its
bad input with the ECO's views. The timing summary of the views reads
+0.311 ns of setup at the slow corner in ``func``. ``.ci/run`` passed on a clean clone of commit c9576aa, with an
empty home folder, in 10 minutes, the ECO's ``eco-bench-frozen`` and
``signoff run signoff/evp_eco.toml --only lock,design,bench`` included,
and again on commit 0e62401, which holds these records, in 10 minutes.

5. Not checked
==============

The picture ``runs/layout.png`` is drawn from the ECO layout by ``make
eco-picture``. Density was not checked, and the DRC left the SRAMs as black
boxes. The
sign-off's RTL-to-netlist check is not a full proof on either layout (708
and 703 of 26,946 compare points rest on 20,000 random cycles). The ECO's bench
case was not run at ``LANES = 16``.
