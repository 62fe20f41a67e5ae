.. ==========================================================================
.. r11_signoff.rst : whole sign-off of the layout of run r10
.. ==========================================================================

==========================================
Run r11: whole sign-off of run r10
==========================================

The layout of run r10 (flow of commit d499e75, frozen RTL of commit
9d9920a) went through every check of the sign-off command in one run
(``make signoff-run``). ``r11_signoff_excerpt.txt`` holds the summary
lines, and the own checks of the same layout are those of run r10.

Every check passed but ``record``. That item compares the run's figures with
``runs/signoff.csv``, which still held the figures of run r06, and four
figures that the file did not hold yet. The file is rewritten by the release
run with ``--record``, so the verdict of this run is SIGNOFF FAIL on that
item alone.

.. code-block:: text

   FAIL  record       11 of 13 items passed, 0 s
           fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
           fail setup_slack_ns: 0.3954, recorded as 0.25138 (within 0.143)
   SIGNOFF FAIL evp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The table gives the main figures against those of run r06.

.. table:: Sign-off figures

   =======================================  ==============  ==============
   Figure                                   Run r06         Run r11
   =======================================  ==============  ==============
   setup slack, func, slow                  +0.251 ns       +0.395 ns
   setup slack, shift, slow                 +2.170 ns       +2.209 ns
   hold slack, worst (fast)                 +0.013 ns       +0.090 ns
   clock latency, clk_core, slow            1.666 ns        1.634 ns
   clock skew                               0.304 ns        0.272 ns
   port skew                                0.167 ns        0.148 ns
   clock slew at typical                    144 ps          143 ps
   power, workload                          52.8 mW         53.0 mW
   static IR drop, VDD                      0.13%           0.13% (1.60 mV)
   DRC markers, router markers              0, 0            0, 0
   LVS                                      pass            pass
   cells placed                             65,978          67,093
   cell area                                1,065,508 um2   1,074,424 um2
   utilization of the core                  56.2%           56.5%
   wire length                              3.60 m          3.61 m
   =======================================  ==============  ==============

The worst setup and hold path of each mode, as the sign-off reports them,
are all on ``clk_core``.

.. table:: Worst paths, run r11

   =====  ======  =====  ========  ======================================================================
   Mode   Corner  Check  Slack     Path
   =====  ======  =====  ========  ======================================================================
   func   slow    setup  +0.395    ``u_ingest.chan_slot[1]`` to ``g_lane[4].u_lane.partial_low[11]``
   func   fast    hold   +0.090    ``g_lane[0].u_lane.product_high[17]`` to
                                   ``g_lane[1].u_lane.g_entry[2].entry[6]`` (scan data input)
   shift  slow    setup  +2.209    ``rst_core_n`` to ``u_correct.g_bank[0].u_gate.u_cell`` (gate enable)
   shift  fast    hold   +0.090    as in func
   =====  ======  =====  ========  ======================================================================

The DRC ran the kit's deck on the whole GDS and left the SRAMs as black
boxes. Density was not checked. Two control mutants survive, as in run r06
(``grid_busy`` and ``stage_valid[4]`` inverted in ``evp_correct``).
