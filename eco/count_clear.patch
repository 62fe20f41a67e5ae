--- a/rtl/evp_regs.sv
+++ b/rtl/evp_regs.sv
@@ -188,7 +188,7 @@
         end
     end
 
-    // A clear in the cycle of a count wins
+    // A clear keeps the count of its own cycle
     always_ff @(posedge clk_core or negedge core_rst_n) begin
         if (!core_rst_n) begin
             events_accepted <= '0;
@@ -196,10 +196,10 @@
             frame_errors    <= '0;
             events_dropped  <= '0;
         end else if (clear_counts) begin
-            events_accepted <= '0;
-            records_written <= '0;
-            frame_errors    <= '0;
-            events_dropped  <= '0;
+            events_accepted <= 32'(count_accepted);
+            records_written <= 32'(count_written);
+            frame_errors    <= 32'(frame_error);
+            events_dropped  <= 32'(count_dropped);
         end else begin
             events_accepted <= events_accepted + 32'(count_accepted);
             records_written <= records_written + 32'(count_written);
--- a/tb/evp_model.sv
+++ b/tb/evp_model.sv
@@ -45,6 +45,14 @@
     bit     energy_sat;
   } evp_trace_t;
 
+  // Counters of the register map, in address order
+  typedef enum int {
+    EVENTS_ACCEPTED,
+    RECORDS_WRITTEN,
+    FRAME_ERRORS,
+    EVENTS_DROPPED
+  } counter_t;
+
   // ------------------------------------------------------------------------
   // Model with its own copy of the tables
   // ------------------------------------------------------------------------
@@ -58,6 +66,10 @@
     bit [31:0]  grid  [2048];
     evp_trace_t trace;
 
+    // Core edges at which counts and COUNT_CLEAR writes take effect
+    longint     count_edges [4][$];
+    longint     clear_edges [$];
+
     function new();
       foreach (gain[c])
         gain[c] = 12'd1024;
@@ -272,6 +284,41 @@
       return result;
     endfunction
 
