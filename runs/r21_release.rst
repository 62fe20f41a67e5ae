.. ==========================================================================
.. r21_release.rst : release 1.3 sign-off from a clean checkout
.. ==========================================================================

==========================================
Run r21: release 1.3
==========================================

Release 1.3 is commit 42f8e88: the RTL frozen at fc15134 with the counter
clear of release 1.2 in its source, the frozen outline of release 1.2, and
the spare groups of record r20. A clean checkout of that commit beside the
working checkout, so that the sign-off's ``lock`` check compared the locked
limits, with ``build/`` linked to an empty folder, ran ``make -k signoff
SIGNOFF_FLAGS=--record``. It synthesized, placed, clocked and routed the
block, signed it off with ``signoff/evp.toml``, and ran the self-tests of
the own checks and the own checks. It took 60 minutes on 8 threads.
``r21_signoff_excerpt.txt`` and ``r21_own_checks_excerpt.txt`` hold the
summary lines, with the folders outside the checkout replaced by the
checkout's own paths.

1. Verdicts
===========

The sign-off passed every check, with the locked limits compared and the
outline frozen against release 1.2, and every own check passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 201 s
   PASS  drc          3 of 3 items passed, 2770 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS evp: 30 passed; not applicable: rebuilt, levels, faults, record
   own-checks-selftest: PASS: every check failed on its bad input
   check_spares: PASS: 9 items passed
   own-checks: PASS: all 9 checks

``record`` wrote the figures to ``runs/signoff.csv`` rather than compare
them. The rows of the ECO configuration of release 1.2, which this tree no
longer holds, were taken out of that file; they stay in it at commit
e8f031d. The figures of this run's layout equal those of the build with
spares of record r20. ``signoff run signoff/evp.toml --release`` then
ran on the same checkout and build (19 minutes,
``r21_release_excerpt.txt``), and compared the figures with the file just recorded:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evp: 31 passed; not applicable: rebuilt, levels, faults

Release 1.3 is signed off at 140 MHz under the long-life grade, inside the
outline of release 1.2: the sign-off command passes, and every own check
passes, the spare check among them.

2. Frozen outline and the spares in the checks
==============================================

The ``frozen`` check compared the layout with
``signoff/evp_release_1.2.def``, the extract of release 1.2's final DEF.
Ports, pin shapes, pin order, outline and macro places show no change. Its
figures of cells added (76,890) and nets rerouted (71,908) count the whole
new placement and routing of the spin, and are not judged.

The spares pass the logic checks as the design's own cells do, with no new
``[[allow]]`` or ``[[crossing]]`` entry. ``structure`` passed with the
open spare outputs and tied inputs, ``equiv`` proved the final netlist
equal to the synthesized one, ``rtl`` matched it to the RTL with 705 of
26,946 compare points on 20,000 random cycles (708 in run r18), and
``crossings`` passed with the spare flops of ``clk_link`` and ``clk_apb``
on their own domains' chains. ``lvs`` passed with the spares in. The bench
on the RTL and the netlists, the release 1.2 clear case of ``contention``
among its runs, passed on the merged RTL, and coverage and mutants gave
100%, 30 of 30 and 18 of 20, with mutants 93 and 110 surviving as before.

3. Figures
==========

The table gives the figures of release 1.2 (run r18) against release 1.3.

.. table:: Release 1.2 and 1.3, runs r18 and r21

   =====================================  =====================  =====================
   Figure                                 Release 1.2 (r18)      Release 1.3 (r21)
   =====================================  =====================  =====================
   setup slack, func, slow                +0.310 ns              +0.404 ns
   setup slack, shift, slow               +2.636 ns              +2.338 ns
   hold slack, worst (both modes, fast)   +0.107 ns              +0.088 ns
   own timing, setup and hold             +0.161 ns, +0.096 ns   +0.132 ns, +0.082 ns
   clock latency, clk_core, slow          1.598 ns               1.616 ns
   clock skew, port skew                  0.215 ns, 0.121 ns     0.289 ns, 0.175 ns
   clock slew at typical, worst register  137 ps                 136 ps
   own clock-path slew, worst             0.264 ns               0.295 ns
   own clk_core insertion and skew        1.881 ns, 0.230 ns     1.923 ns, 0.316 ns
   own SRAM clock window                  0.121 ns               0.141 ns
   trunks, pieces off the rule            545, 0                 627, 0
   utilization, floorplan and final       52.0%, 56.5%           52.0%, 60.6%
   power, workload                        52.17 mW               56.85 mW
   static IR drop, worst rail             0.104% (1.25 mV)       0.090% (1.07 mV)
   DRC markers, LVS                       0, pass                0, pass
   throughput, latency                    8, 47 cycles           8, 47 cycles
   outline (die)                          3,160,748 um2          3,160,748 um2
   cells synthesized                      51,720                 51,720
   cells placed                           67,859                 77,022
   cell area                              1,076,621 um2          1,197,364 um2
   scan flops                             8,332                  8,903
   wire length                            3,597,461 um           3,674,383 um
   mutants, control mutants               30 of 30, 18 of 20     30 of 30, 18 of 20
   =====================================  =====================  =====================

