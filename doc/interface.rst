.. ==========================================================================
.. interface.rst : ports, registers and conflicts of the event processor
.. ==========================================================================

==========================================
Pinerolo-EVP interface specification
==========================================

1. Ports
========

The block has the ports below. Every input and output is a plain CMOS pin of the
core, driven and loaded by a neighbour on the die.

.. table:: Ports

   =======================  ===  =====  =========  ==========================================
   Port                     Dir  Width  Clock      Function
   =======================  ===  =====  =========  ==========================================
   ``clk_core``             in   1                 core clock, 140 MHz
   ``clk_link``             in   1                 serializer clock, 100 MHz
   ``clk_apb``              in   1                 APB clock, 50 MHz
   ``rst_core_n``           in   1      async      core reset, active low
   ``rst_link_n``           in   1      async      link reset, active low
   ``rst_apb_n``            in   1      async      APB reset, active low
   ``dig_valid``            in   1      core       beat valid
   ``dig_first``            in   1      core       first beat of an event
   ``dig_data``             in   192    core       16 channel charges of 12 bits
   ``dig_timestamp``        in   24     core       event time, with the first beat
   ``dig_ready``            out  1      core       beat accepted when valid and ready
   ``ser_valid``            out  1      link       record valid
   ``ser_data``             out  64     link       record
   ``ser_ready``            in   1      link       record taken when valid and ready
   ``apb_psel``             in   1      APB        APB3 select
   ``apb_penable``          in   1      APB        APB3 enable
   ``apb_pwrite``           in   1      APB        APB3 write
   ``apb_paddr``            in   14     APB        byte address
   ``apb_pwdata``           in   32     APB        write data
   ``apb_prdata``           out  32     APB        read data
   ``apb_pready``           out  1      APB        transfer done
   ``apb_pslverr``          out  1      APB        transfer error
   ``scan_en``              in   1      shift      scan shift enable
   ``scan_mode``            in   1      static     scan mode
   ``scan_in``              in   16     shift      chain inputs
   ``scan_out``             out  16     shift      chain outputs, 0 unless ``scan_mode``
   =======================  ===  =====  =========  ==========================================

1.1 Digitizer handshake
-----------------------

A beat is transferred at a rising ``clk_core`` edge where ``dig_valid`` and
``dig_ready`` are both high. ``dig_data`` and ``dig_first`` must be stable with
``dig_valid``, and ``dig_timestamp`` with a first beat. The digitizer may leave
``dig_valid`` low between any two beats. It may also lower ``dig_valid`` before
a beat is taken, and that beat is then not transferred. The framing and
admission rules are in the specification, sections 2.1 and 2.2.

1.2 Serializer handshake
------------------------

A record is transferred at a rising ``clk_link`` edge where ``ser_valid`` and
``ser_ready`` are both high. Once ``ser_valid`` is high it stays high, with
``ser_data`` unchanged, until the record is taken. Only ``rst_link_n`` clears
it. With the output register empty, a record written into the FIFO at a
``clk_core`` edge reaches ``ser_valid`` at the fourth ``clk_link`` edge after it
(two synchronizer stages, the SRAM read and the output register), or at the
fifth where the write falls inside the aperture of the first synchronizer
stage (section 5.2).

1.3 APB
-------

The slave follows APB3. ``apb_pready`` is low during the wait states of every
access, five for a register or table and up to eight for the grid or for an
access that follows another at once (section 5.3). Byte lanes are not used:
every access is to a whole 32-bit word and ``apb_paddr[1:0]`` is ignored. An
access to an address that the map does not hold ends with ``apb_pslverr``, its
read data are 0 and a write has no effect. A write to a read-only register is
ignored and ends without an error. An access may start in the first
``clk_apb`` cycle after ``rst_apb_n`` rises and is then completed normally,
with up to two more wait states than at other times. That cycle begins at the
first ``clk_apb`` edge after the rise, so the access's setup phase is sampled
at the second edge.

2. Register map
===============

The map below lists every address. Reserved bits read 0 and ignore writes.

