.. ==========================================================================
.. design_review.rst : review findings and the runs that cover them
.. ==========================================================================

=====================================
Pinerolo-EVP design review
=====================================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
that the plan and the specification now contain, and the test or run that
covers it. Bench runs are named by their ``+test`` plusarg.

.. table:: Review findings

   ====  ========  ============================================  ============================================  ============================================
   Id    Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ============================================
   R1    serious   At four lanes a lane drains 16 channels, so   ``LANES`` is 8 or 16, chosen by the cell      ``latency_cycles`` of the workload run
                   the latency is 53 cycles, over 48.            count nearest 32,000.                         against the locked goal.
   R2    serious   Back-to-back events wait behind a busy lane   A first beat waits ``P`` cycles after the     Workload run, latency asserted on every
                   and reach 49 cycles.                          previous first beat. A lane buffers one       event.
                                                                 event.
   R3    serious   A link reset alone leaves ``dig_ready`` high  Admission needs both FIFO sides out of        ``reset_link`` run.
                   and events are lost silently.                 reset. Drops are counted.
   R4    serious   Cross-domain resets clear live flops, and a   Resets cross only as synchronized levels.     ``fifo_reset`` and ``reset_min`` runs.
                   pointer reset is not Gray-safe.               The FIFO is emptied by a handshake.
   R5    serious   A core reset during an APB grid write         SRAM-feeding registers have no asynchronous   ``reset_core`` run (grid read back after
                   corrupts another grid word.                   reset. Their enables clear synchronously.     resets during grid writes).
   R6    serious   Band heights did not follow the unit areas.   Bands of 250, 320, 440 and 220 um.            Placement run in runs/ (density, overflow,
                                                                                                               picture).
   R7    serious   Bank rows did not fit a smaller outline.      30 um gaps, 10 um halos, pin edges facing     Floorplan check in CI and the macros check
                                                                 channels.                                     of sign-off.
   R8    serious   Clock trunks cannot cross the bank rows on    Trunks cross on Metal4 in the gaps and end    Trunk-rule segment count on the routed
                   Metal5.                                       columns.                                      design.
   R9    serious   Skew at the SRAMs breaks their setup and      Each SRAM and its registers share one leaf.   Routed timing of the SRAM paths and the skew
                   hold.                                         Hold cells are budgeted.                      report.
   R10   minor     Grid faces wrap at the far corner.            Indices clamp to 14, 14, 6 with the fraction  ``faces`` run.
                                                                 saturated. Zero sums are flagged.
   R11   minor     No room for FIFO logic under the FIFO SRAMs.  FIFO logic in the gap between them.           Placement run.
   R12   minor     An idle correction clock gate stalls grid     The gate also opens for APB grid accesses.    ``tables`` run (grid read back while idle).
                   read-back.
   R13   minor     An APB access that meets a short core reset   Neither side starts a transfer until it has   ``apb_reset`` run.
                   can be performed twice.                       seen the other side's signal low.
   R14   minor     Trunk and leaf were defined twice.            One definition of trunk and leaf.             Trunk-rule segment count.
   R15   minor     The SRAM read time was understated.           5.8 ns derated is used.                       Routed timing of the SRAM read paths.
   ====  ========  ============================================  ============================================  ============================================

2. Second review
================

A second reading of the plan raised the cases below.

.. table:: Second review

   ====  ========  ============================================  ============================================  ============================================
   Id    Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ============================================
   S1    serious   Gaps in ``dig_valid`` inside an event let     A first beat also waits ``P - 3`` cycles      ``malformed`` run (gaps with the latency
                   the next event start while the lanes still    after the previous closing or discarded       asserted on every event).
                   drain, giving 49 cycles. At 16 lanes two      beat. The SRAM row of the latency table has
                   events would meet in the divider.             its fourth cycle.
   S2    serious   An asynchronous reset edge clears some        Logic that feeds SRAM inputs, FIFO pointers   ``reset_core`` and ``fifo_reset`` runs.
                   address flops before the edge and the write   and clock-gate enables clears synchronously
                   enable after it, so a wrong grid word is      with a reset whose assertion is
                   written.                                      synchronized.
   S3    serious   A reset clears the APB crossing's data while  The crossing's held registers have no reset   ``apb_reset`` run.
                   the other side still uses it, so a read       and stay stable until request and
                   returns 0 without an error.                   acknowledge are both low.
   ====  ========  ============================================  ============================================  ============================================

