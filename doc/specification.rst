.. ==========================================================================
.. specification.rst : Pinerolo-EVP event processor specification
.. ==========================================================================

=====================================
Pinerolo-EVP event processor
=====================================

1. Design
=========

The event processor is the digital event path of the detector-module readout
ASIC. For each scintillation event it takes the 64 SiPM channel charges of one
monolithic LYSO crystal from the digitizer, applies a gain to each channel,
forms the charge moments, divides them into the centroid, the normalized second
moments and the sum-to-peak width ratio, maps the spread to a depth, corrects
position and energy through a 16x16x8 calibration grid and writes a 64-bit
record into an asynchronous FIFO that the serializer drains. The tables are
loaded and the counters read over APB3.

The block is one flat level, ``evp``, with top module ``evp_top``, in IHP
SG13G2 with the kit's standard cells and SRAM macros. Its ports, registers and
the outcome of every conflict are given in the interface specification. The
floorplan, power grid and clock structure are given in the physical
specification. The same block is also built as ``evp_compact`` in a
smaller outline (section 7.1).

1.1 Sizing parameter
--------------------

``LANES`` is the number of gain lanes. It must divide 16, so that every lane owns
whole 12-bit fields of the digitizer bus. Each lane owns ``F = 16 / LANES``
fields and therefore ``4F`` channels of an event. ``LANES = 4`` is excluded,
because a record would then be written 53 cycles after the last beat, over the
latency bound (section 3). The event period is ``P = max(64 / LANES, 5)`` core
cycles, since the divider needs five issue slots per event.

The value was set from the first synthesis (run r01): of 8 and 16, the one
whose cell count lay nearer the first estimate of 32,000 cells. That estimate
was low. At ``LANES = 8`` the first synthesis gave 50,721 cells and 16 lanes
64,098 (run r01), so the planned size of the block is the one measured at
``LANES = 8``. With the registers kept for the equivalence check, the
synthesized netlist of the frozen RTL holds 51,642 cells (run r06), 8,332 of
them registers. The final layout of run r10 holds 67,093 cells without the
fillers, with the clock trees, repairs, tie cells and diodes (run r11). The
function does not change with the size. The sign-off holds the synthesized
netlist under its ceiling of 64,000 cells.

1.2 Units
---------

Each unit is one module in its own file, in the order of the data flow.

.. table:: Units

   ==================  ======================================================
   Module              Function
   ==================  ======================================================
   ``evp_ingest``      port registers, event buffer, timestamp queue,
                       admission, framing check, lane sequencer
   ``evp_lane``        one slice of the gain table, 12x12 multiply, weights
   ``evp_moments``     reduction trees, five accumulators, peak
   ``evp_divider``     one pipelined radix-2 divider, five issues per event
   ``evp_depth``       spread, depth metric, 32-breakpoint calibration table
   ``evp_correct``     grid index, eight banks, trilinear interpolation,
                       energy scaling, record assembly
   ``evp_out_fifo``    two-port SRAM pair, Gray pointers, reset handshake,
                       link output register
   ``evp_apb``         APB3 slave on ``clk_apb`` and its side of the crossing
   ``evp_regs``        core side of the crossing, control, status, counters,
                       table and grid access
   ``evp_sram_sp``     wrapper of the grid bank macro
   ``evp_sram_dp``     wrapper of the FIFO macro
   ``evp_clock_gate``  wrapper of the kit's clock gate
   ``evp_sync``        two-stage synchronizer
   ``evp_reset_sync``  reset synchronizer with scan bypass
   ``evp_top``         instances and wiring
   ==================  ======================================================

2. Data path
============

All arithmetic below is on unsigned integers unless a quantity is called signed.
``>>`` truncates toward zero for unsigned and toward minus infinity (arithmetic
shift) for signed values. ``clamp(v, lo, hi)`` limits ``v`` to the range. The
reference model (``tb/evp_model.sv``) implements these formulas and is the
scoreboard of the testbench.

