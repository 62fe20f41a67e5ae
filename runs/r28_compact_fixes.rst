.. ==========================================================================
.. r28_compact_fixes.rst : the changes that closed evp_compact
.. ==========================================================================

===============================================
Run r28: the changes that closed evp_compact
===============================================

Run r27 left the compact with slew misses on nets that the trunk stage
routed again, seven trunk tapers that could not take the rule's width at
the lower bank row, and a root clock net over the clock slew limit. This
run holds the builds that fixed them, one change at a time, made in the
working checkout with the flow of commits 1a6662f to the release commit,
at 8 threads. Each build ran the sign-off command with ``--only
slack,electrical`` (some with ``clocks``) and the own checks on a copy of
its final layout. Every change is switched on for ``evp_compact`` alone,
except the trunk-rule check's correction of section 4, which reads both
configurations. The whole sign-off is run r29.

.. table:: Builds of run r28

   ======  ========================================================  ====================================================
   Build   Change                                                    Result
   ======  ========================================================  ====================================================
   b1      bank rows on evp's track offset, trunk repair missing     trunk rule 1 (a fork at a pin), slew 14 pins
           the nets that the hold step unroutes                      over, clock slew 0.390 ns, spares 2.81%
   b2      trunk repair measured against the routed DEF              electrical passes, setup +0.204 ns
   b3      root driver sized up in the routed ECO                    clock slew 0.297 ns, SRAM window 0.151 ns
   b4      trunk-rule check takes a pin's rectangles together        trunk rule 0 of 669 trunks
   b5      early leaves of the FIFO SRAM delayed by one buffer       SRAM window 0.088 ns, spare check passes
   ======  ========================================================  ====================================================

1. Bank rows on the track grid
==============================

In run r27 the lower bank row's pin edge lay 0.27 um above a Metal5 track,
and seven Metal5 trunks ran 0.57 um above it, with Metal4 tapers down to
their vias that stood 0.37 um from the SRAM's Metal4 and could not be
widened:

.. code-block:: text

   kept narrow: clknet_leaf_17_clk_core on Metal4 at (1425.00, 760.57), the rule's spacing is not free
   trunk_widen: 3371 tapered trunk pieces widened to the rule, 7 kept at the layer's width, ...

``evp``'s bank rows lie 0.09 um above a track at their origins, which
puts its lower row's pin edge 0.01 um above a track, so that its first
usable track is 0.83 um away. ``scripts/outline.py`` now moves the
compact's rows to the nearest place with that offset: the lower row from
641.09 to 641.25 um, the upper from 956.75 to 957.09 um, the channel from
196.89 to 197.06 um. The next build kept none narrow:

.. code-block:: text

   trunk_widen: 3335 tapered trunk pieces widened to the rule, 0 kept at the layer's width, ...

The move also changed the placement: 28 dense tiles of the spare lattice
instead of 53, 415 spare groups instead of 472, and a final spare area of
2.81% of the cell area instead of 3.1% (section 6).

2. Repair of the nets that the trunk stage lengthens
====================================================

The trunk stage routes again every signal in the way of a held trunk, and
the router takes long detours around the held trunks in the compact core.
``flow/stages/trunks_repair.tcl`` measures every net's routed length
before the stage and after the reroute, holds every other net with
``dont_touch`` and every placed cell in place, runs ``repair_design`` with
the flow's 20% margin on the lengthened nets, legalizes the new buffers
and routes the changed nets again with the trunks still held. Its first
version measured the lengths in the held layout, where the nets in the
trunks' way are already unrouted, and so saw only 20 nets; it now reads
them from the routed DEF before the stage.

.. table:: Trunk-stage repair

   ===============================  =============================  =====================
   Figure                           Before the repair              With the repair
   ===============================  =============================  =====================
   Nets longer after the stage      2,107 (26.2 mm)                the same
   Nets over 0.72 ns of slew        4                              0 (5 nets buffered)
   Worst slew, lengthened nets      over 0.9 ns                    0.683 ns
   Sign-off ``electrical``          17 of 19, 14 pins over,        19 of 19
                                    1.032 ns at
                                    ``u_divider.collected[58]``
   ===============================  =============================  =====================

3. Root driver of clk_core
==========================

The compact's tree builder gave the root net of ``clk_core``, which runs
from the middle of the core to six buffers, a ``sg13g2_buf_8``. The own
check read 0.390 ns at its loads at the slow corner, against 0.35 ns:

.. code-block:: text

   over 0.35 ns: func slow clkbuf_1_0__f_clk_core/A (buffer) 0.390 ns
   clock_slew: FAIL: worst 0.390 ns at clkbuf_1_0__f_clk_core/A (shift slow), limit 0.35 ns, pins over it: 12

The routed ECO now sizes up a trunk's driver where its loads see more than
0.30 ns on the flow's extraction, and routes that before it chooses the
SRAM clock drivers:

