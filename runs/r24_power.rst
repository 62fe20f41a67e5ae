.. ==========================================================================
.. r24_power.rst : workload power of release 1.4 by unit and group
.. ==========================================================================

===============================================================
Run r24: power of release 1.4 by unit, register group and spare
===============================================================

Release 1.5 changes the RTL only where the power analysis of the release
1.4 layout shows a saving (specification, section 6). This run
measured the hand-off layout of release 1.4 (the ECO layout of run r23)
with the activity of its own sign-off. No layout was built. The inputs were
the sign-off folder of that layout (the power table per instance at the
typical corner, and the activity per pin from the workload run on the final
netlist), its final netlist and DEF, and a dump of the same workload run
on the RTL of this tree, which equals the RTL of release 1.4. The command
was::

   make power-analysis POWER_RUN=<release 1.4 sign-off>/evp_eco \
                       POWER_NETLIST=<release 1.4 build>/evp_eco/6_final.v

It ran in 31 seconds on one thread, the RTL run included.

1. Method
=========

Each cell is classed as the sign-off's power report classes it. SRAMs are
macros, every cell with an output on a clock net is clock network (buffers
and gates traced from the three clock ports), the other flops are
sequential, and the rest is combinational. The class totals must match the
report within 0.5%, and they match exactly:

.. code-block:: text

   class sequential        34.021 mW  report    34.021 mW  0.000%
   class clock             12.203 mW  report    12.203 mW  0.000%
   class combinational     10.333 mW  report    10.333 mW  0.000%
   class macro              0.291 mW  report     0.291 mW  0.000%
   total 56.849 mW  report 56.849 mW

A unit is an instance of the top. The power of a clock buffer or gate is
shared out in proportion to the register and SRAM clock pins below it.
Flat synthesis left every logic gate without its hierarchy, so 10.12 of
the 10.33 mW of combinational power is attributed: a gate goes to the unit
of the first cells with hierarchy that its output drives, split equally
over its loads and followed through other flat gates. This part is an
estimate and stands in its own column. The port buffers keep their own
row.

A register group is a pipeline stage, buffer, queue or table of one unit,
given by name patterns in ``scripts/power_groups.txt``. The script fails
when a flop falls in no group or in two. For each group:

* clocked is the mean count of rising edges at its flops' clock pins per
  ``clk_core`` edge, from the sign-off's activity;
* loaded is the fraction of ``clk_core`` cycles in which any of its bits
  takes a new value, counted in the RTL run;
* its power is that of its flops plus its share of the clock network.

The saving of a new gate at the group's load rate is the flops' clock-pin
power between the two rates and the group's leaf clock buffers, less the
new gate's cost (review finding V5): the gate at every edge, one leaf
buffer per 8 flops at the load rate, and a trunk net at every edge. These
costs were measured on the same layout:

.. code-block:: text

   gate 2.096 uW (153 full-rate gates), leaf buffer 7.560 uW (355), trunk 35.5 fF, 7.156 uW (29 nets)
   flop clock part sg13g2_sdfrbpq_1 5.884 uW (204 quiet flops)

The clock-pin power of a flop is the median of the flops at the full rate
whose data never moves. It is capped at each flop's own power, because a
flop that holds a one draws less at its clock pin than one that holds a
zero. The trunk net is the median of the nets that feed today's gates.
Those nets feed several gates each, so the trunk cost is on the high side.

2. Power per unit
=================

The table gives the power per unit at the workload, typical corner, in mW.
The class columns are those of release 1.4. The last column is the total
of the same analysis on the release 1.5 layout of run r26 (``make
power-analysis`` after its sign-off), whose class columns stand in
``build/power/evp/units.txt`` of that run and in its record.

