.. ==========================================================================
.. r08_views.rst : hand-off views and their read-back
.. ==========================================================================

==========================================
Run r08: hand-off views
==========================================

The views were built by ``make views`` from the final database of the run r06
layout, commit 15e963e, and each was read back by ``make check-views`` and
tried on its bad input by ``make check-views-fault``. All read-back checks
passed. The SPEF views used the extraction factors that stood in the Makefile
at the time (resistance, coupling and ground capacitance 1.00, 1.12 and 1.12
at the slow corner, 1.00, 0.88 and 0.88 at the fast one), which are not yet
final. The views will be built again from the final layout with the same
rules.

1. Views
========

Every view lies in ``build/evp/views`` and is built from the final database
and the committed scripts. The table gives each view and how it was read back.

.. table:: Views and their read-back

   =========================  ==========================================  ==========================================
   File                       Content                                     Read back by
   =========================  ==========================================  ==========================================
   ``evp.gds``                final layout with the kit's cells and       KLayout: one top cell ``evp_top``, every
                              SRAMs, origin at the die corner             placed cell with a layout, 8 and 2 SRAMs,
                                                                          box equal to the die, a label on every
                                                                          abstract pin, nothing on TopMetal2
   ``evp.lef``                outline, 408 signal pins, VDD and VSS on    OpenROAD: pins against the interface
                              TopMetal1, Metal1 to TopMetal1 closed       specification's port table, edges, layers,
                                                                          digitizer order, closed layers, supplies
   ``evp.v``, ``evp_pg.v``    final netlist without and with supply       OpenSTA with the kit's Liberty, slow and
                              pins, fillers left out                      fast, and 131,986 supply pins on VDD and
                                                                          VSS in the text against the cells' LEF
   ``evp_func.sdc``,          constraints of each mode with the grade,    OpenSTA with the kit's Liberty and the
   ``evp_shift.sdc``          reference pins and numbers resolved         netlist alone, slow and fast, no warning
   ``evp_slow.spef``,         parasitics of each corner                   the flat timing of section 3
   ``evp_fast.spef``,
   ``evp_typ.spef``
   ``evp_slow.lib``,          timing model of ``evp_top``, one session    OpenSTA, against flat timing (section 3)
   ``evp_fast.lib``,          for each corner
   ``evp_typ.lib``
   ``evp_timing.txt``         derated WNS and TNS of each mode, corner    written from the SDC and SPEF views
                              and path group, worst path of each
   =========================  ==========================================  ==========================================

2. Faults found and mended
==========================

The abstract writer takes the die's upper right corner for the size and keeps
layout coordinates. The die starts at (0.24, 0.24) um, so the first abstract
was 0.24 um too large in both directions and every west and south pin stood
0.24 um inside the outline. The abstract stage now moves every shape by the
die's lower left corner, and the GDS view is moved by the same offset, so that
both have their origin at the die corner.

The SDC writer names the slow library in every ``set_driving_cell``, so the
SDC view stopped a session of the fast corner::

    [ERROR STA-0115] set_driving_cell: no library is named sg13g2_stdcell_slow_1p08V_125C.

The option is now dropped, and the cell is found in the library of whichever
corner is loaded.

The first model comparison found the model's clock-to-output arcs 0.25 ns
faster than flat timing at the slow corner (``dig_ready``), and its hold slack
0.12 ns larger. The model's setup and hold arcs hold the derates, but its
clock-to-output arcs hold none, so the chip must derate this cell's delays as
it derates any cell and leave its checks alone. The comparison does so, and
the model's header states it.

The reset ports are bounded by ``set_max_delay -ignore_clock_latency``, which
a Liberty arc cannot hold, because it counts from the clock pin. Against that
bound the model gave 1.56 ns more slack at ``rst_core_n`` (0.39 ns at
``rst_apb_n``, 1.13 ns at ``rst_link_n``), the clock insertion delay of each
domain. The comparison now times these ports in both sessions from the edge
of the clock that the model relates them to, and the chip must keep the reset
bound of the integration notes on its own.

