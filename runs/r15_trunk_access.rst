.. ==========================================================================
.. r15_trunk_access.rst : trunk rule closed at the trunk pins
.. ==========================================================================

==================================================
Run r15: the trunk rule closed at the trunk pins
==================================================

Release 1.0 left 136 clock trunk pieces off the trunk rule (run r13). Run
r09 had traced them to the trunk pins: the router reached a pin through a
jog on Metal2 or Metal3 wherever the place above the pin on Metal4 was
taken. This run changed the tree's cells, the routing order of the trunks
and the wiring at their pins, and tried a planned tree above the leaf
buffers and gates. Every count below is the own trunk check
(``scripts/trunk_rule.py``, pin reach 0.5 um) on the final DEF, and every
layout was built with ``make gds`` into a build folder of its own.

1. Two faults of the check
==========================

Two faults of the own check were found and fixed first (commits f331c10
and 82ae1bb).

- A trunk exactly 0.420 um from another net was counted as too close,
  where the rule asks for 0.42 um. The five pieces "too close" of run r13
  were all such, so the layout of release 1.0 counts 131, not 136.
- The DEF reader grew every special wire by half its width beyond its end
  points. A memory-grid stripe that ends at x 1537.28 um was read to
  1538.28 um, and a trunk 0.84 um beyond its real end was counted as
  touching ``VSS``. The database reads the stripe to 1537.28 um, and a probe
  of the merged GDS found no metal between 1537.35 and 1538.2 um. The
  trunk widening, which reads the same shapes, had kept such tapers narrow.

The self-test of the check still fails on its bad input after both fixes.

2. Changes
==========

2.1 Cells on the trunks
-----------------------

A buffer whose input and output are both trunks needs two rule-width
landings on Metal4 about its pins, and those of ``sg13g2_buf_1`` and
``sg13g2_buf_2`` lie under 1 um apart. After the tree is built, such
buffers become ``sg13g2_buf_4`` (102 of them in the final layout), and
every clock buffer and gate with a pin on a trunk (2,018) is padded by two
sites on each side before the placement is legalized. On the layout of commit 39b9075 with these changes
and the trunk stage of release 1.0, the check counted 108 pieces (102 off
the layers, 6 too narrow) at 47 pins, where release 1.0 has 131 at 67.
Pins under the cell's own other trunk fell from 17 to 4. The table, written
by ``scripts/trunk_classes.py``, gives the wire found over the 47 pins with
pieces off the trunk layers (a pin counts once under each kind found). The
rest of the jogs lie under other trunks and under signals.

.. table:: Other wire over the 47 pins, sizing and padding alone

   ======  ======================  ====
   Layer   Wire                    Pins
   ======  ======================  ====
   Metal3  signal                  29
   Metal4  other trunk             25
   Metal4  signal                  23
   Metal2  signal                  21
   Metal3  clock leaf              14
   Metal4  trunk of the same cell  4
   Metal2  clock leaf              1
   ======  ======================  ====

2.2 Trunks routed alone, then held
----------------------------------

The trunk stage now starts from the routed ECO's layout and works in three
sessions of the router.

1. The trunks' wiring is taken out, and every other net is left out of the
   design. Each cell pin of a trunk gets a via stack where the router's own
   Via1 stood, least-area patches on Metal2 and Metal3 and a rule-width
   Metal4 landing of 0.42 um, up from the pin or else down. Two pins of a
   two-pin trunk within 5 um of each other are joined on Metal4. The trunks
   are routed in this design, with every supply shape on Metal4 and Metal5
   ringed by 0.42 um of obstruction and every SRAM shape there by 0.21 um.
2. A jog on Metal2 or Metal3 that the router still left at a pin is
   replaced by a stack over the pin's Via1 and a jog on Metal4, where every
   spacing holds (``scripts/trunk_access.py``). Where an antenna diode
   shares the pin's stack, the diode gets a stack of its own. Via patches
   that reach out of a pin are turned to the via's other side and made
   long enough for the layer's least area. Every taper is widened to the
   rule.
3. The trunks are marked special, so the router leaves them as they are,
   and their shapes stand as routing obstructions, grown by 0.21 um on
   Metal4 and Metal5. The signal and leaf nets that come too close to them
   lose their wiring and are routed again.
4. The trunks' wiring is joined back, and the router's check and the wiring
   check must find nothing.

The router does not keep the drawn stacks. It replaced every one with its
own, on a Via1 of its own choosing (net ``_000389_``: drawn at 468.485,
857.22 um, routed at 468.44, 857.04 um). With the drawn landings, however,
it stacks its vias over the pin. The table below gives the count on one
placement (commit 1551a51 without the clock pin spacing) for the trunks
routed alone with parts of the drawing left out. The cause of the effect
was not traced further.

.. table:: Trunks routed alone, one placement, by the wiring drawn first

   ==================================================  =====  ======
   Drawn before the trunks route                       Layer  Total
   ==================================================  =====  ======
   nothing                                             249    251
   via stacks and patches, no landing                  139    139
   Metal4 landings, no via                             10     10
   via stacks, patches and Metal4 landings             2      2
   ==================================================  =====  ======