.. table:: Power per unit, release 1.4 and release 1.5 (run r26) (mW)

   ===================  ==========  ======  =====  ==========  =====  =========  =========
   Unit                 Sequential  Clock   Comb.  Attributed  SRAM   Total 1.4  Total 1.5
   ===================  ==========  ======  =====  ==========  =====  =========  =========
   u_ingest             7.722       2.232   0.000  1.058       0.000  11.012     7.028
   lanes, summed        6.054       1.947   0.000  3.834       0.000  11.835     11.966
   g_lane[0]            0.751       0.259   0.000  0.389       0.000  1.400      1.415
   g_lane[1]            0.748       0.250   0.000  0.451       0.000  1.449      1.477
   g_lane[2]            0.761       0.261   0.000  0.476       0.000  1.498      1.489
   g_lane[3]            0.735       0.233   0.000  0.481       0.000  1.450      1.475
   g_lane[4]            0.752       0.243   0.000  0.428       0.000  1.423      1.457
   g_lane[5]            0.764       0.226   0.000  0.489       0.000  1.478      1.519
   g_lane[6]            0.776       0.243   0.000  0.539       0.000  1.558      1.570
   g_lane[7]            0.768       0.232   0.000  0.579       0.000  1.580      1.564
   u_moments            4.614       0.968   0.000  1.301       0.000  6.883      6.868
   u_divider            3.237       0.869   0.000  0.861       0.000  4.968      3.922
   u_depth              1.643       1.057   0.000  0.654       0.000  3.355      1.403
   u_correct            4.996       1.842   0.000  2.199       0.095  9.132      3.945
   u_out_fifo           1.044       0.766   0.000  0.101       0.196  2.107      2.206
   u_apb                0.179       0.142   0.000  0.004       0.000  0.325      0.294
   u_regs               1.221       0.417   0.000  0.052       0.000  1.691      1.802
   reset synchronizers  0.050       0.039   0.000  0.000       0.000  0.089      0.094
   spares               3.262       1.880   0.001  0.009       0.000  5.152      0.705
   port buffers, rest   0.000       0.042   0.210  0.049       0.000  0.301      0.410
   total                34.021      12.203  0.211  10.122      0.291  56.849     40.643
   ===================  ==========  ======  =====  ==========  =====  =========  =========

The SRAM figures rest on the kit's typical Liberty models and are
estimates. The spares' row holds their share of every clock cell above
them, trunk buffers included, and so exceeds their power per instance in
section 6.

3. Register groups
==================

The workload run covers 23,426 core cycles. It loads the tables and the
calibration grid first, then streams 2,000 events at one every 8 cycles,
so events flow in 0.696 of the cycles and a register that loads once per
event loads in 0.085 of them. The table gives the 30 groups of most power,
in mW.

.. table:: The 30 register groups of most power, release 1.4

   =======================  ====  =======  ======  ==========  ==========  ==========  ===========
   Group                    Bits  Clocked  Loaded  Flops (mW)  Clock (mW)  Total (mW)  Saving (mW)
   =======================  ====  =======  ======  ==========  ==========  ==========  ===========
   spares.flop_clk_core     487   1.000    0.000   2.9671      1.5633      4.5304      n/a
   u_moments.tree_level[0]  428   0.696    0.683   2.7861      0.5748      3.3609      0.1106
   u_ingest.beat_register   218   1.000    0.659   1.7476      0.3585      2.1061      0.5263
   u_correct.x_blend        268   0.696    0.127   1.0721      0.3849      1.4569      1.0427
   u_ingest.beat_buffer[0]  192   1.000    0.171   1.0792      0.3173      1.3965      1.0592
   u_ingest.beat_buffer[2]  192   1.000    0.085   1.0272      0.3140      1.3412      1.1183
   u_ingest.beat_buffer[1]  192   1.000    0.085   1.0274      0.3075      1.3349      1.1135
   u_ingest.channel_output  102   1.000    0.683   0.7961      0.2053      1.0013      0.2471
   u_moments.accumulator    133   0.698    0.683   0.7529      0.1975      0.9503      0.0358
   u_regs.counters          128   1.000    0.171   0.7288      0.2118      0.9406      0.7226
   u_moments.tree_level[2]  117   0.696    0.683   0.7430      0.1465      0.8895      0.0151
   u_correct.z_blend        134   0.696    0.253   0.6275      0.1934      0.8209      0.4173
   u_correct.bank_capture   264   0.264    0.171   0.4992      0.2688      0.7680      0.1801
   u_correct.row            128   0.696    0.211   0.5670      0.1970      0.7640      0.4386
   g_lane[6].output_stage   89    0.699    0.683   0.5511      0.1396      0.6907      0.0260
   g_lane[2].output_stage   89    0.699    0.683   0.5387      0.1513      0.6899      0.0323
   g_lane[7].output_stage   89    0.699    0.683   0.5554      0.1331      0.6885      0.0139
   g_lane[4].output_stage   89    0.699    0.683   0.5373      0.1434      0.6807      0.0229
   g_lane[1].output_stage   89    0.699    0.683   0.5335      0.1428      0.6764      0.0144
   g_lane[0].output_stage   91    0.706    0.683   0.5256      0.1506      0.6762      0.0265
   g_lane[5].output_stage   89    0.699    0.683   0.5447      0.1312      0.6759      0.0110
   g_lane[3].output_stage   89    0.699    0.683   0.5227      0.1338      0.6565      0.0121
   u_out_fifo.ser_data      65    0.714    0.171   0.2608      0.2977      0.5585      0.3412
   u_out_fifo.write_data    64    1.000    0.085   0.3313      0.1792      0.5104      0.3884
   spares.flop_clk_link     52    0.714    0.000   0.2251      0.2579      0.4830      n/a
   u_correct.y_blend        67    0.696    0.359   0.3539      0.0863      0.4402      0.1502
   u_correct.position       64    0.696    0.403   0.3243      0.0947      0.4190      0.1300
   u_correct.plane          64    0.696    0.337   0.3196      0.0938      0.4134      0.1607
   u_divider.collected      80    0.435    0.427   0.3139      0.0958      0.4098      0.0119
   u_divider.stage[9]       58    0.696    0.512   0.3048      0.0813      0.3861      0.0744
   =======================  ====  =======  ======  ==========  ==========  ==========  ===========

