.. ==========================================================================
.. r12_mutants.rst : directed tests and formal runs on two control mutants
.. ==========================================================================

==============================================
Run r12: the two surviving control mutants
==============================================

The sign-off's mutant check leaves two control mutants of ``evp_correct``
alive, as in run r06:

.. code-block:: text

   note: survivor 93 (control): rtl/evp_correct.sv:165: u_correct.grid_busy inverted in 'grid_busy & grid_req', in the logic of u_correct.grid_busy
   note: survivor 110 (control): rtl/evp_correct.sv:288: u_correct.stage_valid[4] inverted as the condition of 'if (stage_valid[4]) begin', in the logic of u_correct.sum_held

1. Directed tests
=================

The run ``contention`` (commit 97284b8) adds the traffic that the interface
specification implies for both. An APB grid write and a grid read-back start
6 to 44 core cycles after an event's last beat, so that the bank request
meets every stage of the correction pipeline, each against the grid word
that the event uses and against another word of the same bank. Reads must
return the model's word, writes must read back, an event in flight may carry
the old or the new word, and the access must end within 5 to 8 wait states.
It then sends 100 gap-free events and 200 events with gaps at exactly the
admission limit, and checks every first beat against
``max(previous first + P, previous close + P - 3)``. The run passes in both
simulators. The mutant check ran again with the new run (17 of 17 bench
items, coverage passing): 30 of 30 and 18 of 20 control mutants caught, the
same two surviving.

2. Formal runs
==============

Each mutant was compared with the original ``evp_correct`` in a sequential
miter (SymbiYosys, engines ``bmc``, ``abc pdr`` and ``smtbmc`` k-induction),
under the unit's input contract: ``grid_req`` held until the edge after
``grid_ack`` and cleared by the synchronous reset, at least 4 idle cycles
between requests, the depth inputs changing only with ``dep_valid``, whose
pulses are the admission spacing apart, the resets ordered as the reset
synchronizers give them, and ``scan_en`` low. Clock gates were modelled as
enables, and each SRAM by an abstraction that tracks one word. The miter and
its scripts are now kept in ``formal/``, and run r14 repeated every row
below with ``make formal-mutants``, with the same verdicts.

.. table:: Formal runs on the surviving mutants

   ======  =========  ======  =========================================  ==================================
   Mutant  Spacing    Engine  Result                                     Meaning
   ======  =========  ======  =========================================  ==================================
   93      5 and 8    bmc,    fails at step 4 to 5                       not equivalent at the unit's ports
                      pdr
   110     5          bmc     fails at step 12 (wrong energy)            not equivalent at 16 lanes
   110     8          pdr     no answer, stopped after 444 s             undecided
   110     8          k-ind.  no answer at depth 24, stopped             undecided
   110     8          pdr     reduced miter, no answer after 170 s       undecided
   ======  =========  ======  =========================================  ==================================

Mutant 93 serves a grid request that meets the index stage two cycles later
instead of one, so ``grid_ack`` and the SRAM write come one core cycle late,
against the interface specification's "at most one cycle later". At the
block's ports the acknowledge still falls inside the same APB access for
every phase of the two clocks (11 core cycles, 78.6 ns, against the access's
80 ns), and the next index stage lies at least 5 cycles later, so no legal
traffic shows it except a core reset in that cycle, whose outcome the
specification leaves open. This rests on that timing argument and was not
proved at the ports. Mutant 110 differs at the unit's ports with an
admission spacing of 5 (``LANES = 16``); at the spacing of 8 that this block
uses, its equivalence was not decided.

Both stay listed as weaknesses of the testbench. The design was not changed
for them.
