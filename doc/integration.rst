.. ==========================================================================
.. integration.rst : integration notes for the event processor block
.. ==========================================================================

======================================
Pinerolo-EVP integration notes
======================================

1. Block
========

The event processor is delivered as one hard block, ``evp``, with top module
``evp_top`` and ``LANES = 8``, in IHP SG13G2. It sits between the SiPM
digitizer, which faces its south edge, and the readout serializer, which
faces its north edge. APB, clocks, resets and scan enter on the west edge,
and the east edge has no pins. The interface specification gives the
function of every port and register, and the physical specification gives
the floorplan inside the block. Section 10 lists the hand-off views.

The block is built in two configurations of one netlist. ``evp`` keeps the
outline frozen at RTL freeze and is the default and the layout for
hand-off. ``evp_compact`` places the same netlist in an outline 14%
smaller (section 2.5). Both have the same ports, pin edges, pin order,
function, clocks, modes, constraints and limits.

Release 1.7 lays out both configurations again from one new netlist. Its RTL
(commit 8984897) marks each discarding beat once, in that beat's cycle, so
that a discard sets the LOSS flag of one record, where the RTL of releases
1.5 and 1.6 could flag the next record too (specification, sections 2.1 and
7). Nothing else that is seen at the ports changes. The outline, pins, pin
order and macro places of both configurations are those of release 1.6. The
flow differs from release 1.6 in the spare groups (section 11), in the trunk
stage, whose repair of the nets that it lengthens runs on both
configurations, and in the clock tree and routed ECO of the compact
(physical specification, sections 8.3, 11.3 and 13.6). The layout of each
configuration is held by digests of its placement, base layers and GDS
(section 11.2).

The release run r31 builds both configurations at commit 85e8cb2 and
runs the sign-off on them. The sign-off command gave
``SIGNOFF PASS evp: 30 passed; not applicable: rebuilt, levels, faults, record``
and
``SIGNOFF PASS evp_compact: 30 passed; not applicable: rebuilt, levels, faults, record``,
and all nine of the project's own checks pass on both (section 9.1).
The fault test of the GDS digest compare passes on each configuration's
own bad input (section 11.2). The view check of the compact's slow-corner
timing model fails (section 10.3). The table gives the figures of both
configurations.

.. table:: evp and evp_compact, release 1.7, run r31

   =======================================  ======================  ======================
   Figure                                   evp                     evp_compact
   =======================================  ======================  ======================
   die                                      2230.56 x 1417.02 um    2067.36 x 1314.96 um
   setup slack, func, slow                  +0.360 ns               +0.415 ns
   setup slack, shift, slow                 +2.212 ns               +1.879 ns
   hold slack, worst (fast)                 +0.099 ns               +0.040 ns
   own timing, setup and hold               +0.036, +0.083 ns       +0.046, +0.042 ns
   own clock-path slew, worst               0.281 ns                0.334 ns
   own clk_core insertion and skew          2.480, 0.312 ns         2.149, 0.427 ns
   own SRAM clock window                    0.132 ns                0.124 ns
   trunk pieces off the rule                0 in 687 trunks         0 in 715 trunks
   utilization, floorplan and final         51.2%, 57.0%            59.8%, 66.7%
   static IR drop, worst rail               0.997 mV, 0.083% (VSS)  1.34 mV, 0.112% (VDD)
   power, workload                          40.88 mW                41.30 mW
   cell area                                1,089,556 um2           1,090,676 um2
   spare groups and cells                   425, 3,355              411, 3,282
   scan flops                               8,425                   8,428
   wire length                              3,582,030 um            3,588,980 um
   =======================================  ======================  ======================

An earlier release is rebuilt from its commit. The table gives the commit
and the make target that rebuild each earlier release.

.. table:: Earlier releases

   =======  ====  =======  ================================  ================================================
   Release  Run   Commit   Rebuilt by                        Change
   =======  ====  =======  ================================  ================================================
   1.6      r29   4b48cba  ``make gds CONFIG=evp_compact``   the compact configuration, ``evp`` as in 1.5
   1.5      r26   4b48cba  ``make gds``                      base-layer spin with clock gates per register
                                                             group and smaller spare groups
   1.4      r23   a4afa9c  ``make eco-gds``                  ``STATUS`` bit 2, DROPPED, as a metal-only ECO
                                                             on the spares of release 1.3
   1.3      r21   42f8e88  ``make gds``                      base-layer spin with the counter clear in the
                                                             RTL and 459 spare groups
   1.2      r18   e8f031d  ``make eco-gds``                  counter clear as an ECO on release 1.1
   1.1      r16   3821d15  ``make gds``                      the netlist of release 1.0 with a changed
                                                             layout flow
   1.0      r13   abbf60e  ``make gds``                      first release
   =======  ====  =======  ================================  ================================================

2. Outline and pins
===================

2.1 Outline
-----------

The table gives the outline of ``evp`` in the layout's coordinates, in
which the die box does not start at the origin. The outline is that of run
r06, and the sign-off's ``frozen`` check holds every later release to it
(section 9.1). The GDS and LEF views move the origin to the die's lower
left corner, so
every coordinate in those views is 0.24 um less in x and in y than in the
tables of this section.

.. table:: Outline, run r16

   ===============================  ========================================
   Item                             Value
   ===============================  ========================================
   Die                              2230.56 x 1417.02 um (3,160,748 um2)
   Die box                          (0.24, 0.24) to (2230.80, 1417.26) um
   Core box                         (30.24, 30.24) to (2200.80, 1387.26) um
   Margin between die and core      30 um on each side
   ===============================  ========================================

The pin order is written for the block placed as drawn (R0). A mirrored
placement would reverse the digitizer's bit order along the south edge.

2.2 Pins
--------

Each signal pin is a rectangle of 0.20 x 0.72 um on the die edge, reaching
0.72 um into the die. Because pin centres lie on the routing tracks, the
pitch along an edge varies by one track, apart from the empty slots beside
the clock pins. The table gives the pins of each edge of ``evp`` in the
layout of run r16. The sign-off's ``frozen`` check holds every pin shape
and the pin order of later releases to these (section 9.1).