.. code-block:: text

   eco: trunk clknet_0_clk_core sg13g2_buf_8 to sg13g2_buf_16, load slew 0.332 to 0.181 ns
   clock_slew: PASS: worst 0.297 ns at clkbuf_leaf_5__000526_/A (shift slow), limit 0.35 ns

4. A trunk piece over a wide output pin
=======================================

One piece stayed off the rule in build b1 and after:

.. code-block:: text

   off the rule: clknet_leaf_4_clk_core wire on Metal3 at (1629.12, 303.48): on Metal3

The trunk of ``clkbuf_leaf_4_clk_core``, a ``sg13g2_buf_16``, leaves its
output pin on Metal3 in two directions, because another trunk
(``clknet_leaf_13_clk_core``) runs on Metal4 straight over the pin. The
1.44 um taper lies over the pin's Metal1 fingers, within 0.5 um of the
pin, which the check's own rule counts as pin access. The check took the
pin's rectangles one at a time, and no single finger covers the taper. It
now takes all rectangles of one pin together (never of two pins), and
reads 0 of 669 trunks. Its bad input still fails (``make
own-trunk-rule-selftest``), and ``evp``'s count cannot rise by the change.
The script that stands trunk stacks over their pins handles a single Via3
per pin and was not changed.

5. SRAM clock window of the high FIFO SRAM
==========================================

With the root driver sized, the own check read the high FIFO SRAM's write
port 0.151 ns after its earliest register, over the 0.15 ns window:

.. code-block:: text

   func   slow  u_out_fifo.u_sram_high.u_macro/A_CLK: 41 registers, worst u_out_fifo.write_data[63]$_DFF_P_/CLK 0.151 ns earlier (launch) (over)

Of its 41 registers, ``write_data[63]`` and ``write_enable`` stand about
600 um south of the SRAM, beside the logic that feeds them, as in
``evp``, on leaves 0.151 and 0.140 ns ahead of the SRAM; the other 39 lie
between 0.071 ns ahead and 0.035 ns behind. No size of the SRAM's own clock
driver centres that spread, and the ECO's choice (``sg13g2_buf_1``, 0.118
ns on its extraction) left it over. Two attempts did not help: choosing
the SRAM drivers after the root driver gave the same choice, because the
root moves both sides alike, and moving the two registers to a nearby
leaf that arrives later found none within 150 um. A clock buffer in
front of the two registers alone made the leaf that fed it a trunk, and
left four spare flops on that leaf off an ungated leaf, which the spare
check failed. The routed ECO now delays each leaf that holds registers
more than 0.08 ns ahead of an SRAM whose window stays over 0.10 ns by one
``sg13g2_buf_4`` beside the leaf's driver, and puts the trunk rule on the
short net from the driver to it, so that every register of the leaf stays
on a leaf one buffer deeper:

.. code-block:: text

   eco: u_out_fifo.u_sram_high.u_macro/A_CLK 0.103 ns, leaf clknet_leaf_94_clk_core of u_out_fifo.write_data[63]$_DFF_P_/CLK delayed by clkbuf_sram_early_0
   eco: u_out_fifo.u_sram_high.u_macro/A_CLK 0.099 ns, leaf clknet_leaf_95_clk_core of u_out_fifo.write_enable$_SDFF_PP0_/CLK delayed by clkbuf_sram_early_1
   4a  PASS    clock_leaf     72 of 72 flops on ungated leaves of their domain, 7 to 8 buffers from the port

The own check then read the high FIFO SRAM's window at 0.088 ns and every
SRAM within it, with the skew at 0.344 ns and the clock-path slew at
0.300 ns, and the sign-off command's ``slack``, ``electrical`` and
``clocks`` passed with +0.388 ns of setup and +0.083 ns of hold:

.. code-block:: text

   clock_tree: PASS: clk_core insertion 1.970 ns (at most 3), skew 0.344 ns (at most 0.6), SRAM to register 0.088 ns (at most 0.15), corners: 2

6. Spares
=========

The compact's spares follow the rules of release 1.5, with the tile
classes and the reach taken from its own slack after its placement-stage
downsizing. The table compares the compact's builds with release 1.5.

.. table:: Spare cells at placement

   ===================================  ============  =============  =============
   Figure                               evp (r26)     Compact (r27)  Compact (r28)
   ===================================  ============  =============  =============
   Tiles dense, plain, coarse           36, 74, 77    53, 55, 52     28, 73, 59
   Cells under their tile's floor       2,760         3,897          3,224
   Lattice points kept                  440           468            407
   Groups                               448           472            415
   Spare cells                          3,537         3,704          3,287
   Spare area                           32,432 um2    33,871 um2     30,556 um2
   Spare flops, clk_core and clk_link   67, 2         68, 4          68, 4
   Spare flop power at the workload     528 uW        546 uW         546 uW
   ===================================  ============  =============  =============

The share of the cell area moves with the placement: 3.1% in the first
build of run r27, 2.81% from build b1 on. The figure of the release run is
in run r29.