.. table:: Register map

   ===============  =====================  ====  =====================================================
   Address          Name                   Type  Content
   ===============  =====================  ====  =====================================================
   0x0000           ``ID``                 RO    0x45560100
   0x0004           ``CTRL``               RW    bit 0 ENABLE, reset 0
   0x0008           ``STATUS``             RO    bit 0 FIFO running, bit 1 events in flight,
                                                 from an event's first beat until its record
                                                 reaches the FIFO, bit 2 DROPPED, bits 24:16
                                                 FIFO fill seen from the core side
   0x000C           ``COUNT_CLEAR``        WO    writing bit 0 = 1 clears the four counters,
                                                 writing bit 1 = 1 clears DROPPED; reads 0
   0x0010           ``EVENTS_ACCEPTED``    RO    events whose fourth beat was accepted
   0x0014           ``RECORDS_WRITTEN``    RO    records written into the FIFO
   0x0018           ``FRAME_ERRORS``       RO    discarded beats, and the beats of a discarded event
   0x001C           ``EVENTS_DROPPED``     RO    events dropped at the FIFO write
   0x0020           ``LANES``              RO    the value of ``LANES``
   0x0400 + 4c      ``GAIN[c]``            RW    bits 11:0 gain of channel c (0 to 63), Q2.10
   0x0800 + 8i      ``CAL_T[i]``           RW    bits 15:0 threshold of breakpoint i (0 to 31)
   0x0804 + 8i      ``CAL_BK[i]``          RW    bits 11:0 base depth, bits 31:16 signed slope
   0x2000 + 4w      ``GRID[w]``            RW    grid word, ``w = 256 * bank + word`` (0 to 2047)
   ===============  =====================  ====  =====================================================

The counters are 32 bits wide, wrap at 2^32 and clear at a core reset.
``EVENTS_ACCEPTED`` counts at the second core edge after the edge that accepts
the fourth beat. ``FRAME_ERRORS`` counts discarded beats one per edge, in
order, from the second core edge after the edge that accepts them.
``RECORDS_WRITTEN`` and ``EVENTS_DROPPED`` count at the edge at which the
record is written into the FIFO (edge W of section 5.2), or would have been.

The gain table, the calibration table and the grid have no reset. Their
content is undefined after power-up and must be loaded before events are
enabled.

DROPPED, ``STATUS`` bit 2, is a sticky flag. It reads 1 once an event has
been dropped at the FIFO write, so that software that polls ``STATUS`` once
per acquisition frame sees a lost event without reading ``EVENTS_DROPPED``.
Only a ``COUNT_CLEAR`` write with bit 1 = 1 and a core reset clear it, so that
software can rearm it without clearing the counters. A read of ``STATUS``
does not clear it. Section 3 gives its outcomes. Release 1.4 is the first
release with DROPPED. Release 1.3 reads bit 2 as 0 and ignores
``COUNT_CLEAR`` bit 1.

3. Conflicts
============

Where two requests can meet on one address or resource, the outcome is as below.

.. table:: Conflicts

   ==================================================  ==========================================================
   Case                                                Outcome
   ==================================================  ==========================================================
   APB grid access and a pipeline read of one bank     The pipeline wins. The APB access is performed in the
   in the same cycle                                   next cycle with no pipeline read, at most one cycle later.
   APB write to the gain table, the calibration        The order is free. An event in flight uses the old or the
   table or the grid while events are in flight        new value of the written entry. Software clears
                                                       ``CTRL.ENABLE`` and waits for ``STATUS`` bit 1 to fall
                                                       before it changes tables that events in flight use.
   Counter read in a cycle in which it counts          The read returns the value at the core edge that samples
                                                       it, which holds every count up to that edge. No count is
                                                       lost.
   ``COUNT_CLEAR`` in a cycle in which a counter       The count of that cycle is kept. Each counter reads 1
   counts                                              after the clear if it counted in the clearing cycle, and
                                                       0 if it did not. Release 1.1 loses that count (the
                                                       clear wins).
   Event dropped at the FIFO write                     ``EVENTS_DROPPED`` counts it, and DROPPED reads 1 from
                                                       the next core edge. A ``STATUS`` read in the cycle of
                                                       the drop returns the flag at its sampling edge, as for
                                                       a counter. Release 1.3 reads 0.
   ``COUNT_CLEAR`` with bit 1 = 1, no drop in that     DROPPED reads 0 afterwards. The counters clear only if
   cycle                                               bit 0 = 1 as well. Release 1.3 ignores bit 1.
   ``COUNT_CLEAR`` with bit 1 = 1 in a cycle in which  DROPPED stays 1, as ``EVENTS_DROPPED`` keeps that count
   a drop is counted                                   (the drop wins).
   ``COUNT_CLEAR`` with bit 0 = 1 and bit 1 = 0        The counters clear as above. DROPPED is unchanged.
   ``STATUS`` read with DROPPED set                    Returns 1 and does not clear DROPPED.
   Core reset with DROPPED set                         DROPPED reads 0 after the reset, with the counters, also
                                                       while events flow. Events lost with the reset are not
                                                       counted as dropped (section 5.2.2) and do not set it.
   FIFO read and write on one address                  Cannot occur. The core side writes only entries that the
                                                       link side has finished reading, and the link side reads
                                                       only entries whose write it has seen through the
                                                       synchronized write pointer.
   APB access during a core reset                      Ends once with ``apb_pslverr``. A write is performed at
                                                       most once. Accesses to ``ID`` and ``LANES`` end the same
                                                       way.
   ``dig_first`` inside an open event                  The open event and the beat are discarded (specification,
                                                       section 2.1).
   ==================================================  ==========================================================