.. table:: Pins by edge, run r16

   ======  =====  =========  ====================  ============  ==========================================
   Edge    Pins   Layer      Centres (um)          Pitch (um)    Order
   ======  =====  =========  ====================  ============  ==========================================
   South   219    Metal2     x 35.28 to 2195.76    9.60, 10.08   digitizer, west to east (section 2.3)
   North   66     Metal2     x 748.56 to 1482.48   11.04, 11.52  ``ser_ready``, ``ser_valid``,
                                                                 ``ser_data[0..63]``, west to east
   West    123    Metal3     y 54.84 to 1165.74    8.40, 8.82    ``scan_in[0..15]``, ``scan_out[0..15]``,
                                                                 ``scan_en``, ``scan_mode``,
                                                                 ``rst_core_n``, ``rst_link_n``,
                                                                 ``rst_apb_n``, ``clk_core``,
                                                                 ``clk_link``, ``clk_apb``, ``apb_psel``,
                                                                 ``apb_penable``, ``apb_pwrite``,
                                                                 ``apb_paddr[0..13]``,
                                                                 ``apb_pwdata[0..31]``,
                                                                 ``apb_prdata[0..31]``, ``apb_pready``,
                                                                 ``apb_pslverr``, south to north
   East    0
   ======  =====  =========  ====================  ============  ==========================================

The west edge has 127 pin slots for its 123 pins. The clock pins lie at
y 389.58 um (``clk_core``), 407.22 um (``clk_link``) and 424.86 um
(``clk_apb``), above the three reset pins, with an empty slot on both
sides of each clock. Each clock pin is therefore 17.64 um from the next
pin, so that the clock trunk from the pin keeps the trunk rule's spacing
(section 6.3). The supply pins are the TopMetal1 straps of section 3.1.

2.3 Digitizer bit order
-----------------------

The digitizer bus lands on the south edge in the digitizer's bit order,
with ``dig_data`` bit 0 at the west end and the control pins between bits 95
and 96. Field ``f`` of a beat is ``dig_data[12f+11:12f]``, so fields 0 to 7
lie west of the control pins and fields 8 to 15 east of them. The table
gives the groups from west to east.

.. table:: South edge, west to east, run r16

   ===============================================  =====  ============  ============
   Group                                            Pins   First x (um)  Last x (um)
   ===============================================  =====  ============  ============
   ``dig_data[0]`` to ``dig_data[95]``              96     35.28         976.56
   ``dig_timestamp[0]`` to ``dig_timestamp[23]``    24     986.64        1214.64
   ``dig_first``, ``dig_valid``, ``dig_ready``      3      1224.72       1244.40
   ``dig_data[96]`` to ``dig_data[191]``            96     1254.48       2195.76
   ===============================================  =====  ============  ============

The project's floorplan check holds the placed design to this order on
each CI run.

2.4 Keep-outs
-------------

The abstract closes Metal1 to TopMetal1 over the whole die. The chip
therefore routes nothing over the block on those layers, and reaches each
pin from outside the die edge on the pin's layer. TopMetal2 belongs to
the chip, under the rule of section 3.2.

The 30 um margin inside the die edge holds no cells of the block (runs
r16 and r21).
The block's nearest n-well therefore lies about 30 um inside the die edge,
far beyond the kit's 1.8 um rule between n-wells of different nets, and the
chip needs no halo around the block for the block's sake. Cells of the
chip can abut the die edge. Fill is the exception and is treated in
section 8.

2.5 Compact derivative
----------------------

The second configuration of the block, ``evp_compact``, is built by
``make CONFIG=evp_compact`` in ``build/evp_compact``. It has the top
module, ports, pin edges, pin layers, pin order, function, constraints and
grid of ``evp`` in a smaller outline (specification, section 7.1, physical
specification, section 13). ``evp`` stays the default and the layout for
hand-off. The compact's outline, macro origins and pin rows are fixed
values, so the figures below, those of its layout in run r29, hold for
release 1.7. They are given in the layout's coordinates, as in section
2.1. The table gives both outlines.

.. table:: Outlines of evp and evp_compact

   ===============================  ========================================  ========================================
   Item                             evp                                       evp_compact
   ===============================  ========================================  ========================================
   Die                              2230.56 x 1417.02 um (3,160,748 um2)      2067.36 x 1314.96 um (2,718,496 um2)
   Die box                          (0.24, 0.24) to (2230.80, 1417.26) um     (0.24, 0.24) to (2067.60, 1315.20) um
   Core box                         (30.24, 30.24) to (2200.80, 1387.26) um   (30.24, 30.24) to (2037.60, 1285.20) um
   Margin between die and core      30 um on each side                        30 um on each side
   ===============================  ========================================  ========================================

The table gives the lower left corner of each SRAM in both outlines.

.. table:: Macro places of evp and evp_compact

   ==========================  ======  =================  =================
   Instance                    Orient  evp (um)           evp_compact (um)
   ==========================  ======  =================  =================
   ``u_correct.g_bank[0]``     MX      237.24, 722.73     155.64, 641.25
   ``u_correct.g_bank[1]``     MX      683.88, 722.73     602.28, 641.25
   ``u_correct.g_bank[2]``     MX      1130.52, 722.73    1048.92, 641.25
   ``u_correct.g_bank[3]``     MX      1577.16, 722.73    1495.56, 641.25
   ``u_correct.g_bank[4]``     R0      237.24, 1041.51    155.64, 957.09
   ``u_correct.g_bank[5]``     R0      683.88, 1041.51    602.28, 957.09
   ``u_correct.g_bank[6]``     R0      1130.52, 1041.51   1048.92, 957.09
   ``u_correct.g_bank[7]``     R0      1577.16, 1041.51   1495.56, 957.09
   ``u_out_fifo.u_sram_low``   R0      30.24, 1250.29     30.24, 1148.23
   ``u_out_fifo.u_sram_high``  R0      1497.97, 1250.29   1334.77, 1148.23
   ==========================  ======  =================  =================

The table gives the pins of each edge of the compact. As in ``evp``, the
pin centres lie on the routing tracks, so the pitch varies by one track.

.. table:: Pins by edge, evp_compact, run r29

   ======  =====  =========  ====================  ============  ====================================
   Edge    Pins   Layer      Centres (um)          Pitch (um)    Order
   ======  =====  =========  ====================  ============  ====================================
   South   219    Metal2     x 34.80 to 2033.04    9.12, 9.60    as ``evp``, digitizer west to east
   North   66     Metal2     x 747.60 to 1320.24   8.64, 9.12    as ``evp``, west to east
   West    123    Metal3     y 54.42 to 1081.74    7.98, 8.40    as ``evp``, south to north
   East    0
   ======  =====  =========  ====================  ============  ====================================