+    // --------------------------------------------------------------------
+    // Counters
+    // --------------------------------------------------------------------
+
+    function void count(counter_t counter, longint cycle);
+      count_edges[counter].push_back(cycle);
+    endfunction
+
+    function void clear_counters(longint cycle);
+      clear_edges.push_back(cycle);
+    endfunction
+
+    function void forget_counts();
+      foreach (count_edges[i])
+        count_edges[i].delete();
+      clear_edges.delete();
+    endfunction
+
+    // Value read at a sampling edge: the counts before that edge, from the
+    // last clear before it on. A clear keeps the count of its own edge.
+    function int counter_value(counter_t counter, longint sample_edge);
+      longint cleared;
+      int     value;
+
+      cleared = -(longint'(1) << 62);
+      foreach (clear_edges[i])
+        if (clear_edges[i] < sample_edge && clear_edges[i] > cleared)
+          cleared = clear_edges[i];
+      value = 0;
+      for (int i = 0; i < count_edges[counter].size(); i++)
+        if (count_edges[counter][i] < sample_edge && count_edges[counter][i] >= cleared)
+          value++;
+      return value;
+    endfunction
+
   endclass
 
 endpackage
--- a/tb/evp_model_test.sv
+++ b/tb/evp_model_test.sv
@@ -243,6 +243,28 @@
     expect_value("single energy", result[35:24], 511);
     expect_value("single energy flag", result[62], 0);
 
+    // ----------------------------------------------------------------------
+    // Counters around a COUNT_CLEAR at edge 100
+    // ----------------------------------------------------------------------
+
+    model.forget_counts();
+    model.count(EVENTS_ACCEPTED, 90);
+    model.count(EVENTS_ACCEPTED, 100);
+    model.count(RECORDS_WRITTEN, 99);
+    model.count(FRAME_ERRORS, 101);
+    model.clear_counters(100);
+    expect_value("accepted read at 100", model.counter_value(EVENTS_ACCEPTED, 100), 1);
+    expect_value("accepted read at 101", model.counter_value(EVENTS_ACCEPTED, 101), 1);
+    expect_value("written read at 100", model.counter_value(RECORDS_WRITTEN, 100), 1);
+    expect_value("written read at 101", model.counter_value(RECORDS_WRITTEN, 101), 0);
+    expect_value("frame errors read at 101", model.counter_value(FRAME_ERRORS, 101), 0);
+    expect_value("frame errors read at 102", model.counter_value(FRAME_ERRORS, 102), 1);
+    expect_value("dropped read at 200", model.counter_value(EVENTS_DROPPED, 200), 0);
+    model.count(EVENTS_DROPPED, 150);
+    model.clear_counters(150);
+    expect_value("dropped after a second clear", model.counter_value(EVENTS_DROPPED, 151), 1);
+    expect_value("accepted after a second clear", model.counter_value(EVENTS_ACCEPTED, 151), 0);
+
     if (errors == 0)
       $display("MODEL PASS (%0d checks)", checks);
     else
--- a/tb/evp_tb.sv
+++ b/tb/evp_tb.sv
@@ -1755,6 +1755,279 @@
     end
   endtask
 
+  // ------------------------------------------------------------------------
+  // COUNT_CLEAR against counts
+  // ------------------------------------------------------------------------
+
+  // A closing or stray beat counts at the second core edge after the edge
+  // that accepts it (port register, then the pulse register). A record is
+  // written or dropped write_latency(lanes) edges after its closing beat.
+  localparam int      COUNT_CYCLES = 2;
+
+  // A request this close to a core edge is taken at that edge or the next, so
+  // either outcome is accepted and the attempt is not counted as a meeting.
+  localparam realtime APERTURE_NS  = 0.05;
+
+  localparam int      MEET_KINDS   = 8;
+  localparam int      MEET_NONE    = 7;
+
+  // Counters that count in the clearing cycle, in the order of counter_t
+  localparam bit [3:0] MEET_COUNTERS [MEET_KINDS] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000,
+                                                     4'b0011, 4'b0110, 4'b1001, 4'b0000};
+  localparam string    MEET_NAMES [MEET_KINDS] = '{"accepted", "written", "frame error",
+                                                  "dropped", "accepted and written",
+                                                  "frame error and written",
+                                                  "accepted and dropped", "no count"};
+  localparam string    COUNTER_NAMES [4] = '{"EVENTS_ACCEPTED", "RECORDS_WRITTEN", "FRAME_ERRORS",
+                                            "EVENTS_DROPPED"};
+
+  int meet_at [MEET_KINDS];
+  int meet_before [MEET_KINDS];
+  int meet_after [MEET_KINDS];
+  int meet_uncertain [MEET_KINDS];
+  bit trace_clear;
+
+  // Edge C4 of the APB access table in the interface specification: the
+  // third core edge after the first one that follows the request
+  function automatic longint clear_edge_after(realtime request_time, output bit uncertain);
+    longint previous;
+
+    previous = board.core_cycle_at(request_time);
+    uncertain = request_time - board.core_time[previous % RING] < APERTURE_NS ||
+                board.core_time[(previous + 1) % RING] - request_time < APERTURE_NS;
+    return previous + 4;
+  endfunction
+
+  // Link reset once the attempt's last event has been admitted, long enough
+  // that every record of the attempt reaches the FIFO while the core side is
+  // out of its session
+  task automatic drop_attempt(int closed, bit wait_second);
+    int started;
+
+    started = digitizer.first_cycles.size();
+    while (digitizer.events_closed == closed)
+      @(posedge clk_core);
+    if (wait_second)
+      while (digitizer.first_cycles.size() < started + 2)
+        @(posedge clk_core);
+    reset_link(900.0);
+  endtask
+
+  // Traffic is queued at an APB edge and COUNT_CLEAR is written lead APB
+  // cycles later, so that the counts of the kind land around the clear edge,
+  // one core edge later for each step of offset. With read set, the kind's
+  // counter is read in place of the clear, which holds the bench's count
+  // edges to the conflicts rule for reads.
+  task automatic clear_meets_count(int kind, int offset, bit read, charges_t first,
+                                   charges_t second);
+    int        lead;
+    int        gap;
+    int        closed;
+    int        discarded;
+    int        first_index;
+    int        gaps [4];
+    bit        drop;
+    realtime   request_time;
+    longint    clear_edge;
+    bit        uncertain;
+    bit [3:0]  at_clear;
+    bit [3:0]  counting;
+    longint    nearest;
+    longint    distance;
+    string     place;
+    longint    sample_edge;
+    int        wanted;
+    int        other;
+    int        value;
+    bit [13:0] address;
+    bit [31:0] data;
+    int        base;
+    bit        error;
+    bit        aborted;
+
+    // A record's count comes write_latency edges after its closing beat, so
+    // the clear waits 16 APB cycles for it
+    lead = (kind == 0 || kind == 2 || kind == MEET_NONE) ? 0 : 16;
+    gap = (kind == 0) ? 3 + offset : (kind == 2) ? 6 + offset : 4 + offset;
+    drop = (kind == 3 || kind == 6);
+    closed = digitizer.events_closed;
+    discarded = digitizer.beats_discarded;
+    first_index = board.expected.size();
+    address = EVENTS_ACCEPTED_ADDR + 14'(4 * kind);
+    if (read)
+      read_counter(address, base);
+
+    // Clear of the access before, so that the request rises at A1
+    repeat (4)
+      @(posedge clk_apb);
+
+    // Traffic starts at an APB edge 5.0 ns to 6.45 ns after a core edge. The
+    // request then rises well inside a core cycle, and the counts keep the
+    // same distance to the clear edge in every attempt of one offset.
+    do
+      @(posedge clk_apb);
+    while ($realtime - board.core_time[board.core_cycle % RING] < 5.0 ||
+           $realtime - board.core_time[board.core_cycle % RING] >= 6.45);
+    fork
+      begin
+        case (kind)
+          0, 1, 3: digitizer.add_event(first, stamp(), gap, 0);
+          2:       digitizer.add_beat(0, random_beat(), 24'($urandom), gap);
+          // Second count 44 edges after the first event closes, on its write
+          4: begin
+            digitizer.add_event(first, stamp(), gap, 0);
+            digitizer.add_event(second, stamp(), 40, 0);
+          end
+          5: begin
+            digitizer.add_event(first, stamp(), gap, 0);
+            digitizer.add_beat(0, random_beat(), 24'($urandom), 43);
+          end
+          // The second event opens before the link reset and closes inside it
+          6: begin
+            digitizer.add_event(first, stamp(), gap, 0);
+            gaps = '{4, 0, 0, 36};
+            queue_gapped(second, gaps);
+          end
+          default: ;
+        endcase
+        if (drop)
+          drop_attempt(closed, kind == 6);
+      end
+      begin
+        repeat (lead)
+          @(posedge clk_apb);
+        request_time = $realtime + 2.0 * apb_period;
+        if (read)
+          apb.access(0, address, 0, data, error, aborted);
+        else
+          apb.access(1, COUNT_CLEAR_ADDR, {31'($urandom), 1'b1}, data, error, aborted);
+        clear_edge = clear_edge_after(request_time, uncertain);
+        if (error || aborted || apb.last_wait != 5)
+          board.fail($sformatf("%s ended with error %0d, aborted %0d, %0d waits",
+                               read ? "counter read" : "COUNT_CLEAR write", error, aborted,
+                               apb.last_wait));
+      end
+    join
+    if (drop)
+      wait_fifo_running();
+    drain(3000);
+
+    // Counts of the attempt, from the beats accepted at the port
+    board.model.forget_counts();
+    if (!read)
+      board.model.clear_counters(clear_edge);
+    at_clear = '0;
+    counting = '0;
+    nearest = 0;
+    for (int e = first_index; e < board.expected.size(); e++) begin
+      board.model.count(EVENTS_ACCEPTED, board.expected[e].close_cycle + COUNT_CYCLES);
+      board.model.count(drop ? EVENTS_DROPPED : RECORDS_WRITTEN,
+                        board.expected[e].close_cycle + board.write_cycles);
+    end
+    if (digitizer.beats_discarded == discarded + 1)
+      board.model.count(FRAME_ERRORS, digitizer.discard_cycle + COUNT_CYCLES);
+    else if (digitizer.beats_discarded != discarded)
+      board.fail($sformatf("%0d beats discarded in a COUNT_CLEAR attempt",
+                           digitizer.beats_discarded - discarded));
+    for (int i = 0; i < 4; i++)
+      for (int c = 0; c < board.model.count_edges[i].size(); c++) begin
+        distance = board.model.count_edges[i][c] - clear_edge;
+        at_clear[i] |= distance == 0;
+        counting[i] |= distance > -3 && distance < 3;
+        if (MEET_COUNTERS[kind][i] && distance > -8 && distance < 8 &&
+            (nearest == 0 || (distance < 0 ? -distance : distance) <
+                             (nearest < 0 ? -nearest : nearest)))
+          nearest = distance;
+      end
+    if (trace_clear)
+      board.note($sformatf("COUNT_CLEAR %s offset %0d: clear edge %0d, nearest count %0d, %0d %s",
+                           MEET_NAMES[kind], offset, clear_edge, nearest, uncertain,
+                           "inside the aperture"));
+
+    // Read sampled at the same edge as a clear would be
+    if (read) begin
+      wanted = base + board.model.counter_value(counter_t'(kind), clear_edge);
+      if (uncertain)
+        other = base + board.model.counter_value(counter_t'(kind), clear_edge + 1);
+      else
+        other = wanted;
+      if (int'(data) != wanted && int'(data) != other)
+        board.fail($sformatf("%s read over a count reads %0d (offset %0d, nearest count %0d), %s",
+                             COUNTER_NAMES[kind], data, offset, nearest,
+                             $sformatf("expected %0d", wanted)));
+      return;
+    end
+
+    // Tally of the meeting
+    if (uncertain)
+      meet_uncertain[kind]++;
+    else if (at_clear == MEET_COUNTERS[kind])
+      meet_at[kind]++;
+    else if (nearest < 0)
+      meet_before[kind]++;
+    else
+      meet_after[kind]++;
+
+    // Counters read against the model
+    sample_edge = digitizer.cycle + 1;
+    for (int i = 0; i < 4; i++) begin
+      read_counter(EVENTS_ACCEPTED_ADDR + 14'(4 * i), value);
+      wanted = board.model.counter_value(counter_t'(i), sample_edge);
+      if (uncertain) begin
+        board.model.clear_edges[0] = clear_edge + 1;
+        other = board.model.counter_value(counter_t'(i), sample_edge);
+        board.model.clear_edges[0] = clear_edge;
+      end else
+        other = wanted;
+      if (at_clear[i])
+        place = "count in the clearing cycle";
+      else if (counting[i])
+        place = "count next to the clearing cycle";
+      else
+        place = "no count near it";
+      if (value != wanted && value != other)
+        board.fail($sformatf("%s reads %0d after a COUNT_CLEAR met %s (offset %0d, %s), expected %0d",
+                             COUNTER_NAMES[i], value, MEET_NAMES[kind], offset, place, wanted));
+    end
+  endtask
+
+  // Each kind swept over seven offsets around the clear edge
+  task automatic run_count_clear(charges_t events [$], int first);
+    int next;
+
+    trace_clear = $test$plusargs("trace_clear");
+    foreach (meet_at[k]) begin
+      meet_at[k] = 0;
+      meet_before[k] = 0;
+      meet_after[k] = 0;
+      meet_uncertain[k] = 0;
+    end
+    next = first;
+    for (int kind = 0; kind < MEET_KINDS; kind++)
+      for (int offset = -3; offset <= 3; offset++) begin
+        clear_meets_count(kind, offset, 0, events[next], events[next + 1]);
+        next = (next + 2 < events.size() - 1) ? next + 2 : first;
+      end
+
+    // Reads at the same edges, one counter alone
+    for (int kind = 0; kind < 4; kind++)
+      for (int offset = -3; offset <= 3; offset++) begin
+        clear_meets_count(kind, offset, 1, events[next], events[next + 1]);
+        next = (next + 2 < events.size() - 1) ? next + 2 : first;
+      end
+    for (int kind = 0; kind < MEET_KINDS; kind++) begin
+      if (kind == MEET_NONE)
+        board.note($sformatf("COUNT_CLEAR with no count: %0d clears", meet_at[kind]));
+      else
+        board.note($sformatf("COUNT_CLEAR against %s: %0d in the clearing cycle, %0d %s, %0d %s",
+                             MEET_NAMES[kind], meet_at[kind], meet_before[kind], "before",
+                             meet_after[kind], $sformatf("after, %0d within %0.2f ns of an edge",
+                             meet_uncertain[kind], APERTURE_NS)));
+      if (meet_at[kind] == 0)
+        board.fail($sformatf("no COUNT_CLEAR met %s in its own cycle", MEET_NAMES[kind]));
+    end
+  endtask
+
   task automatic run_contention();
     charges_t events [$];
     int       gaps [4];
@@ -1805,6 +2078,9 @@
     drain(40000);
     check_spacing(first_index, 200, "gapped");
     check_counters(digitizer.events_closed, digitizer.events_closed, 0, 0);
+
+    // COUNT_CLEAR meets a count
+    run_count_clear(events, 310);
     finish_run();
   endtask
 
