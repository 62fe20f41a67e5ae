.. ==========================================================================
.. r30_loss_flag.rst : loss flag fix and both layouts of the new netlist
.. ==========================================================================

=========================================================
Run r30: the loss flag fix and the layouts of its netlist
=========================================================

The locked testbench's ``malformed`` run ends with a sweep of first beats
that discard an open event of one to three beats, at every edge around the
loss-flag edge of the record before them, each followed by a record with
no discard of its own. On the RTL of release 1.6 it failed six times:

.. code-block:: text

   BENCH FAIL: 6 errors, first: loss flag of record 0972ff50195d6044 (last beat in cycle 19835, written in 19881) is 1

The ingest turned the ``n + 1`` beats of a restart into ``n + 1``
``frame_error`` pulses on successive cycles, and the FIFO took every pulse
as a new discard. The first pulse flagged the record before the restart,
the write of that record cleared the pending flag, and a later pulse set it
again for the next record. The ingest now also gives ``beat_discard``, one
pulse in the cycle after the edge that accepts a discarding beat, and the
loss flag takes it in place of ``frame_error`` (commit 8984897).
``FRAME_ERRORS`` still counts every discarded beat.

This run holds the checks of that change and the builds that laid out
both configurations from its netlist, made in the working checkout at 8
threads. The whole sign-off is run r31.

1. Function
===========

Every bench run passed in the simulator, and the sign-off command's
function checks passed (``make ci-function``, 9 minutes):

.. code-block:: text

   malformed      BENCH PASS
   PASS  bench        17 of 17 items passed, 324 s
   PASS  coverage     3 of 3 items passed, 325 s
   PASS  mutants      2 of 2 items passed, 526 s

Lines 99.7% and branches 99.6%, mutants 30 of 30 and control mutants 19 of
20, with mutant 93 of the correction unit alive as before. ``make
mutant-tests`` caught mutants 93 and 110 and the five mutants of the
DROPPED flag, the model test passed, and the run at ``LANES = 16`` passed.
``make gating-proofs`` passed in 32 minutes: the ingest proof against
release 1.4 now also holds that every loss mark comes with a frame-error
pulse, and both of its tasks passed at every depth, its bad input still
failing.

2. Builds
=========

The new netlist has 48,390 cells (48,455 before) and 8,355 registers, and
its first placement differs everywhere from release 1.5's: setup at the
placement stage was +0.137 ns against +0.493 ns. The builds below took
each cause in turn.

.. table:: Builds of run r30

   =====  =========================================================  ====================================================
   Build  Change                                                     Result
   =====  =========================================================  ====================================================
   b1     new netlist, release 1.6 flow                              evp: spares 3.40% of the cell area, 2 cells 319 um
                                                                     from a spare flop (reach 313 um); compact: clock
                                                                     slew 0.433 ns, SRAM window 0.244 ns, skew 0.575 ns
   b2     spare area budget and flop coverage step                   evp: spares 2.87%, flop reach kept; sign-off slew
                                                                     0.99 ns on 4 pins of a net the trunk stage
                                                                     lengthened
   b3     trunk stage repair on evp too                              evp: every own check and the sign-off's timing,
                                                                     electrical, power, goals and logic checks pass
   b4     compact tree above the leaves from buf_4/8/16, timed       compact: a dead end on a trunk after the join
          early-leaf buffer                                          stops the flow
   b5     trunk wire cut at a stack's joint                          compact: no router marker; SRAM window 0.164 ns,
                                                                     own setup -0.043 ns
   b6     early-leaf step with the scaled extraction's excess        compact: window 0.112 ns, own setup -0.019 ns
   b7     compact's ECO setup margin 0.48 ns                         compact: every own check passes
   =====  =========================================================  ====================================================

3. Spare area and flop reach
============================

The spare plan classes each 130 um tile by the slack that 90% of its cells
keep after the first placement. On the new netlist 61 tiles fell under the
plain class's floor, against 36 in release 1.5, mostly over the depth
unit's breakpoint compares, and the groups came to 537 and 37,418 um2,
3.40% of the final cell area against the 3% target. The placement-stage
slack, read again after a setup repair, moved the dense tiles to 29 on
evp but to 47 on the compact, so the class count follows the placement
either way, and that reading was not kept. The plan now estimates the
area of its groups against 2.95% of the cell area at the spare step times
its growth to the final layout (1.08), and gives the dense tiles with the
most slack the plain class, as few as fit:

.. code-block:: text

   spares: cell area 973890 um2, budget 31028 um2 at 2.95% of 1.08 times it, lattice 37631 um2 before and 31017 um2 after 38 of 61 dense tiles took the plain class
   spares: 23 dense, 87 plain, 77 coarse tiles of 130 um, 5965 of 55919 timed cells under their tile's floor
   spares: 425 groups (418 on the grid and crossings, 7 for 34 cells off it; ...), 3355 cells, 30981 um2

On the compact 9 of 32 dense tiles took the plain class (411 groups,
30,658 um2). The cells under their tile's floor grew from 2,760 in
release 1.5 to 5,965 on evp, so more paths can take a spare only nearer
than their class distance.