The clock pins lie at y 364.38 um (``clk_core``), 380.34 um
(``clk_link``) and 396.72 um (``clk_apb``), with an empty slot on both
sides of each, so each clock pin is 15.96 or 16.38 um from the next pin. The table
gives the digitizer groups of the south edge from west to east.

.. table:: South edge of evp_compact, west to east, run r29

   ===============================================  =====  ============  ============
   Group                                            Pins   First x (um)  Last x (um)
   ===============================================  =====  ============  ============
   ``dig_data[0]`` to ``dig_data[95]``              96     34.80         905.52
   ``dig_timestamp[0]`` to ``dig_timestamp[23]``    24     914.64        1125.36
   ``dig_first``, ``dig_valid``, ``dig_ready``      3      1134.96       1153.20
   ``dig_data[96]`` to ``dig_data[191]``            96     1162.32       2033.04
   ===============================================  =====  ============  ============

The TopMetal1 straps keep the pitch of section 3.1. The compact has 21 VSS
straps from x 50.24 to 2018.24 um and 20 VDD straps from x 99.44 to
1969.04 um, over the core height up to about y 1285.4 um.

3. Power
========

3.1 Supply pins
---------------

The block's supply pins are its TopMetal1 straps, which run from south to
north over the whole core height (y 30.02 to about 1387.5 um). The two nets
alternate every 49.2 um. The table gives the straps of run r16, which are
those of run r06 and of run r21.

.. table:: TopMetal1 straps, run r16

   =====  ======  ======  ==================  =================  ==========
   Net    Straps  Width   First centre x      Last centre x      Pitch
   =====  ======  ======  ==================  =================  ==========
   VSS    22      2.2 um  50.24 um            2116.64 um         98.4 um
   VDD    22      2.2 um  99.44 um            2165.84 um         98.4 um
   =====  ======  ======  ==================  =================  ==========

The chip joins the straps from TopMetal2 through TopVia2. A 2.2 um strap
takes one column of TopVia2 cuts (0.9 um) inside the kit's 0.5 um TopMetal1
enclosure. Chip straps on TopMetal2 that run from east to west cross all 22
straps of their net.

3.2 TopMetal2 over the block
----------------------------

The block draws nothing on TopMetal2. The project's TopMetal2 check found no
TopMetal2 shape and no violation of the kit's rule TM2.bR in either
configuration (run r31). The chip's TopMetal2 over the block must keep TM2.bR:
where one of two TopMetal2 lines is wider than 5 um and they run side by
side for more than 50 um, they must be at least 5 um apart. This applies
to the chip's power straps and rings too. The chip's DRC must check this
rule on the merged layout, because no run here has seen the chip's
TopMetal2.

3.3 IR-drop budget
------------------

The drops of the chip's grid and of the block's grid add. Of the chip's
static IR-drop budget, 2% of the supply on each rail is allotted to the
block, measured from its TopMetal1 straps at the workload's power. The
chip's grid must hold the drop from its supply pads to the straps within
the chip's budget less this 2%. The table gives the drop measured by the
sign-off of run r31, with ideal supplies on the straps of each net and the
workload's power at the typical corner (1.20 V), and the worst place in
the layout's coordinates (section 2.1). The allotment is 2% on every rail
of both configurations.

.. table:: Static IR drop, run r31

   =====  ===========  ====================  ======================================================
   Rail   Config       Worst drop and share  Worst place
   =====  ===========  ====================  ======================================================
   VDD    evp          0.991 mV, 0.083%      gate ``_057510_`` (``sg13g2_a21oi_1``),
                                             x 1701.5, y 298.5 um
   VSS    evp          0.997 mV, 0.083%      gate ``_057499_`` (``sg13g2_inv_1``),
                                             x 1691.2, y 294.6 um
   VDD    evp_compact  1.34 mV, 0.112%       hold cell ``hold18018`` (``sg13g2_dlygate4sd3_1``),
                                             x 746.1, y 33.7 um
   VSS    evp_compact  1.15 mV, 0.096%       hold cell ``hold18108`` (``sg13g2_dlygate4sd2_1``),
                                             x 1489.5, y 38.0 um
   =====  ===========  ====================  ======================================================

The chip should plan with the full 2%, because the measured figure rests
on one workload at the typical corner and on the SRAMs' abstract supply
pins (section 9.3).

3.4 Power at the workload
-------------------------

The table gives the power of run r31 at the typical corner (1.20 V, 25 C),
with the activity of the testbench's workload run, in which the digitizer
offers an event every 8 core cycles (17.5 M events/s) for 164.3 us. The
activity comes from a simulation without cell delays, so glitch power is
left out. Power at the slow and fast corners was not measured.

.. table:: Power at the workload, typical corner, run r31

   ===========================  ============  ============
   Group                        evp           evp_compact
   ===========================  ============  ============
   Clock network                8.63 mW       8.92 mW
   Sequential cells             23.31 mW      23.38 mW
   Combinational cells          8.64 mW       8.71 mW
   SRAMs                        0.29 mW       0.29 mW
   Total                        40.88 mW      41.30 mW
   Leakage, included above      0.015 mW      0.015 mW
   ===========================  ============  ============

The ingest's buffers and the divider, depth and correction pipelines are
gated per register group (specification, section 6). Read per instance,
the spares of ``evp`` and the cells that they alone load draw 0.428 mW,
0.425 mW of it in their 70 flops, which sit on ungated leaves and are
clocked at every edge (section 11.1).

4. Clocks and resets
====================

4.1 Clocks
----------

The three clocks are mutually asynchronous, and each drives a separate tree
from its pin. Paths between the clocks leave only from the crossing
registers and are bounded at 7.0 ns without clock latency. The table gives
the periods and the uncertainties that the constraints carry.

.. table:: Clocks

   ============  ==========  ==========  ===========  ===========
   Clock         Functional  Scan shift  Setup        Hold
                                         uncertainty  uncertainty
   ============  ==========  ==========  ===========  ===========
   ``clk_core``  140 MHz     25 MHz      0.214 ns     0.05 ns
   ``clk_link``  100 MHz     25 MHz      0.300 ns     0.05 ns
   ``clk_apb``   50 MHz      25 MHz      0.600 ns     0.05 ns
   ============  ==========  ==========  ===========  ===========

The port budgets count from the mean clock arrival at the block's
registers, which differs between the two configurations. The table gives
it at the slow, typical and fast corners (run r31).