The table below gives every group of the candidates that are not among the
30 above.

.. table:: Further groups of the candidates, release 1.4

   ========================  ====  =======  ======  ==========  ===========
   Group                     Bits  Clocked  Loaded  Total (mW)  Saving (mW)
   ========================  ====  =======  ======  ==========  ===========
   u_ingest.time_queue[0]    24    1.000    0.005   0.1623      0.1352
   u_ingest.time_queue[1]    24    1.000    0.005   0.1561      0.1319
   u_ingest.time_queue[2]    24    1.000    0.005   0.1579      0.1312
   u_ingest.time_queue[3]    24    1.000    0.005   0.1591      0.1324
   u_ingest.time_queue[4]    24    1.000    0.005   0.1570      0.1315
   u_ingest.time_queue[5]    24    1.000    0.005   0.1558      0.1309
   u_ingest.time_queue[6]    24    1.000    0.005   0.1567      0.1301
   u_ingest.time_queue[7]    24    1.000    0.005   0.1569      0.1302
   u_ingest.time_queue[8]    24    1.000    0.005   0.1540      0.1316
   u_ingest.time_queue[9]    24    1.000    0.005   0.1553      0.1306
   u_ingest.time_queue[10]   24    1.000    0.005   0.1530      0.1308
   u_ingest.time_queue[11]   24    1.000    0.005   0.1548      0.1325
   u_ingest.time_queue[12]   24    1.000    0.005   0.1654      0.1371
   u_ingest.time_queue[13]   24    1.000    0.005   0.1645      0.1373
   u_ingest.time_queue[14]   24    1.000    0.005   0.1522      0.1301
   u_ingest.time_queue[15]   24    1.000    0.005   0.1538      0.1314
   u_divider.stage[1]        48    0.696    0.512   0.3064      0.0601
   u_divider.stage[2]        48    0.696    0.512   0.3098      0.0595
   u_divider.stage[3]        48    0.696    0.512   0.3104      0.0597
   u_divider.stage[4]        48    0.696    0.512   0.3088      0.0601
   u_divider.stage[5]        50    0.696    0.512   0.3245      0.0616
   u_divider.stage[6]        52    0.696    0.512   0.3393      0.0667
   u_divider.stage[7]        54    0.696    0.512   0.3580      0.0723
   u_divider.stage[8]        56    0.696    0.512   0.3695      0.0736
   u_divider.stage[10]       20    0.696    0.512   0.1454      0.0189
   u_correct.index           36    0.696    0.085   0.1912      0.1358
   u_correct.held            66    0.696    0.085   0.3677      0.2730
   u_correct.last            48    0.696    0.085   0.2591      0.1869
   u_correct.corrected       32    0.696    0.359   0.2056      0.0696
   u_correct.record          63    0.696    0.085   0.3402      0.2497
   u_depth.squares           72    0.609    0.085   0.3397      0.2519
   u_depth.spread            34    0.609    0.171   0.1769      0.0973
   u_depth.metric            16    0.609    0.256   0.1048      0.0441
   u_depth.lookup            61    0.609    0.256   0.3661      0.1594
   u_depth.distance          44    0.609    0.256   0.2472      0.1060
   u_depth.product           54    0.609    0.256   0.3104      0.1323
   u_depth.held              55    0.609    0.085   0.2653      0.1923
   u_depth.output            66    0.609    0.085   0.3250      0.2347
   u_moments.output          132   0.087    0.085   0.3259      -0.0034
   ========================  ====  =======  ======  ==========  ===========