2.1 Changes after the plan
--------------------------

The placement and routing runs changed two parts of the plan, the core
power grid and the placement of the gain lanes. Each change was worked
through in the same way, as the table below gives it.

.. table:: Changes after the plan

   ====  ========  ============================================  ============================================  ============================================
   Id    Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ============================================
   C1    serious   Each Metal5 core strap met the rail below it  Metal1 rails join TopMetal1 straps (2.2 um    Overflow after global routing (0) and static
                   through one via array as wide as the core,    wide, 98.4 um pitch for each net) directly,   IR drop against 2% on each rail, both in run
                   which closed Metal2 to Metal4 every 49 um.    and Metal5 is used only in the SRAM macro     r06.
                   The first global route overflowed; its count  grids. The pitch is set by four straps of
                   was not recorded.                             each net over the narrowest SRAM, and the
                                                                 measured drop allows a far wider one.
   C2    serious   Lane ``j`` held above its bus slice. The      The rule is withdrawn. The lanes are placed   Trial on the r02 netlist (lane regions against free
                   port registers fan out to every lane, so      freely in the two logic bands, and the        placement) and routed setup of run r06 with
                   regions that held the lanes cost the core     physical specification gives their places as  the lanes as placed.
                   clock about 0.7 ns of slack at placement      built.
                   (trial on the netlist of run r02).
   ====  ========  ============================================  ============================================  ============================================

2.2 Review of release 1.0
-------------------------

A review of release 1.0 (run r13) raised the cases below. None changes the
RTL.

.. table:: Review of release 1.0

   ====  ========  ============================================  ============================================  ============================================
   Id    Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ============================================
   D1    serious   At 67 trunk pins the router reached Metal4    Buffers between two trunks sized up and       Trunk check on the final layout (runs r15
                   by a jog on Metal2 or Metal3, because the     trunk cells padded; trunks routed alone over  and r16).
                   place above the pin held another trunk, the   drawn Metal4 landings, then held while the
                   cell's other trunk or a signal.               signals near them reroute; leftover jogs
                                                                 moved up to Metal4.
   D2    serious   The clock port wires lay 0.415 um from the    An empty pin slot on both sides of each       Trunk check on the port trunks and the
                   ``rst_core_n`` pin, under the trunk rule's    clock port on the west edge.                  floorplan check.
                   spacing.
   D3    minor     The conflicts rule "at most one cycle later"  Assertion ``grid_access_in_time`` bound into  ``make mutant-93`` (run r14).
                   for APB grid accesses had no check, and       the correction unit, outside the sign-off's
                   mutant 93 breaks exactly it.                  bench, which may not reach into the design.
   D4    minor     Mutant 110 differs only at ``LANES = 16``,    A workload run on a copy of the RTL at        ``make mutant-110`` (run r14).
                   which no run elaborated.                      ``LANES = 16``.
   D5    minor     The formal runs of r12 could not be rebuilt.  Miter and scripts kept in ``formal/`` with    ``make formal-mutants`` (run r14).
                                                                 ``make formal-mutants``.
   D6    minor     ``scripts/scan_chains.py`` was never seen to  A chain that skips a flop, as a bad input of  ``make own-checks-selftest``.
                   fail.                                         its self-test.
   ====  ========  ============================================  ============================================  ============================================

2.3 Change of release 1.2
-------------------------

Release 1.2 changes the RTL once, as an ECO on the release 1.1 layout.