.. table:: Mean clock arrival at the registers, run r31

   ============  =========================  =================================
   Clock         evp (slow, typical, fast)  evp_compact (slow, typical, fast)
   ============  =========================  =================================
   ``clk_core``  2.083, 1.333, 0.902 ns     1.775, 1.144, 0.785 ns
   ``clk_link``  1.333, 0.854, 0.589 ns     1.312, 0.838, 0.575 ns
   ``clk_apb``   0.449, 0.289, 0.202 ns     0.475, 0.304, 0.210 ns
   ============  =========================  =================================

The setup uncertainty is 3% of each functional period and 1.2 ns in scan
shift. It must cover the jitter of the chip's clocks. The constraints assume
a 50% duty cycle and a clock pin driven like the other inputs (section 6.2).
The chip must align its launch and capture clocks at the digitizer, the
serializer and the APB master with the arrivals above, because the port
budgets count from them.

4.2 Resets
----------

Each clock domain has an active-low reset pin. A reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, so its release need not be aligned with any clock. The table gives
the rules for each pin.

.. table:: Resets

   ==============  ============  ===========  =============================================
   Pin             Domain        Minimum low  Release inside the block
   ==============  ============  ===========  =============================================
   ``rst_core_n``  ``clk_core``  200 ns       second ``clk_core`` edge after the pin rises
   ``rst_link_n``  ``clk_link``  200 ns       second ``clk_link`` edge after the pin rises
   ``rst_apb_n``   ``clk_apb``   200 ns       second ``clk_apb`` edge after the pin rises
   ==============  ============  ===========  =============================================

The chip must keep to these rules:

* All three clocks must run while a reset is low, because the synchronous
  clears and the FIFO and APB handshakes act at clock edges. The 200 ns cover
  two edges of the slowest clock for each synchronizer and the handshakes
  that follow.
* The reset source must be free of glitches, because a low pulse shorter
  than 200 ns is outside the specification.
* Each reset may be asserted and released alone, at any time. The interface
  specification, section 5, gives the outcome at the ports.
* The reset pins are timed only by a maximum delay of 7.0 ns to their
  synchronizers, with no hold check.

At power-up the three resets are asserted together and held low for at
least 200 ns with the three clocks running. They may then be released in
any order. The output FIFO opens its session within 130 ns after the later
of ``rst_core_n`` and ``rst_link_n`` rises. An APB access to core state
whose setup phase comes 100 ns or more after ``rst_core_n`` rises is served
normally. An earlier one may end with ``apb_pslverr``.

The testbench applies each reset at the minimum length, alone and
together, from a random start state and in mid-traffic. In run r31 these
runs passed on the RTL, and on the synthesized and final netlists of both
configurations from three random start states and from all ones.

4.3 Start-up sequence
---------------------

The gain table, the calibration table and the grid have no reset. Software
must load them before it enables events:

1. Write the 64 gains (``GAIN``), the 32 breakpoints (``CAL_T``,
   ``CAL_BK``) and the 2,048 grid words (``GRID``).
2. Write ``COUNT_CLEAR`` if the counters must start from 0.
3. Set ``CTRL.ENABLE``.

To change a table that events in flight use, software clears
``CTRL.ENABLE`` and waits until ``STATUS`` bit 1 reads 0 before it writes.
An event left open by the digitizer keeps bit 1 set until its fourth beat or
a first beat that discards it.

5. Scan
=======

Every flop of the block is a scan flop on one of 16 chains, and no chain
crosses a clock domain. The spare flops of section 11 are on the chains
of their domains. The table gives the chains of both configurations in
run r31, with the registers of each chain and of each group of chains.

.. table:: Scan chains, run r31

   ==========  ======================  ============  ==============  ==============
   Chains      Pins                    Domain        evp             evp_compact
   ==========  ======================  ============  ==============  ==============
   0 to 13     ``scan_in[0..13]``,     ``clk_core``  586 to 588,     587 to 588,
               ``scan_out[0..13]``                   8,218           8,219
   14          ``scan_in[14]``,        ``clk_link``  116             118
               ``scan_out[14]``
   15          ``scan_in[15]``,        ``clk_apb``   91              91
               ``scan_out[15]``
   Total                                             8,425           8,428
   ==========  ======================  ============  ==============  ==============

Of these, 8,355 are the design's registers in both configurations. The
rest are spare flops, 70 on ``evp`` (68 on ``clk_core`` and 2 on
``clk_link``) and 73 on ``evp_compact`` (69 on ``clk_core`` and 4 on
``clk_link``).

The test set-up must keep to these rules:

* ``scan_mode`` is held at 1 for the whole test and at 0 in operation.
  ``scan_out`` is gated by ``scan_mode`` and reads 0 in operation.
* ``scan_en`` high shifts the chains. It is also the test enable of all
  clock gates, so all flops are clocked while the chains shift.
* Shift runs at 25 MHz on all three clocks, with 20 ns outside the block on
  each scan pin. A load takes 588 shift cycles. ``scan_en`` is timed
  against ``clk_core`` and reaches the link and APB registers within the
  same 40 ns cycle, because the three shift clocks share one waveform.
* With ``scan_mode`` at 1 each reset pin bypasses its synchronizer through a
  kit mux and acts directly on its domain's flops, both as asynchronous
  reset and as synchronous clear. The tester therefore controls the resets
  and must hold all three high through shift and capture, except in
  patterns that test the resets.
* Capture is timed at the shift clock of 25 MHz. At-speed capture was not
  timed.

The flow writes the chain order of each layout to ``scan_chains.txt`` of
its build (``build/evp``, ``build/evp_compact``). The scan shift check of
run r31 shifted a pattern through each of the 16 chains of both
configurations at its length in the simulator. No pattern generation was
run, and the block's fault coverage was not measured.

6. Port timing
==============

6.1 Budgets
-----------

Each budget below is the part of the period that lies outside the block,
counted from the mean clock arrival at the block's registers (section 4.1).
The minimum delay outside the block is taken as 0 ns on all ports. Each
digitizer input lands on a port register with no logic before it, and
``dig_ready`` comes straight from a flop, because only about 2.5 ns of the
core cycle remain inside the block.

.. table:: Port budgets

   ========================================  ============  ==================  ==================
   Pins                                      Clock         Functional          Scan shift
   ========================================  ============  ==================  ==================
   ``dig_*``, in and out                     ``clk_core``  4.64 ns             20 ns
   ``ser_*``, in and out                     ``clk_link``  4.0 ns              20 ns
   ``apb_*``, in and out                     ``clk_apb``   10 ns               20 ns
   ``scan_in[0..13]``, ``scan_out[0..13]``   ``clk_core``  3.571 ns, inputs    20 ns
   ``scan_in[14]``, ``scan_out[14]``         ``clk_link``  5.0 ns, input       20 ns
   ``scan_in[15]``, ``scan_out[15]``         ``clk_apb``   10 ns, input        20 ns
   ``scan_en``                               ``clk_core``  held at 0           20 ns
   ``scan_mode``                                           held at 0           held at 1
   ``rst_*``                                               7.0 ns maximum      7.0 ns maximum
                                                           delay               delay
   ========================================  ============  ==================  ==================

