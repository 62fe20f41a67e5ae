// ==========================================================================
// evp_tb_pkg.sv : testbench types and record scoreboard
// ==========================================================================

`timescale 1ns / 1ps

package evp_tb_pkg;

  import evp_model_pkg::*;

  // ------------------------------------------------------------------------
  // Digitizer beat and expected record
  // ------------------------------------------------------------------------

  typedef struct {
    bit         first;
    bit [191:0] data;
    bit [23:0]  stamp;
    int         gap;
  } beat_t;

  typedef struct {
    bit [62:0] record;
    bit [62:0] other_record;
    bit        has_other;
    longint    first_cycle;
    longint    close_cycle;
    int        epoch;
    bit        may_lose;
    bit        forbidden;
  } entry_t;

  localparam int SINK_ALWAYS   = 0;
  localparam int SINK_NEVER    = 1;
  localparam int SINK_RANDOM   = 2;

  localparam int LATENCY_LIMIT = 48;
  localparam int RING          = 1024;

  // Write time after the last beat
  function automatic int write_latency(int lanes);
    int fields;
    int steps [10];
    int total;

    // Lanes, multiply, tree and accumulate, then the fixed steps
    fields = 16 / lanes;
    steps = '{4 * fields - 3, 2, $clog2(lanes) - 1, 1, 15, 7, 4, 6, 2, 2};
    total = 0;
    foreach (steps[i])
      total += steps[i];
    return total;
  endfunction

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------

  class evp_board;

    evp_model model;
    int       errors;
    int       print_limit;
    string    first_error;
    entry_t   expected [$];
    int       head;
    int       epoch;
    int       resets_active;
    int       last_matched;

    // Core and link edge times, by cycle number
    realtime  core_time [RING];
    realtime  link_time [RING];
    longint   core_cycle;
    longint   link_cycle;

    // Loss flag: discards not yet charged to a record
    longint   loss_cycles [$];
    int       loss_checked;
    int       loss_seen;
    int       loss_wanted;
    int       loss_edge_in;
    int       loss_edge_out;

    // Latency from the last beat to the FIFO write
    int       write_cycles;
    bit       check_latency;
    int       worst_latency;
    int       best_latency;
    int       latency_samples;
    int       window_samples;
    longint   last_take;

    // Grid word that an APB write is changing while events are in flight
    int        changing_word;
    bit [31:0] changing_value;

    // Delivered records
    int       delivered;
    realtime  delivered_time [$];
    bit       delivered_loss [$];
    int       delivered_index [$];

    function new();
      model = new();
      clear();
    endfunction

    function void clear();
      errors = 0;
      print_limit = 20;
      void'($value$plusargs("errors=%d", print_limit));
      first_error = "";
      expected.delete();
      head = 0;
      epoch = 0;
      resets_active = 0;
      last_matched = -1;
      core_cycle = 0;
      link_cycle = 0;
      foreach (core_time[i]) begin
        core_time[i] = 0;
        link_time[i] = 0;
      end
      loss_cycles.delete();
      loss_checked = 0;
      loss_seen = 0;
      loss_wanted = 0;
      loss_edge_in = 0;
      loss_edge_out = 0;
      write_cycles = write_latency(8);
      check_latency = 0;
      worst_latency = -1;
      best_latency = 1 << 30;
      latency_samples = 0;
      window_samples = 0;
      last_take = -RING;
      changing_word = -1;
      changing_value = '0;
      delivered = 0;
      delivered_time.delete();
      delivered_loss.delete();
      delivered_index.delete();
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1)
        first_error = message;
      if (errors <= print_limit)
        $display("[%0t] BENCH ERROR: %s", $realtime, message);
    endfunction

    function void note(string message);
      $display("[%0t] %s", $realtime, message);
    endfunction

    // ----------------------------------------------------------------------
    // Clock edges
    // ----------------------------------------------------------------------

    function void core_edge(longint cycle, realtime now);
      core_cycle = cycle;
      core_time[cycle % RING] = now;
    endfunction

    function void link_edge(longint cycle, realtime now);
      link_cycle = cycle;
      link_time[cycle % RING] = now;
    endfunction

    // ----------------------------------------------------------------------
    // Events from the digitizer
    // ----------------------------------------------------------------------

    function void expect_event(bit [11:0] charge [64], bit [23:0] stamp, longint first_cycle,
                               longint close_cycle);
      entry_t    entry;
      bit [63:0] record;

      record = model.record(charge, stamp, 1'b0);
      entry.record = record[62:0];
      entry.other_record = record[62:0];
      entry.has_other = 0;

      // An event in flight may read the old or the new value of a word that
      // is being written
      if (changing_word >= 0) begin
        bit [31:0] kept;

        kept = model.grid[changing_word];
        model.grid[changing_word] = changing_value;
        record = model.record(charge, stamp, 1'b0);
        model.grid[changing_word] = kept;
        entry.other_record = record[62:0];
        entry.has_other = 1;
      end
      entry.first_cycle = first_cycle;
      entry.close_cycle = close_cycle;
      entry.epoch = epoch;
      entry.may_lose = (resets_active > 0);
      entry.forbidden = 0;
      expected.push_back(entry);
    endfunction

    function void note_discard(longint cycle);
      if (loss_cycles.size() == 0 || loss_cycles[$] != cycle)
        loss_cycles.push_back(cycle);
    endfunction

    function bit fits(int index, bit [62:0] data);
      return expected[index].record == data ||
             (expected[index].has_other && expected[index].other_record == data);
    endfunction

    function int pending();
      return expected.size() - head;
    endfunction

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    // Everything not yet delivered may be lost
    function void reset_fall();
      resets_active++;
      epoch++;
      for (int i = head; i < expected.size(); i++)
        expected[i].may_lose = 1;
      loss_cycles.delete();
    endfunction

    function void reset_rise();
      if (resets_active > 0)
        resets_active--;
      epoch++;
      loss_cycles.delete();
    endfunction

    // Records that a reset has emptied from the FIFO must never appear
    function void forbid_pending(bit [63:0] keep, bit keep_valid);
      for (int i = head; i < expected.size(); i++)
        if (!(keep_valid && fits(i, keep[62:0])))
          expected[i].forbidden = 1;
    endfunction

    // ----------------------------------------------------------------------
    // Records from the serializer
    // ----------------------------------------------------------------------

    // Latest core cycle whose edge is no later than the given time
    function longint core_cycle_at(realtime limit);
      longint cycle;

      cycle = core_cycle;
      while (cycle > 0 && cycle > core_cycle - RING + 1 && core_time[cycle % RING] > limit)
        cycle--;
      return cycle;
    endfunction

    // valid_cycle is the link edge at which ser_valid rose
    function void deliver(bit [63:0] data, longint valid_cycle, realtime now);
      int      found;
      entry_t  entry;
      longint  write_bound;
      longint  write_cycle;
      realtime write_time;
      int      latency;

      found = -1;
      for (int i = head; i < expected.size(); i++)
        if (fits(i, data[62:0])) begin
          found = i;
          break;
        end
      if (found < 0) begin
        if (head < expected.size())
          fail($sformatf("record %h is not expected (stale, repeated or wrong); next expected %h",
                         data, {1'b0, expected[head].record}));
        else
          fail($sformatf("record %h arrived with no event outstanding", data));
        return;
      end

      for (int i = head; i < found; i++)
        if (!expected[i].may_lose)
          fail($sformatf("record %h lost (a later record %h arrived)", {1'b0, expected[i].record},
                         data));
      entry = expected[found];
      if (entry.forbidden)
        fail($sformatf("record %h delivered although a reset had emptied the FIFO", data));

      // A record reaches ser_valid no sooner than the fourth link edge after
      // its FIFO write, so the write came no later than the third link edge
      // before ser_valid rose. That edge bounds the latency from above.
      if (valid_cycle >= 3) begin
        write_bound = core_cycle_at(link_time[(valid_cycle - 3) % RING]);
        latency = int'(write_bound - entry.close_cycle);
        if (latency < 0)
          fail($sformatf("record %h appeared before its last beat was accepted", data));
        if (check_latency && entry.epoch == epoch && !entry.may_lose) begin
          latency_samples++;
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency < best_latency)
            best_latency = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("latency of record %h is up to %0d cycles, over %0d", data, latency,
                           LATENCY_LIMIT));
        end
      end

      // With the output register free, ser_valid rises at the fourth or fifth
      // link edge after the write, so the write edge that the constant
      // latency gives must lie between link edges valid - 5 and valid - 3.
      write_cycle = entry.close_cycle + write_cycles;
      if (check_latency && entry.epoch == epoch && !entry.may_lose && valid_cycle >= 6 &&
          valid_cycle - last_take >= 2 && write_cycle <= core_cycle &&
          write_cycle > core_cycle - RING + 1) begin
        write_time = core_time[write_cycle % RING];
        window_samples++;
        if (write_time < link_time[(valid_cycle - 5) % RING] ||
            write_time >= link_time[(valid_cycle - 3) % RING])
          fail($sformatf("record %h: ser_valid rose at %0.1f ns, write due at %0.1f ns", data,
                         link_time[valid_cycle % RING], write_time));
      end

      check_loss(found, data[63]);
      head = found + 1;
      last_matched = found;
      last_take = link_cycle;
      delivered++;
      delivered_time.push_back(now);
      delivered_loss.push_back(data[63]);
      delivered_index.push_back(found);
    endfunction

    // ----------------------------------------------------------------------
    // Loss flag
    // ----------------------------------------------------------------------

    // A discard accepted at edge D flags the first record written at edge
    // D + 3 or later. Write edges follow from the constant latency, so the
    // record written at W carries the flag exactly when a discard lies in
    // (W_previous - 3, W - 3].
    function void check_loss(int index, bit seen);
      longint write_cycle;
      longint previous_write;
      bit     wanted;

      if (seen)
        loss_seen++;
      write_cycle = expected[index].close_cycle + write_cycles;
      if (expected[index].epoch == epoch && index == 0)
        previous_write = -RING;
      else if (index > 0 && last_matched == index - 1 && expected[index].epoch == epoch &&
               expected[index - 1].epoch == epoch)
        previous_write = expected[index - 1].close_cycle + write_cycles;
      else begin
        while (loss_cycles.size() > 0 && loss_cycles[0] <= write_cycle - 3)
          void'(loss_cycles.pop_front());
        return;
      end

      loss_checked++;
      wanted = 0;
      foreach (loss_cycles[i]) begin
        if (loss_cycles[i] > previous_write - 3 && loss_cycles[i] <= write_cycle - 3)
          wanted = 1;
        loss_edge_in += (loss_cycles[i] == write_cycle - 3);
        loss_edge_out += (loss_cycles[i] == write_cycle - 2);
      end
      loss_wanted += wanted;
      if (wanted != seen)
        fail($sformatf("loss flag of record %h (last beat in cycle %0d, written in %0d) is %0d",
                       {1'b0, expected[index].record}, expected[index].close_cycle, write_cycle,
                       seen));
      while (loss_cycles.size() > 0 && loss_cycles[0] <= write_cycle - 3)
        void'(loss_cycles.pop_front());
    endfunction

    // ----------------------------------------------------------------------
    // End of a run
    // ----------------------------------------------------------------------

    function void final_check();
      for (int i = head; i < expected.size(); i++)
        if (!expected[i].may_lose) begin
          fail($sformatf("record %h of the event closed in cycle %0d was never delivered",
                         {1'b0, expected[i].record}, expected[i].close_cycle));
          break;
        end
    endfunction

  endclass

  // The one scoreboard of a run, made by the top before the first clock edge
  evp_board board;

endpackage