2.1 Event framing
-----------------

An event is four beats. Each beat carries 16 fields of 12 bits,
``dig_data[12f+11:12f]`` for field ``f``. Beat ``b`` (0 to 3) field ``f`` holds
channel ``c = 16b + f``. The first beat has ``dig_first`` set and
``dig_timestamp`` is sampled with it. Channel ``c`` sits at column
``x = c mod 8`` and row ``y = c div 8`` of the SiPM array.

A beat is accepted in a cycle in which ``dig_valid`` and ``dig_ready`` are both
high. The framing rules are:

* A beat with ``dig_first`` while no event is open starts an event.
* A beat without ``dig_first`` while no event is open is discarded.
* A beat with ``dig_first`` while an event is open (beats 1 to 3 expected)
  discards the open event, and is itself discarded.
* The fourth beat of an event closes it.

Every discarded beat increments ``FRAME_ERRORS`` once. A first beat that
discards an open event with ``n`` accepted beats therefore counts ``n + 1``.
A discard sets the loss flag of the first record that is written into the
FIFO at the third core edge after the edge that accepts the discarded beat,
or later. The channels of a discarded event never reach the moments.

2.2 Admission
-------------

``dig_ready`` comes straight from a flop, and every digitizer input lands on a
port register with no gate before it. The ready decision for a cycle is
therefore made from the beats accepted up to two edges before it. While an
event is open, ready is high after the first and second beats. After the third
beat it is high in every second cycle until the fourth beat arrives, which
costs nothing in gap-free traffic.

Between events ready is high in a cycle exactly when all of these hold:

* ``CTRL.ENABLE`` is set.
* The FIFO core side is in a session (both FIFO sides out of reset and the
  handshake complete).
* At least 16 FIFO entries are free, seen from the core side. At most
  ``ceil(48 / P) + 1`` events are in flight, so the FIFO never overflows.
* At least ``P`` cycles have passed since the previous event's first beat was
  accepted.
* At least ``P - 3`` cycles have passed since the beat that closed or
  discarded the previous event.

The last rule keeps the lanes idle when an event starts, even if the digitizer
leaves gaps inside an event, and costs nothing in gap-free traffic, where the
fourth beat of an event is accepted three cycles after its first.

A discarded event counts as the previous event for the spacing rules, so after
a first beat that discards an open event ready stays low until ``P`` cycles
after the discarded event's first beat. A first beat also waits ``P - 3``
cycles after a discarded beat, so ready is low for ``P - 5`` cycles after a
stray beat (three at ``LANES = 8``, none at 16). Because ready is decided two
edges ahead, a first beat can still be accepted in the cycle right after a
discarded beat. The lanes are idle then, because a discarded event never
reaches them, and ready can be low in the cycle after that first beat.

2.3 Gain and weights
--------------------

The gain table holds one unsigned 12-bit gain ``g[c]`` per channel in Q2.10
(1024 is unity). Lane ``j`` owns fields ``Fj`` to ``Fj + F - 1`` and the gains of
their channels. It takes its channels in arrival order, one per cycle, and forms

* ``w = (q * g[c]) >> 10``, 14 bits, where ``q`` is the 12-bit charge,
* ``w``, ``w*x``, ``w*y``, ``w*x*x``, ``w*y*y``.

2.4 Moments
-----------

Over the 64 channels of an event:

.. table:: Moments

   ==========  ========================  ======
   Name        Value                     Bits
   ==========  ========================  ======
   ``S``       sum of ``w``              20
   ``SX``      sum of ``w*x``            23
   ``SY``      sum of ``w*y``            23
   ``SXX``     sum of ``w*x*x``          26
   ``SYY``     sum of ``w*y*y``          26
   ``PEAK``    largest ``w``             14
   ==========  ========================  ======

2.5 Division
------------

