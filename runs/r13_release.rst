.. ==========================================================================
.. r13_release.rst : release 1.0 sign-off from a clean checkout
.. ==========================================================================

==========================================
Run r13: release 1.0
==========================================

Release 1.0 is commit abbf60e (frozen RTL of commit 9d9920a). A clean
checkout of that commit, with ``build/`` linked to an empty folder, ran
``make -k signoff SIGNOFF_FLAGS=--record``: synthesis, the layout flow to
GDS, the whole sign-off with its figures written to ``runs/signoff.csv``, the
self-tests of the own checks and the own checks. It took 46 minutes on 8
threads. ``r13_signoff_excerpt.txt`` and ``r13_own_checks_excerpt.txt`` hold
the summary lines. In the ``lock`` line of the excerpts the folder that the
command named, outside the checkout, is replaced by a description in
brackets. The flow built the layout of run r10 with the 12 via
patches that the trunk stage now turns, and its ECO chose the same three
SRAM clock drivers.

1. Verdicts
===========

The sign-off command passed every check, and every own check passed but the
trunk rule.

.. code-block:: text

   SIGNOFF PASS evp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   trunk_rule: FAIL: 136 trunk segments and vias off the rule in 555 trunks (12779 on it, 13371 pin access counted apart, 0 rule layers short of double spacing), leaf nets free: 1452, dummy loads: 33
   own-checks: FAIL: trunk-rule

``lock`` had nothing to compare in the clean checkout, which holds no copy
of the locked limits beside it; the same check passed in run r11 in the
working checkout. ``record`` wrote the figures rather than compare them.

The block is therefore not signed off. The open item stands in
``signoff/pending`` (run r09 gives its causes and the three attempts).
``signoff run signoff/evp.toml --release`` then ran on the same checkout
and build (16 minutes, ``r13_release_excerpt.txt``). It compared the figures
with the file just recorded and passed:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS evp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The sign-off command does not judge the project's own trunk check, so its
release verdict does not see the open item. The physical specification's
limit of no trunk piece off the rule is still missed, and the block is
released as 1.0 with that item open, not signed off.

2. Figures
==========

The table gives the main figures of the release layout.

.. table:: Release figures

   =======================================  ====================================
   Figure                                   Value
   =======================================  ====================================
   setup slack, func, slow                  +0.395 ns
   setup slack, shift, slow                 +2.209 ns
   hold slack, worst (both modes, fast)     +0.090 ns
   own timing, setup and hold               +0.049 ns, +0.082 ns
   clock latency, clk_core, slow            1.634 ns
   clock skew, port skew                    0.272 ns, 0.148 ns
   clock slew at typical                    143 ps
   own clock-path slew, worst               0.273 ns
   own clk_core insertion and skew          1.969 ns, 0.303 ns
   own SRAM clock window                    0.133 ns
   trunk pieces off the rule                136
   power, workload                          52.97 mW
   static IR drop, VDD                      0.133% (1.60 mV)
   DRC markers, router markers              0, 0
   LVS                                      pass
   cells synthesized, placed                51,642, 67,093
   cell area, utilization                   1,074,424 um2, 56.5%
   wire length                              3.61 m
   coverage, lines and branches             100%, 100%
   mutants, all and control                 100%, 90% (30 of 30, 18 of 20)
   bench, cycles per event, latency         8, 47 cycles
   =======================================  ====================================

The worst paths of the sign-off are those of run r11, all on ``clk_core``.

.. table:: Worst paths, run r13

   =====  ======  =====  ========  ======================================================================
   Mode   Corner  Check  Slack     Path
   =====  ======  =====  ========  ======================================================================
   func   slow    setup  +0.395    ``u_ingest.chan_slot[1]`` to ``g_lane[4].u_lane.partial_low[11]``
   func   fast    hold   +0.090    ``g_lane[0].u_lane.product_high[17]`` to
                                   ``g_lane[1].u_lane.g_entry[2].entry[6]`` (scan data input)
   shift  slow    setup  +2.209    ``rst_core_n`` recovery and the clock gate enables
   shift  fast    hold   +0.090    as in func
   =====  ======  =====  ========  ======================================================================

3. Views
========

``make views``, ``make check-views`` and ``make check-views-fault`` ran on the
release layout in the same checkout. Every view was built, every read-back
passed, and every read-back check failed on its bad input:

.. code-block:: text

   check_model: PASS: corner slow, 405 ports, 408 model pins, 3 clock pins, 0 faults
   check_model: PASS: corner fast, 405 ports, 408 model pins, 3 clock pins, 0 faults
   check_model: PASS: corner typ, 405 ports, 408 model pins, 3 clock pins, 0 faults
   check-views: PASS: abstract, GDS, netlists, SDC and models

The derated timing summary of the views reads +0.395 ns of setup (func,
slow) and +0.090 ns of hold (fast), as the sign-off does.

Later commits change documents, comments and the picture script. A rebuild
of the layout from commit feb5568 gave a final DEF identical byte for byte
to the release's, and ``.ci/run`` passed on a clean clone of that commit in
7 minutes 43 seconds.

4. Not checked
==============

Density was not checked, and the DRC left the SRAMs as black boxes. The
release layout's picture is ``runs/layout.png``, drawn by ``make
final-picture``.