4. Records
==========

The record format is given in the specification, section 2.8.

5. Crossing protocols
=====================

Three crossings carry state between the clocks: the pointers of the output
FIFO with the FIFO's session handshake, and the APB request and acknowledge
with their held words. Every register that launches into another domain is
named ``cdc_*``. The receiving side reads it through a two-stage synchronizer
(``evp_sync``) that has no reset, so that the synchronizer keeps following
the other side through a reset of its own domain. After a reset of its own, a
side believes the other side's handshake signal only once it has seen it low.

5.1 Resets
----------

Each reset port drives one ``evp_reset_sync``, which gives two resets in its
domain. The asynchronous reset asserts with the port and is released at the
second clock edge after the port rises. The synchronous reset asserts at the
second or third edge after the port falls and is released two edges after the
asynchronous reset. It is used only as a synchronous clear, so the logic on it
changes only at clock edges. In scan shift both resets follow the port.

The logic of the block takes the resets as listed below.

.. table:: Use of the resets

   ============  ==============================================================
   Reset         Logic
   ============  ==============================================================
   asynchronous  ``dig_ready`` and the valid port registers, framing, pipeline
                 valid bits, counters, ``CTRL``, ``ser_valid`` and
                 ``ser_data``, the APB side of the crossing with
                 ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``
   synchronous   enables in front of every SRAM, the FIFO handshake with its
                 write and read control, the core side of the APB crossing
                 with the table write strobes and the grid request, which also
                 open the clock gates of the tables and the grid
   none          SRAM address and data registers, the FIFO pointers, the held
                 words of the APB crossing, the synchronizers, the tables and
                 the grid
   ============  ==============================================================

The FIFO pointers are never cleared by a reset. A reset only stops the side
that owns a pointer, and the handshake of section 5.2 clears it while the
other side ignores it, so that no pointer jumps while it is being sampled.

5.2 Output FIFO
---------------

The FIFO holds 256 records in two two-port SRAMs. The core side writes at its
write pointer and the link side reads at its read pointer. Each pointer has
nine bits and crosses as a Gray code (``cdc_wptr_gray``, ``cdc_rptr_gray``),
so a sample taken during an increment returns the old or the new value. The
core side takes the fill as its write pointer less the synchronized read
pointer, which can only overstate it, and admits an event while at least 16
entries are free.

With the output register empty, a record reaches the serializer in the steps
below. Edge W is the ``clk_core`` edge at which the SRAM takes the record and
the write pointer moves, and L1 to L4 are the ``clk_link`` edges after it.

.. table:: From the FIFO write to ser_valid

   ====  ==================================================================
   Edge  Event
   ====  ==================================================================
   W     the SRAM writes the record and ``cdc_wptr_gray`` increments
   L1    the first synchronizer stage takes the new pointer
   L2    the second stage holds it, and the read is decided in the cycle
         that follows
   L3    the SRAM reads the entry and the read pointer increments
   L4    ``ser_data`` takes the record and ``ser_valid`` rises
   ====  ==================================================================

Where W falls inside the aperture of the first stage at L1, the pointer is
taken at L2 instead and ``ser_valid`` rises at L5. A read is decided only when
the output register is empty or is being taken in that cycle, so the link side
delivers at most one record in two ``clk_link`` cycles (50 M records/s).

5.2.1 Session handshake
^^^^^^^^^^^^^^^^^^^^^^^

The core side writes and the link side reads only inside a session. The link
side requests a session and the core side acknowledges it, with the three
signals below.

