.. ==========================================================================
.. physical.rst : evp floorplan, pins, power grid and clocking
.. ==========================================================================

====================================
Pinerolo-EVP physical specification
====================================

1. Floorplan
============

The block is a rectangle of about 1.6:1 whose core holds the standard cells
and the ten SRAMs at 52% utilization. The data flow runs from the south edge
to the north edge in four bands: ingest and gain lanes under the digitizer
pins, moments with divider and depth, the eight grid banks around the
interpolator channel, and the output FIFO under the serializer pins. The
floorplan script finds every macro by its master and instance name. The
outline was derived from the synthesized netlist at RTL freeze, as below,
and the script now takes the core, the die, the macro origins and the pin
rows as fixed values. Section 13 gives the smaller outline of the second
configuration, ``evp_compact``.

1.1 Derived sizes
-----------------

The core area is the standard-cell area after the scan swap plus the macro
area, divided by the 52% utilization. The core is then made 1.6 times as
wide as it is high and rounded to whole sites (0.48 um) and rows (3.78 um).
The die adds a 30 um margin on every side for the chip's ring. The table
gives the figures of ``make floorplan`` at ``LANES = 8`` in run r06
(floorplan log ``build/evp/logs/floorplan.log``).

.. table:: Outline derivation, LANES = 8

   ===================================  ====================
   Quantity                             Value
   ===================================  ====================
   Standard cells after synthesis       821,549 um2
   Scan swap of 8,332 flops             120,941 um2
   Eight banks and two FIFO SRAMs       588,441 um2
   Core at 52%                          2,944,099 um2
   Core (4,522 sites x 359 rows)        2170.56 x 1357.02 um
   Die                                  2230.56 x 1417.02 um
   Placed utilization                   54.7%
   ===================================  ====================

The synthesized area is 21% over the plan's 680,000 um2, so the outline is
larger than the plan's 1,970 x 1,230 um. A bank row needs 1,776.56 um with
its end halos.

The synthesized area moves by some thousand um2 between RTL revisions. The
core width held at 4,522 sites only within about 42 cells of area, so a
derived outline would have moved with the counter clear change of release
1.3. The floorplan therefore keeps the frozen outline and computes the
starting utilization of the netlist in it. It stops when that utilization,
rounded to whole percent, is above 52%. The merged RTL of release 1.3
starts at 52.03% (run r20).

``evp`` keeps these fixed values in every later release.
``scripts/outline.py`` derives the outline of ``evp_compact`` (section 13)
and writes the compact's values only. ``make outline-report`` runs the same
derivation at 52% on the netlist and placement in ``build/evp`` and
compares the result with the fixed values of ``evp``, as a report that
changes nothing. On the netlist and placement of release 1.5, which
``make gds`` builds at commit 4b48cba, the derivation reads 922,151 um2 of
standard cells after the scan swap, less than the 942,490 um2 of run r06,
and sizes the bands from the cells that they hold, so every value that it
compares differs, 14 in all. The table gives that comparison (run r27).

.. table:: Fixed values of evp against the derivation at 52%, run r27

   ============================  ================  ================
   Value                         Fixed             Derived at 52%
   ============================  ================  ================
   core, sites x rows            4,522 x 359       4,492 x 357
   interpolator channel          200.00 um         209.07 um
   FIFO channel                  80.00 um          68.65 um
   bank 0, lower left            237.24, 722.73    230.04, 717.45
   bank 4, lower left            237.24, 1041.51   230.04, 1045.30
   FIFO SRAMs, y                 1250.29           1242.73
   ``u_sram_high``, x            1497.97           1483.57
   ============================  ================  ================

The core derived at 52% would start at 51.92%. A derivation shared by both
configurations would therefore have moved release 1.5, so ``evp`` keeps
its fixed values (design review, section 2.7).

1.2 Bands
---------

The FIFO band and the correction band have fixed heights, set by the SRAMs
and their channels. The logic bands below share the rest of the height in
the plan's ratio of 250 to 320. The table lists the bands from south to
north.

.. table:: Bands, LANES = 8

   ==========================  ========  ======================================
   Band                        Height    Contents
   ==========================  ========  ======================================
   Ingest and lanes            299.3 um  port registers and the eight gain
                                         lanes, placed freely
   Moments, divider, depth     383.2 um  reduction trees, divider, depth table,
                                         registers and APB crossing at the west
   Correction                  457.6 um  halo, lower bank row (MX), 200 um
                                         channel, upper bank row (R0), halo
   FIFO                        217.0 um  80 um channel under the two FIFO SRAMs
   ==========================  ========  ======================================

The logic bands are not fenced. The pins, the banks and the FIFO place the
logic, and the placer is free to move the lanes within and between the two
logic bands.

The plan placed lane ``j`` above its own slice of the digitizer bus. That
rule is withdrawn, because the port registers fan out to every lane, so a
lane held over its slice lengthens the broadcast paths from the ingest
rather than shortening them. In a placement trial made on the netlist of
run r02, regions that held each lane over its slice cost the core clock
about 0.7 ns of slack. The trial has no record of its own in runs/ and its
logs were not kept, so the table below is its only account. Each
lane's region was the lane's eighth of the core width over the lanes band.
Its members were the lane's registers and clock gates, which keep their
names, and every unnamed cell whose outputs reach only that lane's
registers. The trial ran on the netlist before the reset bypass was added,
and the table compares the placed results of that netlist.

.. table:: Lane regions at placement, trial on the r02 netlist, slow corner, ideal clocks

   ===================================  ===========  ===========  ============
   Placement                            clk_core     Placed       Lane mean x
                                        WNS          HPWL         (um)
   ===================================  ===========  ===========  ============
   No regions (the flow)                +0.39 ns     3.04 m       1,072..1,466
   Lane regions                         -0.31 ns     3.80 m       191..2,027
   Lane regions with the ingest slices  -2.54 ns     3.45 m       212..2,026
   ===================================  ===========  ===========  ============

With the lanes over their slices, the worst paths are the broadcast
operand bus (``u_ingest.chan_charge``) and the beat slot select
(``u_ingest.beats_in``), which fan out from one place to all eight lanes
across 2.2 mm through chains of ten and more buffers. Holding the lanes in
place would need a copy of the ingest control and operand registers in
each lane, which the frozen RTL does not have.

As built, the reduction tree draws the lanes together near the middle of
the core, and the order of the lanes from west to east is not kept. The
table gives the scan flops of each lane in the layout of run r06 against
the centre of the lane's bus slice. The lanes band spans y 30.24 to
329.5 um and the moments band y 329.5 to 712.7 um.

.. table:: Lane registers as placed, run r06

   ====  =========  ===========  ============  ==========  ============
   Lane  Registers  Mean x (um)  x (um)        y (um)      Slice centre
                                                           x (um)
   ====  =========  ===========  ============  ==========  ============
   0     223        1,150        617..1,863    34..646     149
   1     219        1,178        648..1,866    53..665     387
   2     219        1,134        726..1,594    181..669    625
   3     219        1,116        711..1,593    163..662    863
   4     219        1,195        682..1,837    129..646    1,368
   5     219        1,180        652..1,855    129..650    1,606
   6     219        1,219        651..1,775    352..643    1,844
   7     219        1,221        651..1,702    318..696    2,082
   ====  =========  ===========  ============  ==========  ============

The lanes fill both logic bands, and no lane lies over its slice. With the
lanes so placed, setup at the slow corner closes at +0.251 ns after routing
(run r06).

1.3 Macros
----------

Bank ``N`` holds the grid points of parity ``{iz[0], iy[0], ix[0]} = N``.
The z parity picks the row, so z neighbours face each other across the
channel, and x neighbours stand side by side. Both rows keep their pins on
the channel: the lower row is flipped (MX) and the upper row is not (R0).
The FIFO SRAMs stand in the north corners with their pins south. Every
origin is on the 5 nm manufacturing grid. The table gives the placed lower
left corners.

.. table:: Macro places, LANES = 8

   ==================================  ======  ===================
   Instance                            Orient  Lower left (um)
   ==================================  ======  ===================
   ``u_correct.g_bank[0]`` (x0 y0 z0)  MX      237.24, 722.73
   ``u_correct.g_bank[1]`` (x1 y0 z0)  MX      683.88, 722.73
   ``u_correct.g_bank[2]`` (x0 y1 z0)  MX      1130.52, 722.73
   ``u_correct.g_bank[3]`` (x1 y1 z0)  MX      1577.16, 722.73
   ``u_correct.g_bank[4]`` (x0 y0 z1)  R0      237.24, 1041.51
   ``u_correct.g_bank[5]`` (x1 y0 z1)  R0      683.88, 1041.51
   ``u_correct.g_bank[6]`` (x0 y1 z1)  R0      1130.52, 1041.51
   ``u_correct.g_bank[7]`` (x1 y1 z1)  R0      1577.16, 1041.51
   ``u_out_fifo.u_sram_low``           R0      30.24, 1250.29
   ``u_out_fifo.u_sram_high``          R0      1497.97, 1250.29
   ==================================  ======  ===================

The bank row is centred, with 30 um between banks. The two FIFO SRAMs leave
a gap of 764.9 um for the FIFO logic and the link output register.

1.4 Keep-outs
-------------

Every macro edge without pins keeps a 10 um halo free of cells, and the
rows stop 2.5 um short of the pin edges, so that the registers at the SRAM
pins stand next to them. The kit's rule NW.b1 keeps 1.8 um of p-well
between n-wells of different nets, a cell's n-well passes its row edge by
0.39 um, and an SRAM's n-well lies 0.23 um inside its pin edge, which
needs 2.42 um. With rows cut 1 um from the edge the sign-off's DRC found
NW.b1 along all eight bank pin edges, and with 2 um along the four of the
upper row. The 10 um of row that would remain between the halos in
a 30 um bank gap is removed with every row piece under 20 um, so the gaps
carry only the routes that cross the bank rows. The 80 um channel under the
FIFO SRAMs and the 200 um interpolator channel hold cells.

2. Pins
=======

Every signal pin is placed by the floorplan script at an even pitch along
its edge, on Metal2 on the south and north edges and on Metal3 on the west
edge. The table gives the groups.

.. table:: Pin plan

   ==========  =====  ======================================================  ========
   Edge        Pins   Order (west to east, or south to north)                 Pitch
   ==========  =====  ======================================================  ========
   South       219    ``dig_data[0..95]``, ``dig_timestamp[0..23]``,          10.0 um
                      ``dig_first``, ``dig_valid``, ``dig_ready``,
                      ``dig_data[96..191]``, over the whole core width
   North       66     ``ser_ready``, ``ser_valid``, ``ser_data[0..63]``,      11.6 um
                      in the gap between the FIFO SRAMs
   West        123    ``scan_in[0..15]``, ``scan_out[0..15]``, ``scan_en``,   8.82 um
                      ``scan_mode``, resets, clocks, APB inputs, APB
                      outputs, from 20 um above the core's south edge to
                      the FIFO channel, with an empty slot on both sides
                      of each clock
   ==========  =====  ======================================================  ========

