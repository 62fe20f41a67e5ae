diff --git a/tb/evp_model.sv b/tb/evp_model.sv
index 22aa070..16fc481 100644
--- a/tb/evp_model.sv
+++ b/tb/evp_model.sv
@@ -66,9 +66,12 @@ package evp_model_pkg;
     bit [31:0]  grid  [2048];
     evp_trace_t trace;
 
-    // Core edges at which counts and COUNT_CLEAR writes take effect
+    // Core edges at which counts and COUNT_CLEAR writes take effect, and
+    // the first core edge after each core reset falls
     longint     count_edges [4][$];
     longint     clear_edges [$];
+    longint     flag_clear_edges [$];
+    longint     reset_edges [$];
 
     function new();
       foreach (gain[c])
@@ -296,10 +299,47 @@ package evp_model_pkg;
       clear_edges.push_back(cycle);
     endfunction
 
+    // STATUS.DROPPED alone, from COUNT_CLEAR bit 1
+    function void clear_dropped(longint cycle);
+      flag_clear_edges.push_back(cycle);
+    endfunction
+
+    // A COUNT_CLEAR write of data: bit 0 clears the counters, bit 1 the
+    // STATUS.DROPPED flag
+    function void count_clear(longint cycle, bit [31:0] data);
+      if (data[0])
+        clear_counters(cycle);
+      if (data[1])
+        clear_dropped(cycle);
+    endfunction
+
+    // A core reset clears the counters and the flag, and nothing counts
+    // while it is held
+    function void reset_core(longint cycle);
+      reset_edges.push_back(cycle);
+    endfunction
+
     function void forget_counts();
       foreach (count_edges[i])
         count_edges[i].delete();
       clear_edges.delete();