In b1 two repair buffers of the routed evp layout stood 318.9 um from the
nearest ``clk_core`` spare flop, beyond the reach of 313 um, and the worst
placed cell had stood at 312.1 um. The flop grid had never been checked
after each flop point took a group. A coverage step now holds every cell
and row sample to a flop within 302 um (the reach less the spread and
legalization) and adds a group with a flop where one is missing. It added
none on either configuration, whose worst placed cell stands 275 um from a
spare flop on evp.

.. table:: Spares of evp, before and after

   ===========================  ================  ================
   Figure                       b1                b3
   ===========================  ================  ================
   dense, plain, coarse tiles   61, 49, 77        23, 87, 77
   groups                       537               425
   spare area                   37,418 um2        30,981 um2
   share with the cells that    3.40% (spares     2.87%
   only spares load             alone)
   worst cell to a spare flop   318.9 um          275 um (placed)
   spare check                  9 of 10           10 of 10
   ===========================  ================  ================

4. Trunk stage on evp
=====================

With the budget in place, the sign-off's electrical check failed on evp:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst _072778_/B1 0.9907 ns (at most 0.9), _072779_/A2 0.9907 ns (at most 0.9)

The net ``u_correct.g_plane[0].g_row[0].row_q[2]`` ran 416 um after the
routed ECO and 946 um after the trunk stage, which routed 2,154 nets longer
by 20 mm. The repair of lengthened nets, switched on for the compact alone
in release 1.6, now runs on both:

.. code-block:: text

   trunk_repair: 1846 nets routed longer, 17861 um added, 2 over 0.720 ns of slew
   trunk_repair: 1 nets buffered, worst slew on the lengthened nets 0.607 ns

The sign-off then passed on evp with ``--only`` placement, antenna,
electrical (19 of 19), slack (39 of 39), power and clocks, at +0.360 ns of
setup, +0.099 ns of hold, 40.88 mW and 1,089,556 um2 of cells, and with
``--only`` size, structure, equiv, crossings, frozen, rtl, constrained,
exceptions, sdc and gatesim (10 of 10 checks).

5. The compact's clock
======================

In b1 the routed ECO's early-leaf step had put a fixed ``sg13g2_buf_4`` in
front of a leaf of ``write_data[23]`` that a ``sg13g2_buf_16`` drove over
about 900 um, and never timed the result: 0.433 ns of clock-path slew at
16 pins and the low FIFO SRAM's window at 0.244 ns. Most of the window
miss came from the clock stage, where the tree was balanced with
``sg13g2_buf_1`` and ``_2`` between trunks and 190 of them were then sized
up to ``sg13g2_buf_4`` for the trunk landings, after the SRAM clock pins
had been timed onto their leaves. The worst window went from 0.118 ns to
0.242 ns in that step, and the skew to 0.471 ns. The compact's tree above
the leaf buffers is now built from ``sg13g2_buf_4``, ``_8`` and ``_16``,
and the early-leaf step times every buffer size against the leaf slew
target and the other SRAMs' windows, taking the buffer out where no size
helps (commit 1b2f0d6). On b1's placement these gave a clock-path slew of
0.256 ns and a window of 0.092 ns.

With the spare budget the compact's placement changed, and the trunk
stage stopped on a router marker:

.. code-block:: text

   violation type: DeadEnd
   	srcs: net:clknet_3_3__f__000392_
   	bbox = ( 1724.2150, 777.0000 ) - ( 1724.2150, 777.0000 ) on Layer Metal4

A pin stack's landing met its trunk's vertical Metal4 at y 777.00 um,
short of the old Via3 at 777.24 um, which the stack replaced, and the
0.24 um of wire beyond the joint was left. The script now cuts the wire at
the joint and drops its loose piece, as it did for a Via4 that lands on a
trunk's middle; evp's layout is unchanged by it (its GDS digest holds).

The compact's own check then read 0.164 ns at the high FIFO SRAM, whose
write registers the ECO's extraction put 0.093 ns early, under the 0.10 ns
target at which the early-leaf step acts, while its scaled extraction read
0.103 ns. The step now adds to each window the excess of the scaled
extraction that the driver sizing reads, and it delayed the leaf of
``write_data[60]`` by one ``sg13g2_buf_1``. The own timing then read
-0.019 ns on ``u_ingest.chan_slot[1]`` to ``g_lane[1].u_lane.partial_low[11]``,
0.46 ns under the ECO's extraction, whose margin is 0.42 ns, so the
compact's ECO now repairs setup to 0.48 ns.

.. table:: Own checks of evp_compact, before and after

   =======================  ================  ================
   Figure                   b1                b7
   =======================  ================  ================
   clock-path slew          0.433 ns          0.334 ns
   SRAM window              0.244 ns          0.124 ns
   clk_core skew            0.575 ns          0.427 ns
   clk_core insertion       2.053 ns          2.149 ns
   own setup, hold          +0.069, +0.064    +0.046, +0.042
   own checks passing       7 of 9            9 of 9
   =======================  ================  ================

6. Not run or not judged
========================

The builds ran the sign-off with ``--only`` on evp alone; DRC, LVS, IR
drop and the compact's sign-off are judged in run r31. The setup repair
before the spare plan was tried at placement only. The early-leaf step's
removal of a buffer that helps no SRAM was exercised only on b1's layout,
by forcing every size to fail. The spare budget's growth factor (1.08) and
the coverage reserve (ten groups) come from release 1.5 and hold on these
two layouts, which end at 2.87% (evp) of the final cell area.