The west edge has 127 slots for its 123 pins. The empty slots keep each
clock port 17.64 um from the next port, so that the trunk from the port
keeps the trunk rule's spacing (run r15).

Lane ``j`` takes ``dig_data[24j +: 24]``, an eighth of the south edge, but
the lanes are not placed over their slices (section 1.2). The supply pins
are the TopMetal1 straps (section 3).

Every port that switches meets the block through a buffer of its own
(``sg13g2_buf_4``), inserted in placement: 365 ports got one in run r16. The clock
ports drive their trees, and ``scan_mode``, which both modes hold by case
analysis, keeps its net so that the repair of case-analysis ports can
buffer it for slew. The port buffers are kept from later repairs, which
would take out the buffer of a reset port that only a maximum delay
bounds.

3. Power grid
=============

The grid has Metal1 rails along the rows and TopMetal1 straps from south to
north, joined by a via stack at every crossing of a rail and a strap of
its net. The TopMetal1 straps are the block's supply pins, which the chip
joins from TopMetal2. Nothing of the block is on TopMetal2. Signals use
Metal1 to Metal5, and the router starts at Metal2. This core grid, with
Metal5 only in the macro grids, replaces the plan's Metal5 core straps and
was accepted as review change C1 on the results of run r06. The table gives
the layers of the grid.

.. table:: Grid layers

   =========  ===========  ========  =========  ====================================
   Layer      Direction    Width     Pitch      Connects to
   =========  ===========  ========  =========  ====================================
   Metal1     east-west    0.44 um   3.78 um    cell rails; TopMetal1
   TopMetal1  north-south  2.2 um    98.4 um    block pins, VDD and VSS alternating
                                                every 49.2 um
   Metal5     east-west    2.0 um    20.0 um    over each SRAM: its Metal4 pins,
                                                TopMetal1
   =========  ===========  ========  =========  ====================================

The core has no Metal5 straps. A Metal5 strap over a rail can only reach
the rail through a via as long as the core is wide, and the Metal2 to
Metal4 pads of that via would close every vertical signal track across it,
every 49 um. A strap between rails, or one joined to TopMetal1 alone,
leaves the rails under it without a connection.

Over each SRAM a grid of its own crosses the ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins on Metal4 with Metal5 straps every 20 um. ``VDD!`` holds the
lower third of a macro and ``VDDARRAY!`` the upper two, so every pin meets
several straps. ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD``, and
``VSS!`` to ``VSS``.

3.1 Strap pitch
---------------

The straps are the block's pins, so the static drop inside the block lies
along the Metal1 rails between straps of one net and in the via stacks
under the straps. The drop along a rail grows with the square of the strap
pitch ``p`` and in proportion to the current. Run r06 measured the drop on
the routed layout at the workload's power. Scaling the whole measured drop
with ``p^2`` and with the power overstates the share of the via stacks,
whose drop grows only with ``p``, so the pitch found this way is a safe
bound:

``p_max = 98.4 um x sqrt(V_limit / (V_r06 x P / 52.8 mW))``

The limit is taken as 2% of the slow corner's 1.08 V, which is stricter
than 2% of the 1.20 V at which the drop was measured. The table gives the
derivation.

.. table:: Strap pitch derivation

   ==========================================================  ==================
   Quantity                                                    Value
   ==========================================================  ==================
   Drop on VDD, run r06 (52.8 mW, typical corner, 1.20 V)      1.59 mV (0.133%)
   Drop on VSS, run r06                                        1.17 mV (0.098%)
   Limit ``V_limit``, 2% of 1.08 V                             21.6 mV
   Limit over the measured drop                                13.6
   Largest pitch at the workload's 52.8 mW                     about 360 um
   Largest pitch at the grid script's planning power, 250 mW   about 165 um
   Largest pitch for four straps of each net over the          104.2 um
   narrowest SRAM (416.64 um)
   Pitch used                                                  98.4 um
   ==========================================================  ==================

The drop alone would allow a pitch of about 165 um even at the planning
power, so the SRAMs set the pitch. Each SRAM needs four TopMetal1 straps of
each net to carry its current up from its Metal5 grid, and 98.4 um gives
the narrowest SRAM four. The grid script checks the straps over the
narrowest SRAM at every run and stops when there are fewer than four.

The worst VDD point of run r06 lies at the west end of a rail, about 60 um
beyond the first VDD strap (x 99.44 um) and beside the clock root buffers.
Away from that end the worst VDD drop is 1.15 mV. The rail model in the
grid script, a rail fed from both ends at four times the mean current
density of 250 mW, gives only 0.43 mV, so it underrates the drop more than
ten times over. The script keeps the model only as a coarse stop, and the
measured drop is the figure that counts.

4. Clocks and constraints
=========================

The three clocks enter on the west edge and are mutually asynchronous. Each
domain has its own asynchronous reset, released through ``evp_reset_sync``.
The constraints are written for two modes.

.. table:: Clocks

   ============  ===========  ===========  ======================  ===========
   Clock         Functional   Scan shift   Setup uncertainty       Hold
   ============  ===========  ===========  ======================  ===========
   ``clk_core``  7.142857 ns  40 ns        0.214286 ns, 1.2 ns     0.05 ns
   ``clk_link``  10 ns        40 ns        0.3 ns, 1.2 ns          0.05 ns
   ``clk_apb``   20 ns        40 ns        0.6 ns, 1.2 ns          0.05 ns
   ============  ===========  ===========  ======================  ===========

In the functional mode ``scan_mode`` and ``scan_en`` are held at 0 by case
analysis. In the shift mode ``scan_mode`` is held at 1 and ``scan_en`` is
free, so that its buffer tree and the capture paths are timed. Port budgets
count from the mean clock arrival at the port registers. Every port is
driven by ``sg13g2_buf_4`` and loaded with 20 fF.

.. table:: Port budgets

   ======================  =========  ==========  ================================
   Ports                   Clock      Functional  Shift
   ======================  =========  ==========  ================================
   ``dig_*``               core       4.64 ns     20 ns
   ``ser_*``               link       4.0 ns      20 ns
   ``apb_*``               APB        10 ns       20 ns
   ``scan_in[0..13]``      core       3.571 ns    20 ns, ``scan_out[0..13]`` too
   ``scan_in[14]``         link       5.0 ns      20 ns, ``scan_out[14]`` too
   ``scan_in[15]``         APB        10 ns       20 ns, ``scan_out[15]`` too
   ``scan_en``             core       held at 0   20 ns
   ======================  =========  ==========  ================================

Every path that leaves a register named ``cdc_`` for another clock domain is
bounded by a maximum delay of 7.0 ns without clock latency and has no hold
check. The bound is set once for each launching domain, so the paths of a
``cdc_`` register inside its own domain keep their setup and hold checks.
The three reset ports carry the same bound. No clock is cut from another as
a whole.

4.1 Clock tree plan
-------------------

The RTL holds 153 clock gates (``sg13g2_slgcp_1`` in ``evp_clock_gate``).
A trunk is a clock net that drives a buffer or clock-gate input. Trunks
route on Metal4 and Metal5 only, under the rule of section 5, and cross the
bank rows only in the 30 um gaps and the end columns. Leaf nets load only
register and SRAM clock pins. The tree is built after placement, with an
insertion delay of at most 3.0 ns and a skew of at most 0.6 ns on
``clk_core``, and each SRAM on the same leaf as the registers around it.
Section 8 describes the tree as built.

5. Long-life grade
==================

Timing is signed off at end of life. The grade is kept once, in
``constraints/evp_grade.tcl``, read by both modes' constraints and by the
flow's setup script.

.. table:: Long-life grade

   ==============================  ===========================================
   Item                            Value
   ==============================  ===========================================
   Late derate, cell delays        1.11 (5% variation, 6% aging)
   Late derate, nets               1.05
   Early derate, cells and nets    0.95
   Max transition, data            0.9 ns
   Max transition, clock paths     0.35 ns
   Clock trunk rule                ``evp_clock_trunk``, Metal4 and Metal5,
                                   width 0.40 um, spacing 0.42 um
   ==============================  ===========================================

The setup script reads the kit's technology LEF and standard-cell Liberty,
and stops when a value would loosen the kit's: a transition limit over the
kit's 2.5074 ns, a late derate under 1.0, an early derate over 1.0, or a
trunk width or spacing under the layer's minimum (0.20 um and 0.21 um). The
trunk rule is twice both minima and is kept in the database for the tree.
The SRAMs' own pin limit of 0.5952 ns is tighter than the grade and stays in
force.

6. Scan
=======

Every flop is replaced by its scan twin after the floorplan, with its test
enable on ``scan_en``. After the first global placement the flops are
stitched by place into 16 chains, each within one clock domain, and each
chain's end drives its ``scan_out`` through an AND gate with ``scan_mode``, so
the outputs stay at 0 in the functional mode. A register whose output feeds
only the data input of one register of its domain is kept directly ahead of
it, so no chain ends on the first stage of a synchronizer. ``scan_en`` and
``scan_mode`` get buffer trees in placement. The table gives the chains of
the layout of run r06.

.. table:: Chains, run r06

   ===========  ========  ===============  ==============
   Chains       Domain    Registers each   Registers
   ===========  ========  ===============  ==============
   0 to 13      core      580 to 581       8,127
   14           link      114              114
   15           APB       91               91
   ===========  ========  ===============  ==============

7. Placement results
====================

Placement runs at 140 MHz under the long-life grade, with the slow and fast
corners loaded and ideal clocks. The table gives the setup slack of ``make
place`` at ``LANES = 8`` at the slow corner in the functional mode
(``build/evp/reports/2_place_timing_slow.rpt``) for the frozen RTL, in the
build of run r16.

.. table:: Placed setup slack, slow corner, functional mode, run r16

   ============  ==========  ==========  ================
   Clock         WNS         TNS         Failing ends
   ============  ==========  ==========  ================
   ``clk_core``  -0.048 ns   -0.053 ns   2
   ``clk_link``  +2.551 ns   0           0
   ``clk_apb``   +6.524 ns   0           0
   ============  ==========  ==========  ================

The worst core path runs from the depth unit's metric register to its
slope register (6.63 ns of arrival). The two failing ends are repaired
after the tree, where setup at the slow corner reads +0.76 ns with the
built tree. Hold is -0.63 ns at the slow corner and -0.26 ns at the fast
one before the tree, into the SRAMs' inputs, as the plan foresees. Hold is
repaired after the tree.

7.1 Downsizing
--------------

The flow downsizes cells on paths whose setup slack lies above a floor,
after the first global placement, after the tree's repair and after the
first detailed route (``flow_downsize`` in ``flow/lib.tcl``). The floor is
the plain spare class's floor of 0.954 ns (section 11.2), the metal-only
stage's margin of 0.42 ns and a repeater hop's own delay and detour, so
that a path that downsizing slows keeps the plain class's reach. The placement-stage call runs ahead of the spare
groups, whose reach is taken from the slack that it leaves. The tool keeps
a round only where it saves area overall. In the builds of the merged RTL
the placement and tree rounds were taken back, and the routed round saved
3,804 um2 (1,200,951 to 1,197,147 um2) and took setup at the slow corner
from 0.215 to 0.279 ns. The saving is below the spread of cell area between
two builds (about 1%).