One divider returns five unsigned 20-bit quotients with 12 fractional bits:

.. table:: Quotients

   ==========  ===================  ==============================
   Quotient    Numerator/divisor    Range
   ==========  ===================  ==============================
   ``CX``      ``SX / S``           0 to 7.0
   ``CY``      ``SY / S``           0 to 7.0
   ``MXX``     ``SXX / S``          0 to 49.0
   ``MYY``     ``SYY / S``          0 to 49.0
   ``RATIO``   ``S / PEAK``         1.0 to 64.0
   ==========  ===================  ==============================

Each is ``floor(N * 4096 / D)``, and ``0xFFFFF`` where ``D = 0``. The ranges
follow from ``0 <= x, y <= 7`` and ``PEAK <= S <= 64 * PEAK``, so no quotient
overflows 20 bits. A zero sum sets the flag ZERO_SUM of the record. Such an
event still produces a record, whose position is clamped to the far grid face
(section 2.7).

2.6 Depth
---------

The spread and the depth metric are:

* ``CXS = min(CX, 0x7FFF)``, ``TX = (CXS * CXS) >> 12``
* ``VX = MXX >= TX ? min(MXX - TX, 0x1FFFF) : 0``, likewise ``VY``
* ``M = min(((VX + VY) >> 2) + (RATIO >> 4), 0xFFFF)``

The calibration table holds 32 breakpoints. Breakpoint ``i`` has a threshold
``T[i]`` (16 bits), a base depth ``B[i]`` (12 bits) and a signed slope ``K[i]``
(16 bits). The segment is the largest ``i`` with ``T[i] <= M``. If there is
none, ``i = 0`` and ``d = 0``, else ``d = M - T[i]``. The depth is

* ``Z = clamp(B[i] + ((d * K[i]) >> 12), 0, 4095)``

in grid units in Q3.9 (0 to 7.998). The table need not be ascending; the rule
above defines the segment for any content.

2.7 Grid correction
-------------------

The calibration grid has 16 x 16 x 8 points. Point ``(gx, gy, gz)`` holds a
signed 10-bit x offset ``DX`` (bits 9:0), a signed 10-bit y offset ``DY``
(bits 19:10) and an unsigned 12-bit energy gain ``GE`` (bits 31:20, Q1.11).
Grid x runs at twice the channel pitch, so ``gx = 2 * CX``.

Cell index and fraction:

* ``IXR = CX >> 11``. If ``IXR > 14`` then ``IX = 14``, ``FX = 255`` and the
  flag GRID_CLAMP is set, else ``IX = IXR`` and ``FX = (CX >> 3) & 0xFF``.
* ``IY`` and ``FY`` alike from ``CY``.
* ``IZR = Z >> 9``. If ``IZR > 6`` then ``IZ = 6``, ``FZ = 255`` and GRID_CLAMP
  is set, else ``IZ = IZR`` and ``FZ = (Z >> 1) & 0xFF``.

The grid is split by index parity over eight banks. Point ``(gx, gy, gz)`` is in
bank ``{gz[0], gy[0], gx[0]}`` at word ``{gz[2:1], gy[3:1], gx[3:1]}``. The eight
corners of a cell have eight different parities, so every bank returns one
corner in the same cycle, and the clamp keeps the far corner inside the grid.

Interpolation uses ``lerp(a, b, f) = a + (((b - a) * f) >> 8)`` with signed
arithmetic, first along x, then z, then y. For each field ``V`` of the grid
word, with ``V(dx, dy, dz)`` at point ``(IX + dx, IY + dy, IZ + dz)``:

* ``A(dy, dz) = lerp(V(0, dy, dz), V(1, dy, dz), FX)``
* ``C(dy) = lerp(A(dy, 0), A(dy, 1), FZ)``
* ``V = lerp(C(0), C(1), FY)``

2.8 Record
----------