.. table:: Change of release 1.2

   ====  ========  ============================================  ============================================  ============================================
   Id    Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ============================================
   E1    serious   A ``COUNT_CLEAR`` write in a cycle in which   The clear keeps the count of its cycle. One   The ``contention`` run's clear sweep, which
                   a counter counts loses that count, and the    ``sg13g2_a21o_1`` on bit 0 of each counter,   fails on the release 1.1 RTL (``make
                   acquisition software, which clears the        placed on fill-cell sites of the release 1.1  eco-bench-frozen``), and the ECO's own
                   counters during a run, needs every event      layout.                                       sign-off (runs r17 and r18).
                   counted for its count-rate correction.
   ====  ========  ============================================  ============================================  ============================================

2.4 Spare cell plan of release 1.3
----------------------------------

The spare cell plan (physical specification, section 11) was read against
the requirements and against the trial layout of run r20 in its first form,
in which the reach took ``sg13g2_inv_1`` as a straight line over its whole
load table, the grid started R / 2 inside the core, and each dense place
was one square around the median of its registers. The table gives the
cases raised.

.. table:: Review of the spare cell plan

   ====  ========  ============================================  ============================================  ============================================
   Id    Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ============================================
   P1    serious   55% of the layout's drivers are weaker than   A change taps a register, buffer or inverter  ``scripts/spare_reach.py`` and its bad
                   ``sg13g2_inv_1``, and a straight line over    output: the weakest of ``sg13g2_inv_1``,      Liberty case; the reach table of the
                   its whole load table understates the slope    ``sg13g2_buf_1`` and ``sg13g2_sdfrbpq_1``,    physical specification, section 11.2.
                   at small loads: nand2 at 125 um needs         read from its table as the increase from a
                   0.55 ns behind an ``sg13g2_a22oi_1``.         10 fF load. The smallest reach became 85 um
                                                                 (o21ai), and the grid follows it.
   P2    serious   The grid started R / 2 inside the core, so    The grid starts at the core's edges, its      Spare check, reach item, on the placed
                   346 cells on the core edges were out of the   points stand a row closer than R, and a       layout in CI and on the final layout (runs
                   o21ai reach (``port_dig_data_191`` at         coverage step places a group among the cells  r20 and r21).
                   145.6 um), and 45 groups moved over 10 um     and port buffer places farther than R from
                   from their points.                            every group.
   P3    minor     Leaving a gate's own delay out of the         Not changed: a gate's own delay is the same   The physical specification, section 11.2,
                   reach does not match a budget that names      wherever the spare stands, so it is charged   which states the rule and that every change
                   "the spare gate", and a buffer copying a      to the change's path, whose slack the         is signed off again; the table gives the
                   loaded net puts its delay on an existing      change's timing step reads. The reach with    reach with own delay too.
                   path.                                         own delay is listed for each type.
   P4    serious   Each dense place was a 168 um square around   A dense place is the tiles of 2R that hold    Spare check, dense item (runs r20 and r21).
                   the median of its registers and held 7 of     at least a quarter of its registers, written
                   74 correction-control registers; the check    by the flow to ``spare_places.txt``, which
                   recomputed other squares on the final         the check reads.
                   layout.
   P5    minor     A group's kind came from its grid point, so   The kind is taken from where the group        Spare check, contents item.
                   nine groups moved into the interpolator       lands.
                   channel lacked the second delay cell.
   P6    minor     77 spare flops shared leaves with spares      After the tree each spare flop moves to the   Spare check, leaf item; the clock-path slew
                   only, 18 were over 50 um farther from their   nearest ungated leaf of its domain with room  check (run r21).
                   leaf than from the nearest ungated leaf of    whose buffer is at least 10 um nearer.
                   registers, and such a flop set the worst
                   clock-path slew (0.287 ns).
   P7    minor     The gate's added delay took the largest arc   The increase is taken for each arc and edge   ``scripts/spare_reach.py``.
                   at each load before subtracting, 0.013 ns     before the largest is chosen.
                   short for nand2.
   P8    minor     The plan gave three rows a group and chains   Rows centred, two flops to a row, the gates   The physical specification, sections 11.1,
                   within one register, where the build had      of least reach in the middle row; the plan    11.3 and 11.6, with the figures of run r20.
                   four to seven rows and chains 597 to 601      states the chain spread and the trial's
                   long, and cited a trial figure of no run.     figures with their run.
   P9    minor     A change that uses the whole 0.42 ns margin   Stated: every change is signed off again.     The physical specification, section 11.2.
                   leaves about 0.04 ns at sign-off.
   P10   minor     The bad case failed on reach, but the good    The good layout now passes the reach item,    ``make own-spares-selftest``.
                   layout failed reach too, so the case proved   so the case's reach failure stands on its
                   nothing there.                                own.
   ====  ========  ============================================  ============================================  ============================================

