.. ==========================================================================
.. r27_compact_outline.rst : outline, bands and first layout of evp_compact
.. ==========================================================================

=========================================================
Run r27: outline, bands and first layout of evp_compact
=========================================================

The compact derivative takes evp's netlist into a smaller outline at 60%
starting utilization (specification, section 7.1, physical specification,
section 13). This run derived the outline and the bands, placed and routed
the compact once with release 1.5's flow, and found what the smaller core
breaks. It was made in the working checkout with the flow of commits
dc6ac06 to e961407, at 8 threads, on the synthesis and the placement of
release 1.5 (run r26) as inputs of the derivation.

1. Outline and bands
====================

``make outline`` measured the scan-swapped netlist in evp's floorplan and
the cells that each band of evp's placement holds, and wrote the fixed
values of ``flow/evp_compact/outline.tcl``:

.. code-block:: text

   outline: standard cells after the scan swap      922,151 um2
   outline: macros                                  588,441 um2
   outline: core at 60%                            2,517,653 um2
   outline: core 2007.36 x 1254.96 um (4182 sites x 332 rows), starting utilization 59.96%
   outline: die 2067.36 x 1314.96 um, 2,718,496 um2
   outline: placed cells of the reference 1,016,048 um2, free area 1,853,916 um2, density 54.8%

Every band gets the free area that its cells of release 1.5 need at that
one density. The interpolator channel is not sparse in release 1.5: it
holds 206,417 um2 of cells at 47.5% at placement, so it keeps almost its
height, and the logic bands and the FIFO channel give up theirs. The table
compares the bands with release 1.5 (the first derivation of this run; run
r28 moved the bank rows by a fraction of a track).

.. table:: Bands of evp and of the first compact derivation

   ======================  ============  ==================  =================
   Band                    evp (um)      Compact (um)        Cells, r26 (um2)
   ======================  ============  ==================  =================
   Lanes                   299.26        248.10              272,946
   Moments                 383.23        352.75              388,071
   Correction              457.56        454.45              244,316
   (interpolator channel)  200.00        196.89
   FIFO                    216.97        199.66              110,715
   (FIFO channel)          80.00         62.70
   ======================  ============  ==================  =================

The same derivation at 52% on evp (``make outline-report``) gives 4,492
sites by 357 rows against the fixed 4,522 by 359, so evp keeps its fixed
values, and the derivation writes only the compact's.

The floorplan check measured the bands at placement as cell area over the
free rows of the band:

.. table:: Band density at placement

   ==========  =============  ===============
   Band        evp (r26)      Compact (r27)
   ==========  =============  ===============
   Lanes       42.1%          55.5%
   Moments     46.7%          55.1%
   Correction  47.3%          55.9%
   FIFO        41.3%          54.9%
   ==========  =============  ===============

Each band of the compact lies within 1.1 points of the others and under
the limit of 60%.

2. Placement and global route
=============================

The first placement met setup with +0.311 ns on the placement estimate
(evp: +0.493 ns), and the tree with +0.132 ns. Global routing left no
overflow but more gcell edges over the adjusted capacity than release 1.5:

.. code-block:: text

   [INFO GRT-9010] 195 gcell edges exceed the adjusted capacity by 296 tracks; all have free tracks.
   [INFO GRT-9010] 183 gcell edges exceed the adjusted capacity by 219 tracks; all have free tracks.
   timing 4_groute clk_core: wns 0.1866 ns, tns 0.0000 ns, 0 failing

Release 1.5 (run r26) ended its global route at 66 edges over by 66
tracks, and the build of run r25 without the region at 211 edges. The two
pictures show the gcells over the adjusted capacity (red) on the placed
cells and macros of each layout.

.. image:: r27_congestion_compact.png
   :width: 600

.. image:: r27_congestion_evp.png
   :width: 600

The compact's edges gather in three places: the 30 um gap between banks 5
and 6 of the upper row, the gap between banks 2 and 3 of the lower row,
and the FIFO channel at the east end of the low FIFO SRAM, where the
channel is 62.7 um high. All carry nets across a bank row or past an SRAM,
and every edge has free tracks, so the layer adjustments stay as in
release 1.5. The worst path at global route runs from the ingest's slot
select through the broadcast operand buffers to a lane's product register:

.. code-block:: text

   Startpoint: u_ingest.chan_slot[1]$_DFFE_PN0P_
   Endpoint: g_lane[4].u_lane.product_high[17]$_DFF_P_
                                     0.187   slack (MET)

It is the same broadcast path that binds release 1.5, 0.09 ns tighter.

3. The first layout
===================

Detailed routing closed with no router marker, and the flow read +0.366
ns of setup at the end. The sign-off command with ``--only
slack,electrical,clocks,sdc,constrained`` and the own checks found three
faults:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     fail slew/func/slow_1p08V_125C: 11 pins over; worst u_divider.collected[59]$_DFF_P_/D 0.983 ns (at most 0.9)
   trunk_rule: FAIL: 7 trunk segments and vias off the rule in 738 trunks
     kept narrow: clknet_leaf_17_clk_core on Metal4 at (1425.00, 760.57), the rule's spacing is not free

- Slew. The trunk stage routes the signals in the trunks' way again, and
  in the compact core it made 74 nets longer by over 50 um and 15 by over
  200 um (``u_divider.quo_myy[1]`` from 275 to 1,043 um, ``net5670``, which
  ``rebuffer5670`` drives, from 392 to 931 um). Nothing repaired them. This
  is the fault that stopped the register-file region of release 1.5.
- Trunk rule. The trunk router ran seven Metal5 trunks along the lower
  bank row 0.57 um above its pin edge, and their Metal4 tapers stood too
  close to the SRAM's Metal4 to be widened. The row's pin edge lay 0.27 um
  above a Metal5 track, where evp's lies 0.01 um above one, which keeps the
  first usable track 0.83 um from the edge.
- Clock slew (the next build, run r28). The root net of ``clk_core``,
  driven by a ``sg13g2_buf_8``, reached 0.390 ns at its loads in the own
  check, over the 0.35 ns limit; release 1.5's root driver is a
  ``sg13g2_buf_16``.

The first placement also took 472 spare groups (3,704 cells, 33,871 um2),
3.1% of the cell area, because 53 tiles fell into the dense class against
36 in release 1.5. The builds of run r28, with the bank rows moved by a
fraction of a track, took 415 groups and 2.81%.

Run r28 holds the fixes.