Position is in 1/32 of the channel pitch. Energy counts in steps of 32 units of
the gain-corrected charge, so that unity gain saturates at ``S = 131072``:

* ``X = clamp((CX >> 7) + DX, 0, 511)``, ``Y = clamp((CY >> 7) + DY, 0, 511)``
* ``E = (S * GE) >> 16``. If ``E > 4095`` then ``E = 4095`` and ENERGY_SAT is
  set.
* ``DEPTH = Z >> 6``

The record is packed as the table gives it.

.. table:: Record fields

   ===========  ======  ==============================================
   Bits         Field   Content
   ===========  ======  ==============================================
   8:0          X       corrected x
   17:9         Y       corrected y
   23:18        DEPTH   depth, Q3.3 grid units
   35:24        ENERGY  corrected energy
   59:36        TIME    ``dig_timestamp`` of the first beat
   63:60        FLAGS   bit 60 ZERO_SUM, bit 61 GRID_CLAMP,
                        bit 62 ENERGY_SAT, bit 63 LOSS
   ===========  ======  ==============================================

LOSS is set on the first record written to the FIFO after a beat was discarded
(section 2.1, which gives the exact cycle) or an event was dropped (section 4). Records leave in the order in
which their events were accepted.

3. Timing of the pipeline
=========================

Nothing in the pipeline stalls. Backpressure ends at ``dig_ready``. Latency is
counted from the core cycle in which the last beat of an event is accepted
(cycle 0) to the cycle in which its record is written into the FIFO. It is the
same for every event, and the bound is 48 cycles.

Only the lanes and the reduction tree depend on ``LANES``. In gap-free traffic
the first beat is accepted three cycles before the last, and its first channel
leaves for the lanes at once. The ``4F`` channels of the event follow one per
cycle, so the last leaves ``4F - 4`` cycles after the last beat and reaches the
lanes one cycle later. The ingest holds the ``F`` channels of the last beat to
this schedule when the digitizer leaves gaps inside the event too, so the
latency does not depend on the gaps. The tree has ``log2(LANES)`` adder levels
in ``log2(LANES) - 1`` register stages, because its first two levels share one
stage. The steps from the accumulator on take 36 cycles at every size. The
write time is

``W = (4F - 3) + 2 + (log2(LANES) - 1) + 1 + 36 = 64 / LANES + log2(LANES) + 35``

The table below gives the budget for the sizes of section 1.1.

.. table:: Latency budget by LANES

   ==================================================  ========  ========  ========
   Step                                                4 lanes   8 lanes   16 lanes
   ==================================================  ========  ========  ========
   lanes take the last channel (``4F - 3``)            13        5         1
   multiply and weights                                2         2         2
   reduction tree (``log2(LANES) - 1``)                1         2         3
   accumulate                                          1         1         1
   divider, five issues, 10 stages, collect            15        15        15
   spread, metric, table search, interpolation         7         7         7
   grid index, bank address register, SRAM, capture    4         4         4
   trilinear interpolation, three levels               6         6         6
   offsets, energy, record                             2         2         2
   FIFO input register and SRAM write                  2         2         2
   write time ``W``                                    53        46        43
   ==================================================  ========  ========  ========

The bound leaves two cycles to spare at ``LANES = 8`` and five at 16. At 4 it
is exceeded by five cycles, so that size is excluded. The testbench times
every record from a write ``W`` cycles after the last beat, with ``W`` for the
``LANES`` that it reads from the register. Bounded at the ports it measures
one cycle more, and read 47 cycles at ``LANES = 8`` in the sign-off of run
r06.

The sustained rate is one event per ``P`` cycles with the digitizer always
valid: 8 cycles (17.5 M events/s) at ``LANES = 8``, 5 cycles at 16.

4. Clocks and resets
====================

The three clocks are mutually asynchronous.