.. table:: FIFO handshake signals

   ==================  ====  ==================================================
   Signal              From  High while
   ==================  ====  ==================================================
   ``cdc_link_req``    link  the link side requests a session or is in one
   ``cdc_core_ready``  core  the core side has seen the request low since its
                             last reset
   ``cdc_core_ack``    core  the core side is in a session and may write
   ==================  ====  ==================================================

The core side has the states below. The synchronous core reset puts it in
ARMING.

.. table:: Core side of the FIFO handshake

   =======  =====  ===  =========================================================
   State    Ready  Ack  Next state
   =======  =====  ===  =========================================================
   ARMING   0      0    IDLE when the request is seen low
   IDLE     1      0    START when the request is seen high
   START    1      0    RUN at the next edge. The write pointer is cleared
                        on entry.
   RUN      1      1    IDLE when the request is seen low
   =======  =====  ===  =========================================================

The link side has the states below. The synchronous link reset puts it in
SETTLE.

.. table:: Link side of the FIFO handshake

   =======  =======  ============================================================
   State    Request  Next state
   =======  =======  ============================================================
   SETTLE   0        CLEAR when the acknowledge is seen low. The read pointer
                     is cleared on the way.
   CLEAR    0        REQUEST when ready is seen high
   REQUEST  1        RUN when the acknowledge is seen high, SETTLE when ready is
                     seen low
   RUN      1        SETTLE when ready is seen low
   =======  =======  ============================================================

A session therefore opens in this order. The link side sees the acknowledge
low, clears its read pointer, sees ready high and raises the request. The core
side sees the request, clears its write pointer, and one edge later raises the
acknowledge and may write. The link side sees the acknowledge and starts to
read. Each pointer is cleared at least one edge before the signal that tells
the other side to use it, and both cross through synchronizers of the same
depth, so the first sample that is used is the cleared value.

The link side ends a session on ready alone. Ready falls only at a core reset
and stays low while the request is high, so it is never missed. The
acknowledge falls only after the request in a normal session. A link side that
also ended a session on a low acknowledge could take the core side's delayed
answer to an earlier request for the answer to a new one, and the two sides
could then keep opening and closing sessions without end.

5.2.2 FIFO at a reset
^^^^^^^^^^^^^^^^^^^^^

The sequence at each reset is given below.

.. table:: FIFO at a reset

   ================  ============================================================
   Reset             Sequence
   ================  ============================================================
   ``rst_core_n``    The core side stops writing and drops ready and the
                     acknowledge at its synchronous reset, within four core edges
                     (29 ns). A record due at the FIFO at the first core edge
                     after the port falls is still written, as one already in
                     the FIFO. The core side's write pointer then stays frozen.
                     Until the link side sees ready low, at most four link edges
                     later, it goes on reading records that are already in the
                     FIFO, and these are delivered. It then drops the request
                     and clears its read pointer. The record in the output
                     register is kept until it is taken. After the release the
                     core side sees the low request, raises ready and a new
                     session opens.
   ``rst_link_n``    ``ser_valid`` falls at once and the record in the output
                     register is lost. The request falls at the synchronous link
                     reset, within four link edges. The core side sees it within
                     three core edges and leaves RUN, and ``fifo_admit`` falls one
                     edge later, within 80 ns of the port. ``dig_ready`` then
                     falls at the next event boundary. A record that reaches the
                     FIFO while the core side is not in RUN is dropped, counted in
                     ``EVENTS_DROPPED``, and sets LOSS on the next record written.
                     After the release the link side sees the low acknowledge,
                     clears its read pointer and opens a new session.
   both              Each side leaves its reset in ARMING or SETTLE and waits for
                     the other side's signal to be low. Either side holds its
                     signal low until it has seen the answer that it waits for,
                     so the session opens after the later release, in either
                     order and for any overlap of the two resets.
   ================  ============================================================

A new session opens within 130 ns after the later of the two resets rises, and
``fifo_admit`` can rise one core edge later. Events that were in the pipeline
at a core reset are lost with it and are not counted as dropped.

5.3 APB crossing
----------------