7.2 Register-file region
------------------------

A region near the west-edge APB pins was planned for the APB crossing, the
address decode, the counters and the answer register, so that a change of
the register map stays local, with the tables' read multiplexers left free
and adoption only with no new global-route overflow. It is written in
``flow/evp/region.tcl``, which finds the registers and the gates that serve
only them by netlist query, and runs only with ``FLOW_REGION=1``. It is not
used, because none of three attempts on the netlist of release 1.5 gave a
layout that passed the sign-off's timing checks. The table gives the
attempts against a build without the region.

.. table:: Register-file region attempts

   =========================  ==================  ===================  ====================  ========================
   Build                      Contents            Box                  Global route, over    Sign-off
   =========================  ==================  ===================  ====================  ========================
   no region                  none                none                 211 edges, 281        setup +0.401 ns, pass
                                                                       tracks
   attempt 1                  273 registers,      197 x 292 um beside  574 edges, 1,140      not run
                              1,315 gates         bank 0               tracks
   attempt 2                  as attempt 1        240 x 240 um under   360 edges, 436        setup -0.150 ns, slew
                                                  the lowest bank row  tracks                0.97 ns at 13 pins
   attempt 3                  229 registers, 606  200.8 x 200.8 um     117 edges, 118        setup +0.436 ns, slew
                              gates, without      at (30.24, 511.93)   tracks                1.094 ns at 9 pins
                              ``command_addr``
                              and the answer
                              register
   =========================  ==================  ===================  ====================  ========================

Attempt 2 failed setup on the table read path, which runs from
``command_addr`` in the region about 1.2 mm east through the calibration
read multiplexer and back to the answer register. Attempt 3 left both of
those registers free and met setup and hold in both modes, with less
congestion than the build without the region, but failed the slew limit on
two data nets of the correction unit about 1 mm away. One of them grew from
354 um to 984 um when the trunk stage routed the nets in the trunks' way
again, and no stage after it repaired slew at that time. No global route
showed real overflow. The trunk stage now repairs the nets that it
lengthens (section 8.3), but the region has not been tried again with that
repair, so it stays unused.

8. Clock tree
=============

Each clock gets its own tree from its port (``flow/evp/clock.tcl``). The
kit's Liberty limits every pin, clock pins included, to a fanout of 8. The
leaves are built with 7 sinks each, so that any leaf can take an SRAM clock
pin as its eighth load, and they aim at 0.30 ns of slew, which leaves
0.05 ns of the clock-path limit for routing. The tree is bounded to 0.30 ns
of skew. ``clk_apb`` is small enough for a tree of one level, whose port
would drive 13 leaf buffers, so every clock net over the fanout limit is
split by place into groups behind buffers of their own. The tree builder
sets each root buffer near the middle of its sinks, so a strong buffer
(``sg13g2_buf_16``) 10 um inside each clock port drives the long wire from
the west edge. The tree builder takes every size from ``sg13g2_buf_1`` to
``sg13g2_buf_16``, except that the tree of ``evp_compact`` above the leaf
buffers is built from ``sg13g2_buf_4``, ``_8`` and ``_16`` alone
(section 13.6).

A clock gate is a weak driver. Where the tree builder hangs more than one
buffer on a gate, a ``sg13g2_buf_8`` beside the gate drives them all,
because the gate's own drive over about 200 um of wire left 0.37 ns of
clock-path slew on the merged RTL of release 1.5 (0.31 ns with the buffer).

8.1 SRAM leaves
---------------

The tree builder gives each SRAM clock pin a branch of its own and times it
0.2 to 0.35 ns ahead of the registers at its pins. The flow then moves
every SRAM clock pin onto the tree of its registers. The registers of a
pin are those that launch into its port (through any logic) and those that
capture from its outputs. For each pin the old branch is removed first,
because it loads the clock gate above the bank's registers. Each leaf of
those registers within 150 um of the pin is then tried in two ways, by
joining the leaf or with a new buffer (or a buffer and a repeater at the
pin) beside the leaf's buffer under the same parent. Every way is timed,
and the one whose arrival lies nearest the middle of the registers'
arrivals wins, among those that keep the clock-path slew under 0.30 ns.
Its buffers are kept from later sizing, because hold repair would
otherwise speed the SRAM clock up to gain hold into the SRAM. In run r10
all twelve pins got a buffer beside a leaf and none joined a leaf. A new
buffer and its net get names of their own (``clkbuf_*`` and ``clknet_*``),
because a netlist cannot hold an instance and a net of one name.

8.2 Repair after the tree
-------------------------

Port budgets count from the mean arrival at the port registers, so the
constraints are read again once the tree is built, now with both modes.
The shift mode gets a scene at each corner, so that the repairs also see
``scan_en`` and the shift paths, which the functional mode holds constant.
Timing is then repaired in both modes at the slow and fast corners
together, with a hold margin of 0.1 ns, which the SRAM inputs need to keep
hold after routing.

The layout timer gives a net behind a tie cell no slew, so its repairs
left buffers there that drove long wires to the reset pins of registers
without reset, at 1.37 ns of slew by the sign-off's timer. Each such buffer
is replaced by a tie cell for each 30 um square of its loads (1,443
buffers by 5,257 tie cells in run r10). For the same reason the tree of
``scan_mode``, which both modes hold, is repaired once more with the port
released in the functional mode, after the repair on global routes.

The sign-off holds the slew at register clock pins to 150 ps at the
typical corner, which the flow does not load. At the worst such pin of run
r16 the typical slew was 0.63 times the slow one, so the routed ECO sizes
up every leaf driver whose register clock pins see more than 0.21 ns at the
slow corner (section 10.2).

8.3 Trunks
----------

Every net that drives a buffer or clock-gate input is a trunk. It carries
the rule ``evp_clock_trunk`` and routes on Metal4 and Metal5 alone. Every
other clock net is a leaf. The grade sets no rule for leaves, but the flow
holds them to Metal2 and Metal3, because leaf wire on Metal4 over a clock
buffer took the place of the trunk's via stack at the buffer's pin (run
r09). The rule and the layers of every clock net are set before global
routing. A trunk reaches each of its pins, which lie on Metal1, through a
via stack, and the trunk check allows wire below Metal4 only within
0.5 um of a pin.

Each trunk pin needs a rule-width landing on Metal4 above it. After the
tree is built, every buffer whose input and output are both trunks becomes
at least ``sg13g2_buf_4``, whose pins lie more than 1 um apart, and every
clock buffer and gate with a pin on a trunk is padded by two sites on each
side before the placement is legalized.

The router keeps a rule's double spacing to signal wires but only the
layer's own spacing to supply shapes. Before global routing, and again in
the routed ECO, each supply wire and via pad on Metal4 and Metal5 is
therefore ringed by a routing obstruction 0.21 um wide. The stages take
the obstructions out before they save the layout, so no supply shape of
the final layout lies inside one.

The stage ``trunks`` follows the routed ECO and routes the trunks again,
ahead of the signals near them, in three sessions (run r15).

1. Every net but the trunks is left out, and the trunks' wiring is taken
   out. Each cell pin of a trunk gets a via stack where the router's Via1
   stood, least-area patches on Metal2 and Metal3 and a rule-width Metal4
   landing, and two pins of a two-pin trunk within 5 um are joined on
   Metal4. The trunks are routed with supply shapes on Metal4 and Metal5
   ringed by 0.42 um of obstruction and SRAM shapes by 0.21 um. The router
   replaces the drawn stacks with its own, but with the landings drawn it
   stacks its vias over the pins.
2. A jog on Metal2 or Metal3 that the router still left at a pin is moved
   up to Metal4 over a new stack on the pin (``scripts/trunk_access.py``).
   Where the new stack's Metal4 landing meets the trunk's own Metal4 short
   of the old Via3, on which that wire ended, the wire is cut at the joint
   and its piece beyond is dropped, because the router's check of the
   joined trunks would find a dead end there. Via patches that reach out
   of a pin are turned to the via's other side and lengthened to the
   layer's least area. Every taper, which the router draws at the layer's
   width near a pin, is widened to the rule.
3. The trunks are marked special, so that the router leaves them as they
   are, and their shapes stand as obstructions, grown by 0.21 um on Metal4
   and Metal5. Every signal or leaf net too close to them is routed again.
   Each net that is now longer than before the stage is then repaired for
   slew and load 20% inside the limits, with every other net held by
   ``dont_touch``, every placed cell locked and the trunks still held, and
   the nets that the repair changed are routed again.
4. The trunks' wiring is joined back. The stage stops on any marker of the
   router's own check or any wiring fault. ``finish`` starts from this
   stage (``5_trunks``).

The repair of step 3 runs on both configurations
(``::design(trunk_repair)``). Without it, the trunk stage of run r30 took
``u_correct.g_plane[0].g_row[0].row_q[2]`` of ``evp`` from 416 um to
946 um, and its four loads saw 0.99 ns of slew at the sign-off's slow
corner, against the limit of 0.9 ns. The table gives the repair in the
release layouts of run r31, at the slow corner on the flow's nominal
extraction.

.. table:: Repair of the trunk stage, run r31

   ===========================================  ===========  ===============
   Item                                         ``evp``      ``evp_compact``
   ===========================================  ===========  ===============
   nets routed longer                           1,846        2,140
   wire added                                   17.9 mm      28.0 mm
   nets over the slew target of 0.72 ns before  2            3
   nets buffered                                1            2
   worst slew on the lengthened nets after      0.607 ns     0.661 ns
   ===========================================  ===========  ===============

8.4 Results
-----------

The table gives the trees of the final layout of commit 3821d15 (run r16)
at the slow corner, on the kit's nominal extraction that the flow reads
(``build/evp/reports/6_final_clocks.rpt``). Insertion and skew are taken
from the late arrivals at every register and SRAM clock pin.

.. table:: Clock trees, final layout, slow corner, run r16

   ============  =======  ===========  ============  ========
   Clock         Sinks    Earliest     Insertion     Skew
   ============  =======  ===========  ============  ========
   ``clk_core``  8,137    1.536 ns     1.801 ns      0.264 ns
   ``clk_link``  116      1.128 ns     1.243 ns      0.116 ns
   ``clk_apb``   91       0.461 ns     0.465 ns      0.004 ns
   ============  =======  ===========  ============  ========

The trees have 545 trunks and 1,476 leaves. The worst clock-path slew in
the flow's report is 0.247 ns (``clkbuf_2_4_0__000526_/A``). The project's
own checks extract with the kit's corner factors and read the kit's
Liberty. They read 0.264 ns at the same pin against the limit of 0.35 ns,
and a ``clk_core`` insertion delay of 1.881 ns with 0.230 ns of skew at the
slow corner, against 3.0 ns and 0.6 ns.