2.3 At global route
-------------------

The stack plan of the trunk stage, run on the global route of the final
flow (``trunk_hold.py alone --stacks`` on ``4_groute.def``), finds a free
Metal4 place for 2,587 of the 2,589 trunk pins. The global route of that
build has no overflow and +0.400 ns of setup slack at the slow corner.

2.4 Clock ports
---------------

``clk_core``, ``clk_link`` and ``clk_apb`` stay on the west edge, each with
an empty pin slot on both sides, so they stand 17.64 um from the next port
(8.82 um pitch on that edge). The outline did not change.

3. Results
==========

The table below follows the count on the placement with the clock pin
spacing, as each step of the trunk stage was added.

.. table:: Pieces off the rule on the final layout

   ===========================================  =======  =====  =====  =======  =====
   Layout                                       Commit   Layer  Width  Spacing  Total
   ===========================================  =======  =====  =====  =======  =====
   release 1.0, run r13, check as it was        abbf60e  122    9      5        136
   release 1.0, check with both fixes           abbf60e  122    9      0        131
   trunks alone and held, clock pin spacing,    --       13     8      4        25
   reader as it was
   the same with the reader fixed               --       13     0      0        13
   patches turned to their pin                  --       4      0      0        4
   jogs moved up to Metal4                      6188536  0      0      0        0
   ===========================================  =======  =====  =====  =======  =====

The rows marked -- are the working states between commits 1551a51 and
6188536. The own checks on the layout of commit 39311e3 all passed:

.. code-block:: text

   clock_slew: PASS: worst 0.262 ns at clkbuf_2_4_0__000526_/A (shift slow), limit 0.35 ns, pins over it: 0, modes and corners: 6
   trunk_rule: PASS: 0 trunk segments and vias off the rule in 545 trunks (11355 on it, 17591 pin access counted apart, 0 rule layers short of double spacing), leaf nets free: 1476, dummy loads: 29
   clock_tree: PASS: clk_core insertion 1.879 ns (at most 3), skew 0.227 ns (at most 0.6), SRAM to register 0.128 ns (at most 0.15), corners: 2
   timing_summary: PASS: all 6 modes and corners timed, worst setup 0.035 ns, worst hold 0.098 ns (slack is judged by sign-off)

In the final layout the trunk stage drew 2,588 pin stacks, joined 43 pairs
on Metal4, stood 11 stacks over their pins after the router and rerouted
3,594 of 67,870 other nets around the held trunks. The router's check then
found no marker, and the wiring check no fault. While the trunks are held,
the router reports three violations that it cannot close: the three clock
ports' pins touch the obstructions of their own trunks. They go with the
obstructions. The sign-off figures of this
layout are those of run r16.

The pictures below show the same clock gate of the depth unit
(``u_depth.g_breakpoint[2].u_segment_gate``) and the trunk pins around it,
before and after, with the trunks alone drawn (``make closeup``). Before,
two pins are reached by jogs on Metal2 and Metal3; after, every stack
stands over its pin.

.. image:: r15_closeup_before.png
   :width: 600

.. image:: r15_closeup_after.png
   :width: 600

4. The planned tree above the leaves
====================================

A tree of planned levels above the leaf buffers and gates was tried in
place of the tree builder's upper levels (commit ad3e747, undone in commit
4be2cc5). Each leaf buffer and gate gets a depth from the delay below it,
the sinks of each depth are split by place into groups of at most 8 with a
buffer at the middle of each group, and early or late sinks are moved by
one depth in eight rounds. Without depths, the skew was 1.126 ns at the
tree, because the gates' own trees take 0.47 to 1.18 ns and an ungated
leaf 0.19 to 0.33 ns. The table compares the kept version with the tree
builder's on the same placement.

.. table:: Planned tree against the tree builder's, slow corner

   ===============================  ===============  ==============
   Figure                           Planned tree     Builder's tree
   ===============================  ===============  ==============
   buffers above leaves and gates   86               81
   skew at global route             0.394 ns         0.278 ns
   insertion at global route        2.065 ns         1.812 ns
   SRAM gap at global route         0.238 ns         0.109 ns
   setup at global route            +0.189 ns        +0.070 ns
   skew after the trunk stage       0.445 ns         0.300 ns
   SRAM gap after the trunk stage   0.228 ns         0.081 ns
   pieces off the trunk rule        5                2
   ===============================  ===============  ==============

The planned tree needs more buffers than the builder's to balance the
gates' trees, and its SRAM gap lies outside the 0.15 ns window before the
routed ECO, so it was not kept. The upper levels stay the tree builder's,
with the sizing and padding of section 2.1.

5. Not checked
==============

The trunk check judges a piece by the pin whose 0.5 um reach holds it
whole. The sign-off's DRC and LVS of this layout are in run r16. The cause
of the landings' effect on the router (section 2.2) is an observation on
one placement. The planned tree was not carried to the sign-off.
