.. ==========================================================================
.. r10_eco.rst : routed ECO stage, SRAM clock windows and margins
.. ==========================================================================

===================================================
Run r10: routed ECO, SRAM clock windows and margins
===================================================

The own checks of the layout of run r06 missed two limits besides the trunk
rule. The FIFO SRAM's write port was clocked 0.187 ns before its write
pointer, over the plan's 0.15 ns, and the own timing read -0.008 ns of setup
and -0.009 ns of hold, where the sign-off read +0.251 ns and +0.013 ns.
Run r07 found the second cause: the own timing reads the kit's Liberty
revision with its input capacitance ranges, and the kit's resistance and
capacitance corners. The flow of commit d499e75 answers both in a routed
ECO stage, which every build now runs between detailed routing and the
trunk widening of run r09.

1. Cause
========

The clock stage joins each SRAM clock pin to the tree of its registers at
the middle of their arrivals, on placement estimates. After routing, the
write data registers of the FIFO SRAMs and the write pointer lie on leaves
0.25 ns apart, and the SRAM's own buffer drives up to 208 um of wire. The
flow's nominal extraction read the window as 0.141 ns in run r06, while the
own check, with 17% more resistance, read 0.187 ns. A weak buffer on a long
wire moves most with resistance.

The flow itself extracts with the kit's nominal rules at both corners. The
sign-off reads about 0.04 ns less setup than that, and the own timing
another 0.24 to 0.37 ns less on the paths near the limit (run r07).

2. Fix
======

The ECO stage first sizes the buffer that drives each SRAM clock pin. Every
size from ``sg13g2_buf_1`` to ``sg13g2_buf_16`` is timed at the slow corner
twice, on the nominal extraction and on the same wires with the kit's
maximum resistance (1.17) and the sign-off's capacitance (1.12), and the
size whose worse window of the two is least wins, within the clock-path slew
less 0.05 ns. Pins already within 0.10 ns keep their buffer. It then repairs
setup to 0.42 ns and hold to 0.10 ns over the nominal extraction, margins
that cover both the sign-off and the own timing, and routes what it
changed.

.. code-block:: text

   eco: before, setup -0.0521 ns and hold -0.0444 ns over their margins, 0 pins over a limit
   eco: u_correct.g_bank[0].u_sram.u_macro/A_CLK 0.103 ns, clkbuf_leaf_6__000389__sram0 sg13g2_buf_4 to sg13g2_buf_2, 0.079 ns
   eco: u_out_fifo.u_sram_high.u_macro/A_CLK 0.127 ns, clkbuf_leaf_247_clk_core_sram0 sg13g2_buf_4 to sg13g2_buf_2, 0.121 ns
   eco: u_out_fifo.u_sram_low.u_macro/A_CLK 0.144 ns, clkbuf_leaf_136_clk_core_sram0 sg13g2_buf_1 to sg13g2_buf_8, 0.114 ns
   eco: after, setup 0.0213 ns and hold 0.0237 ns over their margins, 0 pins over a limit

The first version of the stage (commit e85ff2c) sized by the nominal
extraction alone. It chose ``sg13g2_buf_1`` for the upper FIFO SRAM, which
read 0.110 ns in the flow and 0.152 ns in the own check, on the other side
of the middle. The second timing on the scaled wires was added for that.

3. Results
==========

The table compares the figures of run r06 with those of this run. The own
figures come from ``make own-checks`` on the final layout.

.. table:: Before and after, slow corner unless named

   =====================================  ==============  ==============
   Figure                                 Run r06         Run r10
   =====================================  ==============  ==============
   SRAM clock window, flow, nominal       0.141 ns        0.119 ns
   SRAM clock window, own check           0.187 ns        0.133 ns
   Setup WNS, flow, nominal               +0.285 ns       +0.441 ns
   Hold WNS, flow, nominal, fast          +0.053 ns       +0.124 ns
   Setup WNS, own timing                  -0.008 ns       +0.049 ns
   Hold WNS, own timing, fast             -0.009 ns       +0.082 ns
   Clock-path slew, own check             0.308 ns        0.273 ns
   ``clk_core`` insertion, skew (own)     2.043, 0.361    1.969, 0.303
   Trunk pieces off the rule              378             148
   =====================================  ==============  ==============

Every own check passes on this layout but the trunk rule (run r09): clock
slew, clock tree with the SRAM windows, utilization (52.0% at the
floorplan, 56.5% final), TopMetal2 and TM2.bR, the timing summary, the 16
scan chains and the four-state reset simulation.

The worst paths of the own timing are listed below for each mode, all on
``clk_core``.

.. table:: Worst paths of the own timing, run r10

   =====  ======  =====  ========  ======================================================================
   Mode   Corner  Check  Slack     Path
   =====  ======  =====  ========  ======================================================================
   func   slow    setup  +0.049    ``u_ingest.chan_slot[1]`` to ``g_lane[4].u_lane.partial_low[11]``
   func   fast    hold   +0.082    ``u_depth.metric_found[0]`` to ``u_depth.g_breakpoint[0].threshold_q[14]``
                                   (scan data input)
   shift  slow    setup  +2.145    ``rst_core_n`` to ``u_divider.issue_phase[2]`` (recovery)
   shift  fast    hold   +0.082    as in func
   =====  ======  =====  ========  ======================================================================

4. Not checked
==============

The sizes of the SRAM clock drivers were chosen on the nominal extraction
and one scaled copy of it; the own check's Liberty revision was not loaded
in the flow. The window of the upper FIFO SRAM port A reads 0.121 ns as the
ECO chose it and the lower one 0.133 ns in the own check, 0.017 ns inside
the limit.
