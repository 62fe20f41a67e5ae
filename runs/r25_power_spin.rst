.. ==========================================================================
.. r25_power_spin.rst : clock gates, spares and flow of release 1.5
.. ==========================================================================

=====================================================
Run r25: clock gates, spares and flow of release 1.5
=====================================================

Release 1.5 recovers power and area on new base layers at the function,
clock and outline of release 1.4 (specification, sections 6 and 7, physical
specification, sections 7, 8 and 11). This run holds the builds that
decided each change, made in the working checkout and in one folder per
change with the flow of commits 0fa6bb2 to 0363479, at 4 to 8 threads. The
sign-off command ran on them with ``--only``, as each build names below.
The whole sign-off of the result is run r26.

The builds named in this record are:

.. table:: Builds of run r25

   ===========  ===========================================================  ===================================
   Build        Content                                                      Sign-off groups run
   ===========  ===========================================================  ===================================
   merged       release 1.5 RTL freeze (06c9ba0), release 1.3 spares and     none (own checks only)
                flow
   gating       clock gates of the correction, depth, ingest and divider     ``power``
                units, release 1.3 spares, downsizing
   spares       merged RTL with the new spare groups                         ``power``, ``slack``, ``electrical``
   integrated   gates, new spares, downsizing and the trunk stage fixes,     ``slack``, ``electrical``,
                the layout of commit 0363479                                 ``clocks``, ``power``, ``routing``,
                                                                             ``antenna``, ``placement`` and more
   ===========  ===========================================================  ===================================

1. Clock gates
==============

The power analysis of release 1.4 (run r24) confirmed four of the five
candidates and rejected the moments pipeline, whose groups load at every
edge at which their clock is enabled. Each unit's groups got their own
gates (specification, section 6), each from its load enable, with the hold
multiplexers behind them removed. The gating build measured the saving of
each change against release 1.4, unit by unit, since the units are
separate:

.. table:: Power per unit before and after the gates, typical corner (mW)

   ===========  ===================  ==============  =======  ==========================================
   Unit         Release 1.4 (r24)    Gating build    Saving   Change
   ===========  ===================  ==============  =======  ==========================================
   u_ingest     11.012               6.979           4.033    3 beat entries and 16 queue entries gated
   u_correct    9.132                4.024           5.108    stages 1 and 5 to 12 gated
   u_depth      3.355                1.518           1.837    stages 1 to 7 gated
   u_divider    4.968                4.088           0.880    stages 1 to 10 and ``sum_held`` gated
   u_moments    6.883                6.969           -0.086   unchanged, rejected
   total        56.849               45.782          11.067   the rest moves with placement
   ===========  ===================  ==============  =======  ==========================================

The savings exceed run r24's predictions (10.5 mW over the four units),
because the old stages passed garbage while their shared gate was open, so
their load rate in r24 was above the valid rate. A gated group is now
clocked at its load rate: the beat buffer entries at 0.087 to 0.174 of the
core edges (1.000 before), the queue entries at 0.005 (1.000), the
correction stages at 0.087 (0.696), the depth stages at 0.087 (0.609) and
the divider stages at 0.435 (0.696).

The gate enables are registers or at most two gate levels after one. The
ingest's framing decode is registered beside ``dig_ready`` for that, and
the divider's first stage opens on ``mom_valid`` or a new register
``issue_pending``, because synthesis had built the old ``issue_valid`` in
three levels. The correction unit's interpolation blends moved to wires
ahead of their stage registers, because Verilator 5.046 computed them
wrong inside the separately gated blocks (about one record in three after
the third event) where the simulator passed every run.

2. Proofs of the gated units
============================

Each changed unit was proved against its release 1.4 form from the RTL
freeze commit, side by side in a miter (``make gating-proofs``). The kit
gate is modelled as its latch and AND with the formal clock toggling the
core clock at every step, except where the table says that the gates are
read as enables. The table gives each unit's proof and its bad input.

.. table:: Proofs of the gated units against release 1.4

   ========  ====================================  =================  ==============================  ================================
   Unit      Form                                  Engine             Verdict                         Bad input
   ========  ====================================  =================  ==============================  ================================
   ingest    k-induction with every register       smtbmc z3          PASS at every depth, two        entries' gates swapped: FAIL at
             equal to its twin, and a cover of                        events covered at step 39 of    step 11 (bounded) and 9
             two events                                               44                              (induction)
   divider   k-induction with lemmas on the        smtbmc z3          PASS at every depth, two        stage 1 on ``issue_phase``: FAIL
             stages, collect chain and                                events covered at step 51 of    at step 5
             ``sum_held``                                             52
   depth     every event schedule at least 5       smtbmc z3          324 of 324 PASS, 20 cycles      stage 4 gate a cycle late, and a
             cycles apart after one reset, gates                                                      late stage 6 load: FAIL at the
             read as enables; spacings 5 to 7                                                         outputs in step 8
             and a reset in cycle 4
   correct   events in cycles 1 and 9, data and    smtbmc z3          PASS to depth 48 (cycle 23),    record gate on
             grid requests free                                       604 s                           ``stage_valid[10]``: FAIL at
                                                                                                      step 25
   ========  ====================================  =================  ==============================  ================================