The port budgets are timed in both modes at the slow, typical and fast
corners with extracted parasitics (section 9.2). In run r31 the arrival of
``clk_core`` at its port registers lies within 0.106 ns of its mean in the
functional mode and within 0.160 ns in scan shift on ``evp``, and within
0.184 ns and 0.232 ns on ``evp_compact``, against the sign-off's limits of
0.5 ns and 1.2 ns.

6.2 Driver and load
-------------------

Every input is assumed driven by an ``sg13g2_buf_4`` and every output loaded
with 20 fF. Each switching pin meets the block's logic through a separate
buffer (``sg13g2_buf_4``). A weaker driver or a larger load on the chip's
side must be timed at chip level with the block's timing model.

6.3 Long-life grade
-------------------

The block is timed at end of life. The table gives the grade that the
constraints set over the kit's values, which the chip should use for its
paths into and out of the block.

.. table:: Long-life grade

   ===============================  ===================================================
   Item                             Value
   ===============================  ===================================================
   Late derate, cell delays         1.11 (5% variation, 6% aging)
   Late derate, nets                1.05
   Early derate, cells and nets     0.95
   Setup uncertainty                3% of each functional period, 1.2 ns in shift
   Hold uncertainty                 0.05 ns
   Max transition, data             0.9 ns
   Max transition, clock paths      0.35 ns
   Clock trunks                     Metal4 and Metal5 only, width 0.40 um and
                                    spacing 0.42 um (twice the kit's minimum)
   Corners                          slow 1.08 V 125 C with maximum RC, fast 1.32 V
                                    -40 C with minimum RC, typical 1.20 V 25 C for
                                    power and clock slew
   ===============================  ===================================================

A trunk is a clock net that drives a buffer or clock-gate input. A leaf
net loads only register and SRAM clock pins, and the grade sets no rule for
it, though the flow keeps leaves on Metal2 and Metal3. In the project's own
check of run r31 the worst clock-path slew at the slow corner is 0.281 ns
on ``evp``, at the input of ``clkbuf_2_0__f__000528_``, and 0.334 ns on
``evp_compact``, at the input of the leaf buffer
``clkbuf_leaf_1__000526_``, against the limit of 0.35 ns. The sign-off
holds the slew at register clock pins to 150 ps at the typical corner, and
finds 137 ps at worst on ``evp`` and 134 ps on ``evp_compact``
(run r31). Every trunk of both configurations keeps the trunk rule
(section 9.1).

7. SRAMs
========

The block holds ten SRAMs of the kit: eight single-port
``RM_IHPSG13_1P_256x32_c2_bm_bist`` for the calibration grid and two
two-port ``RM_IHPSG13_2P_256x32_c2_bm_bist`` for the output FIFO. None of
their pins reaches a pin of the block. The table gives the pins that are
tied inside the block.

.. table:: Tied SRAM pins

   ===================================================  =========  ============================================
   Pins                                                 Value      Reason
   ===================================================  =========  ============================================
   ``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``,       0          BIST path held inactive
   ``*_BIST_WEN``, ``*_BIST_REN``, ``*_BIST_ADDR``,
   ``*_BIST_DIN``, ``*_BIST_BM``
   ``A_DLY``, ``B_DLY``                                 1          as the kit's SRAM datasheet requires
   ``A_BM``, ``B_BM``                                   all ones   whole-word writes
   FIFO SRAMs: ``A_REN``, ``B_WEN``, ``B_DIN``          0          port A only writes and port B only reads
   ===================================================  =========  ============================================

The block has no BIST access. The chip's memory test must therefore:

* test the eight grid banks over APB through the ``GRID`` window (2,048
  words from 0x2000 to 0x3FFC), for example by a march test from the chip's
  processor or tester. Each grid access takes up to eight APB wait states,
  and up to two more right after an APB reset (interface specification,
  section 1.3).
* load the grid again after the test, because the grid has no reset and the
  test leaves its data in it.
* reach the FIFO SRAMs through events alone. Their data are the records that
  the event path computes, and only the timestamp field (record bits 59:36,
  taken from ``dig_timestamp``) can carry chosen patterns. The coverage of
  such a test was not measured.

Scan does not reach the SRAM arrays. Paths that end at an SRAM input or
start at its output can only be covered by a pattern generator that models
the SRAMs, and no such run was made.

8. Metal density and fill
=========================

The block carries no metal fill. Its rows are closed with filler cells
without decap, and nothing else is added. The sign-off's DRC of run r31
ran the kit's rules on the merged GDS and found no violation on either
configuration, but it does not check density, and no density figure of
the block was measured. Fill and density are left to the chip.

The kit's density rules hold for the whole chip and, on Metal1 to Metal5,
for any window of 800 x 800 um. Because either die is more than
2000 x 1300 um, such windows lie wholly inside it, and the block cannot be
left without fill. The table gives the routed signal wires of run r31 by
the router's count on the final layout, and the share of the die that they
would cover at the minimum width of 0.20 um, against the kit's minimum of
25% in a window. The shares are estimates from wire lengths, not
measurements.

.. table:: Signal wire by layer, run r31

   ========  ======================  ======================
   Layer     evp                     evp_compact
   ========  ======================  ======================
   Metal2    0.78 m, 4.9% of die     0.78 m, 5.7% of die
   Metal3    1.17 m, 7.4% of die     1.14 m, 8.4% of die
   Metal4    0.71 m, 4.5% of die     0.74 m, 5.5% of die
   Metal5    0.91 m, 5.8% of die     0.93 m, 6.8% of die
   ========  ======================  ======================

The TopMetal1 straps cover about 4% of either die, against a minimum
global TopMetal1 density of 25%.

The chip must therefore:

* add fill inside the block's outline on the merged layout, on Metal1 to
  Metal5 and TopMetal1, keeping the kit's spacing from fill to the block's
  shapes. A fill step that sees only the abstract cannot do this,
  because the abstract closes these layers over the whole die.
* run the kit's density rules on the merged chip.
* time the block again with the fill's capacitance where the fill is dense
  next to the block's wires, because no run here has timed the block with
  fill.

9. Verification status
======================

9.1 Checks
----------

The ``frozen`` check of the sign-off holds ``evp``'s ports, pins, pin
order, outline and macro places to the release 1.4 layout, and the
compact's ports and pin order to the release 1.5 layout. The table gives
the checks of the sign-off command and the project's own checks on the
release 1.7 layout of each configuration in run r31.

.. table:: Checks of run r31

   =============================================  =================================================  =================================================
   Check                                          evp                                                evp_compact
   =============================================  =================================================  =================================================
   Testbench on RTL and netlists                  pass, 12 runs on the RTL and 24 on the             pass, 12 runs on the RTL and 24 on the
                                                  synthesized and final netlists, each netlist run   synthesized and final netlists, each netlist run
                                                  from three random start states and from all ones,  from three random start states and from all ones,
                                                  8 cycles per event, latency 47 cycles              8 cycles per event, latency 47 cycles
   Coverage and mutants                           pass, 99.7% of lines and 99.6% of branches, 30 of  pass, 99.7% of lines and 99.6% of branches, 30 of
                                                  30 mutants and 19 of 20 control mutants caught,    30 mutants and 19 of 20 control mutants caught,
                                                  one control mutant survives in the correction      one control mutant survives in the correction
                                                  unit                                               unit
   Equivalence and RTL structure                  pass, with ``scan_en`` and ``scan_mode`` at 0 and  pass, with ``scan_en`` and ``scan_mode`` at 0 and
                                                  the scan outputs not compared                      the scan outputs not compared
   Clock-domain crossings                         pass, 671 crossings, none unlisted, crossings      pass, 671 crossings, none unlisted, crossings
                                                  inside the two-port SRAMs not seen                 inside the two-port SRAMs not seen
   Frozen against the earlier release             pass, no change to ports, pins, pin order,         pass, no change to ports or pin order against
                                                  outline or macro places against release 1.4        release 1.5
   Setup and hold, both modes, three corners      pass, setup +0.360 ns and hold +0.099 ns at worst  pass, setup +0.415 ns and hold +0.040 ns at worst
                                                  (section 9.2)                                      (section 9.2)
   Slew, capacitance, fanout, clocks, port skew   pass, data slew 0.771 ns, clock pin slew 137 ps    pass, data slew 0.753 ns, clock pin slew 134 ps
                                                  and port register skew 0.160 ns at worst           and port register skew 0.232 ns at worst
   Placement, routing, antennas, macros           pass, no router or antenna violation               pass, no router or antenna violation
   Power grid and static IR drop                  pass, 0.083% at worst (section 3.3)                pass, 0.112% at worst (section 3.3)
   DRC and LVS                                    pass, SRAM interiors not checked, density not      pass, SRAM interiors not checked, density not
                                                  checked                                            checked
   GDS digest and dry run (project checks)        pass, the compare, its fault test and the dry run  pass, the compare, its fault test and the dry run
                                                  (section 11.2)                                     (section 11.2)
   Hand-off views and models (project checks)     pass, every view read back, every model within     fail, the slow-corner model is 0.022 ns off flat
                                                  0.020 ns of flat timing, every bad input rejected  timing at ``dig_ready`` against 0.020 ns, model
                                                  (section 10)                                       pessimistic, listed as ``evp_compact_model_slow``
                                                                                                     in ``signoff/pending``. Every other view check
                                                                                                     passes, and every bad input is rejected
                                                                                                     (section 10)
   Clock-path slew (project check)                pass, 0.281 ns at worst against 0.35 ns, both      pass, 0.334 ns at worst against 0.35 ns, both
                                                  modes, three corners                               modes, three corners
   Clock tree and SRAM window (project check)     pass, ``clk_core`` insertion 2.480 ns and skew     pass, ``clk_core`` insertion 2.149 ns and skew
                                                  0.312 ns, SRAM to register 0.132 ns against        0.427 ns, SRAM to register 0.124 ns against
                                                  0.15 ns                                            0.15 ns
   Clock trunk rule (project check)               pass, no trunk segment or via off the rule in 687  pass, no trunk segment or via off the rule in 715
                                                  trunks                                             trunks
   TopMetal2 shapes and TM2.bR (project check)    pass, no TopMetal2 shape                           pass, no TopMetal2 shape
   Utilization (project check)                    pass, 51.2% at the floorplan, 57.0% final          pass, 59.8% at the floorplan, 66.7% final
   Timing summary (project check)                 pass, six modes and corners timed, worst setup     pass, six modes and corners timed, worst setup
                                                  +0.036 ns and hold +0.083 ns                       +0.046 ns and hold +0.042 ns
   Scan shift, 16 chains (project check)          pass, every chain shifts through at its length,    pass, every chain shifts through at its length,
                                                  8,425 flops                                        8,428 flops
   Four-state reset (project check)               pass, 20 of 20 control outputs known after reset   pass, 20 of 20 control outputs known after reset
   Spare cells (project check)                    pass, all ten items, 425 groups                    pass, all ten items, 411 groups
   Spare power and area (power analysis)          pass, 0.428 mW and 2.87% of the cell area,         pass, 0.510 mW and 2.84% of the cell area,
                                                  against 0.6 mW and 3%                              against 0.6 mW and 3%
   =============================================  =================================================  =================================================

The sign-off's RTL check is not a full proof, because some of its compare
points rest on random cycles (699 of 27,015 on ``evp`` and 698 of 27,015
on ``evp_compact`` in run r31, each over 64 runs of 20,000 cycles without
a difference).

9.2 Timing
----------

The table gives the worst slack of run r31 in each mode and corner by the
sign-off, with extracted parasitics and the grade of section 6.3.

.. table:: Worst slack, run r31

   ==========================  ===================  ===========================
   Mode and corner             evp, setup and hold  evp_compact, setup and hold
   ==========================  ===================  ===========================
   func, slow                  +0.360, +0.332 ns    +0.415, +0.257 ns
   func, typical               +1.310, +0.204 ns    +1.350, +0.151 ns
   func, fast                  +1.638, +0.099 ns    +1.654, +0.040 ns
   shift, slow                 +2.212, +0.332 ns    +1.879, +0.257 ns
   shift, typical              +4.097, +0.204 ns    +3.894, +0.151 ns
   shift, fast                 +5.134, +0.099 ns    +5.039, +0.040 ns
   ==========================  ===================  ===========================

The worst setup path in the functional mode at the slow corner runs from
``u_correct.fraction_z_held[2]`` to ``u_correct.g_plane[1].plane_q[19]``
on ``evp`` and from ``u_ingest.chan_slot[2]`` to
``g_lane[4].u_lane.partial_low[11]`` on ``evp_compact``. The project's own
timing summary of run r31, with the kit's Liberty and corner factors,
reads +0.036 ns of setup and +0.083 ns of hold on ``evp``, and +0.046 ns
and +0.042 ns on ``evp_compact``, with the same worst setup paths.

9.3 Estimates and what was not run
----------------------------------

These figures rest on a typical-only or abstract SRAM model and are
estimates:

* the power at the workload (section 3.4), whose SRAM share comes from the
  kit's typical SRAM model alone,
* the static IR drop (section 3.3), which uses that power and draws the
  SRAMs' current through the supply pins of their abstract views.

DRC, LVS and the crossing check treat the SRAMs as black boxes. Setup and
hold use the kit's slow and fast SRAM models and are not estimates on that
account.

These were not run for the block:

* metal density, and timing with fill (section 8),
* pattern generation and fault coverage, and at-speed capture (section 5),
* power at the slow and fast corners, and dynamic IR drop,
* the chip's TopMetal2 over the block (section 3.2).

10. Hand-off views
==================

10.1 Files
----------

``make views`` builds the views of ``evp`` from its final layout into
``build/evp/views``, which is the hand-off set, and
``make views CONFIG=evp_compact`` builds those of the compact into
``build/evp_compact/views`` with the same names. The table gives them. The
compact's abstract is 2067.36 x 1314.96 um with the same 408 signal pins.

.. table:: Hand-off views

   ============================  ==============================================================
   File                          Contents
   ============================  ==============================================================
   ``evp.gds``                   final layout with the kit's standard cells and SRAMs, one top
                                 cell ``evp_top``, origin at the die's lower left corner
   ``evp.lef``                   abstract of 2230.56 x 1417.02 um, 408 signal pins on the die
                                 edges, VDD and VSS on the TopMetal1 straps, Metal1 to
                                 TopMetal1 closed over the die
   ``evp.v``                     final netlist without supply pins, fillers left out
   ``evp_pg.v``                  final netlist with the supply pins of every cell on VDD and
                                 VSS, fillers left out
   ``evp_func.sdc``,             constraints of each mode with the grade of section 6.3
   ``evp_shift.sdc``
   ``evp_slow.spef``,            parasitics of each corner
   ``evp_fast.spef``,
   ``evp_typ.spef``
   ``evp_slow.lib``,             timing model of ``evp_top`` in the functional mode at each
   ``evp_fast.lib``,             corner (section 10.2)
   ``evp_typ.lib``
   ``evp_timing.txt``            derated WNS, TNS and failing ends of each mode, corner and
                                 path group, with the worst path of each group
   ============================  ==============================================================

The chip must time the block from the SDC views, not from the constraint
sources of the repository. The sources read further files and count the
port delays from the mean clock arrival that the flow finds on the built
tree. The SDC views hold the same constraints with each reference pin named
and every number resolved, and their driving cells name no library, so a
session of any corner can read them. The SPEF views scale the kit's nominal
extraction as the sign-off does, with coupling and ground capacitance 1.12
times nominal at the slow corner and 0.88 times at the fast one, and
resistance nominal.

``make check-views`` reads every view back. The abstract is read in
OpenROAD against the interface specification's port table, the GDS in
KLayout, and the netlists and SDC views in OpenSTA at the slow and fast
corners. Each model is timed against the flat netlist and its corner's SPEF
view. ``make check-views-fault`` gives each of these checks a bad input,
which it must reject. On the views of run r31 every check of ``evp``
passed. On ``evp_compact`` every check passed except the model check at
the slow corner, which failed at ``dig_ready`` (section 10.3).
``make check-views-fault`` rejected every bad input on both
configurations.

10.2 Timing model
-----------------

Each model holds the port arcs of the functional mode at one corner. It is
written in a session that loads that corner's libraries alone, and without
a driving cell on the inputs, because the chip adds its own. The chip must
use the model under these rules:

* The setup and hold arcs hold the derates of section 6.3, but the
  clock-to-output arcs hold none. The chip derates the model's delays as
  it derates any cell's, and leaves its checks alone. The model's header
  states this.
* The reset ports are bounded by a maximum delay of 7.0 ns without clock
  latency (section 4.2). A Liberty arc cannot hold this bound, because it
  counts from the clock pin, so the chip must keep it with a constraint of
  its own.
* ``apb_paddr[1:0]`` and ``apb_penable``, which the RTL leaves unread, drive
  nothing and have no arc.
* There is no model of the scan shift mode. Shift is timed with the
  netlist, the SPEF views and ``evp_shift.sdc``.

10.3 Model against flat timing
------------------------------

Each corner's model was timed in a wrapper that holds ``evp_top`` as one
cell, against the flat netlist with that corner's SPEF view. Both sessions
used the clocks, uncertainty, derates, driving cells, loads and port delays
of the functional SDC view. The port delays counted from the clock edge at
the port, because the view's reference pins lie inside the block, and the
reset ports were timed from the edge of the clock that the model relates
them to. The tolerance is 0.020 ns on every slack and clock-to-output
delay. The table gives the largest difference of each kind, model less
flat, measured on the views of the layout of run r21 (release 1.3), which
shows the size of the differences. A negative difference means that the
model is the more pessimistic.

.. table:: Liberty model less flat timing, largest difference, run r21

   ===========================  ==========  ==========  ==========
   Quantity                     Slow        Fast        Typical
   ===========================  ==========  ==========  ==========
   Input setup slack            +0.003 ns   +0.002 ns   +0.003 ns
   Input hold slack             -0.011 ns   -0.004 ns   -0.005 ns
   Output setup slack           -0.017 ns   -0.013 ns   -0.015 ns
   Output hold slack            +0.004 ns   +0.002 ns   +0.003 ns
   Clock-to-output, late        +0.017 ns   +0.013 ns   +0.015 ns
   Clock-to-output, early       +0.004 ns   +0.002 ns   +0.003 ns
   Reset setup slack            +0.003 ns   +0.002 ns   +0.002 ns
   ===========================  ==========  ==========  ==========

Every difference lies within the tolerance, and the check of each corner
passed with no fault. The largest late difference at the outputs is at
``ser_data`` (bit 9 at the slow and typical corners), where the model is
the more pessimistic by up to 0.017 ns, and the largest at the inputs is
the hold slack of ``apb_pwdata[29]`` at the slow corner. The three unread
inputs were not compared. On the views of release 1.7 (run r31) the
largest difference is 0.020 ns on ``evp`` and 0.022 ns on ``evp_compact``,
both at ``dig_ready`` at the slow corner, where the model gives more
clock-to-output delay and less setup slack than flat timing. The compact's
difference is over the tolerance, so its slow-corner check failed, though
the model errs on the safe side there. The miss stands in ``signoff/pending`` as
``evp_compact_model_slow``. Every other port and corner of both
configurations is within the tolerance, and the compact's fast and typical
models differ by at most 0.017 ns and 0.019 ns.

11. Spare cells and metal-only changes
======================================

11.1 Spare groups
-----------------

Both layouts carry spare groups, so that a late change can be made in the
metal layers alone. Every group holds two ``sg13g2_buf_2`` and one
``sg13g2_nand2_1``, and a group in the interpolator channel also a
``sg13g2_dlygate4sd3_1`` for hold. Each spare input has a tie cell of its
own beside it, so that a change that takes an input cuts no other tie. The
spare flops are ``sg13g2_sdfrbp_1`` on ungated leaves of their domains and
on their domains' chains: one ``clk_core`` flop per k plain groups, and a
receiving pair in each tile of the APB crossing and of the FIFO control.
Every spare is named ``spare_gNNN_TYPE_K`` (a flop
``spare_gNNN_flop_CLOCK_K``), and its tie cells ``spare_gNNN_tielo_K`` and
``spare_gNNN_tiehi_K``. The table gives the spares of the release 1.7
layouts (run r31).

.. table:: Spares of evp and evp_compact, run r31

   ===================================  ====================  ====================
   Item                                 evp                   evp_compact
   ===================================  ====================  ====================
   groups                               425                   411
   cells, area                          3,355, 30,981 um2     3,282, 30,658 um2
   share of the standard-cell area      2.85%                 2.81%
   ``sg13g2_buf_2``                     850                   822
   ``sg13g2_nand2_1``                   425                   411
   ``sg13g2_dlygate4sd3_1``             85                    93
   ``sg13g2_sdfrbp_1``, ``clk_core``    68                    69
   ``sg13g2_sdfrbp_1``, ``clk_link``    2                     4
   plain groups per ``clk_core`` flop   7                     6
   receiving pairs, APB and FIFO        1, 1                  1, 2
   tie cells                            1,925                 1,883
   ===================================  ====================  ====================

The groups stand on one lattice at the 130 um pitch of a repeater hop,
with coarse and dense tiles by the slack of the paths in each 130 um tile,
so that every standard cell has a spare of each type within that type's
reach (physical specification, section 11.2). The groups' area is held to
a budget at placement, which gives some of the dense tiles the plain class
(physical specification, section 11.3). A later change builds its logic
from NAND gates and buffers, and ``scripts/eco_spare.py`` stops on a
change file that names another type. The spare gates draw leakage only.
On ``evp`` the spares and the cells that they alone load draw 0.428 mW at
the workload and take 2.87% of the cell area, and on ``evp_compact``
0.510 mW and 2.84%, against 0.6 mW and 3%.

11.2 Metal-only changes
-----------------------

A change on the spares keeps every cell where it is and changes wires and
vias on Metal1 to Metal3 only (physical specification, section 11.8). The
RTL and flow of the release stay as they are, so that ``make gds`` still
rebuilds the released layout, and the change is a stage of its own in
``build/evp_eco`` (``build/evp_compact_eco`` for the compact):

1. ``make eco-source`` applies the patches of ``eco/`` to a copy of the
   RTL, model and testbench, and the ECO's own sign-off configuration
   ``signoff/evp_eco.toml`` keeps ports, pins, pin order, outline,
   placement, clock tree and base layers against the released layout.
2. The rebuilt released layout is compared with the committed digest of
   its base layers, and the stage stops on any difference.
3. ``scripts/eco_spare.py`` maps the change file of ``eco/`` onto free
   spares, with ``sg13g2_buf_2`` repeaters where a net lies beyond a
   type's reach, and writes the list of used spares.
4. The equivalence checker proves the changed netlist equal to the patched
   RTL, and the changed paths are timed with the spares' own delays, before
   any routing.
5. Only the new branches are routed, with every other wire held, and the
   ECO's sign-off and own checks run on the changed layout. The spare check
   takes the list of used spares and reports the spares left.

``make eco-gds`` builds the changed layout and ``make eco-signoff`` signs
it off. A change starts from the release 1.7 layout of its configuration,
which ``make gds`` rebuilds in ``build/evp`` or ``build/evp_compact``. The
table gives the digests that each configuration's release is held to.

.. table:: Release 1.7 digests

   ==========================  ==========================================  ==================================================
   Digest                      evp                                         evp_compact
   ==========================  ==========================================  ==================================================
   placement                   ``signoff/evp_release_1.7_place.digest``    ``signoff/evp_compact_release_1.7_place.digest``
   final base layers           ``signoff/evp_release_1.7.digest``          ``signoff/evp_compact_release_1.7.digest``
   final GDS, layer by layer   ``signoff/evp_release_1.7_gds.digest``      ``signoff/evp_compact_release_1.7_gds.digest``
   ==========================  ==========================================  ==================================================

The metal-only stage stops unless the rebuilt base layers equal the base
digest. The build of ``evp`` compares its placement with its placement
digest before the clock tree is built, and ``make signoff`` compares the
final GDS of each configuration with its GDS digest layer by layer, the
instance tree included. ``make eco-dry-run`` takes the whole metal-only
flow through a change that connects no spare, and passes only where the
result keeps both the base digest and the GDS digest. ``make signoff``
runs it on both configurations, and in run r31 the GDS compare and the
dry run passed on both. The fault test of the GDS compare moves a Metal2
wire and a spare buffer of each configuration's own layout
(``tests/cases/gds_digest_bad.txt``,
``tests/cases/evp_compact_gds_digest_bad.txt``), and fails on both as it
must (run r31).
``make release-digests`` writes the three digests from a release build. An
ECO of either configuration still needs a sign-off configuration of its
own that names its frozen start.

Release 1.5's digests of ``evp`` and release 1.6's digests of
``evp_compact`` stay in ``signoff/`` as records of those layouts, which
``make gds`` rebuilds at commit 4b48cba (section 1). The compact's
``frozen`` table reads an extract of the release 1.5 layout, which
``make frozen-extract-1.5`` writes from that layout's final DEF, given as
``RELEASE_1_5_DEF``.