Each SRAM clock pin must lie within 0.15 ns of every register that
launches into its port or captures from it. The table gives the worst gap
over the twelve SRAM clock pins after each stage of run r16.

.. table:: SRAM clock window, slow corner, run r16

   ====================  ========================  ==========
   Stage                 Parasitics                Worst gap
   ====================  ========================  ==========
   global route          estimate from the routes  0.137 ns
   detailed route        nominal extraction        0.129 ns
   routed ECO            nominal extraction        0.117 ns
   trunks, final         nominal extraction        0.116 ns
   final, own check      kit's corner factors      0.121 ns
   ====================  ========================  ==========

In the own check the output register ``u_out_fifo.ser_data[33]`` is
clocked 0.121 ns before port B of the upper FIFO SRAM, which is within the
0.15 ns of the plan.

The project's trunk check finds no trunk segment or via off the rule in
the 545 trunks of run r16. It counted 378 pieces in run r06 and 136 in the
release layout of run r13 (131 with the check's two faults fixed). The
records of runs r09 and r15 give the causes and the changes.

9. Routing
==========

Signals route on Metal2 to Metal5. The global router keeps back 65% of the
Metal2 tracks, 50% of Metal3 and 15% of Metal4 and Metal5 for the detailed
router, because Metal2 holds most pin access. Detailed routing starts only
from a global route without overflow and with setup no worse than
-0.07 ns. Antenna diodes are placed after global routing, and the detailed
router mends the rest with jumpers. The table gives the routing of the
final layout of run r16 (commit 3821d15). The wire lengths are the
router's count on the final layout, after the trunk stage.

.. table:: Routing, final layout, run r16

   ============================================  ===================
   Item                                          Value
   ============================================  ===================
   Global route overflow                         0 (30 gcell edges
                                                 over the adjusted
                                                 capacity, all with
                                                 free tracks)
   Global route wire                             4.86 m
   Antenna diodes                                136
   Detailed route wire                           3.60 m
   Metal2, Metal3, Metal4, Metal5                0.77, 1.21, 0.69,
                                                 0.93 m
   Router markers                                0
   Antenna violations                            0
   ============================================  ===================

After global routing and after detailed routing, slew and capacitance are
repaired 20% inside their limits, because the sign-off times the slow
corner with 12% more wire capacitance than the kit's nominal extraction
that the flow reads. In run r16 the first pass of the global router left
12,548 tracks of overflow on 8,253 gcell edges, which its further passes
removed.

Detailed routing took 8 s on 8 threads in run r16 and ended without
markers, after 45 jumpers had been added against antenna faults.

10. Final layout
================

Fillers without decap close the rows, because the kit's decap cells break
rule M1.b beside routed Metal1. The final database, DEF and netlist are
written before any extraction. The GDS is the final DEF streamed by KLayout
with the kit's own standard-cell and SRAM layouts, and each port has its
pin shape and label on the datatypes of the kit's layer map. The table
gives the final layout of run r16 (``make gds``, commit 3821d15), with
setup at the slow corner and hold at the fast one, on the kit's nominal
extraction. The cell counts are taken from the final DEF.

.. table:: Final layout, LANES = 8, run r16

   ===========================  ======================================
   Item                         Value
   ===========================  ======================================
   Setup WNS, ``clk_core``      +0.547 ns (TNS 0)
   Setup WNS, ``clk_link``      +2.873 ns (TNS 0)
   Setup WNS, ``clk_apb``       +6.979 ns (TNS 0)
   Hold WNS, ``clk_core``       +0.124 ns
   Hold WNS, ``clk_link``       +0.141 ns
   Hold WNS, ``clk_apb``        +0.121 ns
   Shift mode, setup and hold   +12.478 ns and +0.121 ns
   Standard cells               67,855 (2,331 hold cells, 1,865 clock
                                buffers, 365 port buffers, 5,958 tie
                                cells, 136 diodes)
   Filler cells                 117,641
   Area of cells and SRAMs      1,665,012 um2 (56.5% of the core)
   ===========================  ======================================

The worst core path at the slow corner runs from the depth unit's metric
register (``u_depth.metric[2]``) to its slope register
(``u_depth.slope_found[9]``), with 5.92 ns from the launch clock pin to
the data pin. Its capture clock arrives 0.29 ns before its launch clock,
and the reconvergence credit gives 0.17 ns of that back.

The project's own timing summary of run r16, with the kit's Liberty and
corner factors, reads +0.161 ns of setup (functional mode, slow corner) and
+0.096 ns of hold (fast corner), with no failing end in either mode at any
corner. It reads less than the flow because of the Liberty revision and
the extraction factors (run r07). The table gives the sign-off of the same
layout in run r16, which passed every check.

.. table:: Sign-off of the final layout, run r16

   ===========================================  ============
   Item                                         Value
   ===========================================  ============
   Setup WNS by the sign-off, func, slow        +0.310 ns
   Setup WNS by the sign-off, shift, slow       +2.636 ns
   Hold WNS by the sign-off, each mode, fast    +0.107 ns
   DRC markers                                  0
   LVS                                          clean
   ===========================================  ============

``make final-picture`` draws the final layout into
``build/evp/reports/6_final.png``.

10.1 Views
----------

``make views`` writes the hand-off views into ``build/evp/views`` from the
final layout, each in a session of its own. The layout's die starts at
(0.24, 0.24) um, and the abstract writer keeps layout coordinates, so the
abstract stage moves every shape by that offset and KLayout moves the GDS
by the same. Both views therefore have their origin at the die's lower
left corner. The SDC views are written on the final tree with each
reference pin held by name, and their driving cells name no library, so
they can be read at any corner without the files that the constraint
sources read. Each corner's Liberty model is written in a session that loads
that corner's libraries alone, from the functional SDC view without its
driving cells, because the chip adds its own driver. The parasitics scale
the kit's nominal extraction by the sign-off's factors (resistance,
coupling and ground capacitance 1.00, 1.12 and 1.12 at the slow corner,
1.00, 0.88 and 0.88 at the fast one, 1.00 at the typical one), so the SPEF
views and the timing summary carry the sign-off's parasitics. The table
gives the views and how each is read back.

.. table:: Hand-off views

   =========================  ========================================  ==========================================
   File                       Contents                                  Read back by
   =========================  ========================================  ==========================================
   ``evp.gds``                final layout with the kit's cells and     KLayout: one top cell ``evp_top``, every
                              SRAMs, origin at the die corner           placed cell with a layout, 8 and 2 SRAMs,
                                                                        box equal to the die, a label on every
                                                                        abstract pin, nothing on TopMetal2
   ``evp.lef``                outline, 408 signal pins, VDD and VSS on  OpenROAD: pins against the interface
                              TopMetal1, Metal1 to TopMetal1 closed     specification's port table, edges, layers,
                              over the die                              digitizer order, closed layers, supplies
   ``evp.v``, ``evp_pg.v``    final netlist without and with supply     OpenSTA with the kit's Liberty, slow and
                              pins, fillers left out                    fast, and the supply pins of ``evp_pg.v``
                                                                        against the cells' LEF
   ``evp_func.sdc``,          constraints of each mode with the grade,  OpenSTA with the netlist alone, slow and
   ``evp_shift.sdc``          reference pins and numbers resolved       fast, no warning
   ``evp_slow.spef``,         parasitics of each corner                 the model comparison and the timing
   ``evp_fast.spef``,                                                   summary
   ``evp_typ.spef``
   ``evp_slow.lib``,          timing model of ``evp_top`` in the        OpenSTA, against flat timing of the
   ``evp_fast.lib``,          functional mode, one per corner           netlist and SPEF of its corner
   ``evp_typ.lib``
   ``evp_timing.txt``         derated WNS, TNS and failing ends of      written from the SDC and SPEF views
                              each mode, corner and path group, and
                              the worst path of each group
   =========================  ========================================  ==========================================

``make check-views`` runs every read-back and fails when any of them
fails. The model comparison times the ports with the model and with the
flat netlist under the same port constraints, with a tolerance of
0.020 ns on every slack and clock-to-output delay.
``make check-views-fault`` gives each check its bad input (a damaged
abstract and GDS, an SDC that sources a file, the plain netlist in place of
the one with supply pins, and the slow model timed at the fast corner), and
each check must reject it.

The model's setup and hold arcs hold the derates of the functional
constraints, but its clock-to-output arcs hold none, which its header
states. The reset ports are bounded by a maximum delay without clock
latency, which a Liberty arc cannot hold, so their 7.0 ns bound stays with
the chip. The three inputs that the RTL leaves unread (``apb_paddr[1:0]``
and ``apb_penable``) drive nothing and have no arc. There is no model of
the scan shift mode.

The views of the release layout of run r16 were built with ``make views``
from its final DEF and read back with ``make check-views`` and ``make
check-views-fault``. Every read-back passed, each corner's model agreed
with the flat timing within the tolerance, and every check rejected its bad
input. The derated timing summary of the views reads +0.311 ns of setup
(functional mode, slow corner) and +0.107 ns of hold (fast corner),
within 0.001 ns of the sign-off's figures. The integration notes, section 10, give the model
comparison. Run r08 had done the same for the layout of run r06.

10.2 ECO
--------

The routed ECO (``flow/evp/eco.tcl``, ``make eco``) is the stage
``5_eco`` of every build, between the detailed route and the stage
``trunks``. It repairs the layout to at least 0.42 ns of setup slack
(0.48 ns on ``evp_compact``, section 13.6) and 0.10 ns of hold slack on the
flow's nominal extraction, and keeps slew and capacitance 20% inside their
limits. The margins cover the differences found in run r07. The own timing
reads up to 0.37 ns less setup and 0.03 ns less hold than the sign-off,
and the sign-off reads about 0.04 ns less setup than the flow's
extraction.

The stage first sizes the buffer that drives each SRAM clock pin whose gap
to its registers exceeds 0.10 ns. Every size from ``sg13g2_buf_1`` to
``sg13g2_buf_16`` is timed twice at the slow corner, on the nominal
extraction and on the same wires with the kit's maximum resistance (1.17)
and the sign-off's capacitance (1.12), because a weak buffer on a long wire
moves most with resistance. The size whose worse gap of the two is least
wins, among those that keep the clock-path slew 0.05 ns under its limit.
It then sizes up every leaf driver, one size at a time up to
``sg13g2_buf_16``, until no register or SRAM clock pin on its leaf sees
more than 0.21 ns of slew at the slow corner on the nominal extraction
(section 8.2). The buffers of the SRAM
clock pins are left out of this step. The wire stays as routed, and the
changed cells are routed again incrementally. Setup, hold, slew and
capacitance are then repaired with incremental routing only where a margin
is missed. The stage checks placement, routing, antennas and supplies
before it saves the layout.

The table gives the SRAM clock drivers that the stage resized in run r16,
with the worse of the two gaps before and after.

.. table:: SRAM clock drivers resized by the ECO, run r16

   ==================================  ================  =================  ==========  ==========
   Clock pin                           Driver before     Driver after       Gap before  Gap after
   ==================================  ================  =================  ==========  ==========
   ``u_correct.g_bank[4]``, port A     ``sg13g2_buf_2``  ``sg13g2_buf_1``   0.129 ns    0.102 ns
   ``u_out_fifo.u_sram_high``, port B  ``sg13g2_buf_8``  ``sg13g2_buf_16``  0.123 ns    0.118 ns
   ==================================  ================  =================  ==========  ==========

No size brought either pin within 0.10 ns, and both stay within the
0.15 ns of the plan. The leaf step then sized 49 leaf drivers, every one
from ``sg13g2_buf_1`` to ``sg13g2_buf_2``. Before, their worst clock pins
saw 0.210 to 0.237 ns of slew at the slow corner, and after, 0.115 to
0.128 ns. Setup kept its margin, but hold at the fast corner missed its
margin by 0.001 ns, so the repair resized 120 cells and added 1,300 hold
buffers, because the route stage repairs hold to 0.05 ns only. The next
table gives the layout of run r16 before and after the stage, on the
nominal extraction.

.. table:: Routed ECO, run r16

   =========================================  ===========  ===========
   Item                                       Before       After
   =========================================  ===========  ===========
   Setup WNS, slow corner                     +0.541 ns    +0.540 ns
   Hold WNS, fast corner                      +0.099 ns    +0.121 ns
   Worst SRAM clock gap, slow corner          0.129 ns     0.117 ns
   Pins over a slew or capacitance limit      0            0
   Router markers                             0            0
   =========================================  ===========  ===========

10.3 Metal density
------------------

The block carries no metal fill. The rows are closed with filler cells, and
no fill shape is added on any metal layer. The sign-off DRC of run r06 did
not check density, and no density figure of the block was measured. The
kit's minimum densities apply on Metal1 to Metal5 in every window of
800 x 800 um, and such windows lie wholly inside the block, so the block
needs fill once it is in the chip.

Fill and density are therefore left to the chip. The chip must fill inside
the block's outline on the merged layout, on Metal1 to Metal5 and
TopMetal1, because the abstract closes those layers over the whole die. It
must then run the kit's density rules on the merged chip, and time the
block again with the fill where the fill is dense beside the block's wires.
The integration notes, section 8, give the same rules to the chip team.

10.4 Functional ECO of release 1.2
----------------------------------

Release 1.2 changes the counter clear (interface specification, section 3)
on the final layout of release 1.1, whose database, routing, clock tree,
trunks, pins and power grid stay as they are. The make targets that start
with ``eco-`` run it in ``build/evp_eco``, after ``make gds`` has rebuilt
release 1.1 in ``build/evp``. Release 1.3 carries the change in its RTL, so
its tree holds no patch. Release 1.2 is rebuilt with ``make eco-gds`` at
commit e8f031d, where the steps below were run. Steps 3 and 4 put new cells
on fill sites, which changes the base layers, so a change on the release
1.3 layout takes the spare cells instead (section 11.8), and
``scripts/eco_place.py`` and ``flow/evp/change.tcl`` are no longer in the
tree.

1. ``make eco-source`` copies ``rtl/``, ``tb/`` and ``design.json`` and
   applies the patches of ``eco/``. The copy is synthesized with the
   project's synthesis script.
2. ``scripts/eco_patch.py`` compares the next state of every register of
   the frozen and the patched netlists. A register whose cone differs in
   structure is compared by its truth table where it has at most 24 inputs
   and otherwise in 4,096 random patterns. For each register that differs
   it searches for one library gate, on nets of the routed netlist, whose
   output is the new next state, and leaves out nets that the gate would
   take past the Liberty's fanout limit of 8.
3. ``scripts/eco_place.py`` puts each gate on the sites of fill cells in
   one row, near the centre of the cells that it reads and drives, where no
   wire or via of another net lies on Metal1 or Metal2 over it and outside
   the padding of the trunk cells. Fill cells fill the sites left over.
4. ``flow/evp/change.tcl`` reads the release 1.1 database, starts
   incremental global routing, adds the gates and fill cells, rewires the
   registers' ``D`` pins and routes only the touched nets. It stops unless
   setup keeps 0.42 ns and hold 0.10 ns through the new gates at every
   corner, the margins of the routed ECO, and unless placement, routing,
   antennas and supplies check clean.

Of the 8,332 registers, 4,638 differ in structure between the two
syntheses, 3,037 of them were compared by truth table, and 4 differ in
function: bit 0 of each counter. Each gets one ``sg13g2_a21o_1`` whose
inputs are a copy of the clear, the counter's count strobe and the old next
state, so the new next state is the old one, or 1 where the clear meets a
count. The table gives the gates of run r17.

.. table:: Gates of the ECO, run r17

   ================================  ==============  ===============  ==================================
   Gate                              Site (um)       Register         Inputs (A1, A2, B1)
   ================================  ==============  ===============  ==================================
   ``eco_u_regs_events_accepted_0``  629.76, 604.80  events accepted  ``net11723``, count, old D
   ``eco_u_regs_events_dropped_0``   628.80, 627.48  events dropped   ``net11723``, count, old D
   ``eco_u_regs_frame_errors_0``     729.12, 510.30  frame errors     count (``net4009``), ``net17020``,
                                                                      old D
   ``eco_u_regs_records_written_0``  607.68, 642.60  records written  ``net11723``, count, old D
   ================================  ==============  ===============  ==================================

Each gate took the sites of one ``sg13g2_fill_8`` and left one site, which
an ``sg13g2_fill_1`` fills. The router changed the wires of 14 nets: the
four new outputs, the four old next-state nets, the clear copies
``net11723`` and ``net17020`` and the four count nets. On the flow's nominal
extraction the paths through the new gates keep 1.938 ns of setup and
0.261 ns of hold slack.

11. Spare cells
===============

Spare groups are placed over the standard-cell area, so that a late change
can be made in the metal layers alone. A change then connects spare gates
and flops by new wires and vias and leaves every transistor, well and
contact as it is. Every spare name starts with ``spare_``, and a group's
cells share the prefix ``spare_gNNN_``, so that a later frozen table and the
project's checks find them by name. The groups, their grid and their flops
are sized from the one change made on release 1.3's spares, which used
1 of 571 spare flops, 8 of 5,133 spare logic gates and 16 of 459
``sg13g2_buf_2``, and whose repeaters ran out first.

11.1 Contents of a group
------------------------

The change of release 1.4 spent two of every three spares on repeaters, and
a gate with two remote inputs found no second repeater near it, so every
group holds two ``sg13g2_buf_2``. Its logic was a decode, a select and a
held flag (3 nand2, 2 nor2, 1 mux2, 1 a21oi, 1 inv). Each of these terms can
be built from nand2 gates alone: an inverter is a nand2 with both inputs
joined, a nor2 is a nand2 of two inverted inputs followed by an inverter, a
select is three nand2 and an inverter, and an a21oi is a nand2 and an
inverter into a nor2. A group therefore holds one ``sg13g2_nand2_1`` as its
only logic gate. The nand2 is also the faster of the two. A nor2 took
0.56 ns at the plain distance and set the floor of every class, where the
nand2 takes 0.50 ns (section 11.2). With a tie cell for every input (below),
a nor2 in each group would add 21.8 um2, or 40% of a plain group. Within the
buffer's reach of 130 um lie four or five groups, so a change finds four or
five nand2 and twice as many repeaters around a point, and a change of
release 1.4's size draws on the groups around it through their repeaters.
The table lists the gates of every group.

.. table:: Gates of a spare group

   =======  ========================  ======  ======================================
   Type     Cell                      Count   Typical use
   =======  ========================  ======  ======================================
   buf      ``sg13g2_buf_2``          2       repeater, a copy of a loaded net
   nand2    ``sg13g2_nand2_1``        1       enables, set and clear terms, inverter
   dly      ``sg13g2_dlygate4sd3_1``  0 or 1  hold delay into the banks
   =======  ========================  ======  ======================================

The groups in the interpolator channel between the bank rows carry the
delay cell, because an SRAM input needs 0.34 ns of hold plus the 0.15 ns
window. Elsewhere a change that feeds a register from a neighbour through
one spare gate keeps about 0.15 ns of hold at the fast corner, and the
release 1.4 change used no delay cell.

Every input is tied low by a ``sg13g2_tielo`` of its own, so that each tie
net has exactly one load. A change that takes an input then cuts that
input's tie alone, and every other tie stays as routed. The gates stand in
one row. The tie of a gate's first input stands in the row above the gate,
and the tie of its second input in the row below, each at the gate's own
offset, so that a tie lies within one row and one cell width of its pin.
Each spare flop (``sg13g2_sdfrbp_1``) stands in a row of its own beyond the
tie rows, with the ``sg13g2_tiehi`` for ``RESET_B`` and the
``sg13g2_tielo`` for ``D`` to its left, where both pins lie. Its tiehi is
the farthest tie from its pin (10.5 um on the placed layout). Gate outputs
and the flop's ``Q_N`` are left open, and the flop's clock, ``SCE``,
``SCD`` and ``Q`` are connected as section 11.6 gives.

The table gives the cells and area of each kind of group.

.. table:: Size of each kind of group

   ==============  =====  =========  ==========
   Kind            Cells  Inputs     Area (um2)
   ==============  =====  =========  ==========
   plain           7      4          54.4
   channel         9      5          78.0
   core            10     4, 2 flop  137.9
   channel_core    12     5, 2 flop  161.5
   apb, control    13     4, 4 flop  221.4
   ==============  =====  =========  ==========

A plain group's gates lie within 2.2 um across of the group's centre, and
a channel group's within 4.6 um across and 1.9 um up or down. The
derivations below take the spread as 6 um. The outer buffer of a
channel_core group stands 6.5 um from its centre, which the row of margin
of the lattice (section 11.3) covers, and the spare check measures every
gate where it stands.

11.2 Reach
----------

The reach of a spare type is the longest detour, in Manhattan distance,
from the net that a change taps and to the load that the spare drives, at
which a path through the spare still keeps the metal-only stage's setup
margin of 0.42 ns. Three parts are counted at the slow corner:

1. The tapped net's added delay. A change taps a register, buffer or
   inverter output, so the weakest of ``sg13g2_inv_1``, ``sg13g2_buf_1``
   and ``sg13g2_sdfrbpq_1`` drives it. The delay is read from its Liberty
   table as the increase from a load of 10 fF, the net's own, to that load
   plus the detour wire and the spare's input pin, for each arc and edge,
   and the wire's Elmore delay is added.
2. The spare's own delay into the detour wire and one load pin (5.20 fF,
   the largest input of the group). A delay cell and a flop count only
   what the detour adds, because the delay cell is there for its delay and
   a new register starts a path of its own.
