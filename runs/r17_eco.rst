.. ==========================================================================
.. r17_eco.rst : functional ECO of release 1.2 on the release 1.1 layout
.. ==========================================================================

==================================================
Run r17: the counter clear ECO
==================================================

Release 1.2 changes one conflict outcome of the interface specification
(section 3): a ``COUNT_CLEAR`` write in a cycle in which a counter counts
now keeps that count, where release 1.1 loses it. The change is made as an
ECO on the final layout of release 1.1. The RTL, model and testbench
changes are ``eco/count_clear.patch``, which make applies to a copy of the
sources in ``build/evp_eco/source``. The frozen sources and flow still
rebuild the release 1.1 layout in ``build/evp``. This record covers the
ECO's development on commits 15fe30e to c9576aa in the working checkout.
The release run that signed it off is r18.

1. Netlist change
=================

The patched copy was synthesized with the project's synthesis script
(51,730 cells, against 51,652 for the frozen RTL). ``scripts/eco_patch.py``
then compared the next state of every register of the two netlists:

.. code-block:: text

   eco_patch: registers compared: 8332
   eco_patch: registers that differ in structure: 4638; compared by truth table: 3037, in 4096 random patterns: 1601; differ in function: 4

Synthesis restructured the logic of 4,638 registers, mostly in the lanes,
but only bit 0 of the four counters differs in function. Bits 1 to 31 are
cleared to 0 in both versions, so they did not change. For each of the four
registers the script found one gate on nets of the routed netlist, with the
old next state on one input:

.. code-block:: text

   u_regs.events_accepted[0]: D from sg13g2_a21o_1 eco_u_regs_events_accepted_0 (A1=net11723, A2=\u_ingest.count_accepted, B1=_024352_)
   u_regs.events_dropped[0]: D from sg13g2_a21o_1 eco_u_regs_events_dropped_0 (A1=net11723, A2=\u_out_fifo.count_dropped, B1=_018572_)
   u_regs.frame_errors[0]: D from sg13g2_a21o_1 eco_u_regs_frame_errors_0 (A1=net4009, A2=net17020, B1=_024247_)
   u_regs.records_written[0]: D from sg13g2_a21o_1 eco_u_regs_records_written_0 (A1=net11723, A2=\u_out_fifo.write_enable, B1=_024322_)
   net11723: 5 loads, 8 after the change (at most 8)

``net11723`` and ``net17020`` are buffered copies of the clear, and
``net4009`` is a buffered copy of the frame-error strobe. The old next state
is the counter's bit 0 toggled by its strobe and forced to 0 by the clear, so the
new one is the old one, or 1 where the clear meets the strobe. The
equivalence checks of the ECO layout prove the result (section 4).

2. Placement and routing
========================

``scripts/eco_place.py`` put each gate on the sites of one
``sg13g2_fill_8``, 5.8 to 8.4 um from the centre of the cells that it reads and
drives, and one ``sg13g2_fill_1`` fills the site left over. The table gives
the cells that the ECO added and removed.

.. table:: Cells added and removed

   ================================  =================  ==============  =========================
   Cell                              Master             Site (um)       Fill cell removed, added
   ================================  =================  ==============  =========================
   ``eco_u_regs_events_accepted_0``  ``sg13g2_a21o_1``  629.76, 604.80  ``FILLER_152_1248``,
                                                                        ``ECO_FILL_ROW_152_1248``
   ``eco_u_regs_events_dropped_0``   ``sg13g2_a21o_1``  628.80, 627.48  ``FILLER_158_1246``,
                                                                        ``ECO_FILL_ROW_158_1246``
   ``eco_u_regs_frame_errors_0``     ``sg13g2_a21o_1``  729.12, 510.30  ``FILLER_127_1456``,
                                                                        ``ECO_FILL_ROW_127_1463``
   ``eco_u_regs_records_written_0``  ``sg13g2_a21o_1``  607.68, 642.60  ``FILLER_162_1203``,
                                                                        ``ECO_FILL_ROW_162_1210``
   ================================  =================  ==============  =========================

No cell was resized and none moved. The router, started incrementally
before the change, routed 14 nets again:

.. code-block:: text

   _018572_ _024247_ _024322_ _024352_                      old next states, now at B1
   eco_u_regs_events_accepted_0_x eco_u_regs_events_dropped_0_x
   eco_u_regs_frame_errors_0_x eco_u_regs_records_written_0_x  new next states
   net11723 net17020                                         clear copies
   u_ingest.count_accepted u_out_fifo.count_dropped
   u_out_fifo.write_enable net4009                           count strobes

Every other net of the DEF, the clock nets and trunks among them, and the
special nets of the power grid are unchanged, as a comparison of the two
DEFs' net sections showed. The flow's report on its nominal extraction:

.. code-block:: text

   change: setup 1.9379 ns and hold 0.2614 ns through the new cells, margins 0.42 and 0.10 ns
   route 6_final: 0 antenna violations
   route 6_final: 0 router markers, signal wire 3615933 um

The two pictures show the gates (framed in red) in the merged GDS
(``make eco-closeup``): the three beside the counters' registers, and the
frame-error gate.

.. image:: r17_closeup_counters.png
   :width: 400