2.5 Change of release 1.4
-------------------------

Release 1.4 adds one status bit as a metal-only ECO on the spares of the
release 1.3 layout (physical specification, section 11.8). The plan of the
change was read against the requirements and the release 1.3 layout, and
its first mapping against the routed result of run r22. The table gives the
change and the cases raised.

.. table:: Change of release 1.4

   ====  ========  ============================================  ============================================  ============================================
   Id    Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ============================================
   E2    major     Software that polls ``STATUS`` once a frame   ``STATUS`` bit 2 DROPPED, set by a drop at    The ``status_dropped`` case, which fails on
                   cannot see a lost event without reading and   the FIFO write and cleared by                 the release 1.3 RTL (``make
                   comparing ``EVENTS_DROPPED``, and clearing    ``COUNT_CLEAR`` bit 1, a drop in the          eco-bench-frozen``), the five mutants of
                   the counters to rearm loses their counts.     clearing cycle winning. One spare flop and    ``make eco-mutant-tests``, and the ECO's own
                                                                 eight spare gates.                            sign-off.
   U1    serious   ``scripts/eco_patch.py`` stops on a new       The change file names the register and the    ``make eco-proof-fault``: the change without
                   register and decides the cone of              gates on chosen nets; the equivalence         its write term is not equal (runs r22 and
                   ``cdc_regs_rdata[2]`` by random patterns,     checker proves the changed netlist equal to   r23).
                   which miss a STATUS read with the flag set    the patched RTL before any routing, and an
                   in most seeds.                                undecided point fails.
   U2    serious   Rerouting a tapped net whole, as release 1.2  Tapped nets are held as special wiring and    The routing stage's check (held nets,
                   did, removes its Metal4 and Metal5 pieces,    their branch is routed from the nearest old   tapped nets' old shapes, nothing new on
                   and the router also moves neighbours and      pin on Metal2 and Metal3; every other net is  Metal4 or above) and the sign-off's
                   the clock trunks.                             held. A trial that left tapped nets as        ``frozen`` layers (runs r22 and r23).
                                                                 ordinary nets had all eleven routed anew.
   U3    minor     A flag cleared with the counters, or by a     Its own clear, ``COUNT_CLEAR`` bit 1; bit 0   The ``status_dropped`` case and the
                   read, loses the drops that software has not   and reads leave it.                           ``bit0-clears`` and ``read-clears`` mutants.
                   seen or must clear the counts to rearm.
   U4    serious   A new pin under another net's Metal1 or       The mapping rejects a spare whose used pin    The mapping's fanout check, the sign-off's
                   Metal2 shape moved that wire in release       another net covers and any tap past 8         ``electrical`` fanout item and the routing
                   1.2, and its first layout failed the fanout   loads, the reset tap included.                stage's router check (runs r22 and r23).
                   check at 9.
   U5    serious   A rebuild that placed one cell differently    The ECO stage compares the rebuild with the   ``make check-base-digest-fault``, the digest
                   would pass every check while the new metal    committed digest of release 1.3's base and    compare of every run, and the XOR (runs
                   no longer fits the released base layers.      stops on any difference; the ECO GDS is       r22 and r23).
                                                                 XORed with release 1.3's below Metal1.
   U6    major     Each group's tie net runs as one Metal2 line  A tie line that still lies over an input      The routing stage's report names each tie
                   over the group's inputs; with it counted as   that it lost is routed again within its       routed again; the router and DRC checks
                   covering, no spare near the address decode    group on Metal1 to Metal3, and the mapping    (runs r22 and r23).
                   was free, and a trimmed line left the         does not count the group's own ties.
                   router no access point (DRT-0073).
   U7    minor     The change's nets lie up to 960 um apart,     A chain of ``sg13g2_buf_2`` spares carries    The routed timing of every changed path
                   beyond every type's reach of 85 to 195 um.    each such net, the fewest first; 16           (``timing_routed.txt``) and the sign-off's
                                                                 repeaters in the change.                      slack (runs r22 and r23).
   ====  ========  ============================================  ============================================  ============================================