Loaded counts changes of value. The stages of the divider, the depth and
the correction load at every edge of their gated clock and pass on
whatever their inputs hold, so they change in more cycles than they carry
an event. A gate on a stage's valid would open once per event in the depth
and correction stages and in 5 of 8 event cycles in a divider stage (0.435
of the run). The savings in the tables are therefore the lower figures for
those stages.

4. Candidates
=============

The table gives the verdict on each candidate unit, with the sum of its
groups' predicted savings.

.. table:: Verdicts on the candidates

   ==============================  ======  ===============  ===========  ========================================
   Candidate                       Groups  Clocked, loaded  Saving (mW)  Verdict
   ==============================  ======  ===============  ===========  ========================================
   beat buffer, 3 x 192 bits       3       1.000, 0.085     3.29         confirmed, one gate per entry
                                           to 0.171
   timestamp queue, 16 x 24 bits   16      1.000, 0.005     2.11         confirmed, one gate per entry
   divider stages 1 to 10          10      0.696, 0.512     0.61         confirmed, small: 0.02 to 0.07 a stage
   correction pipeline             11      0.696, 0.085     3.25         confirmed, x_blend alone 1.04
                                           to 0.403
   depth pipeline                  8       0.609, 0.085     1.22         confirmed
                                           to 0.256
   moments pipeline                4       0.087 to 0.698,  0.16         rejected
                                           0.085 to 0.683
   ==============================  ======  ===============  ===========  ========================================

The beat buffer and the timestamp queue hold their data with enable
multiplexers on the ungated clock, so all 960 bits take every edge while
an entry loads once per event (the queue's entries once per 16 events).
Each entry's write enable is decoded from registers: the beat handshake,
the framing state and, for the queue, the tail pointer (``start_event``,
``store_beat``). The gate levels of that decode must still be held to the
enable rule of the specification, section 6, when the RTL changes. A
single gate over the whole queue would open at 0.085 and save less. The
divider's one gate is open in every cycle in which events flow (0.696).
Gating each stage saves only about 0.06 mW, because a stage does change in
most of those cycles. The correction and depth gates also open for a whole
event, while most of their stages change in one to three of its 8 cycles.

The moments pipeline is rejected. Its tree levels and accumulator change in
0.683 of the cycles against 0.696 clocked, and its output register is
already gated at its load rate.

Together the confirmed candidates predict 10.5 mW, which would bring the
workload power to about 46.4 mW before the spares change. The savings add
only roughly, because each assumes that every clock cell above the group's
leaves stays as it is.

5. Other groups clocked far more often than they load
=====================================================

The table gives the other groups that are clocked at more than twice
their load rate and would save more than 0.05 mW.

.. table:: Other groups clocked far more often than they load

   ========================  ====  =======  ======  ===========  ==========================================
   Group                     Bits  Clocked  Loaded  Saving (mW)  Note
   ========================  ====  =======  ======  ===========  ==========================================
   u_regs.counters           128   1.000    0.171   0.72         four event counters, ungated
   u_regs.command            45    1.000    0.013   0.29         loads once per APB access
   u_regs.answer             35    1.000    0.026   0.24         loads once per APB access
   u_apb.command             46    0.357    0.039   0.11         ``clk_apb``
   u_apb.answer              34    0.357    0.026   0.09         ``clk_apb``
   u_out_fifo.write_data     64    1.000    0.085   0.39         stays (review finding V1)
   u_out_fifo.ser_data       65    0.714    0.171   0.34         stays (review finding V1)
   u_correct.bank_capture    264   0.264    0.171   0.18         stays (review finding V1)
   u_out_fifo.synchronizers  42    0.850    0.342   0.16         synchronizers sample every edge
   u_out_fifo.write_side     36    0.992    0.439   0.13         pointers and flags of the crossing
   u_out_fifo.read_side      22    0.714    0.171   0.11         pointers and flags of the crossing
   ========================  ====  =======  ======  ===========  ==========================================

The register file's counters, command and answer registers would save
1.25 mW together. A counter would be gated by its increment or clear
strobe, and the command and answer registers load once per access. The
ingest's port register (``u_ingest.beat_register``, 0.53 mW at 0.659
loaded) is left out. It has no enable, the only one at hand is
``dig_valid`` in the same cycle at the port, and the port budget (35% of
the period) leaves no room for a gate.