3. The output wire's Elmore delay.

Cell delays take the grade's late derate of 1.11, which holds both the
variation and the end-of-life aging, and wires the late net derate of
1.05, on the worse of Metal2 and Metal3 with the sign-off's slow
capacitance factor of 1.12 (2.535 ohm/um, 0.205 fF/um). The input slew at
the spare is 0.3 ns, and its output slew must stay under the flow's slew
target of 0.72 ns (0.9 ns less the 20% repair margin).

A path can take a spare at a distance only where its slack covers the
margin and that delay. The reach is therefore set against the slack of the
paths near the spare on this layout, read after the first global placement
and the placement-stage downsizing. A region with slack gets a longer reach
and a coarser grid, and a region without gets a denser grid. Three classes
of grid are used. The plain grid's pitch is the measured repeater hop of
``sg13g2_buf_2`` on release 1.3 (127 to 130 um in run r22), so its radius is
R = 65 um, and a cell lies within R plus the 6 um spread plus 5 um of
legalization of every gate of its group. The floor of a class is 0.42 ns
plus the delay of its slowest type at that distance, or of ``sg13g2_buf_2``
over one pitch, whichever is larger.

The table gives the classes that ``scripts/spare_reach.py`` derives from the
slow Liberty, with each type's delay at the class distance. With the nand2
as the only logic gate, the repeater hop sets every floor.