2.6 Power recovery spin of release 1.5
--------------------------------------

Release 1.5 merges the release 1.4 change into the RTL and recovers power
and area on new base layers (physical specification, sections 11 and 12).
Its plan was read against the requirements and the released design by
working cases through it. The table gives the merge and the cases raised.

.. table:: Power recovery spin of release 1.5

   ====  ========  ============================================  ============================================  ============================================
   Id    Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ============================================
   E2    major     The release 1.4 change lives only as a patch  ``STATUS`` bit 2 and ``COUNT_CLEAR`` bit 1    ``signoff lock`` against the locked bench,
                   on the ECO's copy, so a new base-layer spin   are merged into the RTL, model and bench at   the ``status_dropped`` run of ``make
                   from rtl/ would lose it.                      the RTL freeze of commit 06c9ba0; the ECO's   bench``, ``make dropped-mutant-tests`` and
                                                                 patches leave the tree.                       the four-state check's ``STATUS`` read.
   V1    serious   Gating the FIFO's ``write_data`` from         Registers at an SRAM's ports keep their       The bench's reset runs in mid-traffic, the
                   ``rec_valid``, which the reset clears, lets   present clocking: every register that feeds   four-state check and the own SRAM clock
                   the gate close before ``write_enable``        SRAM inputs, the banks' read capture and      window on the spin's layout.
                   clears, so the old record is written again;   ``ser_data``.
                   a gate on the read capture or ``ser_data``
                   moves them outside the 0.15 ns window.
   V2    serious   Two flops of each domain per crossing tile    The flop count follows the 0.6 mW budget:     The spare power per instance of the spin's
                   and one per four plain groups cost about 1.5  about 75 ``clk_core``-equivalent flops, one   power report (``make power-analysis``).
                   mW at 7.6 uW a ``clk_core`` flop, and two     receiving pair per crossing tile and one
                   builds differ by 0.6 mW on placement alone.   ``clk_core`` flop per seven plain groups,
                                                                 measured per instance.
   V3    serious   A reach taken from release 1.4's slack finds  The reach is derived on the spin's layout     The reach item of the spare check on the
                   no slack once downsizing has taken it (a      after the placement-stage downsizing, and     final layout.
                   nand2 at 130 um needs about 0.7 ns).          downsizing stops at the metal-only margin
                                                                 plus the reach's detour delay.
   V4    major     The register-file region would pull the gain  The region holds the APB crossing, decode,    The global-route overflow with and without
                   table's 64:1 read multiplexer and its 768     counters and answer register only, and is     the region, and the placement record of the
                   bits about 1 mm west, about 0.75 m of wire    adopted only with no new overflow.            region.
                   beside the west pins and trunks.
   V5    major     A gate's cost left out the leaf buffers       The saving test counts the gate, one leaf     The per-unit power table before and after
                   that the fanout limit of 8 puts below it and  buffer per 8 flops and the trunk net with     (runs r24 and r25) and the trunk rule at 0.
                   its trunk with two rule-width Metal4          its landings.
                   landings, which once missed at 67 pins.
   ====  ========  ============================================  ============================================  ============================================

