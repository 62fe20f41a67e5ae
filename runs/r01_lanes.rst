.. ==========================================================================
.. r01_lanes.rst : first synthesis and the choice of LANES
.. ==========================================================================

==========================================
Run r01: first synthesis and LANES
==========================================

The full RTL was synthesized at ``LANES = 8`` and at ``LANES = 16`` with the
project's synthesis script (slow corner, 7.142857 ns, end-of-life derate),
once flat and once with the units kept apart for counting. Counts leave out
buffers and tie cells. The RTL was that of commit 1bf17a2.

The flat netlists gave the figures below.

.. table:: Flat netlist

   ==========  ==========  ==========
   Figure      LANES = 8   LANES = 16
   ==========  ==========  ==========
   cells       50,721      64,098
   registers   8,753       10,831
   ==========  ==========  ==========

The units, counted apart, gave the figures below.

.. table:: Cells per unit

   ==============  ==========  ==========
   Unit            LANES = 8   LANES = 16
   ==============  ==========  ==========
   correct         13,549      13,347
   lanes (all)     11,613      19,619
   depth           8,237       8,027
   moments         5,302       10,179
   ingest          4,420       4,583
   divider         4,053       3,989
   regs            1,754       1,730
   out_fifo        567         556
   apb             346         319
   ==============  ==========  ==========

Both counts lie well above the planned 32,000. ``LANES = 8`` lies nearer to
it (18,700 over, against 32,100), so ``LANES`` is 8 and the throughput goal
stays at 8 cycles per event. The excess comes mostly from the correction unit
(21 interpolation multipliers and the bank registers), the depth unit (the
calibration table alone is 1,408 flops) and the ingest's event buffer and
timestamp queue. No logic was added or removed to approach the estimate. The count at
``LANES = 8`` stays under the sign-off's ceiling of 64,000 cells, twice the
planned size, and the count at 16 lies 98 cells over it.

The first whole-design latency measured 49 cycles at ``LANES = 8``, over the
48-cycle bound. Three cycles were then taken out of the lanes, the reduction
tree and the divider's operand register (commit d314fa3), which gave 46.
