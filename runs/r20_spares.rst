.. ==========================================================================
.. r20_spares.rst : spare cell trial, with and without spares
.. ==========================================================================

=================================================
Run r20: spare cells, layouts with and without
=================================================

Release 1.3 places spare groups over the standard-cell area (physical
specification, section 11). This run built the merged RTL of commit fc15134
twice with the flow of commit 55b5962: once as ``make gds`` does, and once
with ``FLOW_NO_SPARES=1``, which leaves the spare step out of placement and
changes nothing else. The build with spares used 8 threads, as every build
does, and the build without 6, because both ran at once. The own checks ran
on both final layouts, and the sign-off command's logic and timing checks
ran on the layout with spares (``--only frozen,equiv,rtl,structure,
crossings`` and the timing group).

1. First plan
=============

The first plan took 100 um of reach from ``sg13g2_inv_1`` as a straight
line over its load table, started the grid R / 2 inside the core, and made
each dense place one square around the median of its registers. Its trial
placed 237 groups of 4,191 cells and reached the final layout with setup at
+0.536 ns and hold at +0.079 ns on the flow's extraction. The spare check
then found 346 cells out of the o21ai reach, 320 of them on the core's
edges, and the review of section 2.4 of the review table found the weak
driver too strong, the dense squares holding few of their registers, and
spare flops on leaves of their own far from their buffers. The plan was
revised as section 11 of the physical specification gives it.

The trial also failed twice in the trunk stage, on faults that do not come
from the spares themselves:

* Two antenna diodes stood in the padding of a trunk leaf buffer, beside
  its input pin, and their rule-width landings overlapped after the join
  (``Overlap`` on ``clknet_0__000456_`` at 691.76, 481.98 um). The trunk
  cells' padding had been set only in the clock stage, so the legalizations
  of global routing and of the routed ECO ignored it. The flow now sets it
  again in both stages.
* Two rule-width wires of ``clknet_2_1__f__000532_`` stood 0.015 um apart on
  Metal4, a notch that the router counts as a spacing fault. The trunk stage
  now fills such a gap at the rule's width where no other shape of the net
  covers it. A first fill, as wide as the gap, put 66 trunk pieces off the
  rule, and a wide fill hung on a wire's middle point was counted as a loose
  patch. The fill now hangs on the gap's corner.

With the revised plan the first tree put 76 spare flops on nearer leaves
with no limit, and a leaf of five spare flops drove 0.401 ns of clock slew
at ``spare_g323_flop_clk_core_0``. A spare flop now moves only to a leaf
within 50 um, and 24 moved.

2. Results
==========

The table gives the two layouts. Flow figures are those of the flow's own
reports on its nominal extraction; own figures are those of the own checks.

.. table:: Layouts of run r20, without and with spares

   ==========================================  ===================  ===================
   Figure                                      Without spares       With spares
   ==========================================  ===================  ===================
   spare groups, cells, area                   none                 459, 8,139, 110,047 um2
   placed instances, fill left out             67,635               77,022
   standard-cell area                          1,076,021 um2        1,197,364 um2
   utilization, floorplan and final (own)      52.0%, 56.5%         52.0%, 60.6%
   scan flops on the 16 chains                 8,332                8,903
   clk_core setup at placement (flow)          +0.515 ns            +0.038 ns
   setup at global route, overflow (flow)      +0.384 ns, none      +0.132 ns, none
   setup and hold, final (flow)                +0.513, +0.130 ns    +0.438, +0.118 ns
   setup and hold (own timing)                 +0.242, +0.098 ns    +0.132, +0.082 ns
   clock-path slew (own)                       0.280 ns             0.295 ns
   clk_core insertion and skew (own)           1.966, 0.264 ns      1.923, 0.316 ns
   SRAM clock window (own)                     0.119 ns             0.141 ns
   trunks, and pieces off the rule (own)       562, 9               627, 0
   router markers, signal wire                 0, 3.538 m           0, 3.695 m
   ==========================================  ===================  ===================

The spares cost 4.1 points of utilization, 4% more wire and about 0.08 ns
of setup on the flow's extraction, 0.11 ns on the own timing. The 571 spare
flops add 487 sinks to ``clk_core``, 52 to ``clk_link`` and 32 to
``clk_apb``, and 65 trunks. The own SRAM window rose from 0.119 to 0.141 ns,
within the 0.15 ns limit but with little to spare. On the layout with
spares the sign-off's logic and timing checks all passed, with setup at
+0.404 ns and hold at +0.088 ns:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 53 s
   PASS  frozen       5 of 5 items passed, 76 s
   PASS  crossings    11 of 11 items passed, 76 s
   PASS  slack        39 of 39 items passed, 171 s
   PASS  clocks       22 of 22 items passed, 342 s
   PASS  rtl          7 of 7 items passed, 362 s

The spare check passed all nine items on the final layout with spares:

.. code-block:: text

   1   PASS    placed_named   459 groups (16 apb, 84 channel, 12 control, 28 fifo, 319 plain), 8139 cells, 110047 um2, flops 32 clk_apb, 487 clk_core, 52 clk_link
   2   PASS    inputs_tied    11783 inputs on 1976 tie nets, at most 8 loads a tie (limit 8)
   4a  PASS    clock_leaf     571 of 571 flops on ungated leaves of their domain, 4 to 7 buffers from the port
   6   PASS    reach          62705 cells against 10 spare types and 4 dense places at a group radius of 39 um, spare_reach 85 um against the o21ai reach of 85 um
   7b  PASS    trunk_padding  2277 clock cells on 628 trunk nets, padding 2 sites (0.96 um) each side

Of the 459 groups, 435 stand on the grid and 24 were placed by the
coverage step for 86 cells. 46 grid points found no free rows within R,
most of them inside the SRAMs, and the flow's coverage step left 22 cells
at its own radius, at the SRAM pin edges, which the reach item still finds
within every type's reach. The spare check counts nine groups at the
borders between the dense tiles and the interpolator channel as APB or
FIFO control groups, by their cells; the flow's report of this run listed
them as channel groups, which a later commit corrects without changing
the layout.

The picture ``r20_spares.png`` marks the spare cells in red over the final
layout. The grid, the four dense tiles in the west half and the groups
moved to the SRAMs' edges can be seen. ``r20_spare_group.png`` is a
close-up of ``spare_g389``, a group of the APB crossing, with its two rows
of two flops around the long, short and tie rows.

3. Not settled
==============

The build without spares left nine trunk pieces off the rule on Metal3 at
four trunk pins, where the build with spares left none. The trunk stage
therefore still depends on where the placement puts the trunk cells, and
the own check finds such a case on any layout. The build with spares is
the one that the release builds.