2.7 Compact derivative of release 1.6
-------------------------------------

Release 1.6 builds the frozen RTL of release 1.5 a second time as
``evp_compact``, in an outline derived at 60% starting utilization
(specification, section 7.1, physical specification, section 13). Its
plan was read against the requirements and the release 1.5 layout by
working cases through it. The table gives the cases raised.

.. table:: Compact derivative of release 1.6

   ====  ========  ============================================  ============================================  ============================================
   Id    Severity  Failing case                                  Fix                                           Covered by
   ====  ========  ============================================  ============================================  ============================================
   W1    serious   Keeping the 200 um interpolator channel and   Each band is sized from the cells that it     The floorplan check's band densities on both
                   the 80 um FIFO channel of release 1.5 puts    holds at one placement density for the whole  configurations, and the compact's
                   the whole shrink on the two logic bands,      core, and the floorplan check reports and     global-route congestion in its run record.
                   which are then 580 um high instead of 682     bounds the density of each band at
                   um, at about 63% at placement and 75% at the  placement.
                   end. The block's average utilization hides
                   this.
   W2    serious   A derivation shared by both configurations    ``evp`` keeps its fixed values. The           The digests of ``evp`` after placement and
                   must reproduce every fixed value of ``evp``   derivation writes the compact's values only   of its final GDS on every layer.
                   exactly, and it does not: ``make              and reports on ``evp``, every new step is
                   outline-report`` derives 4,492 sites x 357    limited to the compact, and the base-layer
                   rows against 4,522 x 359. A trunk-stage       digest of ``evp`` is compared after
                   repair shared by both would also change the   placement.
                   nets of ``evp``.
   W3    minor     A single spare lattice at 130 um is too       The lattice of release 1.5, with dense,       The reach item of the spare check on the
                   coarse for a logic reach of about 100 um at   plain and coarse tiles by slack, and the      compact's final layout.
                   the metal-only margin of 0.42 ns, and the     reach derived again from the compact's own
                   compact may keep less slack than release      slack.
                   1.5.
   W4    minor     The compact's metal-only dry run has no       The compact's digest is committed from its    The digest compare of the dry run on
                   base-layer digest to start from.              release build together with its generator,    ``evp``.
                                                                 and the dry run of this release is made on
                                                                 ``evp``.
   W5    minor     The die goal of 2,730,000 um2 leaves only     The derivation reads the measured area of     The outline derivation table of the physical
                   0.4% over the derived 2,718,496 um2.          the scan-swapped netlist of the frozen RTL,   specification, section 13.1.
                                                                 so the figure does not move. Any growth is
                                                                 listed as a miss of the goal.
   W6    minor     The specification's 52% rule and the locked   The specification gives the compact's rule    ``signoff lock`` in the compact's sign-off.
                   limits name ``evp`` alone.                    with its reason, and the compact's sign-off
                                                                 file includes the locked limits file, so the
                                                                 lock check compares it and every locked
                                                                 limit applies, the die area of release 1.5
                                                                 among them.
   ====  ========  ============================================  ============================================  ============================================

3. Results
==========

The covering runs were made on the frozen RTL and its layout (run r06),
unless another run is named. The table below gives the outcome of each
finding's test or run.

