.. ==========================================================================
.. r07_extraction.rst : own and sign-off timing of the r06 layout
.. ==========================================================================

==============================================
Run r07: own extraction against the sign-off's
==============================================

1. Cause
========

On the layout of commit 15e963e the sign-off of run r06 reads +0.251 ns of
setup (func, slow) and +0.013 ns of hold (fast), where the own timing
summary reads -0.008 ns and -0.009 ns. Run r07 timed the same layout again
in sessions of its own, changing one item of the set-up at a time, until
the own session gave the sign-off's figures.

Most of the difference is the standard-cell Liberty and not the
extraction. The own sessions read the kit's Liberty (revision 0.1.4), and
the sign-off and the flow read the copy in the flow's ihp-sg13g2 platform
(revision 0.1.3). Revision 0.1.4 gives the input pins a capacitance range,
whose upper end lies a median 8.9% above the pin's capacitance and whose
lower end 9.3% below it, where revision 0.1.3 gives both ends equal. The
timer takes the upper end on late paths and the lower end on early ones,
so each stage of a setup path sees a heavier load. The same stage of the
worst path reads as follows with the two Liberty files and the sign-off's
parasitics (load in pF, then slew, delay and arrival in ns).

.. code-block:: text

   kit Liberty   0.0043    0.1181    0.1919    2.9218 v _055887_/Y (sg13g2_a22oi_1)
   flow Liberty  0.0041    0.1152    0.1856    2.8726 v _055887_/Y (sg13g2_a22oi_1)

With the capacitance ranges deleted from a copy of the kit's Liberty, the
own session gave the sign-off's setup and hold slack to within 0.04 ps.
At the typical corner both SPEF files are identical apart from their date,
and the r06 figures still differ there by 0.035 ns of setup and 0.040 ns
of hold.

The extraction accounts for 0.039 ns of setup and -0.011 ns of hold. Both
extractions run the kit's nominal OpenRCX rules once on the same DEF. The
sign-off then writes the capacitance unit of its slow and fast files as
1.12 and 0.88 pF and leaves resistance nominal, while the own extraction
scales resistance, coupling and ground capacitance separately.

.. code-block:: text

   *C_UNIT 1.12 PF        (sign-off, slow)
   *C_UNIT 0.88 PF        (sign-off, fast)
   extract_spef: 66449 nets, R x1.17, Cc x1.10, Cg x1.15    (own, slow)

Via resistance is the same in both and does not enter the result. The
sign-off sets each cut layer to the technology LEF's resistance (20 ohm for
Via1 to Via4) before it extracts, and the own extraction reads the same LEF
with the DEF. An extraction with 2 ohm a cut, the value that the flow's
wire estimate leaves in its database, wrote a file identical to the one
with 20 ohm.

2. Extraction factors
=====================

The table gives the factors on the kit's nominal extraction at each corner.
In run r07 the kit's ratios were found by dividing each entry of its
maximum and minimum OpenRCX rule sets by the same entry of its nominal set
and taking the median. Resistance comes from the 385 wire resistance
entries, where Metal2 to Metal5 all give 1.1705 and 0.8295 and Metal1 gives
1.2273 and 0.7727. Coupling comes from 834 entries and ground capacitance
from 1,008. The own factors are these ratios rounded, and the sign-off's
are not.

.. table:: Factors on the nominal extraction (R, Cc, Cg)

   ======  ====================================  =======  =======  =======
   Corner  Extraction                            R        Cc       Cg
   ======  ====================================  =======  =======  =======
   slow    sign-off                              1.00     1.12     1.12
   slow    own checks (``RC_slow``)              1.17     1.10     1.15
   slow    kit, maximum over nominal (median)    1.1705   1.105    1.154
   fast    sign-off                              1.00     0.88     0.88
   fast    own checks (``RC_fast``)              0.83     0.90     0.85
   fast    kit, minimum over nominal (median)    0.8295   0.896    0.853
   typ     both                                  1.00     1.00     1.00
   ======  ====================================  =======  =======  =======

The own extraction is therefore the one that follows the kit's corner data.

3. Attribution
==============

The rest of the two set-ups was compared item by item. Both read the same
SDC with the same derates and uncertainty, propagate every clock, use the
kit's slow and fast SRAM Liberty, and read SPEF files without pin
capacitance. The sign-off reads the layout from the DEF in OpenROAD, sets
on-chip variation and the recovery, removal and gating checks explicitly,
and reads its SPEF again after the SDC. The own session reads the netlist
in OpenSTA, whose defaults are the same. The own summary counts 68
unannotated drivers, which are the 64 read data outputs of the two FIFO
SRAMs' write ports, the three APB inputs that the RTL leaves unread and
one unused bypass mux output. None of them drives a wire, so the sign-off
does not count them, and it finds every one of its 66,449 loaded nets
annotated.

The table gives the worst slack in the functional mode for each session
of run r07.

.. table:: Worst slack of each session, func, run r07

   ==  ===================================================  ==========  ==========
   ID  Session                                              Setup,      Hold,
                                                            slow (ns)   fast (ns)
   ==  ===================================================  ==========  ==========
   A   own set-up (kit Liberty, own SPEF, OpenSTA)          -0.0076     -0.0090
   R   as A with the sign-off's capacitance factors         +0.0223     -0.0085
   B   as A with the sign-off's SPEF                        +0.0312     -0.0195
   C   as B with the flow's Liberty                         +0.2514     +0.0133
   G   as B with the kit's Liberty without ranges           +0.2514     +0.0133
   F   flow's Liberty with the own SPEF                     +0.2131     +0.0231
   E   sign-off set-up (DEF in OpenROAD, SPEF read again)   +0.2514     +0.0133
   ==  ===================================================  ==========  ==========

