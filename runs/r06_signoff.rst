.. ==========================================================================
.. r06_signoff.rst : whole sign-off of the frozen RTL and its layout
.. ==========================================================================

==========================================
Run r06: whole sign-off
==========================================

The layout of commit 15e963e (frozen RTL of commit 9d9920a, outline frozen in
commit d8b01b2, which rebuilt the same layout) went through every check of
the sign-off command in one run, and through the project's own checks.
``r06_signoff_excerpt.txt`` and ``r06_own_checks_excerpt.txt`` hold the
summary lines.

Every check of the sign-off command passed but ``record``, which failed
because ``runs/signoff.csv`` did not exist yet. The file was then written by
a run with ``--record`` on the same layout, so the verdict of this run is
SIGNOFF FAIL on that item alone. The table below gives the main figures.

.. table:: Sign-off figures

   =======================================  ==============
   Figure                                   Value
   =======================================  ==============
   setup slack, func, slow                  +0.251 ns
   setup slack, shift, slow                 +2.170 ns
   hold slack, worst (both modes, fast)     +0.013 ns
   clock latency, clk_core, slow            1.666 ns
   clock skew                               0.304 ns
   port skew                                0.167 ns
   clock slew at typical                    144 ps
   power, workload                          52.8 mW
   static IR drop, VDD                      0.13% (1.59 mV)
   DRC markers, router markers              0, 0
   LVS                                      pass
   cells placed                             65,978
   cell area                                1,065,508 um2
   utilization of the core                  56.2%
   wire length                              3.60 m
   bench, cycles per event                  8
   bench, latency                           47 cycles
   =======================================  ==============

The project's own checks passed clock-path slew (0.308 ns worst, limit 0.35),
utilization, TopMetal2 (no shape, no TM2.bR violation), scan shift through
all 16 chains, the four-state reset check and the timing summary. Two miss:

.. table:: Own checks that miss

   ===========  ==============================================================  ==============
   Check        Report line                                                     Limit
   ===========  ==============================================================  ==============
   trunk_rule   378 trunk segments and vias off the rule in 555 trunks          0
                (198 off Metal4 and Metal5, 177 narrower, 3 short of spacing)
   clock_tree   SRAM to register 0.187 ns at ``u_out_fifo.u_sram_high``         0.15 ns
                port A against ``write_pointer[6]``, slow corner
   ===========  ==============================================================  ==============

Most trunk pieces off the rule are the router's short jogs to buffer pins and
its patches at plain width. On an earlier layout, a reach of 2 um around pins
instead of 0.5 um left 41 of 412, and the router options tried in the flow
did not change them. The flow joins each SRAM clock pin to the middle of its
registers' arrivals; with extracted parasitics at the slow corner the write
pointer's clock lies 0.187 ns after the FIFO SRAM's, where the flow's own
estimate had read 0.141 ns. Both stand in ``signoff/pending``.

The own timing summary, which extracts with the kit's nominal rules scaled in
resistance as well as capacitance, reads -0.008 ns of setup and -0.009 ns of
hold, where the sign-off command reads +0.251 and +0.013 ns. Slack is judged
by the sign-off command. The difference shows how thin the hold margin at the
fast corner is, and a hold margin of 0.1 ns in the routing stage's repair is
the next step.

Not run here: the density rules of the kit (the sign-off command's note:
density was not checked), and no ``[[fault]]`` of the project's own is
listed. Two control mutants survive (``grid_busy`` and ``stage_valid[4]`` in
the correction unit, both inverted); the testbench found no legal traffic
that reaches them, and the mutant bars are met.