.. table:: Clocks

   =============  =========  ============  ==============
   Clock          Function   Scan shift    Reset port
   =============  =========  ============  ==============
   ``clk_core``   140 MHz    25 MHz        ``rst_core_n``
   ``clk_link``   100 MHz    25 MHz        ``rst_link_n``
   ``clk_apb``    50 MHz     25 MHz        ``rst_apb_n``
   =============  =========  ============  ==============

Each reset is asserted asynchronously and released through ``evp_reset_sync`` in
its own domain. Logic that feeds SRAM inputs, FIFO pointers and the clock-gate
enables of SRAMs takes a reset whose assertion is synchronized too, so that a
reset edge never writes a partly cleared address. Other clock-gate enables may
come from valid bits with an asynchronous reset, because a reset discards the
data that they gate. A reset reaches another domain only as a
synchronized level, which the other side acts on at its own clock edge.

Every reset must be held low for at least 200 ns. That covers two edges of the
slowest clock for each synchronizer, and the FIFO and APB handshakes that follow
(section 4.2). At power-up the three resets are asserted together.

4.1 Reset of one domain alone
-----------------------------

The table gives the outcome of each reset when it is asserted alone.

.. table:: Reset outcomes

   ==============  ===========================================================
   Reset           Outcome
   ==============  ===========================================================
   ``rst_core_n``  ``dig_ready`` falls at once. Events in the pipeline are
                   lost. A record due at the FIFO at the first core edge
                   after the port falls is still written, as one already in
                   the FIFO. The link side goes on reading records already in
                   the FIFO until it sees the core side stopped, at most
                   about 60 ns, and delivers them. The rest of the FIFO is
                   discarded, and the record in the output register is still
                   delivered. Control and counters clear (``CTRL.ENABLE`` =
                   0). The gain table, calibration table and grid keep their
                   content. An APB access that meets the reset ends once,
                   with ``apb_pslverr`` unless its answer had already
                   crossed, and its write is performed at most once
                   (interface specification, section 5.3).
   ``rst_link_n``  ``ser_valid`` falls at once and the record in the output
                   register is lost. The FIFO is emptied. ``dig_ready`` falls
                   at the next event boundary and stays low until the
                   handshake completes after the release. Events accepted
                   meanwhile are dropped at the FIFO write and counted in
                   ``EVENTS_DROPPED``.
   ``rst_apb_n``   ``apb_pready`` and ``apb_pslverr`` are low. A write already
                   passed to the core side is performed once. Tables,
                   counters and traffic are unaffected.
   ==============  ===========================================================

No record is delivered twice, out of order or with content other than the
reference model's. Every event accepted after the handshake has completed is
delivered.

4.2 Crossings
-------------

The crossings are the FIFO's Gray pointers, the FIFO reset handshake, the APB
request and acknowledge with their held address, data and response, and the
reset releases. Every register that launches into another domain is named
``cdc_*``. Held data are stable from before the request or acknowledge that
qualifies them until that handshake has returned low, also across a reset of
either side, and carry no reset. Each crossing is bounded by a maximum delay of
7.0 ns.

The protocol of the FIFO reset handshake and of the APB crossing is given in the
interface specification, section 5.

5. Modes
========

In ``func`` the inputs ``scan_mode`` and ``scan_en`` are held at 0. In ``shift``
``scan_mode`` is 1, every clock runs at 25 MHz, the synchronized resets follow
their ports, and ``scan_en`` is free. Every flop is a scan flop, stitched into
16 chains, none of which crosses a clock domain. ``scan_out`` is gated by
``scan_mode``.

6. Clock gating
===============

Clock gates are instantiated in the RTL through ``evp_clock_gate``, whose test
enable is ``scan_en``. They gate the gain table slices, the calibration table,
the lane and moment pipelines, the divider, the depth unit and the correction
pipeline. The correction unit's bank gates also open for APB grid accesses.

