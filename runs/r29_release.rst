.. ==========================================================================
.. r29_release.rst : release 1.6 sign-off of both configurations
.. ==========================================================================

==============================================
Run r29: release 1.6, both configurations
==============================================

Release 1.6 is commit a651853: ``evp`` as release 1.5, and ``evp_compact``
with the outline of run r27 and the flow steps of run r28. A clean
checkout beside the working checkout, so that the sign-off's ``lock``
check compared the locked limits and the locked testbench, with
``build/`` linked to an empty folder, ran ``make -k signoff
SIGNOFF_FLAGS=--record``. It synthesized once, built ``evp`` and then the
compact to GDS at 8 threads (11 minutes), and signed off both side by side
at 7 threads each, with their own checks and self-tests, their power
analyses, and for ``evp`` the GDS digest and the metal-only dry run (71
minutes, of which each DRC took 56). ``r29_signoff_excerpt.txt`` and
``r29_own_checks_excerpt.txt`` hold the summary lines, with the folders
outside the checkout replaced by the checkout's own paths.

The checkout was first made at commit 6bdb389. Its layouts were built,
but its ``make signoff`` ran no sign-off: the per-configuration targets
were phony targets of a pattern rule, which make does not apply, and the
target still printed its pass line. Commits 07b226e and a651853 made them
a static pattern rule and ran each configuration's steps one after the
other. The same checkout, pulled to a651853, ran ``make -k signoff``
again. No input of a layout changed between the commits, so the stage
stamps kept both layouts, and the DEFs equal those of the working builds.

1. Verdicts
===========

Both configurations pass every check, with the locked files compared:

.. code-block:: text

   SIGNOFF PASS evp: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS evp_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   own-checks-selftest: PASS: every check failed on its bad input
   own-checks: PASS: all 9 checks
   power_units: spares 0.456 mW within 0.600 mW, 2.84% within 3.00% of the cell area
   power_units: spares 0.435 mW within 0.600 mW, 3.00% within 3.00% of the cell area
   gds_digest: PASS: build/evp/6_final.gds matches signoff/evp_release_1.5_gds.digest: 34 layers, 384 cells and 717707 instances
   eco-dry-run: PASS: the empty change keeps release 1.5 of evp, base layers and GDS

``record`` wrote the figures of both to ``runs/signoff.csv``, whose rows of
``evp`` did not change. ``signoff run
signoff/NAME.toml --release`` then ran on both configurations, side by
side at 6 threads each, on the same checkout and build, and compared the
figures with the file just recorded (``r29_release_excerpt.txt``, 27
minutes):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evp_compact: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS evp: 31 passed; not applicable: rebuilt, levels, faults

Release 1.6 is signed off in both configurations at 140 MHz under the
long-life grade, ``evp`` inside its frozen outline and ``evp_compact``
inside its derived one, each meeting the targets of release 1.5, and the
compact its die area goal.

``make release-digests CONFIG=evp_compact`` then wrote the compact's
digests of its base layers, its placement and its GDS from this build,
for a later metal-only change on it, and ``make eco-dry-run
CONFIG=evp_compact`` took the metal-only flow through the empty change on
the compact too (2 minutes):

.. code-block:: text

   base_digest: PASS: build/evp_compact_dry/6_final.def matches signoff/evp_compact_release_1.6.digest: die, 400 rows and 156647 instances
   gds_digest: PASS: build/evp_compact_dry/6_final.gds matches signoff/evp_compact_release_1.6_gds.digest: 34 layers, 385 cells and 682937 instances
   eco-dry-run: PASS: the empty change keeps release 1.6 of evp_compact, base layers and GDS

2. evp against release 1.5
==========================

The build of ``evp`` compared its placement with release 1.5's digest
before its tree was built, and its final GDS with release 1.5's digest on
every layer after the sign-off. Both held, and its final DEF and netlist
equal those of release 1.5's build (run r26) byte for byte:

.. code-block:: text

   base_digest: PASS: build/evp/2_place.def matches signoff/evp_release_1.5_place.digest: die, 427 rows and 60392 instances
   gds_digest: PASS: build/evp/6_final.gds matches signoff/evp_release_1.5_gds.digest: 34 layers, 384 cells and 717707 instances
   base_digest: PASS: build/evp/6_final.def matches signoff/evp_release_1.5.digest: die, 427 rows and 187787 instances

