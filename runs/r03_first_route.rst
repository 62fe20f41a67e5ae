.. ==========================================================================
.. r03_first_route.rst : first routed layout and its sign-off run
.. ==========================================================================

==========================================
Run r03: first routed layout
==========================================

The flow reached GDS for the first time with clock trees, repair in both
modes, global and detailed routing, fill and the GDS merge. The sign-off
command then ran every layout, timing, logic and deck check on it (function
checks left out, because the bench was not yet complete). The flow was at
the state that commit 4b247d0 records.

The run failed on the items below.

.. table:: Failing items

   =================  ======================================================================
   Check              Report line
   =================  ======================================================================
   rtl, structure,    ``Cannot add cell `\clkbuf_leaf_203_clk_core_sram0' because a signal``
   crossings, equiv   ``with the same name was already created``
   parasitics         ``10 of 63072 loaded nets have no or partial parasitics``
   electrical         ``71 pins over; worst u_correct.g_bank[7].capture_q[15]/RESET_B 1.33 ns``
   electrical         ``98 ports meet logic with no buffer or pad between``
   slack              ``hold/shift/slow: -0.051469 ns, scan_en to ...slope_q[13]/SCE``
   drc                ``8 of 5.1.NW.b1 : Min. PWell width between NWell regions is 1.8 um``
   =================  ======================================================================

The buffers that join each SRAM clock pin to its registers' leaf had been
given the name of their own output net, which the netlist reader refuses,
and the same nets were left partly unrouted. The reset pins of flops without
a reset were tied through one tie cell each with hundreds of loads. The ports
had no buffers, and the repair saw no shift-mode paths. The NW.b1 markers lay
where cell rows met the bank pin edges.

The flow then named the inserted buffers and nets apart, gave each tie
output its own cell, buffered every port, repaired in the shift mode as well,
and stopped the rows 2 um short of the pin edges. Routing, antennas, LVS,
placement, grid, macros, corners, clocks, sdc, constrained and exceptions
passed already.

.. table:: Before and after

   =====================  ===========  ============
   Figure                 r03          r04
   =====================  ===========  ============
   setup slack (ns)       +0.627       +0.510
   hold slack (ns)        -0.051       +0.071
   slew misses            71           0
   DRC markers            8            not run
   failing checks         8            2
   =====================  ===========  ============
