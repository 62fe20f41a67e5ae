.. ==========================================================================
.. runs.rst : table of the runs of the evp block
.. ==========================================================================

==========================
Runs of the evp block
==========================

Each run below was made with the flow and RTL of the commit named. Slack is
the sign-off command's figure where it ran (func, slow corner, end-of-life
derate, extracted parasitics), else the flow's own report, and hold is the
worst over every mode and corner. Area is the standard-cell area without
fill. A record of each run that decided something stands beside this table.

.. table:: Runs

   ====  =======  ===========  =========  =====  =========  ========  ====  ============  ================================
   Run   Commit   Stage        WNS (ns)   TNS    Hold (ns)  Overflow  DRC   Cells (um2)   Decided
   ====  =======  ===========  =========  =====  =========  ========  ====  ============  ================================
   r01   1bf17a2  synthesis    n/a        n/a    n/a        n/a       n/a   823,661       ``LANES = 8``; latency 49 found
   r02   c5a5dbd  placement    +0.263     0      -0.65      n/a       n/a   952,101       placed timing within 5%
   r03   4b247d0  GDS          +0.627     0      -0.051     0         8     1,035,100     buffer names, ties, ports, shift
   r04   4b247d0  GDS          +0.510     0      +0.071     0         n/a   1,074,800     reset bypass mux
   r05   c327e23  GDS          +0.289     0      +0.104     0         n/a   1,066,740     SRAM leaf under its own gate
   r06   15e963e  GDS          +0.251     0      +0.013     0         0     1,065,508     whole sign-off of the frozen RTL
   r07   15e963e  timing       +0.251     0      +0.013     n/a       n/a   1,065,508     own timing against sign-off
   r08   15e963e  views        +0.251     0      +0.028     n/a       n/a   1,065,508     hand-off views read back
   r09   e85ff2c  GDS          +0.441     0      +0.124     0         n/a   n/a           leaves off Metal4, trunk widening
   r10   d499e75  GDS          +0.441     0      +0.124     0         n/a   1,074,424     SRAM drivers sized twice
   r11   d499e75  sign-off     +0.395     0      +0.090     0         0     1,074,424     whole sign-off of run r10
   r12   97284b8  formal       n/a        n/a    n/a        n/a       n/a   n/a           two mutants: one not equivalent
   r13   abbf60e  release      +0.395     0      +0.090     0         0     1,074,424     release 1.0, trunk rule open
   r14   72b90aa  bench        n/a        n/a    n/a        n/a       n/a   n/a           mutants 93 and 110 caught outside
                                                                                          sign-off; formal runs rebuilt
   r15   39311e3  GDS          +0.526     0      +0.12      0         n/a   1,076,625     trunks alone, held, joined: trunk
                                                                                          rule 0
   r16   3821d15  release      +0.310     0      +0.107     0         0     1,076,571     release 1.1, signed off; a first
                                                                                          run on cb35c4b failed clock slew
   r17   c9576aa  ECO          +0.310     0      +0.107     n/a       n/a   1,076,621     counter clear ECO: 4 gates, 14
                                                                                          nets; a first layout failed fanout
   r18   c9576aa  release      +0.310     0      +0.107     0         0     1,076,621     release 1.2, both configurations
                                                                                          signed off
   r19   a173c44  bench        n/a        n/a    n/a        n/a       n/a   n/a           merged RTL: coverage, mutants;
                                                                                          write time derived per ``LANES``
   r20   55b5962  GDS          +0.404     0      +0.088     0         n/a   1,197,364     spares: 459 groups, 8,139 cells;
                                                                                          a build without them beside it
   r21   42f8e88  release      +0.404     0      +0.088     0         0     1,197,364     release 1.3, signed off with the
                                                                                          outline of release 1.2 frozen
   r22   e45bb4a  ECO          +0.404     0      +0.088     n/a       n/a   1,197,364     STATUS bit 2 on 25 spares, 56
                                                                                          nets on Metal1 to Metal3; partial
                                                                                          sign-off
   r23   f3ae416  release      +0.404     0      +0.088     0         0     1,197,364     release 1.4, both configurations
                                                                                          signed off; ECO on the release
                                                                                          1.3 base layers
   r24   1e30437  power        +0.404     0      +0.088     n/a       n/a   1,197,364     gates on the ingest buffers and
                                                                                          the divider, depth and
                                                                                          correction stages; moments
                                                                                          rejected
   r25   0363479  GDS          +0.466     0      +0.098     0         n/a   1,091,345     group clock gates, 391 spare
                                                                                          groups, trunk stage fixes;
                                                                                          region not adopted
   r26   0363479  release      +0.466     0      +0.098     0         0     1,091,345     release 1.5, signed off at
                                                                                          40.64 mW on new base layers
   r27   e961407  GDS          +0.291     0      +0.091     0         n/a   1,094,332     compact: outline and bands at
                                                                                          60%; slew, trunk rule and clock
                                                                                          slew missed
   r28   7245a39  GDS          +0.388     0      +0.083     0         n/a   1,087,891     compact: track offset, trunk
                                                                                          repair, root driver, SRAM
                                                                                          window, trunk-rule check
   r29   a651853  release      +0.466     0      +0.098     0         0     1,091,345     release 1.6: evp equal to 1.5 by
                                                                                          its digests, signed off
   r29   a651853  release      +0.388     0      +0.083     0         0     1,087,891     release 1.6: evp_compact in
                                                                                          2.72 mm2, signed off
   r30   85e8cb2  GDS          +0.360     0      +0.099     0         n/a   1,089,556     evp: loss flag fix, spare area
                                                                                          budget, trunk repair
   r30   85e8cb2  GDS          +0.415     0      +0.040     0         n/a   1,090,676     compact: tree sizes, timed
                                                                                          early leaf, joint cut, margin
   r31   85e8cb2  release      +0.360     0      +0.099     0         0     1,089,556     release 1.7: evp of the new
                                                                                          netlist, signed off
   r31   85e8cb2  release      +0.415     0      +0.040     0         0     1,090,676     release 1.7: evp_compact,
                                                                                          signed off
   ====  =======  ===========  =========  =====  =========  ========  ====  ============  ================================

The flow of r03 and r04 was committed with r04's fixes in commit 4b247d0, so
r03 stands for the state just before it. Overflow is that of the final global
route, before detailed routing. The slack of r15 is the flow's own report,
because no sign-off ran on that layout. The ECO of r17 and r18 routes only
its 14 nets incrementally, so the overflow of r18 is that of the release 1.1
layout under it. Likewise the ECO of r22 and r23 routes only its branches,
and the overflow of r23 is that of the release 1.3 layout that it rebuilt.
Run r24 built no layout and measured the release 1.4 layout of run r23,
whose figures it repeats. The slack of r25 is the sign-off command's on
the integrated layout with ``--only``. Runs r27 to r29 name the configuration in
their last column; the slack of r27 and r28 is the sign-off command's with
``--only``, and r29 has one row for each configuration. Runs r30 and r31
have one row for each configuration too; the slack of r30 is the sign-off
command's with ``--only`` on the layouts of its last builds, which the
release build of r31 matched by their digests.