The metal-only dry run took the whole metal-only flow through a change
that connects no spare, on the rebuilt release 1.5 layout. Its netlist
was proved equal to the RTL, nothing was routed, and its layout kept the
base and GDS digests of release 1.5.

3. Figures
==========

The table gives both configurations of release 1.6. Timing is the
sign-off's, with extracted parasitics and the end-of-life derate.

.. table:: Release 1.6, run r29

   =====================================  =====================  =====================
   Figure                                 evp                    evp_compact
   =====================================  =====================  =====================
   die                                    2230.56 x 1417.02 um   2067.36 x 1314.96 um
   die area                               3,160,748 um2          2,718,496 um2
   utilization, floorplan and final       51.3%, 57.0%           60.0%, 66.5%
   setup slack, func, slow                +0.466 ns              +0.388 ns
   setup slack, shift, slow               +1.742 ns              +1.041 ns
   hold slack, worst (fast)               +0.098 ns              +0.083 ns
   own timing, setup and hold             +0.171 ns, +0.077 ns   +0.048 ns, +0.061 ns
   clock latency, clk_core, slow          1.724 ns               1.652 ns
   own clk_core insertion and skew        2.030 ns, 0.252 ns     1.970 ns, 0.344 ns
   own clock-path slew, worst pin         0.268 ns               0.300 ns
   own SRAM clock window                  0.110 ns               0.088 ns
   trunks, pieces off the rule            652, 0                 671, 0
   power at the workload, typical         40.64 mW               41.00 mW
   cell area                              1,091,345 um2          1,087,891 um2
   wire length                            3.538 m                3.595 m
   static IR drop                         1.10 mV (0.092%)       1.17 mV (0.098%)
   spare groups, cells, area              448, 3,537, 2.97%      415, 3,287, 2.81%
   spare power per instance               0.435 mW               0.456 mW
   scan flops on 16 chains                8,423                  8,426
   band density at placement              42.1 to 47.3%          54.8 to 55.8%
   DRC markers, LVS                       0, clean               0, clean
   =====================================  =====================  =====================

The compact keeps 0.078 ns less setup slack in the functional mode and
0.70 ns less in scan shift than ``evp``, draws 0.36 mW more at the
workload with 1.6% more wire, and its die is 442,252 um2, 14.0%,
smaller. Its spare
area counts 2.84% of the cell area with the cells that only spares load.
Throughput is 8 cycles an event and latency 47 cycles in both, which
share the RTL.

The compact's own flow steps acted as in run r28. The trunk stage routed
2,093 nets longer by 26.3 mm in all, found 5 over 0.72 ns of slew and
buffered 5, leaving 0.621 ns at worst; the routed ECO sized the root driver
of ``clk_core`` to ``sg13g2_buf_16`` and delayed the leaves of
``write_data[63]`` and ``write_enable`` by one buffer each.

CI (``.ci/run`` with an empty home folder) passed on clean checkouts of
commit 6bdb389 in 12.2 minutes and of commit eba21d0, the README of this
release, in 13.0 minutes, the compact's placement and floorplan check
included.

4. Not run or not judged
========================

- No metal-only change has run on either release layout beyond the dry
  runs.
- No metal density check and no fill, as in release 1.5.

5. Views
========

``make views check-views check-views-fault`` ran for each configuration
on the same build at 4 threads (about 5 minutes each,
``r29_views_excerpt.txt``). Each wrote its views in its own folder
(``build/evp/views``, ``build/evp_compact/views``), read every view back,
and saw each read-back fail on its bad input:

.. code-block:: text

   gds_view: evp_top moved by (-0.240, -0.240) um, box (0,0;2067.36,1314.96), in build/evp_compact/views/evp.gds
   check-views: PASS: abstract, GDS, netlists, SDC and models
   gds_view: evp_top moved by (-0.240, -0.240) um, box (0,0;2230.56,1417.02), in build/evp/views/evp.gds
   check-views: PASS: abstract, GDS, netlists, SDC and models