The ingest's buffers and the divider, depth and correction pipelines are
gated per register group, each group from its own load enable, so that a
group is clocked only at the edges at which it loads (run r24). A group of 8
bits or more is gated where the predicted saving exceeds the cost of its
gate, its leaf buffers and its trunk net. Every enable is a register or at
most two gate levels after one, because the gate sits nearer the clock root
than the flops that it drives. The registers at the SRAM ports keep their
clocking: the FIFO's ``write_data`` and every register that feeds an SRAM
input load at every edge, so that a reset assertion cannot repeat a write,
and the banks' read capture and ``ser_data`` stay in the SRAM clock window.
The moments pipeline keeps its gates, because each of its groups loads at
every edge at which its clock is enabled. The table lists the group gates.

.. table:: Register-group clock gates

   ==========  ===============================  ========  =============================================
   Unit        Group                            Bits      Enable
   ==========  ===============================  ========  =============================================
   ingest      beat buffer entry 0              192       ``beat_valid`` and the registered first or
                                                          closing beat decode
   ingest      beat buffer entries 1 and 2      192 each  ``beat_valid``, not first, registered
                                                          ``beat_due``
   ingest      timestamp queue entries 0 to 15  24 each   ``beat_valid``, first, registered
                                                          ``slot_due``
   divider     stage 1                          48        ``mom_valid`` or ``issue_pending``
   divider     stages 2 to 10                   20 to 58  ``stage_valid`` of the stage before
   divider     ``sum_held``                     20        stage 10 valid on an issue that is not the
                                                          last
   depth       stage 1                          90        ``quo_valid``
   depth       stages 2 to 7                    16 to     ``stage_valid`` of the stage before
                                                105
   correction  stage 1                          36        ``dep_valid``
   correction  stages 5 to 12                   32 to     ``stage_valid`` of the stage before
                                                334
   ==========  ===============================  ========  =============================================

7. RTL freeze
=============

The RTL was first frozen at commit 9d9920a, whose last change made the
reset bypass an instantiated mux. The outline was fixed with it from the
synthesized area at 52% starting utilization, as the table below gives it
(run r06). The layout of run r10 fills 56.5% of the core (run r11).

.. table:: Frozen outline

   ================================  ======================
   Quantity                          Value
   ================================  ======================
   die                               2230.56 x 1417.02 um
   core                              2170.56 x 1357.02 um
   core area                         2,945,493 um2
   aspect of the core                1.600
   standard cells after synthesis    821,549 um2
   scan swap of 8,332 flops          120,941 um2
   SRAMs                             588,441 um2
   utilization at the floorplan      52.0%
   utilization of the r06 layout     56.2%
   ================================  ======================

A later RTL change needs a reason from a report, a review or a failing test.

The RTL is frozen again at commit fc15134 for release 1.3, with review row
E1 as the reason. The acquisition software clears the counters during a
run, and its count-rate correction needs every event counted, so a
``COUNT_CLEAR`` write keeps the count of its own cycle (interface
specification, section 3). Release 1.2 made this change as an ECO on the
release 1.1 layout. From commit fc15134 on it is in the RTL, the reference
model and the testbench, and the outline, macro origins and pin rows stay
as frozen (physical specification, section 1.1).

The RTL is frozen again at commit 06c9ba0 for release 1.5, with review row
E2 as the reason. ``STATUS`` bit 2, DROPPED, and its clear by
``COUNT_CLEAR`` bit 1 (interface specification, sections 2 and 3) were
made as a metal-only ECO in release 1.4. From commit 06c9ba0 on they are in
the RTL, the reference model and the testbench. The later RTL changes of
release 1.5 are the clock gates of section 6, each taken from the power
analysis of release 1.4 (run r24), and none of them changes what is seen
at the ports in any cycle.

The RTL is frozen again at commit 8984897 for release 1.7, with a failing
run of the testbench, ``malformed``, as the reason (run r30). The loss flag
takes one mark per discarding beat, in that beat's cycle (sections 2.1 and
2.8), and ``FRAME_ERRORS`` counts every discarded beat. The outline, macro
origins and pin rows of both configurations stay as frozen.