.. table:: Grid classes, slow corner, end of life

   =======  =====  =====  ========  =====  ======  =====  =====  =====  =====
   Class    R      Pitch  Distance  Floor  Set by  buf    nand2  dly    buf
            (um)   (um)   (um)      (ns)           (ns)   (ns)   (ns)   hop
                                                                        (ns)
   =======  =====  =====  ========  =====  ======  =====  =====  =====  =====
   dense    48.8   97.5   59.8      0.893  buf     0.404  0.450  0.202  0.473
   plain    65.0   130.0  76.0      0.954  buf     0.433  0.504  0.243  0.534
   coarse   130.0  260.0  141.0     1.232  buf     0.554  0.706  0.397  0.813
   =======  =====  =====  ========  =====  ======  =====  =====  =====  =====

The reach of each type is the distance at which its delay reaches its
class's floor less the margin. The spare check holds every standard cell to
these values, which the table gives.

.. table:: Reach of each spare type by grid class (um)

   =======  ===  =====  ===
   Class    buf  nand2  dly
   =======  ===  =====  ===
   dense    97   66     174
   plain    130  84     201
   coarse   260  171    321
   =======  ===  =====  ===

As an example, ``sg13g2_nand2_1`` at 76 um adds 15.6 fF and 193 ohm of wire.
The tapped net's driver takes 0.151 ns longer (derate included) for the
wire and the 2.88 fF input pin added to its 10 fF, and the wire adds
0.002 ns. The gate itself takes 1.11 x 0.315 ns = 0.349 ns into the wire
and the 5.20 fF load pin, and the output wire adds 0.003 ns, 0.505 ns in
all with 0.248 ns of output slew. The plain floor of 0.954 ns is set by the
repeater hop (0.534 ns over 130 um). The downsizing of the placement, tree
and routing stages must stop at that floor, so that the paths that it slows
keep the plain class's reach. A path with less slack than its class's floor
can take a spare only nearer than the class distance, and the layout
session counts such cells.

11.3 Grid and count
-------------------

The placement stage places the groups after the first global placement and
the downsizing. It reads the worst setup slack through every standard
cell's output on the placement estimate, and divides the core into tiles
of the plain pitch (130 um). A tile's slack is the slack that 90% of its
cells keep (the 10% quantile). A tile whose slack is under the plain floor
is dense, one under the coarse floor is plain, and the rest, with tiles
that hold no timed cell, are coarse. The flow writes the tiles and their
classes to ``spare_places.txt`` of the build, which the spare check reads.

The plain and coarse classes share one lattice. In coordinates turned by
45 degrees (x + y and x - y) the diamonds of Manhattan radius r become
squares, and a lattice of radius r is a square grid of pitch 2r whose
diamonds tile the core. The coarse lattice (radius 2R) takes every other
point of the plain one in both directions, so a coarse point serves every
class. The dense tiles add points of a lattice of their own radius. Both
lattices stand one row (3.78 um) closer than their radius, so that a group
moved onto free rows leaves no sliver uncovered. The candidates are the
coarse points, the plain points within R of a plain or dense tile, and the
dense points within the dense radius of a dense tile.

Every standard cell needs a point within its tile's lattice radius, and so
does the row space outside the blockages, sampled every 15 um in every
fourth row, because repair and the incremental placement still put cells
there. A candidate is dropped where every cell and sample that it serves
has another point within its radius. Points of a coarser lattice in tiles
of a finer class are tried first, then points outside the tiles of their
own class, then the rest. A border between two classes is thus served
once. A group is placed on the nearest free rows within its lattice radius
of its point, outside the SRAM halos and the blockages of the floorplan, and
is fixed there (FIRM), so that the placer and the legalizer place the logic
around it.

A coverage step then finds every cell, and the place of every port buffer
still to come, whose nearest group centre is farther than its tile's R,
and places a group in the middle of such cells. The cells left are listed
in ``reports/spares_uncovered.rpt`` of the build. A second coverage step
holds every cell and row sample to a ``clk_core`` spare flop within the
flops' reach of section 11.5 less the spread and legalization, because a
flop's group stands off its grid point and repair still puts cells in the
rows. That distance is 313 - 6 - 5 = 302 um on ``evp`` and
300.2 - 6 - 5 = 289.2 um on ``evp_compact``. Where a cell or sample has no
flop within it, a group with a flop is placed in the middle of those
without one, while the power budget of section 11.5 lasts.

The groups must stay within the area target, 3% of the final cell area,
which the placement does not yet know. The plan therefore takes the cell
area at the spare step times its growth to the final layout (1.086 in
release 1.5, taken as 1.08), and aims at 2.95% of it, which leaves 0.05
points for the cells that only spares load. Its estimate counts the area of
every lattice point's group by its kind, the receiving pairs, the extra
area of the flop groups and ten groups for the coverage step. Where the
lattice asks for more, the dense tiles with the most slack take the plain
class, as few as fit (found by bisection), and their cells count among the
cells under their tile's floor. The flow prints the budget, the estimate
before and after, and the tiles that changed class. The dense points cost
most for their area, because a dense tile needs 1.8 times the points of a
plain one and its border ring is served at the dense radius. On the
netlist of release 1.7 the slack at the first placement put 61 tiles of
``evp`` in the dense class (36 in release 1.5), and without the budget the
groups took 3.40% of the final cell area (run r30).

A tile of 130 um holds 4.2 dense, 2.25 plain or 0.56 coarse points. The
table gives the budget, the tiles and the groups of the release 1.7
layouts, from the placement log and the spare check of each configuration.

.. table:: Grid of the release 1.7 layouts, run r31

   =======================================  ===================  ===================
   Figure                                   ``evp``              ``evp_compact``
   =======================================  ===================  ===================
   cell area at the spare step              973,890 um2          974,527 um2
   budget, 2.95% of 1.08 times that area    31,028 um2           31,048 um2
   estimate before and after the budget     37,631, 31,017 um2   32,313, 30,787 um2
   dense tiles given the plain class        38 of 61             9 of 32
   tiles dense, plain, coarse               23, 87, 77           23, 86, 51
   cells under their tile's floor           5,965 of 55,919      3,440 of 55,882
   lattice points                           559                  555
   points that no cell needs                141                  149
   points dense, plain, coarse              142, 191, 85         150, 187, 69
   groups on the grid and crossings         418                  406
   groups of the coverage step              7                    5
   groups added for the flops' reach        0                    0
   groups in all                            425                  411
   spare cells, area                        3,355, 30,981 um2    3,282, 30,658 um2
   share of the final standard-cell area    2.85%                2.81%
   =======================================  ===================  ===================

The target is at most 3% of the block's cell area. The final layout of
``evp`` holds 1,088,636 um2 of standard cells without fill and macros by
the spare check, and 1,089,556 um2 by the power analysis. With the 43 cells
that only the spares load (section 11.5) the spares take 31,320 um2, 2.87%
of the latter. On ``evp_compact`` the spares and the 40 cells that only
they load take 30,961 um2, 2.84% of 1,090,676 um2 by the power analysis. The
tie cells are 1,925 of the 3,355 spare cells of ``evp`` and 13,976 um2 of
the area, so the share stays near 3% while every input has a tie of its
own.

11.4 Protection
---------------

The spare gates and tie cells are marked ``dont_touch`` as soon as they are
placed, so that no repair sizes, removes or reuses them, and the step that
replaces buffers behind tie cells leaves them alone. The spare flops are
marked once the tree is built, because the tree builder stops on a
``dont_touch`` sink.

The trunk cells are padded by two sites after the tree (section 8.3), and
their padding holds the Metal4 landing above their pins. The padding is set
again in global routing and in the routed ECO, so that no repair buffer,
antenna diode or later legalization comes into it, and the fixed groups stay
clear of it too.

11.5 Kinds of group and spare flops
-----------------------------------

A spare flop on an ungated leaf is clocked at every edge. At the workload
a ``clk_core`` spare flop with its share of the leaf costs about 7.6 uW, a
``clk_link`` one 5.5 uW and a ``clk_apb`` one 2.7 uW (run r21). The budget
of 0.6 mW therefore allows about 79 ``clk_core`` flops, of which the
spares' leaf buffers and leakage take a few.

Each tile that holds at least a quarter of a crossing's registers (and at
least its densest tile) gets one group with a receiving pair, two flops of
the receiving domain side by side, so that a new signal can cross through a
two-stage synchronizer. The APB crossing receives APB writes in
``clk_core``, and the FIFO control receives core-side flags in
``clk_link``. What the pairs leave of the budget sets the plain flops: one
``clk_core`` flop per k plain groups, on a staggered grid of radius
R x sqrt(k), and each flop point takes the nearest grid point of any
class. The smallest k of 6 to 8 whose grid fits the budget is taken. A
cell lies within the flop grid's radius of a flop point, and the flop
within the coarse class distance (141 um) of that point, so the reach of
the flops is the grid's radius plus 141 um. On ``evp`` the grid at k = 6
has more than the 75 points that the budget holds, so k is 7. On
``evp_compact`` the FIFO control spans two tiles and has two pairs, and
k = 6 fits. The table gives the flops of the release 1.7 layouts (run r31).

.. table:: Spare flops, run r31

   ======================================  ======================  ======================
   Figure                                  ``evp``                 ``evp_compact``
   ======================================  ======================  ======================
   receiving pairs                         2                       3
   plain groups per flop (k)               7                       6
   flop grid radius                        172.0 um                159.2 um
   plain ``clk_core`` flops                66                      67
   flops in all                            68 ``clk_core``,        69 ``clk_core``,
                                           2 ``clk_link``          4 ``clk_link``
   flop power by the estimates above       528 uW                  546 uW
   reach of the flops                      313.0 um                300.2 um
   detour delay at that reach              0.799 ns                0.770 ns
   ======================================  ======================  ======================