6. Spares
=========

The spares are counted per instance: every ``spare_*`` cell, every clock
cell whose sinks are all spare flops, and every other cell whose loads are
all spare pins (scan and reset buffers). A net's switching power is
carried by its driver, so the nets that only spares load are counted with
those cells. The table gives each kind with its count, its area from the
DEF and the power per instance, in uW.

.. table:: Spare cells and the cells that only spares load, release 1.4

   ===================================  =====  ==========  ==================  ==========
   Kind                                 Cells  Area (um2)  Each, median        Total (mW)
   ===================================  =====  ==========  ==================  ==========
   spare flops, ``clk_core``            487    33,578.7    5.965 uW            2.967
   spare flops, ``clk_link``            52     3,585.4     4.323 uW            0.225
   spare flops, ``clk_apb``             32     2,206.4     2.166 uW            0.069
   spare logic gates and ties           7,568  70,676.5    below 0.001 uW      0.000
   clock buffers with only spare sinks  63     798.3       9.723 uW (buf_2)    0.737
   other cells that only spares load    308    2,725.2     below 0.001 uW      0.005
   total                                8,510  113,570.6                       4.004
   ===================================  =====  ==========  ==================  ==========

The 8,139 spare cells take 110,047 um2, which is 9.19% of the cell area of
1,197,364 um2, and 113,571 um2 (9.49%) with the cells that only spares
load. Their 4.00 mW per instance agrees with the 4.11 mW between the builds
with and without spares of run r21. Nearly all of it is the flops on
ungated leaves (3.26 mW) and the 63 clock buffers that only they load
(0.74 mW), 30 of them ``sg13g2_buf_2``. No tie cell outside the groups
drives spare pins alone, since the groups carry their own ties. The per-instance list
is written to ``spares.txt`` beside the other tables.

7. What was run and what was not
================================

The analysis ran on release 1.4 and passed. ``make power-analysis-fault``
passed, because the script failed on both of its bad inputs: a groups
table without ``u_regs.answer`` (``35 flops in no group``) and an instance
table without its leakage column.

* The load fractions come from the simulator's run of the locked bench on
  the RTL (``+test=workload +seed=1``). Its random draws differ from the
  sign-off's run on the final netlist: 156 grid words and 301 APB accesses
  against 141 and 286, and 23,426 core cycles against 23,002, with the
  same 2,000 records. Loaded is per cycle of the RTL run and clocked per
  cycle of the sign-off's run, so the two differ by up to 1.8% of the
  figure in the groups that the APB accesses load.
* The simulator reported two ``unique case`` warnings at the register
  file's state decode before the first reset, where the state is still
  unknown. The bench passed.
* The savings are predictions from the layout's own figures and were not
  checked on a gated layout. They take the typical corner only.
* The combinational attribution is an estimate. No unit keeps its logic
  gates through flat synthesis, so 10.12 mW rests on it.
* The release 1.5 column of section 2 is open until that layout has its
  sign-off run.
