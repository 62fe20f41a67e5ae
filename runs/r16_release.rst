.. ==========================================================================
.. r16_release.rst : release 1.1 sign-off from a clean checkout
.. ==========================================================================

==========================================
Run r16: release 1.1
==========================================

Release 1.1 is commit 3821d15, with the frozen RTL of commit 9d9920a. A
clean checkout of that commit beside the working checkout, so that the
sign-off's ``lock`` check compared the locked limits, with ``build/``
linked to an empty folder, ran ``make -k signoff SIGNOFF_FLAGS=--record``:
synthesis, the layout flow to GDS, the whole sign-off with its figures
written to ``runs/signoff.csv``, the self-tests of the own checks and the
own checks. It took 64 minutes on 8 threads. ``r16_signoff_excerpt.txt``
and ``r16_own_checks_excerpt.txt`` hold the summary lines. In the first line
of the sign-off excerpt the folder that the command named, outside the
checkout, is replaced by a description in brackets.

1. A first release run
======================

The same run on commit cb35c4b, the trunk stage of run r15 without the
ECO's leaf sizing, failed one check:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 953 s
           fail slew/func/typ_1p20V_25C: 154.08 ps (at most 150), u_moments.g_level[0].sum_w[36]$_DFF_P_/CLK; 28 of 8332 pins over
           fail slew/shift/typ_1p20V_25C: 154.08 ps (at most 150), u_moments.g_level[0].sum_w[36]$_DFF_P_/CLK; 28 of 8332 pins over
   SIGNOFF FAIL evp (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The sign-off holds the slew at register clock pins to 150 ps at the typical
corner. The 28 pins hang on one leaf, ``clknet_leaf_36__000533_``, whose
``sg13g2_buf_1`` drives 7 registers over 133 um of wire on Metal2 and
Metal3. The trunk stage had not touched that leaf: its wire was the same
before and after the stage. The flow loads the slow and fast corners only,
and its clock slew limit of 0.35 ns at the slow corner did not see this.
The own check read 0.160 ns at the typical corner and 0.252 ns at the slow
one at that pin, a ratio of 0.63. The routed ECO now sizes up every leaf
driver whose register clock pins see more than 0.21 ns at the slow corner,
about 12% inside the limit at that ratio (commit 3821d15). In this build it
sized 49 leaf drivers, all ``sg13g2_buf_1`` to ``sg13g2_buf_2``, and the
worst of them fell from 0.237 to 0.128 ns. ``signoff run --only
clocks,slack,electrical`` then passed on the new layout, before the release
run.

2. Verdicts
===========

The sign-off command passed every check, with the locked limits compared,
and every own check passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       22 of 22 items passed, 479 s
   PASS  drc          3 of 3 items passed, 3136 s
   SIGNOFF PASS evp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   trunk_rule: PASS: 0 trunk segments and vias off the rule in 545 trunks (11358 on it, 17592 pin access counted apart, 0 rule layers short of double spacing), leaf nets free: 1476, dummy loads: 29
   own-checks: PASS: all eight checks

``record`` wrote the figures rather than compare them. ``signoff run
signoff/evp.toml --release`` then ran on the same checkout and build
(19 minutes, ``r16_release_excerpt.txt``). It compared the figures with the
file just recorded:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS evp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The block is signed off at 140 MHz under the long-life grade, inside the
frozen outline: the sign-off command passes, and so does every own check.

3. Figures
==========

The table gives the main figures of the release layout against those of
release 1.0 (run r13).

.. table:: Release figures

   =======================================  ====================  ====================
   Figure                                   Release 1.0 (r13)     Release 1.1 (r16)
   =======================================  ====================  ====================
   setup slack, func, slow                  +0.395 ns             +0.310 ns
   setup slack, shift, slow                 +2.209 ns             +2.636 ns
   hold slack, worst (both modes, fast)     +0.090 ns             +0.107 ns
   own timing, setup and hold               +0.049 ns, +0.082 ns  +0.161 ns, +0.096 ns
   clock latency, clk_core, slow            1.634 ns              1.598 ns
   clock skew, port skew                    0.272 ns, 0.148 ns    0.215 ns, 0.121 ns
   clock slew at typical, worst register    143 ps                137 ps
   own clock-path slew, worst               0.273 ns              0.264 ns
   own clk_core insertion and skew          1.969 ns, 0.303 ns    1.881 ns, 0.230 ns
   own SRAM clock window                    0.133 ns              0.121 ns
   trunk pieces off the rule                136                   0
   power, workload                          52.97 mW              52.17 mW
   static IR drop, VDD                      0.133%                0.104% (1.25 mV)
   DRC markers                              0                     0
   LVS                                      pass                  pass
   cell area                                1,074,424 um2         1,076,571 um2
   wire length                              3.61 m                3.60 m
   clock buffers                            1,851                 1,865
   bench, cycles per event, latency         8, 47 cycles          8, 47 cycles
   =======================================  ====================  ====================

The layout of this run equals, byte for byte, the one that ``make gds``
built from commit 3821d15 in the working checkout.

4. Views
========

``make views``, ``make check-views`` and ``make check-views-fault`` ran on
the same layout in the working checkout. Every view was built, every
read-back passed, and every read-back check failed on its bad input:

.. code-block:: text

   check_gds: PASS: 5 passed, 0 failed
   check_model: PASS: corner slow, 405 ports, 408 model pins, 3 clock pins, 0 faults
   check_model: PASS: corner fast, 405 ports, 408 model pins, 3 clock pins, 0 faults
   check_model: PASS: corner typ, 405 ports, 408 model pins, 3 clock pins, 0 faults
   check-views: PASS: abstract, GDS, netlists, SDC and models

``.ci/run`` passed on a clean clone of commit c77e9dd, with an empty home
folder, in 10 minutes. Later commits change documents only.

5. Not checked
==============

Density was not checked, and the DRC left the SRAMs as black boxes. The
sign-off's RTL-to-netlist check is not a full proof: 708 of 26,946 compare
points rest on 20,000 random cycles. The
release layout's picture is ``runs/layout.png``, drawn by ``make
final-picture PICTURE_WIDTH=800``.