The spares' power is read per instance from the sign-off's power report on
the workload (typical corner, the bench's activity) by ``make
power-analysis``. The table gives it for the release 1.7 layout of ``evp``
(run r31). No leaf buffer of ``evp`` drives spare flops alone. The cells
that only spares load are 14 hold cells and 29 repair buffers and inverters
on the flops' scan data and scan enable inputs. The power analysis of
``evp_compact`` reads 0.510 mW for its spares and the cells that they alone
load: 438.6 uW in its 73 spare flops, below 1 uW in its 3,209 spare gates
and tie cells, 70.5 uW in 13 ``clk_core`` leaf buffers that drive spare
flops alone, and 0.6 uW in 27 hold and repair cells.

.. table:: Spare power on the workload, evp, run r31

   ==============================================  ============
   Cells                                           Power
   ==============================================  ============
   70 spare flops                                  425.3 uW
   3,285 spare gates and tie cells                 below 1 uW
   43 cells that only spares load                  1.9 uW
   spares and the cells they alone load            428 uW
   ==============================================  ============

The budget of 0.6 mW holds on its own measure. On the build of the merged
RTL (run r25) a flop with its share of a shared leaf cost about 9.0 uW,
more than the 7.6 uW of run r21, so the share by sinks would have put the
spares at about 640 uW. That share is an
estimate, because the leaf buffers would stay for the design's registers
without the spares.

.. table:: Kinds of spare group

   ==============  ===================================  ======================
   Kind            Place                                Flops
   ==============  ===================================  ======================
   plain           the rest of the core
   channel         between the bank rows                (delay cell)
   core            a flop point                         1 ``clk_core``
   channel_core    a flop point between the bank rows   1 ``clk_core``
   apb             APB crossing tiles                   2 ``clk_core``
   control         FIFO control tiles                   2 ``clk_link``
   ==============  ===================================  ======================

11.6 Clock and scan
-------------------

Each spare flop's clock pin is joined to its domain's clock port net before
the tree is built, so the tree builder takes it as a sink of the ungated
root. After the tree each spare flop moves to the nearest ungated leaf of
its domain that has room under the fanout limit of 8, where that leaf's
buffer is within 80 um and at least 10 um nearer, and the branches so
emptied are removed. A spare flop then shares a leaf with the design's own
registers, and a leaf of its own remains only where no such leaf lies
near. Its ``SCE`` is on ``scan_en``, and the flops are stitched by place
into the chains of their domain with the design's own registers. A change
that uses a spare flop therefore touches no clock net, and the flop stays
in its chain.

11.7 Checks of the spares
-------------------------

``make own-spares`` checks a layout (``scripts/check_spares.py``), and
``make spares-placed`` the placed design in CI:

- every spare is placed and named with the master of its type, every group
  holds its kind's cells, two ``sg13g2_buf_2`` among them, and the figure
  gives the spares' share of the standard-cell area;
- every input is tied as section 11.1 gives, by a tie cell of its group on
  a net with exactly one load, a gate's tie in the next row and a flop's in
  its own row, with the tie's pin within 12 um of the input, and on the
  routed layout every wire of a tie net within 12 um of its tie or its
  input;
- gate outputs and ``Q_N`` are open, and a flop's ``Q`` goes only to the
  next scan element;
- each flop is on an ungated leaf of its own domain (on the final layout;
  on its domain's root net at placement) and on a chain of that domain;
- no spare pin but a flop's clock is on a clock net;
- every standard cell has a spare of each type within that type's reach in
  its tile's class, and a ``clk_core`` flop within the flops' reach, and the
  reach file was derived with the flow's margin, hop, spread and
  legalization;
- the flops cost at most 600 uW at the figures of section 11.5, and every
  crossing tile has exactly one receiving pair;
- no spare lies in an SRAM halo or, on the final layout, in a trunk cell's
  padding.

The case ``tests/cases/spares_bad.txt`` removes the groups of the dense
tiles and unties one input, ``tests/cases/spares_bad_stub.txt`` puts a
flop's ``D`` on the tie net of a buffer input and moves another tie 20 um
from its input, and
``tests/cases/spares_bad_budget.txt`` adds 20 ``clk_core`` flops to a
group. The check must fail on each. The floorplan check also holds every
spare to the SRAM halos and the rows on the placed design in CI.

After a metal-only change the check takes the list of spares that the
change uses (``--used``, one spare a line with the pins that it connects).
Those spares must be connected on the listed pins, and every other spare
is checked as above. A connected spare that the list lacks fails the
check, and so does a listed spare that is still tied. The check then
reports the free spares left by type and by ninth of the core. The case
``tests/cases/spares_used_bad.txt`` leaves a used spare out of the list,
and the check must fail on it.

11.8 Metal-only change
----------------------

A change on the spares leaves every cell, well, contact and the first
metal's cell shapes as released, and adds wires and vias on Metal1 to
Metal3. It is made as a stage of its own, in ``build/evp_eco`` or
``build/evp_compact_eco``, on the final database of the configuration's
release, which ``make`` rebuilds in ``build/evp`` or ``build/evp_compact``:

1. The rebuilt base is compared with the release's digest,
   ``signoff/evp_release_1.7.digest`` or
   ``signoff/evp_compact_release_1.7.digest`` (``scripts/base_digest.py``),
   which holds the die, the rows and a SHA-256 per row over every instance
   with its master, status, place and orientation, fill included. Any
   difference stops the stage, because new metal drawn for another
   placement would not fit the released masks.
2. The change file in ``eco/`` names the new register, the next states of
   the registers that change, and each gate, of a spare type, with the nets
   of the frozen netlist that it reads. A net stands for itself and its
   copies through buffers and inverter pairs.
3. ``scripts/eco_spare.py`` maps the change onto spares. A new register
   takes a free ``clk_core`` spare flop, which keeps its leaf, ``SI`` and
   ``SE``, and whose ``RESET_B`` moves from its tie to the nearest leaf of
   the register's reset with room under the fanout limit. Each gate takes
   the free spare of its type, near the median of what it connects, with
   the fewest repeaters and then the shortest wire to its nets and load.
   Where a net or load lies beyond the type's reach (section 11.2), a chain
   of ``sg13g2_buf_2`` spares carries it, with no hop longer than 195 um.
   A spare is rejected where another net's Metal1 or Metal2 shape lies on
   a pin that the change uses. No tap may take a net past 8 loads, and a
   tapped copy must keep 0.47 ns of setup on the placement estimate (the
   stage's margin of 0.42 ns and 0.05 ns for the load).
4. Before any routing, the equivalence checker proves the changed netlist
   equal to the patched RTL, and an undecided point fails the step. The
   case ``tests/cases/status_dropped_bad.change`` leaves out one term and
   must fail the proof.
5. ``flow/evp/eco_timing.tcl`` times every changed path and every path
   through a tapped net with its added load, recovery and removal of the
   new register included, at the slow scenes with the grade's derates for
   setup and the fast scenes for hold. The stage stops below 0.42 ns of
   setup or 0.10 ns of hold.
6. ``flow/evp/eco_route.tcl`` routes only the new branches. In a scratch
   layout read from the DEF, every other net is held as special wiring with
   its shapes. A tapped net keeps its wiring, held the same way, and its
   branch is routed from the new pins to its nearest old pin. The router
   cannot enter that pin beside the held via, so the via is left out of
   the scratch layout and the splice joins the router's way in to the old
   via by a Metal2 jog. A net that loses a pin loses only the dead end to
   that pin. Branches are held to Metal2 and Metal3 and reach pins on
   Metal1, so Metal4, Metal5 and TopMetal1 keep every wire and via. The
   routed nets are spliced into the base DEF text, and the stage checks
   that every held net is unchanged, no tapped net lost a shape, nothing new
   lies on Metal4 or above, and the router, the wiring check and the
   antenna check find nothing.

Each input of a group is tied from a tie cell of its own (section 11.1),
so a used input takes its tie net out whole and no other tie net is cut.
The mapping stops where a change names a gate type that the groups do not
hold, so a change is written in buf_2 and nand2 gates.

A change brings its own sign-off configuration, ``signoff/evp_eco.toml``,
which keeps ports, pins, pin order, outline, placement, clock tree and base
layers against the rebuilt released layout of the same run, with Via3 to
TopMetal1 in its layers. Its goals are no cell added, removed, resized or
moved and at most the number of routed nets that the mapping plans.
``make eco-signoff`` also compares the ECO GDS with the released GDS of
the same run by an XOR of every layer below Metal1
(``scripts/gds_xor.py``), which must be empty. ``make eco-dry-run`` takes
the stage through a change that connects no spare
(``tests/cases/eco_empty.change``) and passes only where the result keeps
the release's base and GDS digests. ``make signoff`` runs it on both
configurations.

12. Checks
==========

The placed design is held to this specification by
``scripts/check_floorplan.py``, which CI runs. It checks the outline and
margins, the utilization, the macro orientations, places and channels, the
halos, the pin edges and the digitizer order, the layers, and that the 16
chains each stay in their domain and end at their gated ``scan_out``. The
case ``tests/cases/floorplan_bad.txt`` damages the placed design (a bank
turned, two digitizer bits swapped, a pin moved off its edge, two chain heads
exchanged), and ``make check-floorplan-fault`` passes only when every one of
these is caught. The check also measures the density of each band at
placement (section 13.2) and fails above 60%, and
``tests/cases/floorplan_bad_bands.txt``, which lifts the lanes band's cells
into the moments band, must fail it. It runs on both configurations, with
the placed ceiling of each at its starting utilization plus 8 points.

The trunk-rule check counts a piece below Metal4, or narrower than the
rule on Metal4 and Metal5, as pin access where it lies within 0.5 um of
one pin of the net, taking all of that pin's rectangles together (run
r28). ``evp``'s build compares its placement with the digest of release
1.7 before its tree is built, and ``make signoff`` compares the final GDS
of each configuration with the digest of its release 1.7 layout on every
layer (integration notes, section 11.2).

Every stage after placement stops on an unconstrained endpoint. Once the
input delays count from a reference pin on the built tree, the layout timer
also lists input ports that drive nothing (``apb_paddr[1:0]`` and
``apb_penable``, which the RTL leaves unread) as unconstrained endpoints.
These are named in the stage's report and not counted.

13. Compact derivative
======================

The configuration ``evp_compact`` places the netlist of ``evp`` in an
outline derived at 60% starting utilization (specification, section 7.1).
Its floorplan differs from that of sections 1 and 2 only in its sizes. It
keeps the aspect of 1.6, the four bands from south to north, the macro
orientations, gaps, halos and row cuts, and the pin edges, layers and
order, and sections 3 to 6 apply to it as written.
``scripts/outline.py`` derives the outline, and ``make outline`` writes
the result into ``flow/evp_compact/outline.tcl``, which the compact's
floorplan script reads as fixed values. The derivation reads the
scan-swapped netlist and the placement of release 1.5 in ``build/evp``, so
``make outline`` reproduces the committed values only at commit 4b48cba,
where ``make gds`` builds release 1.5. The floorplan stops when the
netlist would start above 60% of the fixed core, to the nearest percent.
The derivation and the first placement of the compact are run r27.

13.1 Outline
------------

The core area is the standard-cell area of the scan-swapped netlist plus
the macro area, divided by 60%. The core is then made 1.6 times as wide as
it is high and rounded up to whole sites and rows, and the die adds the
30 um margin of section 1.1. The table gives the derivation of run r27.

.. table:: Outline derivation of evp_compact, run r27

   ===================================  ======================
   Quantity                             Value
   ===================================  ======================
   Standard cells after the scan swap   922,151 um2
   Eight banks and two FIFO SRAMs       588,441 um2
   Core at 60%                          2,517,653 um2
   Core (4,182 sites x 332 rows)        2007.36 x 1254.96 um
   Starting utilization                 59.96%
   Die                                  2067.36 x 1314.96 um
   Die area                             2,718,496 um2
   Die goal of the compact's sign-off   2,730,000 um2
   ===================================  ======================

The outline is held as fixed values, so it does not move with a later
netlist. The netlist of release 1.7 starts at 59.8% of the fixed core
(run r31). The die goal leaves 0.4% over the derived die. A netlist that
grows past it is listed as a miss of the goal, and the outline is not
derived again to hide the growth. The die area limit of release 1.5 (3,160,750 um2) applies to
the compact too.

13.2 Bands
----------

The compact sizes every band from the cells that it holds in the placement
of release 1.5 (run r26), at one placement density for the whole core.
That density is the placed cells of release 1.5 (1,016,048 um2) over the
compact's free row area (1,853,916 um2), 54.8%. The free area leaves out
each bank row with its gaps, end halos, outer halo and row cut at its
pins, and each FIFO SRAM with its inner halo and row cut. The height of
the correction band and of the FIFO band is the area of its cells at that
density plus the area that its macros block, over the core width, and each
channel is the rest of its band beside the macros. The two logic bands
share the remaining height in the ratio of their cells. A cell counts in
the band that holds its centre.

The table gives the bands from south to north, with the cells that each
held in the placement of release 1.5. The density of a band at placement
is its cells over its free row area, measured by the floorplan check on
the placements of release 1.7 (run r31).

.. table:: Bands of evp and evp_compact

   ========================  =========  =========  ============  =========  =========
   Band                      Height,    Height,    Cells at      Density,   Density,
                             evp        compact    placement,    evp (r31)  compact
                                                   r26                      (r31)
   ========================  =========  =========  ============  =========  =========
   Ingest and lanes          299.3 um   248.17 um  272,946 um2   42.3%      55.3%
   Moments, divider, depth   383.2 um   352.84 um  388,071 um2   46.4%      54.9%
   Correction                457.6 um   454.62 um  244,316 um2   46.8%      55.8%
   FIFO                      217.0 um   199.33 um  110,715 um2   42.6%      55.5%
   ========================  =========  =========  ============  =========  =========

The interpolator channel is not sparse. In the placement of release 1.5 it
holds 206,000 um2 of cells at 47.5%, the densest part of any band. Sizing
every band at one density keeps the channel at 197.06 um, near the 200 um
of ``evp``, and takes the height from the logic bands (601.01 um against
682.5 um) and from the FIFO channel (62.36 um against 80 um). An estimate
that took the channels as sparse had put the interpolator channel at
130 um.

The bank rows then move to the nearest place that keeps ``evp``'s offset
from the 0.42 um track grid of Metal1 to Metal5: each bank origin lies
0.09 um above a track (tracks start at the die's lower left corner). In
the first derivation of run r27 the lower row's pin edge lay 0.27 um above
a track, where ``evp``'s lies 0.01 um above one. The trunk router then ran
seven Metal5 trunks 0.57 um above that edge, and their Metal4 tapers stood
too close to the SRAM's Metal4 to take the trunk rule's width. With
``evp``'s offset the first track that a trunk can use lies 0.83 um from
the edge, as in ``evp``, and none was left narrow (run r28). The heights in
the table are those after the move.

No band may pass 60% at placement. The placer aims at a density of 55%,
and a band may lie above that by the 5.5 points over which the bands of
release 1.5 spread (42.0% to 47.5%) before the placer has to push its
cells into the next band. The limit is that sum rounded down to whole
percent, and it is also the floorplan check's ceiling on the placed
utilization. The floorplan check reports the density of each band at
placement on both configurations and fails above 60%. The densest band of
the compact, the correction band, lies 4.2 points under the limit.

13.3 Macros
-----------

The macros keep the orientations, gaps and halos of section 1.3. The bank
rows are centred with 115.40 um at each end (197.00 um in ``evp``), and the
FIFO SRAMs leave a gap of 601.70 um for the FIFO logic and the link output
register. The table gives the lower left corners that
``flow/evp_compact/outline.tcl`` fixes.

.. table:: Macro places, evp_compact

   ==================================  ======  ===================
   Instance                            Orient  Lower left (um)
   ==================================  ======  ===================
   ``u_correct.g_bank[0]`` (x0 y0 z0)  MX      155.64, 641.25
   ``u_correct.g_bank[1]`` (x1 y0 z0)  MX      602.28, 641.25
   ``u_correct.g_bank[2]`` (x0 y1 z0)  MX      1048.92, 641.25
   ``u_correct.g_bank[3]`` (x1 y1 z0)  MX      1495.56, 641.25
   ``u_correct.g_bank[4]`` (x0 y0 z1)  R0      155.64, 957.09
   ``u_correct.g_bank[5]`` (x1 y0 z1)  R0      602.28, 957.09
   ``u_correct.g_bank[6]`` (x0 y1 z1)  R0      1048.92, 957.09
   ``u_correct.g_bank[7]`` (x1 y1 z1)  R0      1495.56, 957.09
   ``u_out_fifo.u_sram_low``           R0      30.24, 1148.23
   ``u_out_fifo.u_sram_high``          R0      1334.77, 1148.23
   ==================================  ======  ===================

13.4 Pins
---------

The pins keep the edges, layers and order of section 2, with an empty slot
on both sides of each clock on the west edge. Each edge's slots are spread
evenly over a row whose ends follow from the outline as in ``evp``, and
each pin centre then lies on the nearest routing track. The rows are
shorter than those of ``evp``, so every pitch is smaller. The table gives
the rows.

.. table:: Pin rows, evp_compact

   ==========  =====  ==============================================  =========
   Edge        Slots  Row (um)                                        Pitch
   ==========  =====  ==============================================  =========
   South       219    x 30.24 to 2037.60, the whole core width        9.166 um
   North       66     x 743.07 to 1324.77, between the halos of the   8.814 um
                      FIFO SRAMs
   West        127    y 50.24 to 1085.87, from 20 um above the        8.155 um
                      core's south edge to the FIFO band
   ==========  =====  ==============================================  =========

Each clock pin stays two slots, about 16.3 um, from the next pin, where
``evp`` keeps 17.64 um.

13.5 Grid and clocks
--------------------

The power grid is that of section 3, with TopMetal1 straps at a pitch of
98.4 um. The narrowest SRAM (416.64 um) still holds four straps of each
net, which the grid script checks on every run. The clock tree plan of
section 4.1 and the tree flow of section 8 are unchanged, with the
settings of section 13.6. The spare groups follow section 11 on the
compact's own placement, with the reach derived again from its own slack.

13.6 Flow steps of the compact only
-----------------------------------

Four settings of ``flow/evp_compact/config.tcl`` act on ``evp_compact``
alone, and ``evp``'s flow does not set them. The table lists them by
stage.

.. table:: Settings of evp_compact alone

   ==========  ====================================  ===============================================
   Stage       Setting                               Effect
   ==========  ====================================  ===============================================
   clock tree  ``clock_trunk_buffers``,              the tree above the leaf buffers is built from
               ``sg13g2_buf_4``, ``_8``, ``_16``     these sizes
   routed ECO  ``trunk_load_slew``, 0.30 ns          a trunk driver whose loads see more is sized up
   routed ECO  ``sram_early_gap``, 0.08 ns           a leaf this far ahead of an SRAM that misses
                                                     its window is delayed by a buffer
   routed ECO  ``eco_setup_margin``, 0.48 ns         setup margin over the ECO's extraction, in
                                                     place of 0.42 ns
   ==========  ====================================  ===============================================

The tree builder takes the three sizes as its buffers above the leaves,
and the leaf buffers keep every size. Built from every size, the compact's
tree had ``sg13g2_buf_1`` and ``sg13g2_buf_2`` between trunks, and the
clock stage sized 190 of them up to ``sg13g2_buf_4`` for the trunk
landings (section 8.3) after the SRAM clock pins had been timed onto their
leaves. At the clock stage that left bank SRAMs up to 0.24 ns ahead of
their registers and 0.47 ns of skew, against 0.086 ns and 0.252 ns with the
tree built from the landing sizes (run r30).

The routed ECO sizes up a buffer that drives a trunk whose loads see more
than 0.30 ns, before the SRAM clock drivers are chosen. The compact's tree
builder gave the root net of ``clk_core``, which runs to six buffers across
the core, a ``sg13g2_buf_8``, and the own check read 0.390 ns at its loads
(run r28).

Where an SRAM's window stays over 0.10 ns after its driver is sized
(section 10.2), each leaf whose registers run more than 0.08 ns ahead of
the SRAM gets a buffer in front of it, because two FIFO write registers
placed 600 um south of the FIFO SRAM stood 0.151 ns ahead in the own check
(run r28). Every size from ``sg13g2_buf_1`` to ``sg13g2_buf_16`` is timed,
because a fixed ``sg13g2_buf_4`` in front of a long leaf that a
``sg13g2_buf_16`` drove put 0.433 ns of clock-path slew on it (run r30). A
size must keep the leaf's sinks within the leaf slew target of 0.21 ns, or
the leaf's own slew where that is higher, narrow the SRAM's window, and
keep every other SRAM's window within its own before the step or the
0.10 ns target. The size with the least window wins, and where none
qualifies the buffer is taken out again. A ``sg13g2_buf_1`` or
``sg13g2_buf_2`` leaf driver becomes ``sg13g2_buf_4``, because it then lies
between two trunks. Each window is judged with the excess of the scaled
extraction over the nominal one, read before the drivers are sized, as the
driver sizing judges it, because the own check read 0.164 ns at the upper
FIFO SRAM where the ECO's extraction read 0.093 ns (run r30). In run r31
the step delays the leaf of ``u_out_fifo.write_data[60]`` by one
``sg13g2_buf_1``, and the own check reads 0.124 ns at that SRAM's port A.

The routed ECO of the compact repairs setup to 0.48 ns over its
extraction, because its own timing read 0.46 ns less than that extraction
on the path from ``u_ingest.chan_slot[1]`` to a lane's ``partial_low[11]``
(run r30), where 0.42 ns covers ``evp`` (section 10.2).