The table gives the figures before and after. The model figures before come
from the first comparison, on the earlier slow factors (1.17, 1.10, 1.15).

.. table:: Before and after, slow corner

   ======================================  ====================  ====================
   Item                                    Before                After
   ======================================  ====================  ====================
   abstract size                           2230.80 x 1417.26 um  2230.56 x 1417.02 um
   west and south pins inside the outline  0.24 um               0
   SDC view at the fast corner             STA-0115, stopped     read without warning
   model - flat, ``dig_ready`` setup       +0.246 ns             -0.019 ns
   model - flat, ``rst_core_n`` setup      +1.564 ns             +0.001 ns
   ======================================  ====================  ====================

3. Model against flat timing
============================

Each corner's model was timed in a wrapper that holds ``evp_top`` as one cell,
against the flat netlist with that corner's SPEF view, both with the same port
constraints. These are the functional SDC view's clocks, uncertainty, derates,
driving cells, loads and port delays, with the delays counted from the clock
edge at the port, because their reference pins lie inside the block. The
tolerance is 0.020 ns on every slack and clock-to-output delay, and a
negative difference means the model is the more pessimistic. The table gives
the largest difference of each kind.

.. table:: Largest difference, model less flat (ns)

   ===========================  =================  =================  =================
   Quantity                     Slow               Fast               Typical
   ===========================  =================  =================  =================
   input setup slack            -0.008             -0.007             -0.007
   input hold slack             -0.010             +0.006             -0.006
   output setup slack           -0.019             -0.015             -0.017
   output hold slack            +0.004             +0.002             +0.003
   clock-to-output, late        +0.019             +0.015             +0.017
   clock-to-output, early       +0.004             +0.002             +0.003
   reset setup slack            +0.003             +0.002             +0.002
   ===========================  =================  =================  =================

The largest late difference at the outputs is at ``dig_ready`` at every
corner, where the model is the more pessimistic. Most likely the chip's cell
derate of 1.11 also falls on the wire delay inside the model's arc, which flat
timing derates by 1.05. With the earlier slow factors it read -0.022 ns, over
the tolerance on the pessimistic side, so the margin is thin. The fast model gives the fast clock-to-output, 0.47 to 1.26 ns against
1.09 to 3.14 ns for the slow one. Timed at the fast corner, the slow model
differs from flat timing by up to 1.846 ns (``ser_data[14]``), which is the
bad input of the comparison. The ports ``apb_paddr[1:0]`` and ``apb_penable`` drive
nothing and were not compared.

4. Derated timing summary
=========================

The summary reads the SDC and SPEF views on the final database. The table
gives the worst slack of each mode and corner over all path groups, with the
late derate of 1.11 on cells and 1.05 on nets and the early derate of 0.95.
No end point fails.

.. table:: Worst slack (ns)

   ======  ======  ======  ===========================================  ======
   Mode    Corner  Setup   Setup path group                             Hold
   ======  ======  ======  ===========================================  ======
   func    slow    +0.251  ``clk_core``                                 +0.164
   func    fast    +1.631  ``clk_core``                                 +0.028
   func    typ     +1.337  ``clk_core``                                 +0.122
   shift   slow    +2.168  recovery from ``rst_core_n``                 +0.164
   shift   fast    +5.103  recovery from ``rst_core_n``                 +0.028
   shift   typ     +4.054  recovery from ``rst_core_n``                 +0.122
   ======  ======  ======  ===========================================  ======

5. Not checked
==============

The moved GDS was not run through DRC or LVS again, since it differs from the
signed-off one by a move of 0.24 um, a multiple of the manufacturing grid.
The abstract was not placed in a chip or routed to, and its antenna figures
were not checked. The SPEF views were read only by the timing sessions, where
68 drivers have no parasitics: the outputs that drive nothing (the write
ports' read data of the FIFO SRAMs and one reset bypass) and the three unread
inputs. There is no model of the scan shift mode, and the supply-pin netlist
was read by the timer, which ignores supply pins, so its connections were
checked in the text of the netlist against the cells' LEF.