The merged RTL synthesizes to the same 51,720 cells as the patched RTL of
release 1.2. The worst setup path moved into the depth unit
(``u_depth.metric[4]`` to ``u_depth.slope_found[2]``), and the worst hold
path runs along a scan chain of the ingest unit. The worst figure of the
shift mode is the recovery of ``rst_core_n`` at a divider register. Record
r20 separates the spares' own effect from that of the merged RTL with a
build without spares. Section 4 compares the power of the two builds.

4. Power of the spares
======================

The power rose from 52.17 mW in release 1.2 to 56.85 mW. To separate the
spares from the merged RTL and the new placement, the build without spares
of record r20 (``FLOW_NO_SPARES=1 make gds`` on the same commit, 6 threads)
was made again in a third clean checkout, and ``signoff run
signoff/evp.toml --only power,ir`` ran on it with its own output folder.
Both checks passed, and the verdict was ``SIGNOFF PARTIAL`` as for any
partial run. The table gives the power at the workload, typical corner.

.. table:: Power without and with spares, run r21

   ===========================  ===============  ===============
   Group                        Without spares   With spares
   ===========================  ===============  ===============
   Clock network                11.24 mW         12.20 mW
   Sequential cells             30.89 mW         34.02 mW
   Combinational cells          10.32 mW         10.33 mW
   SRAMs                        0.29 mW          0.29 mW
   Total                        52.74 mW         56.85 mW
   Leakage, included above      0.014 mW         0.016 mW
   Static IR drop, worst rail   0.100%           0.090%
   ===========================  ===============  ===============

The spares cost 4.11 mW, 7.8% of the block's power. Nearly all of it lies
in the 571 spare flops (3.13 mW) and in the leaf buffers and wires that
clock them (0.96 mW). The flops sit on ungated leaves, as the plan
requires so that a change touches no clock net, so their clock pins
switch at every edge. The spare gates add 0.002 mW of leakage. The
layout without spares draws 0.57 mW more than release 1.2, from the merged
RTL and its new placement and tree.

5. Views
========

``make views``, ``make check-views`` and ``make check-views-fault`` ran in
the clean checkout on the release layout. Every read-back passed, and
every check failed on its bad input:

.. code-block:: text

   check_gds: PASS: 5 passed, 0 failed
   check_model: PASS: corner slow, 405 ports, 408 model pins, 3 clock pins, 0 faults
   check_model: PASS: corner fast, 405 ports, 408 model pins, 3 clock pins, 0 faults
   check_model: PASS: corner typ, 405 ports, 408 model pins, 3 clock pins, 0 faults
   check-views: PASS: abstract, GDS, netlists, SDC and models

The largest difference between the timing models and flat timing is
0.017 ns, at ``ser_data[9]`` at the slow corner, against the tolerance of
0.020 ns (integration notes, section 10.3). ``.ci/run`` passed on a clean
clone of commit 42f8e88, with an empty home folder, in 9 minutes, and
again on commit 3282eba, which holds these records and the README, in 11
minutes.

6. Not checked
==============

The picture ``runs/layout.png`` is drawn from the release layout by ``make
final-picture``. Density was not checked, and the DRC left the SRAMs as
black boxes. The sign-off's RTL-to-netlist check is not a full proof (705
of 26,946 compare points rest on 20,000 random cycles). No change has yet
been made on the spares, and the step that would map a change onto them
is not written (integration notes, section 11.2).