7.1 Compact derivative
----------------------

The block has a second configuration, ``evp_compact``. It is built from
the same RTL as ``evp`` with the same netlist flow, modes, constraints,
limits and testbench, and it has the same ports and pin order. Only its
outline is smaller. The die area is the main cost of the block in the
detector module, and the chip's next floorplan needs the event path in a
smaller footprint, so the outline of ``evp_compact`` is derived at 60%
starting utilization instead of 52%. It keeps a core of about 1.6:1, the
same four bands from south to north, the same pin edges and the same pin
order. The physical specification, section 13, gives the derivation.

The 52% rule above stays the rule for ``evp``, which keeps its frozen
outline and remains the default configuration. The table gives both
outlines, with the starting utilization of the netlist of release 1.7.

.. table:: Outlines of the two configurations

   ================================  ======================  ======================
   Quantity                          ``evp``                 ``evp_compact``
   ================================  ======================  ======================
   starting utilization rule         52%                     60%
   die                               2230.56 x 1417.02 um    2067.36 x 1314.96 um
   die area                          3,160,748 um2           2,718,496 um2
   core                              2170.56 x 1357.02 um    2007.36 x 1254.96 um
   aspect of the core                1.600                   1.600
   utilization at the floorplan      51.2% (run r31)         59.8% (run r31)
   ================================  ======================  ======================

8. Reset test plan
==================

The reset rules of section 4 and of the interface specification (sections 1.3,
5.2.2, 5.3 and 5.4) are covered by the runs of the self-checking testbench
below. Every reset in these runs is held for the minimum of 200 ns unless a
longer one is named, and every run also keeps the record scoreboard, which
fails on a record that is lost, repeated, out of order or different from the
reference model.