.. table:: Outcome

   ======  ==============================================================  =========
   Id      Outcome                                                         State
   ======  ==============================================================  =========
   R1      latency 46 cycles, 47 as bounded at the ports, limit 48         closed
   R2      every event of the workload run within the bound                closed
   R3      ``reset_link`` passes on the RTL and the netlists               closed
   R4      ``fifo_reset`` and ``reset_min`` pass                           closed
   R5      ``reset_core`` and ``apb_reset`` read the grid back intact      closed
   R6      no overflow after global routing, 56.2% final utilization       closed
   R7      floorplan check and the macros check pass                       closed
   R8      no trunk segment or via off the rule (run r16), where run r06   closed
           had 378 and release 1.0 (run r13) 136
   R9      routed SRAM paths meet setup and hold, and the worst SRAM       closed
           clock window is 0.133 ns against 0.15 ns (run r10), where it
           was 0.187 ns in run r06
   R10     ``faces`` passes                                                closed
   R11     the FIFO logic is placed in the gap between the FIFO SRAMs      closed
   R12     ``tables`` reads the grid back while idle                       closed
   R13     ``apb_reset`` ends every access once and writes at most once    closed
   R14     one definition of trunk and leaf in the trunk-rule count        closed
   R15     SRAM read paths meet setup at the slow corner with the derate   closed
   S1      ``malformed`` asserts the latency bound with gaps inside        closed
           events
   S2      ``reset_core`` and ``fifo_reset`` pass, and the crossing check  closed
           finds the reset only at synchronizers
   S3      ``apb_reset`` and ``reset_apb`` pass                            closed
   C1      grid accepted with no overflow after global routing and a       closed
           static IR drop of 0.133% on VDD and 0.098% on VSS, against 2%
   C2      rule withdrawn after run r02. With the lanes placed freely,     closed
           setup at the slow corner is +0.251 ns
   D1      no trunk segment or via off the rule in the 545 trunks of run   closed
           r16, where release 1.0 has 131 with the check's faults fixed
           (run r15)
   D2      the port trunks keep the rule, and the floorplan check passes   closed
           (run r16)
   D3      ``grid_access_in_time`` fails 18 times on mutant 93 and         closed
           passes on the RTL; the sign-off's mutant check still lists 93
   D4      the ``LANES = 16`` workload finds 3,999 wrong records with      closed
           mutant 110 (runs r14 and r19); the specification now derives
           the write time for each ``LANES`` value, 43 cycles at 16, and
           the workload passes on the RTL (run r19)
   D5      the formal runs give r12's verdicts, 110 undecided at a         closed
           spacing of 8
   D6      the self-test fails on the skipped flop                         closed
   E1      10 errors on the release 1.1 RTL, all where a count meets the   closed
           clear; the ECO layout passes every run (run r18)
   P1      the reach runs from 85 um (``sg13g2_o21ai_1``) to 195 um        closed
           (``sg13g2_buf_2``); ``scripts/spare_reach.py`` fails on its
           bad Liberty case, and the reach item passes on the final
           layout (runs r20 and r21)
   P2      no standard cell or port place lies outside any type's reach    closed
           on the final layout; 24 of 459 groups were placed by the
           coverage step (runs r20 and r21)
   P3      stated in the physical specification, section 11.2, with the    accepted
           reach including the gate's own delay listed; the first change
           on the spares keeps +0.745 ns of setup on its worst changed
           path with the gates' own delays (run r22)
   P4      the reach item holds each of the four dense places that the     closed
           flow wrote to the half pitch, and fails on the register file's
           place with its groups removed (``make own-spares-selftest``,
           run r21)
   P5      the contents item passes: every group of the interpolator       closed
           channel holds two delay cells, by where it landed (run r21)
   P6      every spare flop is on an ungated leaf of its domain; the       closed
           worst own clock-path slew is 0.295 ns against 0.35 ns (runs
           r20 and r21)
   P7      each arc's increase is taken before the largest; nand2's reach  closed
           is 100 um (``scripts/spare_reach.py``, run r20)
   P8      the physical specification, sections 11.1, 11.3 and 11.6,       closed
           gives the rows and the chain spread of run r20
   P9      stated in the physical specification, section 11.2              accepted
   P10     the final layout passes all nine items, and the bad case fails  closed
           the reach item on the register file's dense place (``make
           own-spares-selftest``, run r21)
   E2      the ``status_dropped`` case fails on the release 1.3 RTL with   closed
           40 errors, all ``STATUS.DROPPED reads 0``, passes on the ECO,
           and catches 5 of 5 mutants of the flag; the ECO layout signs
           off (run r23)
   U1      the changed netlist is proved equal to the patched RTL before   closed
           routing, and the change without its write term is not
           (``make eco-proof-fault``, runs r22 and r23)
   U2      no held net differs, no tapped net lost a shape, and Via3 to    closed
           TopMetal1 are unchanged in the ``frozen`` check (run r23)
   U3      the ``bit0-clears`` and ``read-clears`` mutants are caught,     closed
           and the case's clears of bit 0 alone leave the flag (run r23)
   U4      no used pin under another net's Metal1 or Metal2, no tapped     closed
           net past 8 loads, the sign-off's fanout item and the router
           check pass (run r23)
   U5      the rebuild equals the digest, the XOR below Metal1 is empty,   closed
           and both fail on their bad inputs (run r23)
   U6      three tie lines were routed again within their groups, where    accepted
           the rule asks that a net lose only the piece to its lost pin;
           the next spin should tie each input by its own stub (run r22)
   U7      16 of the 25 spares are repeaters; the changed paths keep       closed
           +0.745 ns of setup and more after routing (run r23)
   E2      in release 1.5, ``signoff lock`` passes with the merged bench   closed
           equal to the locked copy; ``status_dropped`` passes in ``make
           bench``, 5 of 5 mutants of the flag are caught, and the
           four-state check reads ``STATUS`` bit 2 as 0 (run r26)
   V1      the FIFO's ``write_data``, the SRAM-input registers, the        closed
           banks' read capture and ``ser_data`` keep their clocking; the
           reset runs pass on the RTL and both netlists, the four-state
           check passes, and the SRAM clock window is 0.110 ns (run r26)
   V2      67 ``clk_core`` and 2 ``clk_link`` spare flops, one receiving   closed
           pair per crossing tile; the spares draw 0.435 mW per instance,
           within 0.6 mW (run r26)
   V3      the reach is derived per tile class after the placement-stage   closed
           downsizing, downsizing stops at the plain floor of 0.954 ns,
           and the reach item passes on the final layout (run r26)
   V4      the region was not adopted: the second attempt missed setup     open
           on the table read path, and the third met timing with no new
           overflow but failed the slew limit on two nets that the trunk
           stage routed again (run r25, physical specification, section
           7.2)
   V5      the saving test counted the gate, one leaf buffer per 8 flops   closed
           and the trunk net (run r24); the trunk rule holds at 0 of 652
           trunks, and the per-unit table gives the savings (runs r25 and
           r26)
   W1      the bands were sized from their cells at one density; at        closed
           placement the compact's bands read 55.3%, 54.8%, 55.8% and
           54.8% against the limit of 60% (``evp``: 42.1% to 47.3%),
           and global routing left no overflow, with 166 gcell edges
           over the adjusted capacity against 66 in ``evp``, in three
           bank gaps and the FIFO channel (runs r27 and r29). The
           interpolator channel keeps 197.06 um, because release 1.5's
           channel holds its cells at 47.5%
   W2      ``evp`` keeps its fixed values; its placement equals release    closed
           1.5's digest before the tree, its final DEF equals release
           1.5's, and its final GDS equals release 1.5's digest on every
           layer; the new flow steps run for the compact only (run r29)
   W3      the compact's tile classes and reach come from its own slack    closed
           after its placement-stage downsizing (28 dense, 73 plain, 59
           coarse tiles, 415 groups), and the reach item passes on its
           final layout (run r29)
   W4      the dry run on ``evp`` connects no spare and keeps release      closed
           1.5's base and GDS digests; the compact's digests are
           committed from its release build, and its own dry run then
           kept them (run r29)
   W5      the derivation reads 922,151 um2 of scan-swapped cells, and     closed
           the compact's die of 2,718,496 um2 passes the goal of
           2,730,000 um2 (run r29)
   W6      the specification's section 7.1 gives the rule; the compact's   closed
           sign-off includes the locked limits, and ``lock`` and every
           locked limit, the die area of release 1.5 among them, pass
           (run r29)
   ======  ==============================================================  =========