An APB access crosses to the core clock as one four-phase handshake. The APB
side holds the access in ``cdc_apb_addr`` (``apb_paddr`` bits 13 to 2),
``cdc_apb_write`` and ``cdc_apb_wdata`` and raises ``cdc_apb_req``. The core
side holds its answer in ``cdc_regs_rdata`` and ``cdc_regs_error`` and raises
``cdc_regs_ack``. Its ``cdc_regs_ready`` is high once it has seen the request
low after its last reset. The held words have no reset. Each is loaded at
least one edge of its own clock before the request or acknowledge that
qualifies it, and stays unchanged until both signals have been seen low.

An access to a register or a table runs as below. A0 is the ``clk_apb`` edge
that samples the setup phase, and C1 is the first ``clk_core`` edge after the
request rises.

.. table:: APB access

   ======  ==================================================================
   Edge    Event
   ======  ==================================================================
   A0      the APB side loads the held words
   A1      the APB side sees ready high and the acknowledge low, and raises
           the request
   C1, C2  the core side's synchronizer takes the request
   C3      the core side copies the held words
   C4      a write is performed, and the answer is loaded: the read value,
           or 0 for a write, or 0 with the error flag for an address that
           the map does not hold
   C5      the acknowledge rises
   A3, A4  the APB side's synchronizer takes the acknowledge
   A5      ``apb_prdata`` and ``apb_pslverr`` take the answer,
           ``apb_pready`` rises and the request falls
   A6      the master ends the transfer, and the core side drops the
           acknowledge when it sees the request low
   ======  ==================================================================

The master therefore sees five wait states. A grid access adds the bank's own
cycles and a conflict with the pipeline (section 3), and an access that
follows another at once waits for the acknowledge of the one before to fall.
No access without a reset takes more than eight wait states. A grid access
that follows another grid access at once takes six to eight, depending on the
phase of the two clocks.

The outcome at each reset is given below.

.. table:: APB crossing at a reset

   ================  ============================================================
   Reset             Outcome
   ================  ============================================================
   ``rst_core_n``    The core side goes on serving until its synchronous reset,
                     within four core edges (29 ns) of the port. A read answered
                     in that time returns the value at its sampling edge, which
                     for ``CTRL`` and the counters can already be 0. At the
                     synchronous reset ready and the acknowledge fall. An access
                     whose acknowledge the APB side has seen ends normally. Any
                     other access in flight ends once, when the APB side sees
                     ready low, with ``apb_pslverr`` and read data 0, and its
                     write has been performed once or not at all. The core side
                     takes no request until it has seen the request low, so no
                     access is performed twice. An access that finds ready low
                     ends with ``apb_pslverr`` after one wait state. An access
                     whose setup phase comes 100 ns or more after ``rst_core_n``
                     rises finds ready high and is served normally.
   ``rst_apb_n``     ``apb_pready``, ``apb_pslverr`` and the request fall at once.
                     A request that the core side has taken is performed once and
                     acknowledged, and the acknowledge falls when the core side
                     sees the request low. After the release the APB side waits
                     for the acknowledge to be low before it loads the held words
                     again. An access may start in the first cycle after the
                     release and is completed normally, with the wait states of
                     section 1.3.
   both              As for each reset alone. The core side arms on the low
                     request and the APB side settles on the low acknowledge, in
                     either order.
   ================  ============================================================

5.4 Minimum reset length
------------------------

The handshakes of sections 5.2 and 5.3 wait for each other's answers and do
not depend on the length of a reset, with two exceptions. A request withdrawn
by a reset of the link or APB side must stay low until the core side can no
longer act on its old value, and a core reset must hold ready low until the
requesting sides have seen it, so that no request is raised on a stale ready
and taken after the core side has armed again. At power-up, every synchronizer
must also hold a known value before the state machine behind it leaves reset.
The delays below set the length.

.. table:: Delays covered by a reset

   ============================================================  ==========
   Delay                                                         Bound
   ============================================================  ==========
   a withdrawn request seen by the core side (three core edges)  21.4 ns
   ready low seen by the link side (three link edges)            30 ns
   ready low seen by the APB side (three APB edges)              60 ns
   core flags known at power-up (four core edges), then taken
   by the APB synchronizer (two APB edges)                       68.6 ns
   ============================================================  ==========

A reset of 70 ns covers every case. The minimum of 200 ns in the
specification, section 4, is kept, which leaves a margin of 130 ns. The core
clock is the fastest of the three and acknowledges both crossings, and the
margin rests on that ordering. A shorter reset is outside the specification.
The handshakes still come back to a session after it, but an APB access can
then receive the answer of the access before it.