.. table:: Reset rules and the runs that cover them

   =========================================  ===============  ================================================
   Rule                                       Runs             Check
   =========================================  ===============  ================================================
   ``dig_ready``, ``ser_valid``,              every run with   each output is low 1 ps after the port falls,
   ``apb_pready`` and ``apb_pslverr`` fall    that reset       and at every edge of its clock during the reset
   at once (4.1)
   core reset in mid-traffic: events in       ``reset_core``   a record is held in the output register while
   flight lost, the held record still                          the serializer is stopped; it must arrive,
   delivered, the rest of the FIFO                             and no other record from before the reset
   discarded (4.1)
   core reset clears ``CTRL`` and the         ``reset_core``,  ``CTRL`` reads 0 and the four counters read 0
   counters (4.1)                             ``reset_min``,   after the reset
                                              ``apb_reset``
   tables and grid keep their content         ``reset_core``   every gain, breakpoint and loaded grid word is
   through a core reset (4.1)                                  read back, while grid writes run into the reset
   APB access that meets a core reset ends    ``apb_reset``    a table or grid write, and a gain, grid or
   once, with an error and read data 0                         ``ID`` read, each with the core reset at one of
   unless its answer had crossed, and a                        the core cycles 0 to 23 of the access; the end
   write is performed at most once (5.3)                       time bounds an OKAY answer, and a later write of
                                                               another value must stick
   access that finds ready low ends with      ``reset_core``   a ``CTRL`` read inside the reset ends with an
   an error after one wait state (5.3)                         error, read data 0 and one wait state
   access 100 ns after the core reset ends    ``apb_reset``    the entry just accessed is read without an
   is served normally (5.3)                                    error and holds the old or the new value
   link reset in mid-traffic: the output      ``reset_link``   the records in the FIFO and output register at
   record and the FIFO are lost (4.1)                          the reset never arrive
   ``dig_ready`` low from the next event      every run with   ready between events is an error from 80 ns and
   boundary until a new session (4.1, 5.2.2)  a link reset     two core cycles into the reset until 50 ns
                                                               after the release
   events accepted in a link reset are        ``reset_link``,  accepted equals written plus dropped, and the
   dropped, counted and flagged (5.2.2)       ``reset_min``,   first record after the reset carries LOSS
                                              ``fifo_reset``   exactly when an event was dropped
   APB reset in mid-traffic leaves tables,    ``reset_apb``    300 events stream through the resets, then the
   counters and traffic alone (4.1)                            counters and every gain are read
   write passed to the core side before an    ``reset_apb``,   a grid write with the APB reset after each of
   APB reset is performed once (4.1, 5.3)     ``apb_reset``    its APB edges 0 to 7 leaves the old value only
                                                               if it was cut off, else the new one
   access in the first APB cycle after an     ``reset_apb``,   ``ID`` is read at once after the release, and
   APB reset completes normally (1.3, 5.3)    ``apb_reset``    after every cut-off grid write and grid read
                                                               the next grid access starts in the first cycle
                                                               and must return its own word
   first digitizer cycle after a core reset   ``reset_core``,  a beat is presented across the release and
                                              ``reset_min``    ready must stay low, since ``CTRL.ENABLE`` is 0
   first serializer cycle after a link        ``reset_link``,  ``ser_ready`` is high across the release and
   reset                                      ``reset_min``,   ``ser_valid`` must stay low for 50 ns
                                              ``fifo_reset``
   first APB cycle after a core reset         ``reset_core``,  an ``ID`` read at once ends with an error or
                                              ``reset_min``,   with the right value
                                              ``fifo_reset``
   a session opens within 130 ns of the       ``reset_core``,  ``STATUS`` bit 0 reads 1 from 130 ns after the
   later release (5.2.2)                      ``reset_link``,  later release
                                              ``reset_min``,
                                              ``fifo_reset``
   core and link resets in either order and   ``fifo_reset``   a core reset 0 to 19 core cycles after a link
   with any overlap (5.2.2)                                    reset ends, a link reset 0 to 13 link cycles
                                                               after a core reset ends, and overlapping resets
                                                               15 ns to 225 ns apart in both orders; one event
                                                               after each must arrive
   each reset at its minimum length, alone    ``reset_min``    power-up and every reset at 200 ns, from a
   and all three together, from a random                       random start of every register and memory
   start (4.1, 5.4)
   a reset in each cycle of a FIFO pointer    ``fifo_reset``   a core reset and a link reset at each of 24
   update (4.2)                                                core cycles around one record's FIFO write and
                                                               its trip to ``ser_valid``
   a reset in each cycle of the FIFO          ``fifo_reset``   the session sweeps above, one cycle a step
   handshake (5.2.1)
   a reset in each cycle of an APB access     ``apb_reset``    core resets at core cycles 0 to 23 and APB
   across the crossing (5.3)                                   resets after APB edges 0 to 7, see above
   =========================================  ===============  ================================================

The run ``reset_min`` starts from random register and memory content in both
simulators (``+verilator+rand+reset+2`` in Verilator, and a random two-state
start in the simulator that ``tools/`` names). Every run in the table is an
item of the sign-off's bench check, which passed with 17 of 17 items on the
RTL of release 1.7 in the release run r31. Their results in the other
simulator are not kept in a run record.

Two rules are only partly checked. The end of the low ``dig_ready`` after a
link reset is judged for 50 ns after the release, because the bench cannot see
when the handshake completes. The records that the link side still reads from
the FIFO after a core reset are accepted but not required, because the bench
marks every record in flight at a reset as one that may be lost.

The simulator warns twice in every run that the ``unique case`` of the APB
register state in ``evp_regs`` matches no item. Both warnings come before the
first clock edge in reset, while the state is still unknown. A probe of the
state in one ``reset_core`` run read it unknown at 0 and 1 ns and
``REGS_ARMING`` at 100 ns, with no warning after the reset. That probe is not
kept in a run record.
