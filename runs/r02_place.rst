.. ==========================================================================
.. r02_place.rst : first placement on the designed floorplan
.. ==========================================================================

==========================================
Run r02: first placement
==========================================

The full RTL at ``LANES = 8`` was placed on the designed floorplan with scan
flops swapped in, the clock gates in place, 140 MHz and the end-of-life
derates at the slow corner (flow of commit c5a5dbd, ideal clocks). The outline
was sized from the synthesized area for 52% utilization.

.. table:: Outline

   ===================================  ======================
   Quantity                             Value
   ===================================  ======================
   standard cells after synthesis       825,049 um2
   scan swap                            127,052 um2
   SRAMs                                588,441 um2
   core at 52%                          2173 x 1357 um
   utilization after placement          54%
   ===================================  ======================

Placed timing met the placement bound of 5% of each period with room to spare.

.. table:: Placed timing, func, slow corner

   ==========  =========  =====  ================================================
   Clock       WNS (ns)   TNS    Worst path
   ==========  =========  =====  ================================================
   clk_core    +0.263     0      ``u_depth.metric`` to ``u_depth.slope_found``
   clk_link    +2.745     0      FIFO SRAM read to ``ser_data[46]``
   clk_apb     +7.352     0      ``apb_psel`` to ``u_apb.cdc_apb_addr[1]``
   ==========  =========  =====  ================================================

Hold was -0.65 ns into the FIFO SRAM inputs before any clock tree, which the
clock tree stage repairs. The reduction tree pulled the eight lanes to the
centre of their band (x from 1,030 to 1,205 um), and their west-to-east order
was lost. Soft guides had no effect and were removed. This stays open: the
plan's rule that lane ``j`` sits above its bus slice is not met, and the
physical specification says so.

``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passing. Equivalence of the placed netlist with
the RTL passed in functional mode.