+      flag_clear_edges.delete();
+      reset_edges.delete();
+    endfunction
+
+    // Latest edge of edges before the sampling edge, or the reset before it
+    // if that is later
+    function longint cleared_at(longint edges [$], longint sample_edge);
+      longint cleared;
+
+      cleared = -(longint'(1) << 62);
+      foreach (edges[i])
+        if (edges[i] < sample_edge && edges[i] > cleared)
+          cleared = edges[i];
+      foreach (reset_edges[i])
+        if (reset_edges[i] < sample_edge && reset_edges[i] > cleared)
+          cleared = reset_edges[i];
+      return cleared;
     endfunction
 
     // Value read at a sampling edge: the counts before that edge, from the
@@ -308,10 +348,7 @@ package evp_model_pkg;
       longint cleared;
       int     value;
 
-      cleared = -(longint'(1) << 62);
-      foreach (clear_edges[i])
-        if (clear_edges[i] < sample_edge && clear_edges[i] > cleared)
-          cleared = clear_edges[i];
+      cleared = cleared_at(clear_edges, sample_edge);
       value = 0;
       for (int i = 0; i < count_edges[counter].size(); i++)
         if (count_edges[counter][i] < sample_edge && count_edges[counter][i] >= cleared)
@@ -319,6 +356,20 @@ package evp_model_pkg;
       return value;
     endfunction
 
+    // STATUS.DROPPED read at a sampling edge: set by a drop before that edge
+    // and after the last clear of bit 1 before it. Like the counter, a
+    // clear keeps the drop of its own edge. A read does not clear it.
+    function bit dropped_flag(longint sample_edge);
+      longint cleared;
+
+      cleared = cleared_at(flag_clear_edges, sample_edge);
+      for (int i = 0; i < count_edges[EVENTS_DROPPED].size(); i++)
+        if (count_edges[EVENTS_DROPPED][i] < sample_edge &&
+            count_edges[EVENTS_DROPPED][i] >= cleared)
+          return 1;
+      return 0;
+    endfunction
+
   endclass
 
 endpackage
diff --git a/tb/evp_model_test.sv b/tb/evp_model_test.sv
index 6bb2899..015de05 100644
--- a/tb/evp_model_test.sv
+++ b/tb/evp_model_test.sv
@@ -265,6 +265,32 @@ module evp_model_test;
     expect_value("dropped after a second clear", model.counter_value(EVENTS_DROPPED, 151), 1);
     expect_value("accepted after a second clear", model.counter_value(EVENTS_ACCEPTED, 151), 0);
 
+    // ----------------------------------------------------------------------
+    // STATUS.DROPPED around COUNT_CLEAR writes and a core reset at edge 300
+    // ----------------------------------------------------------------------
+
+    model.forget_counts();
+    expect_value("flag with no drop", model.dropped_flag(500), 0);
+    model.count(EVENTS_DROPPED, 200);
+    model.count_clear(200, 32'h0000_0002);
+    expect_value("flag read at the drop's edge", model.dropped_flag(200), 0);
+    expect_value("flag after a clear in the drop's cycle", model.dropped_flag(201), 1);
+    expect_value("dropped after a clear of bit 1", model.counter_value(EVENTS_DROPPED, 201), 1);
+    model.count_clear(210, 32'h0000_0001);
+    expect_value("flag after a clear of bit 0 alone", model.dropped_flag(211), 1);
+    expect_value("dropped after a clear of bit 0", model.counter_value(EVENTS_DROPPED, 211), 0);
+    model.count_clear(220, 32'hFFFF_FFFE);
+    expect_value("flag after a clear of bit 1", model.dropped_flag(221), 0);
+    model.count(EVENTS_DROPPED, 250);
+    model.count_clear(251, 32'h0000_0002);
+    expect_value("flag one edge after a drop", model.dropped_flag(251), 1);
+    expect_value("flag after a clear one edge after a drop", model.dropped_flag(252), 0);
+    model.count(EVENTS_DROPPED, 280);
+    model.reset_core(300);
+    expect_value("flag before a core reset", model.dropped_flag(300), 1);
+    expect_value("flag after a core reset", model.dropped_flag(301), 0);
+    expect_value("dropped after a core reset", model.counter_value(EVENTS_DROPPED, 301), 0);
+
     if (errors == 0)
       $display("MODEL PASS (%0d checks)", checks);
     else
diff --git a/tb/evp_tb.sv b/tb/evp_tb.sv
index 0e9d987..2afeb7b 100644
--- a/tb/evp_tb.sv
+++ b/tb/evp_tb.sv
@@ -1147,6 +1147,10 @@ module evp_tb;
     link_reset_checked(450.0, 1, first_index);
     drain(20000);
     check_drops(first_index, dropped, dropped);
+
+    // STATUS.DROPPED, set by the drops above
+    check_dropped(dropped > 0, dropped > 0, "after the link resets");
+    check_status_dropped();
     finish_run();
   endtask
 
@@ -2084,6 +2088,257 @@ module evp_tb;
     finish_run();
   endtask
 
+  // ------------------------------------------------------------------------
+  // STATUS.DROPPED
+  // ------------------------------------------------------------------------
+
+  // STATUS bit 2 is set by a drop at the FIFO write and cleared by
+  // COUNT_CLEAR bit 1, a drop in the clearing cycle keeping it set, as the
+  // counter keeps that count (interface specification, sections 2 and 3).
+  // Each access below is swept over a drop as the COUNT_CLEAR write is over
+  // the counts above.
+  localparam int    DROP_ACCESSES      = 3;
+  localparam int    ACCESS_FLAG_CLEAR  = 0;
+  localparam int    ACCESS_COUNT_CLEAR = 1;
+  localparam int    ACCESS_STATUS_READ = 2;
+  localparam string ACCESS_NAMES [DROP_ACCESSES] = '{"COUNT_CLEAR of bit 1",
+                                                    "COUNT_CLEAR of bit 0 alone",
+                                                    "STATUS read"};
+
+  int drop_at [DROP_ACCESSES];
+  int drop_next [DROP_ACCESSES];
+  int drop_before [DROP_ACCESSES];
+  int drop_after [DROP_ACCESSES];
+  int drop_uncertain [DROP_ACCESSES];
+
+  // STATUS bit 2 against the model's reading, or its other reading where the
+  // access may have been taken one edge later
+  task automatic check_dropped(bit wanted, bit other, string where);
+    bit [31:0] status;
+
+    read_reg(STATUS_ADDR, status);
+    if (status[2] !== wanted && status[2] !== other)
+      board.fail($sformatf("STATUS.DROPPED reads %b %s, expected %0d", status[2], where,
+                           wanted));
+  endtask
+
+  // The model's flag and EVENTS_DROPPED after the attempt, with the access at
+  // the given edge
+  function automatic bit flag_after(int access, bit [31:0] value, longint access_edge,
+                                    longint sample_edge, output int dropped);
+    board.model.clear_edges.delete();
+    board.model.flag_clear_edges.delete();
+    if (access != ACCESS_STATUS_READ)
+      board.model.count_clear(access_edge, value);
+    dropped = board.model.counter_value(EVENTS_DROPPED, sample_edge);
+    return board.model.dropped_flag(sample_edge);
+  endfunction
+
+  // One event is dropped at a link reset, and the access lands around its
+  // drop, one core edge later for each step of offset. The flag is cleared
+  // and seen clear before the event, and read twice after it.
+  task automatic drop_meets_access(int access, int offset, charges_t charges);
+    int        closed;
+    int        first_index;
+    bit [31:0] value;
+    bit [31:0] data;
+    bit        error;
+    bit        aborted;
+    realtime   request_time;
+    longint    access_edge;
+    bit        uncertain;
+    longint    drop_edge;
+    longint    distance;
+    longint    sample_edge;
+    string     place;
+    bit        wanted;
+    bit        other;
+    int        dropped_wanted;
+    int        dropped_other;
+    int        dropped;
+
+    // A clear of both with no drop in flight
+    write_reg(COUNT_CLEAR_ADDR, {30'($urandom), 2'b11});
+    check_dropped(0, 0, "after a COUNT_CLEAR of bit 1 with no drop");
+    closed = digitizer.events_closed;
+    first_index = board.expected.size();
+    if (access == ACCESS_FLAG_CLEAR)
+      value = {29'($urandom), 2'b01, 1'(offset)};
+    else
+      value = {29'($urandom), 3'b001};
+
+    // As in clear_meets_count, for a dropped record
+    repeat (4)
+      @(posedge clk_apb);
+    do
+      @(posedge clk_apb);
+    while ($realtime - board.core_time[board.core_cycle % RING] < 5.0 ||
+           $realtime - board.core_time[board.core_cycle % RING] >= 6.45);
+    fork
+      begin
+        digitizer.add_event(charges, stamp(), 4 + offset, 0);
+        drop_attempt(closed, 0);
+      end
+      begin
+        repeat (16)
+          @(posedge clk_apb);
+        request_time = $realtime + 2.0 * apb_period;
+        if (access == ACCESS_STATUS_READ)
+          apb.access(0, STATUS_ADDR, 0, data, error, aborted);
+        else
+          apb.access(1, COUNT_CLEAR_ADDR, value, data, error, aborted);
+        access_edge = clear_edge_after(request_time, uncertain);
+        if (error || aborted || apb.last_wait != 5)
+          board.fail($sformatf("%s over a drop ended with error %0d, aborted %0d, %0d waits",
+                               ACCESS_NAMES[access], error, aborted, apb.last_wait));
+      end
+    join
+    wait_fifo_running();
+    drain(3000);
+    if (board.expected.size() != first_index + 1) begin
+      board.fail($sformatf("%0d events closed in a STATUS.DROPPED attempt",
+                           board.expected.size() - first_index));
+      return;
+    end
+
+    // The event's counts
+    board.model.forget_counts();
+    board.model.count(EVENTS_ACCEPTED, board.expected[first_index].close_cycle + COUNT_CYCLES);
+    drop_edge = board.expected[first_index].close_cycle + board.write_cycles;
+    board.model.count(EVENTS_DROPPED, drop_edge);
+    distance = drop_edge - access_edge;
+    if (distance == 0)
+      place = "drop in its own cycle";
+    else if (distance == -1)
+      place = "drop one edge before it";
+    else if (distance == 1)
+      place = "drop one edge after it";
+    else if (distance < 0)
+      place = $sformatf("drop %0d edges before it", -distance);
+    else
+      place = $sformatf("drop %0d edges after it", distance);
+    if (uncertain)
+      drop_uncertain[access]++;
+    else if (distance == 0)
+      drop_at[access]++;
+    else if (distance == -1)
+      drop_next[access]++;
+    else if (distance < 0)
+      drop_before[access]++;
+    else
+      drop_after[access]++;
+
+    // A read samples at the edge at which a write would take effect
+    if (access == ACCESS_STATUS_READ) begin
+      wanted = flag_after(access, value, access_edge, access_edge, dropped);
+      other = uncertain ? flag_after(access, value, access_edge, access_edge + 1, dropped) : wanted;
+      if (data[2] !== wanted && data[2] !== other)
+        board.fail($sformatf("STATUS.DROPPED reads %b in a STATUS read with the %s, %s", data[2],
+                             place, $sformatf("offset %0d, expected %0d", offset, wanted)));
+    end
+
+    // Read twice after the attempt, and EVENTS_DROPPED with it
+    sample_edge = digitizer.cycle + 1;
+    wanted = flag_after(access, value, access_edge, sample_edge, dropped_wanted);
+    if (uncertain)
+      other = flag_after(access, value, access_edge + 1, sample_edge, dropped_other);
+    else begin
+      other = wanted;
+      dropped_other = dropped_wanted;
+    end
+    check_dropped(wanted, other, $sformatf("after a %s met a %s (offset %0d)",
+                                           ACCESS_NAMES[access], place, offset));
+    check_dropped(wanted, other, $sformatf("at a second STATUS read after a %s met a %s",
+                                           ACCESS_NAMES[access], place));
+    read_counter(EVENTS_DROPPED_ADDR, dropped);
+    if (dropped != dropped_wanted && dropped != dropped_other)
+      board.fail($sformatf("EVENTS_DROPPED reads %0d after a %s met a %s (offset %0d), %s",
+                           dropped, ACCESS_NAMES[access], place, offset,
+                           $sformatf("expected %0d", dropped_wanted)));
+  endtask
+
+  // A core reset while events flow and the flag is set
+  task automatic dropped_at_core_reset(charges_t events [$], int first);
+    int     dropped;
+    longint reset_edge;
+
+    // Drops at a link reset in mid-traffic set the flag
+    send_range(events, first, 60, 0);
+    wait_core(150);
+    reset_link(900.0);
+    wait_fifo_running();
+    read_counter(EVENTS_DROPPED_ADDR, dropped);
+    if (dropped == 0)
+      board.fail("no event dropped at a link reset in mid-traffic");
+    check_dropped(1, 1, "after drops at a link reset in mid-traffic");
+
+    // Core reset with the flag set and events flowing
+    if (digitizer.idle())
+      board.fail("traffic ended before the core reset");
+    board.model.forget_counts();
+    board.model.count(EVENTS_DROPPED, digitizer.cycle);
+    reset_core(RESET_MIN_NS);
+    reset_edge = board.core_cycle_at($realtime - RESET_MIN_NS) + 1;
+    board.model.reset_core(reset_edge);
+    first_access_after_reset();
+    check_reg(CTRL_ADDR, 0, "CTRL after a core reset");
+    check_counters(0, 0, 0, 0);
+    check_dropped(board.model.dropped_flag(digitizer.cycle + 1), 0,
+                  "after a core reset in mid-traffic with the flag set");
+
+    // Traffic after the reset sets nothing
+    set_enable(1);
+    drain(20000);
+    check_counters(digitizer.events_closed, digitizer.events_closed, 0, 0);
+    check_dropped(0, 0, "after traffic with no drop since a core reset");
+  endtask
+
+  // Every outcome of STATUS.DROPPED but the power-up reset. Each access is
+  // swept over a drop at seven offsets, and must meet a drop in its own
+  // cycle and one edge after it, so that the drop's edge is seen from both
+  // sides.
+  task automatic check_status_dropped();
+    charges_t events [$];
+    int       next;
+
+    for (int e = 0; e < 100; e++)
+      events.push_back(random_spot(256, 1536, 3000, 40));
+    load_words_for(events);
+    set_enable(1);
+    foreach (drop_at[a]) begin
+      drop_at[a] = 0;
+      drop_next[a] = 0;
+      drop_before[a] = 0;
+      drop_after[a] = 0;
+      drop_uncertain[a] = 0;
+    end
+    next = 0;
+    for (int access = 0; access < DROP_ACCESSES; access++)
+      for (int offset = -3; offset <= 3; offset++) begin
+        drop_meets_access(access, offset, events[next]);
+        next++;
+      end
+    for (int access = 0; access < DROP_ACCESSES; access++) begin
+      board.note($sformatf("%s against a drop: %0d in its cycle, %0d one edge after it, %0d %s",
+                           ACCESS_NAMES[access], drop_at[access], drop_next[access],
+                           drop_before[access], $sformatf("more before, %0d after, %0d %s",
+                           drop_after[access], drop_uncertain[access], "near an edge")));
+      if (drop_at[access] == 0 || drop_next[access] == 0)
+        board.fail($sformatf("no %s met a drop in its own cycle and one edge after it",
+                             ACCESS_NAMES[access]));
+    end
+    dropped_at_core_reset(events, next);
+  endtask
+
+  task automatic run_status_dropped();
+    bring_up(300.0);
+    check_dropped(0, 0, "after the power-up reset");
+    load_gains(0);
+    load_calibration();
+    check_status_dropped();
+    finish_run();
+  endtask
+
   // ------------------------------------------------------------------------
   // Run selection
   // ------------------------------------------------------------------------
@@ -2129,6 +2384,7 @@ module evp_tb;
       "apb_reset":    begin watchdog_ns = 300.0e3; run_apb_reset(); end
       "fifo_reset":   begin watchdog_ns = 400.0e3; run_fifo_reset(); end
       "contention":   begin watchdog_ns = 800.0e3; run_contention(); end
+      "status_dropped": begin watchdog_ns = 300.0e3; run_status_dropped(); end
       default: begin
         board.fail($sformatf("no run named %s", test));
         finish_run();