Session E repeats the sign-off of r06 (+0.251376 ns and +0.013323 ns) to
the last digit. The differences between the sessions give the share of
each cause.

.. table:: Causes of the difference, func

   ==================================================  ==========  ==========
   Cause                                               Setup (ns)  Hold (ns)
   ==================================================  ==========  ==========
   Liberty pin capacitance ranges (C less B)           0.220       0.033
   Capacitance factors (R less A)                      0.030       0.000
   Resistance factor (B less R)                        0.009       -0.011
   Timer, netlist form, SPEF read again (E less C)     0.000       0.000
   Total (E less A)                                    0.259       0.022
   ==================================================  ==========  ==========

At the fast corner the own extraction is the more optimistic one for
hold, through its lower resistance.

4. Worst paths
==============

The table names the worst path of each mode in both set-ups, from sessions
E and A and their shift-mode twins. Every path is launched and captured by
``clk_core``. In the shift mode the worst late check is the recovery check
of the core reset port.

.. table:: Worst paths, run r07

   =====  ========  ==========  =========  =========================  =============================================
   Mode   Check     Set-up      Slack      Start                      End
   =====  ========  ==========  =========  =========================  =============================================
   func   setup     sign-off    +0.251 ns  ``u_depth.metric[0]``      ``u_depth.slope_found[4]/D``
   func   setup     own         -0.008 ns  ``u_depth.metric[0]``      ``u_depth.slope_found[4]/D``
   func   hold      sign-off    +0.013 ns  ``scan_in[4]``             ``g_lane[1].u_lane.g_entry[5].entry[10]/SCD``
   func   hold      own         -0.009 ns  ``scan_in[4]``             ``g_lane[1].u_lane.g_entry[5].entry[10]/SCD``
   shift  recovery  sign-off    +2.170 ns  ``rst_core_n``             ``u_divider.issue_phase[3]/RESET_B``
   shift  recovery  own         +2.104 ns  ``rst_core_n``             ``u_divider.issue_phase[3]/RESET_B``
   shift  hold      sign-off    +0.013 ns  ``scan_in[4]``             ``g_lane[1].u_lane.g_entry[5].entry[10]/SCD``
   shift  hold      own         -0.009 ns  ``scan_in[4]``             ``g_lane[1].u_lane.g_entry[5].entry[10]/SCD``
   =====  ========  ==========  =========  =========================  =============================================

The next hold end in both is ``u_ingest.beat_time[15]/D`` from
``dig_timestamp[15]`` (+0.014 ns and +0.009 ns). Register names are given
without the suffix that synthesis appends (``$_DFF_P_``).

5. Fix
======

The hand-off parasitics now use the sign-off's factors (``VIEW_RC_slow`` of
1.00, 1.12, 1.12 and ``VIEW_RC_fast`` of 1.00, 0.88, 0.88), so the SPEF
views and the derated timing summary that is made from them carry the
sign-off's parasitics. The own checks keep the kit's corner factors as a
second extraction. The SPEF rule of the Makefile was run on the r06 DEF and
its files were timed in the sign-off's set-up, with the result below.

.. table:: Hand-off SPEF against the sign-off, r06 layout

   =====================  =============  ====================
   Mode, corner, check    Sign-off r06   SPEF rule, run r07
   =====================  =============  ====================
   func, slow, setup      +0.251376 ns   +0.251376 ns
   func, fast, hold       +0.013323 ns   +0.013322 ns
   shift, slow, recovery  +2.169538 ns   +2.169538 ns
   shift, fast, hold      +0.013323 ns   +0.013322 ns
   =====================  =============  ====================

The new slow file holds the same total capacitance (548.944 pF) and
resistance as the sign-off's.

The own sessions still read the kit's Liberty, so the own timing summary
stays 0.259 ns below the sign-off in setup and 0.022 ns in hold on this
layout. Which Liberty revision the checks should read is left open.

6. Margins for the next layout
==============================

In run r07, on the ten setup ends with less than 0.6 ns of sign-off slack,
the own set-up reads 0.24 to 0.37 ns less than the sign-off, and on the 39
hold ends under 0.06 ns it reads 0.002 to 0.029 ns less. Both set-ups are
therefore positive when the sign-off shows at least 0.37 ns of setup at the
slow corner and 0.03 ns of hold at the fast one. The r06 layout misses the
own set-up on one end each, and needs 0.008 ns more setup on the depth
unit's path from ``u_depth.metric[0]`` to ``u_depth.slope_found[4]`` and
0.009 ns more hold at ``scan_in[4]``.

With the flow's Liberty in both, the extraction alone moves setup by 0.028
to 0.065 ns on the same ten ends, and the kit's corner extraction gives
0.002 to 0.025 ns more hold than the sign-off's on the 39 hold ends. For
hold the sign-off's extraction then binds.

7. Not checked
==============

The sessions were timed outside the sign-off command, which was not run
again. The typical corner was compared only through the r06 figures. The
shift mode was timed both ways but not split into causes. ``make views``
and the derated timing summary were not run, only the SPEF rule. The kit's
maximum and minimum rule sets served only for their ratios and were not
used for an extraction.