The depth and correction units' proofs with free event timing reached no
verdict: the depth unit's stalled at step 15 after 20 minutes, the
correction unit's at step 13 after 10 minutes, and abc pdr proved only the
valids and the first stages. Those proofs stay open, and the reduced forms
above stand in for them. An ``opt -fast`` after flattening once made the
depth proof pass with its bad input passing too, so every proof is judged
with its bad input failing.

3. Spare cells
==============

The spare groups were sized from release 1.4's change (physical
specification, section 11): two ``sg13g2_buf_2`` and one ``sg13g2_nand2_1``
a group, a delay cell more in the interpolator channel, a tie cell beside
every input, one lattice at the 130 um repeater hop with coarse and dense
tiles by slack, and 69 spare flops within the 0.6 mW budget on the
integrated layout. A first form
with a nor2, a second nand2 and one tie row a group gave 486 groups and
failed the tie rule on the routed layout, where the router joined 494 of
730 tie nets into one Metal2 line over the group's pins. The table gives
the two forms on the spares build and the integrated layout, which run
r26 rebuilt byte for byte.

.. table:: Spare cells

   ====================  ===============================  ================================  =================
   Figure                First form                       Release form, spares build        Integrated layout
   ====================  ===============================  ================================  =================
   groups                486                              391                               448
   cells, area           3,337, 31,113 um2                3,148, 29,544 um2                 3,537, 32,432 um2
   share of cell area    2.79%                            2.64%                             2.97%
   tie nets              730, 494 over the group's pins   1,805, one load each              one load each
   spare flops           65 clk_core, 2 clk_link          69 clk_core, 2 clk_link           67, 2
   spare power           423.7 uW                         484.7 uW                          434.9 uW
   ====================  ===============================  ================================  =================

The picture ``r25_spares.png`` shows the groups over the integrated layout
(red), and ``r25_spare_group.png`` one plain group with its tie cells
(``make spare-picture SPARE_CELLS=spare_g120_``).

The spares build drew 53.696 mW on the workload (53.256 mW with the first
form) against release 1.4's 56.849 mW, with the RTL of the merge, so the
new spares alone saved about 3.2 mW.

4. Flow
=======

A clock gate that the tree builder gave several buffers now drives them
through one ``sg13g2_buf_8`` beside it. On the merged build the bank 6 gate
drove eight ``sg13g2_buf_4`` spread over 210 um, and the worst clock-path
slew was 0.374 ns against 0.35 ns. With the buffer the own check read
0.345 ns on that build.

The trunk stage left 13 pieces off the trunk rule on the merged build, 3
more and a Metal4 loop on the integrated one. In each case the router had
reached a trunk pin by a short Metal3 jog that the stand step could not
replace. The stand step now may start from the router's own Via2, carry
the Via3 along Metal3 within the pin's 0.5 um, turn the landing either way,
bridge another trunk's Metal4 on Metal5, move the Via1 along its pin, and
as a last choice leave the pin at the layer's width inside the pin's reach.
A later landing stops at the first point of the net that it meets, which
removed the loop, and the trunks routed alone are bridged 10% below the
antenna limit, which removed one antenna violation at a ratio of 200.13.

.. table:: Trunk rule before and after the stage's fixes

   ===============  ==========================  ==========================
   Build            Before                      After
   ===============  ==========================  ==========================
   merged           13 pieces in 6 of 629       0 of 629, 0 router markers
                    trunks
   integrated       join failed (1 loop), 3     0 of 652, 0 router markers,
                    pieces, 1 antenna           0 antenna violations
   ===============  ==========================  ==========================

Downsizing (physical specification, section 7.1) saved 3,804 um2 on the
routed layout of a build of the merged RTL and no area at placement or
after the tree, where the tool took its rounds back. The register-file region was
tried three times and is not used (physical specification, section 7.2):
the second attempt missed setup by 0.150 ns on the table read path, and
the third, with the command address and answer register left free, met
setup and hold with less congestion than the build without it but failed
the slew limit on two correction nets that the trunk stage had routed
again 630 um longer.

5. Integrated layout
====================

The integrated layout, which run r26 rebuilt from a clean checkout, gave
these sign-off figures with ``--only``:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 291 s
   PASS  electrical   19 of 19 items passed, 288 s
   PASS  clocks       22 of 22 items passed, 594 s
   PASS  power        5 of 5 items passed, 491 s
   figures: cell_area_um2=1.0913e+06 power_mw=40.643 setup_slack_ns=0.46601 hold_slack_ns=0.097635

Every own check passed on it, the trunk rule at 0 of 652 trunks, the
clock-path slew at 0.268 ns, ``clk_core`` insertion 2.030 ns and skew
0.252 ns, and the SRAM clock window at 0.110 ns.

6. Not run
==========

DRC, LVS, IR drop, the gate-level bench, equivalence and the crossings
check were left to run r26. The savings of section 1 are of single builds,
and two builds of the same RTL differ by about 0.6 mW on placement alone.
