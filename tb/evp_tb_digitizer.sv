// ==========================================================================
// evp_tb_digitizer.sv : digitizer driver and framing checker
// ==========================================================================

`timescale 1ns / 1ps

module evp_tb_digitizer (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         dig_ready,
  output logic         dig_valid,
  output logic         dig_first,
  output logic [191:0] dig_data,
  output logic [23:0]  dig_timestamp
);

  import evp_tb_pkg::*;

  localparam realtime SESSION_NS = 50.0;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  beat_t     beats [$];
  longint    cycle;
  bit        judge;
  int        period;
  bit        presenting;
  bit        gap_loaded;
  int        gap_left;

  // Framing state
  bit        open;
  int        beat_count;
  bit [11:0] charge [64];
  bit [23:0] stamp;
  longint    open_first_cycle;
  longint    last_first_cycle;
  longint    last_end_cycle;
  longint    third_cycle;
  int        events_closed;
  int        beats_discarded;
  longint    first_cycles [$];

  // Latest discarded beat and the framing state it met
  longint    discard_cycle;
  longint    earlier_discard_cycle;
  int        discard_beats;
  longint    discard_third_cycle;
  longint    last_start_cycle;

  // What the bench knows of the admission conditions
  bit        enable_known;
  bit        enable_state;
  realtime   core_period;
  realtime   link_fall_time;
  realtime   link_rise_time;
  realtime   core_rise_time;
  bit        core_was_reset;
  int        outstanding_limit;
  int        ready_required;

  // Handshake trace for debugging, from +trace=FIRST_CYCLE for 200 cycles
  longint    trace_from;

  initial begin
    cycle = 0;
    judge = 0;
    period = 8;
    clear_state();
    beats.delete();
    first_cycles.delete();
    dig_valid = 0;
    dig_first = 0;
    dig_data = '0;
    dig_timestamp = '0;
    core_period = 7.142857;
    void'($value$plusargs("period_ns=%f", core_period));
    link_fall_time = 0;
    link_rise_time = 0;
    core_rise_time = 0;
    outstanding_limit = 224;
    ready_required = 0;
    trace_from = -1;
    void'($value$plusargs("trace=%d", trace_from));
  end

  function automatic void clear_state();
    presenting = 0;
    gap_loaded = 0;
    gap_left = 0;
    open = 0;
    beat_count = 0;
    stamp = 0;
    open_first_cycle = -1;
    last_first_cycle = -1;
    last_end_cycle = -1;
    third_cycle = -1;
    events_closed = 0;
    beats_discarded = 0;
    discard_cycle = -1;
    earlier_discard_cycle = -1;
    discard_beats = 0;
    discard_third_cycle = -1;
    last_start_cycle = -1;
    enable_known = 1;
    enable_state = 0;
    core_was_reset = 0;
    foreach (charge[c])
      charge[c] = 0;
  endfunction

  // ------------------------------------------------------------------------
  // Queue of beats
  // ------------------------------------------------------------------------

  function automatic void add_event(bit [11:0] charges [64], bit [23:0] time_stamp, int gap_before,
                                    int gap_inside);
    beat_t beat;

    for (int b = 0; b < 4; b++) begin
      beat.first = (b == 0);
      for (int f = 0; f < 16; f++)
        beat.data[12 * f +: 12] = charges[16 * b + f];
      beat.stamp = time_stamp;
      beat.gap = (b == 0) ? gap_before : gap_inside;
      beats.push_back(beat);
    end
  endfunction

  function automatic void add_beat(bit first, bit [191:0] data, bit [23:0] time_stamp, int gap);
    beat_t beat;

    beat.first = first;
    beat.data = data;
    beat.stamp = time_stamp;
    beat.gap = gap;
    beats.push_back(beat);
  endfunction

  function automatic bit idle();
    return beats.size() == 0 && !presenting;
  endfunction

  // Drop the rest of an event that a core reset cut short
  function automatic void drop_partial();
    if (presenting && !beats[0].first) begin
      presenting = 0;
      gap_loaded = 0;
    end
    while (!presenting && beats.size() > 0 && !beats[0].first)
      void'(beats.pop_front());
  endfunction

  // ------------------------------------------------------------------------
  // Accepted beat
  // ------------------------------------------------------------------------

  function automatic void note_discard();
    earlier_discard_cycle = discard_cycle;
    discard_cycle = cycle;
    discard_beats = open ? beat_count : 0;
    discard_third_cycle = third_cycle;
    board.note_discard(cycle);
  endfunction

  task automatic take(beat_t beat);
    if (beat.first) begin
      if (open) begin
        // The open event and this beat are both discarded
        beats_discarded += beat_count + 1;
        note_discard();
        open = 0;
      end else begin
        open = 1;
        beat_count = 1;
        stamp = beat.stamp;
        for (int f = 0; f < 16; f++)
          charge[f] = beat.data[12 * f +: 12];
        open_first_cycle = cycle;
        last_start_cycle = cycle;
        first_cycles.push_back(cycle);
      end
    end else if (!open) begin
      beats_discarded++;
      note_discard();
    end else begin
      for (int f = 0; f < 16; f++)
        charge[16 * beat_count + f] = beat.data[12 * f +: 12];
      beat_count++;
      if (beat_count == 3)
        third_cycle = cycle;
      if (beat_count == 4) begin
        board.expect_event(charge, stamp, open_first_cycle, cycle);
        events_closed++;
        open = 0;
        last_first_cycle = open_first_cycle;
        last_end_cycle = cycle;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Admission rules
  // ------------------------------------------------------------------------

  // Ready for a cycle is decided from the beats accepted up to two edges
  // before it, so the open-event rules hold from the edge after a beat.
  task automatic check_ready();
    bit wanted;

    if ($isunknown(dig_ready)) begin
      board.fail("dig_ready is unknown after reset");
      return;
    end

    // A first beat right after a discard may see ready low in the next
    // cycle, which was decided from the discard alone.
    if (open) begin
      if (beat_count < 3 && !dig_ready &&
          !(open_first_cycle == cycle - 1 && discard_cycle == cycle - 2))
        board.fail($sformatf("dig_ready low in cycle %0d after beat %0d of an open event", cycle,
                             beat_count));
      if (beat_count == 3 && dig_ready != ((cycle - third_cycle) % 2 == 1))
        board.fail($sformatf("dig_ready %b %0d cycles after the third beat of an open event",
                             dig_ready, cycle - third_cycle));
      return;
    end

    // The cycle after a discarded beat was decided from the event that it
    // ended
    if (discard_cycle == cycle - 1 && discard_beats > 0) begin
      wanted = discard_beats < 3 || (cycle - discard_third_cycle) % 2 == 1;
      if (dig_ready != wanted)
        board.fail($sformatf("dig_ready %b in the cycle after a discard that ended %0d beats",
                             dig_ready, discard_beats));
      return;
    end

    // Between events ready is high exactly when every admission rule holds
    wanted = admission_open();
    ready_required += wanted;
    if (dig_ready) begin
      if (last_first_cycle >= 0 && cycle - last_first_cycle < period)
        board.fail($sformatf("dig_ready high %0d cycles after the previous first beat (P = %0d)",
                             cycle - last_first_cycle, period));
      if (last_end_cycle >= 0 && cycle - last_end_cycle < period - 3)
        board.fail($sformatf("dig_ready high %0d cycles after the previous closing beat (P = %0d)",
                             cycle - last_end_cycle, period));
      if (enable_known && !enable_state)
        board.fail("dig_ready high between events with CTRL.ENABLE clear");
      // Admission stops within 80 ns of the link reset; the ready flop and
      // the sampling edge add a core cycle each
      if (!rst_link_n && $realtime - link_fall_time >= 80.0 + 2.0 * core_period)
        board.fail($sformatf("dig_ready high between events %0.1f ns into a link reset",
                             $realtime - link_fall_time));
      // A new session needs the link side's release and the whole handshake,
      // about 90 ns, before admission can open again
      if (rst_link_n && link_rise_time > 0 && $realtime - link_rise_time < SESSION_NS)
        board.fail($sformatf("dig_ready high between events %0.1f ns after the link reset ended",
                             $realtime - link_rise_time));
    end else if (wanted) begin
      board.fail($sformatf("dig_ready low in cycle %0d between events, every admission rule met",
                           cycle));
    end
  endtask

  // Ready is required only where both readings of a discard agree, and not
  // while a FIFO session may still be opening.
  function automatic bit admission_open();
    realtime session_time;

    if (!enable_known || !enable_state || !rst_link_n || link_fall_time > link_rise_time)
      return 0;
    session_time = (core_rise_time > link_rise_time) ? core_rise_time : link_rise_time;
    if ($realtime < session_time + 130.0 + 3.0 * core_period)
      return 0;
    // Sixteen FIFO entries are surely free while at most 224 records are
    // outstanding, even with the read pointer a few records behind
    if (board.pending() > outstanding_limit)
      return 0;
    if (last_first_cycle >= 0 && cycle - last_first_cycle < period)
      return 0;
    if (last_end_cycle >= 0 && cycle - last_end_cycle < period - 3)
      return 0;
    if (last_start_cycle >= 0 && cycle - last_start_cycle < period)
      return 0;
    if ((discard_cycle >= 0 && cycle - discard_cycle < period - 3 && cycle - discard_cycle >= 2) ||
        (earlier_discard_cycle >= 0 && cycle - earlier_discard_cycle < period - 3))
      return 0;
    return 1;
  endfunction

  // ------------------------------------------------------------------------
  // Core clock
  // ------------------------------------------------------------------------

  always @(posedge clk_core) begin
    bit accepted;

    cycle++;
    board.core_edge(cycle, $realtime);
    accepted = 0;

    if (!rst_core_n) begin
      if (judge && dig_ready !== 1'b0)
        board.fail("dig_ready not low during a core reset");
      if (!core_was_reset) begin
        drop_partial();
        open = 0;
        beat_count = 0;
      end
      core_was_reset = 1;
    end else begin
      if (core_was_reset) begin
        clear_state();
        presenting = (beats.size() > 0 && dig_valid);
        gap_loaded = presenting;
      end
      if (judge)
        check_ready();
      accepted = presenting && dig_valid && (dig_ready === 1'b1);
      if (trace_from >= 0 && cycle >= trace_from && cycle < trace_from + 200)
        $display("cycle %0d: valid %b first %b ready %b open %0d beats %0d", cycle, dig_valid,
                 dig_first, dig_ready, open, beat_count);
      if (accepted) begin
        take(beats.pop_front());
        presenting = 0;
        gap_loaded = 0;
      end
    end

    if (!presenting && beats.size() > 0) begin
      if (!gap_loaded) begin
        gap_left = beats[0].gap;
        gap_loaded = 1;
      end
      if (gap_left > 0)
        gap_left--;
      else
        presenting = 1;
    end

    // Idle cycles and later beats carry noise where the data are not valid
    dig_valid <= presenting;
    if (presenting) begin
      dig_first <= beats[0].first;
      dig_data <= beats[0].data;
      dig_timestamp <= beats[0].first ? beats[0].stamp : 24'($urandom);
    end else begin
      dig_first <= 1'($urandom);
      dig_data <= {6{$urandom}};
      dig_timestamp <= 24'($urandom);
    end
  end

  always @(negedge rst_link_n)
    link_fall_time = $realtime;

  always @(posedge rst_link_n)
    link_rise_time = $realtime;

  always @(posedge rst_core_n)
    core_rise_time = $realtime;

  // The ready flop clears with the reset itself
  always @(negedge rst_core_n) begin
    #0.001;
    if (judge && dig_ready !== 1'b0)
      board.fail("dig_ready did not fall at once when the core reset was asserted");
  end

endmodule