.. image:: r17_closeup_frame_errors.png
   :width: 400

3. Two failed attempts
======================

The first layout took the gates' clear input from the nearest net in each
register's own cone. For ``events_accepted`` that was ``net7202``, which
already had 8 loads, so the sign-off's electrical check failed at every
corner of both modes:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 152 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer7202/Y 9 (at most 8)

``eco_patch.py`` now draws the inputs from the cones of all four changed
registers and passes over any net that a new load would take past the
Liberty's ``default_max_fanout`` of 8 (commit c9576aa).

An earlier placement took the fill-cell sites nearest each gate's
neighbours, with no regard to the wires above them. One gate stood under a
Metal2 wire of ``net19057``, and the router moved that wire to reach the
gate's pin, so 16 nets changed where 15 were touched. ``eco_place.py`` now
takes only sites with no other net's wire or via on Metal1 or Metal2 over
the cell, with a margin of 0.3 um.

The goals of the ECO's configuration were first set from the plan as at
most 12 cells added and 16 nets rerouted, counting the new fill cells and
one spare net. The ``frozen`` check does not count fill cells, so the goals
were set to the plan's own counts: 4 cells and, after the fanout fix, 14
nets.

4. Sign-off of the ECO layout
=============================

``signoff run signoff/evp_eco.toml`` ran in the working checkout on the
layout of commit c9576aa with every check but ``rtl``, ``power``, ``ir``,
``drc`` and ``lvs`` (``--only``, 10 minutes on 8 threads). All 24 passed:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  electrical   19 of 19 items passed, 336 s
   PASS  slack        39 of 39 items passed, 338 s
   PASS  mutants      2 of 2 items passed, 607 s
   SIGNOFF PARTIAL evp_eco (not signed off): 24 passed; not run: rtl, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The ``frozen`` check compared the layout with the release 1.1 DEF:

.. table:: Frozen check, run r17

   ======================  ========  =====
   Item or figure          Goal      Value
   ======================  ========  =====
   ports, pins, order      kept      kept
   outline                 kept      kept
   placement, clock tree   kept      kept
   cells added             <= 4      4
   cells removed           none set  0
   cells resized           0         0
   cells moved             0         0
   nets rerouted           <= 14     14
   ======================  ========  =====

The table gives the figures of the layout before and after the ECO, both
from the release run r18, whose record has the full list.

.. table:: Before and after the ECO, run r18

   =================================  ====================  ====================
   Figure                             Before (release 1.1)  After (ECO)
   =================================  ====================  ====================
   setup slack, func and shift, slow  +0.310 ns, +2.636 ns  +0.310 ns, +2.636 ns
   hold slack, worst (fast)           +0.107 ns             +0.107 ns
   own timing, setup and hold         +0.161 ns, +0.096 ns  +0.161 ns, +0.096 ns
   own clock-path slew, worst         0.264 ns              0.264 ns
   own clk_core insertion and skew    1.881 ns, 0.230 ns    1.881 ns, 0.230 ns
   own SRAM clock window              0.121 ns              0.121 ns
   trunk pieces off the rule          0                     0
   static IR drop, VDD                0.104%                0.104%
   DRC markers, LVS                   0, pass               0, pass
   throughput, latency                8, 47 cycles          8, 47 cycles
   outline (die)                      3,160,748 um2         3,160,748 um2
   cell area                          1,076,571 um2         1,076,621 um2
   power, workload                    52.17 mW              52.17 mW
   =================================  ====================  ====================

``rtl`` and ``lvs`` had passed on the first layout, before the fanout fix.
Its ``drc`` was stopped unfinished when the layout changed. The whole sign-off of both configurations is run r18. The
hand-off views of the ECO layout were built with ``make eco-views`` and read
back with ``make eco-check-views``, which passed.

5. The bench case
=================

The ``contention`` run gained a section that writes ``COUNT_CLEAR`` at
offsets of -3 to +3 core edges from each count strobe, so that exactly one
attempt of each kind meets the clearing edge, and reads all four counters
against the model after every attempt. It covers each counter alone, a
clear with no count, and the pairs that can meet: accepted with written,
frame error with written, and accepted with dropped. All four counters
never count in one cycle. A record is either written or dropped, and at
8 cycles per event an accepted event and a frame error come at least one
edge apart. The run fails on the release 1.1 RTL (``make
eco-bench-frozen``) and passes on the patched RTL:

.. code-block:: text

   BENCH ERROR: EVENTS_ACCEPTED reads 0 after a COUNT_CLEAR met accepted (offset 0, count in the clearing cycle), expected 1
   BENCH FAIL: 10 errors, first: EVENTS_ACCEPTED reads 0 after a COUNT_CLEAR met accepted (offset 0, count in the clearing cycle), expected 1
   eco-bench-frozen: the release 1.1 RTL loses the count of the clearing cycle, errors: 10

The bench derives the clearing edge from the APB access table of the
interface specification (section 5.3) and the count edges from the port
traffic. A read of each counter swept over the same offsets ties these
edges to the hardware. The sweep meets the clearing edge exactly once per
kind at ``LANES = 8``; at ``LANES = 16`` it was not run.
