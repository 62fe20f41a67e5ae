// ==========================================================================
// evp_tb.sv : self-checking top-level testbench of evp_top
// ==========================================================================

`timescale 1ns / 1ps

module evp_tb;

  import evp_model_pkg::*;
  import evp_tb_pkg::*;
  import evp_tb_stimulus_pkg::*;

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam bit [13:0] ID_ADDR              = 14'h0000;
  localparam bit [13:0] CTRL_ADDR            = 14'h0004;
  localparam bit [13:0] STATUS_ADDR          = 14'h0008;
  localparam bit [13:0] COUNT_CLEAR_ADDR     = 14'h000C;
  localparam bit [13:0] EVENTS_ACCEPTED_ADDR = 14'h0010;
  localparam bit [13:0] RECORDS_WRITTEN_ADDR = 14'h0014;
  localparam bit [13:0] FRAME_ERRORS_ADDR    = 14'h0018;
  localparam bit [13:0] EVENTS_DROPPED_ADDR  = 14'h001C;
  localparam bit [13:0] LANES_ADDR           = 14'h0020;
  localparam bit [13:0] GAIN_ADDR            = 14'h0400;
  localparam bit [13:0] CAL_ADDR             = 14'h0800;
  localparam bit [13:0] GRID_ADDR            = 14'h2000;

  localparam bit [31:0] ID_VALUE             = 32'h45560100;
  localparam realtime   RESET_MIN_NS         = 200.0;

  // ------------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------------

  logic         clk_core;
  logic         clk_link;
  logic         clk_apb;
  logic         rst_core_n;
  logic         rst_link_n;
  logic         rst_apb_n;
  logic         dig_valid;
  logic         dig_first;
  logic [191:0] dig_data;
  logic [23:0]  dig_timestamp;
  logic         dig_ready;
  logic         ser_valid;
  logic [63:0]  ser_data;
  logic         ser_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [13:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  evp_top dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .clk_apb       (clk_apb),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .rst_apb_n     (rst_apb_n),
    .dig_valid     (dig_valid),
    .dig_first     (dig_first),
    .dig_data      (dig_data),
    .dig_timestamp (dig_timestamp),
    .dig_ready     (dig_ready),
    .ser_valid     (ser_valid),
    .ser_data      (ser_data),
    .ser_ready     (ser_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  evp_tb_digitizer digitizer (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .dig_ready     (dig_ready),
    .dig_valid     (dig_valid),
    .dig_first     (dig_first),
    .dig_data      (dig_data),
    .dig_timestamp (dig_timestamp)
  );

  evp_tb_serializer serializer (
    .clk_link   (clk_link),
    .rst_link_n (rst_link_n),
    .ser_valid  (ser_valid),
    .ser_data   (ser_data),
    .ser_ready  (ser_ready)
  );

  evp_tb_apb apb (
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .rst_core_n  (rst_core_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ------------------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------------------

  string     test;
  int        seed;
  realtime   core_period;
  realtime   link_period;
  realtime   apb_period;
  realtime   watchdog_ns;
  int        lanes;
  int        period;
  bit        grid_loaded [2048];
  bit [23:0] next_stamp;
  bit [31:0] read_value;
  realtime   fifo_release;

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // The three clocks start at unrelated phases, so that their edges rarely
  // meet in one time step.
  initial begin
    core_period = 7.142857;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 0;
    #0.3;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    link_period = 10.0;
    clk_link = 0;
    #0.7;
    forever #(link_period / 2.0) clk_link = ~clk_link;
  end

  initial begin
    apb_period = 20.0;
    clk_apb = 0;
    #1.1;
    forever #(apb_period / 2.0) clk_apb = ~clk_apb;
  end

  // ------------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------------

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        board.fail($sformatf("watchdog: run %s still going at %0.0f ns", test, $realtime));
        finish_run();
      end
    end
  end

  // ------------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------------

  task automatic write_reg(bit [13:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit        error;
    bit        aborted;

    apb.access(1, address, data, ignored, error, aborted);
    if (error || aborted)
      board.fail($sformatf("write of %h to %h ended with error %0d, aborted %0d", data, address,
                           error, aborted));
  endtask

  task automatic read_reg(bit [13:0] address, output bit [31:0] data);
    bit error;
    bit aborted;

    apb.access(0, address, 0, data, error, aborted);
    if (error || aborted)
      board.fail($sformatf("read of %h ended with error %0d, aborted %0d", address, error,
                           aborted));
  endtask

  task automatic check_reg(bit [13:0] address, bit [31:0] wanted, string name);
    bit [31:0] data;

    read_reg(address, data);
    if (data !== wanted)
      board.fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, wanted));
  endtask

  // Unmapped address
  task automatic check_unmapped(bit [13:0] address);
    bit [31:0] data;
    bit        error;
    bit        aborted;

    apb.access(0, address, 0, data, error, aborted);
    if (!error || data !== 0)
      board.fail($sformatf("read of unmapped %h gave error %0d, data %h", address, error, data));
    apb.access(1, address, $urandom, data, error, aborted);
    if (!error)
      board.fail($sformatf("write to unmapped %h ended without an error", address));
  endtask

  task automatic check_counters(int accepted, int written, int frame_errors, int dropped);
    check_reg(EVENTS_ACCEPTED_ADDR, accepted, "EVENTS_ACCEPTED");
    check_reg(RECORDS_WRITTEN_ADDR, written, "RECORDS_WRITTEN");
    check_reg(FRAME_ERRORS_ADDR, frame_errors, "FRAME_ERRORS");
    check_reg(EVENTS_DROPPED_ADDR, dropped, "EVENTS_DROPPED");
  endtask

  task automatic read_counter(bit [13:0] address, output int value);
    bit [31:0] data;

    read_reg(address, data);
    value = int'(data);
  endtask

  // CTRL.ENABLE is unknown to the admission check while the write crosses
  task automatic set_enable(bit on);
    digitizer.enable_known = 0;
    write_reg(CTRL_ADDR, {31'($urandom), on});
    digitizer.enable_state = on;
    digitizer.enable_known = 1;
  endtask

  // ------------------------------------------------------------------------
  // Tables
  // ------------------------------------------------------------------------

  task automatic write_gain(int channel, bit [11:0] gain);
    write_reg(GAIN_ADDR + 14'(4 * channel), {20'($urandom), gain});
    board.model.gain[channel] = gain;
  endtask

  task automatic write_cal(int index, bit [15:0] threshold, bit [11:0] base, bit [15:0] slope);
    write_reg(CAL_ADDR + 14'(8 * index), {16'($urandom), threshold});
    write_reg(CAL_ADDR + 14'(8 * index + 4), {slope, 4'($urandom), base});
    board.model.cal_t[index] = threshold;
    board.model.cal_b[index] = base;
    board.model.cal_k[index] = slope;
  endtask

  task automatic write_grid(int word, bit [31:0] value);
    write_reg(GRID_ADDR + 14'(4 * word), value);
    board.model.grid[word] = value;
    grid_loaded[word] = 1;
  endtask

  task automatic check_gain(int channel);
    check_reg(GAIN_ADDR + 14'(4 * channel), {20'h0, board.model.gain[channel]},
              $sformatf("GAIN[%0d]", channel));
  endtask

  task automatic check_cal(int index);
    check_reg(CAL_ADDR + 14'(8 * index), {16'h0, board.model.cal_t[index]},
              $sformatf("CAL_T[%0d]", index));
    check_reg(CAL_ADDR + 14'(8 * index + 4), {board.model.cal_k[index], 4'h0,
              board.model.cal_b[index]}, $sformatf("CAL_BK[%0d]", index));
  endtask

  task automatic check_grid(int word);
    check_reg(GRID_ADDR + 14'(4 * word), board.model.grid[word], $sformatf("GRID[%0d]", word));
  endtask

  // Gains near unity
  task automatic load_gains(bit wide);
    for (int c = 0; c < 64; c++)
      write_gain(c, wide ? 12'($urandom) : 12'($urandom_range(1280, 768)));
  endtask

  // Ascending thresholds over the usual range of the metric, so that depth
  // takes every grid layer
  task automatic load_calibration();
    for (int i = 0; i < 32; i++)
      write_cal(i, 16'(i * 700 + $urandom_range(300)), 12'(i * 128 + $urandom_range(100)),
                16'($urandom_range(1600) - 800));
  endtask

  // Unsorted calibration table
  task automatic load_calibration_unsorted();
    for (int i = 0; i < 32; i++)
      write_cal(i, 16'($urandom_range(24000)), 12'($urandom), 16'($urandom));
    write_cal(7, board.model.cal_t[3], 12'($urandom), 16'h8000);
    write_cal(9, 16'h0000, 12'($urandom), 16'h7FFF);
  endtask

  // Grid corners of the events
  task automatic load_words_for(charges_t events [$]);
    foreach (events[e]) begin
      board.model.locate(events[e]);
      for (int corner = 0; corner < 8; corner++)
        if (!grid_loaded[board.model.trace.words[corner]])
          write_grid(board.model.trace.words[corner], random_point());
    end
  endtask

  function automatic int loaded_words();
    int count;

    count = 0;
    foreach (grid_loaded[w])
      count += grid_loaded[w];
    return count;
  endfunction

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  // Each reset is asserted half a cycle away from its own clock's rising
  // edge, and held for the given time.
  task automatic reset_core(realtime length);
    @(negedge clk_core);
    rst_core_n = 0;
    board.reset_fall();
    #(length);
    rst_core_n = 1;
    fifo_release = $realtime;
    board.reset_rise();
  endtask

  task automatic reset_link(realtime length);
    @(negedge clk_link);
    rst_link_n = 0;
    board.reset_fall();
    #(length);
    rst_link_n = 1;
    fifo_release = $realtime;
    board.reset_rise();
  endtask

  task automatic reset_apb(realtime length);
    @(negedge clk_apb);
    rst_apb_n = 0;
    #(length);
    rst_apb_n = 1;
  endtask

  task automatic reset_all(realtime length);
    rst_core_n = 0;
    rst_link_n = 0;
    rst_apb_n = 0;
    board.reset_fall();
    #(length);
    rst_core_n = 1;
    rst_link_n = 1;
    rst_apb_n = 1;
    fifo_release = $realtime;
    board.reset_rise();
  endtask

  // FIFO handshake after release
  task automatic wait_fifo_running();
    bit [31:0] status;
    realtime   start;
    int        tries;

    tries = 0;
    do begin
      start = $realtime;
      read_reg(STATUS_ADDR, status);
      tries++;
      if (status[0] !== 1'b1 && start >= fifo_release + 130.0)
        board.fail($sformatf("STATUS.0 (FIFO running) still %b %0.1f ns after the release",
                             status[0], start - fifo_release));
    end while (status[0] !== 1'b1 && tries < 10);
  endtask

  // ------------------------------------------------------------------------
  // Traffic
  // ------------------------------------------------------------------------

  function automatic bit [23:0] stamp();
    next_stamp += 24'($urandom_range(1000, 1));
    return next_stamp;
  endfunction

  task automatic send(charges_t events [$], int gap_before, int gap_inside);
    foreach (events[e])
      digitizer.add_event(events[e], stamp(), gap_before, gap_inside);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Wait until the digitizer has sent everything and every record that can
  // still arrive has arrived
  task automatic drain(int limit_cycles);
    int quiet;

    quiet = 0;
    for (int i = 0; i < limit_cycles && quiet < 200; i++) begin
      @(posedge clk_core);
      if (digitizer.idle() && !digitizer.open && board.pending() == 0)
        quiet += 200;
      else if (digitizer.idle() && !digitizer.open && !ser_valid)
        quiet++;
      else
        quiet = 0;
    end
    if (!digitizer.idle())
      board.fail($sformatf("%0d beats still waiting at the digitizer", digitizer.beats.size()));
  endtask

  // ------------------------------------------------------------------------
  // Start and end of a run
  // ------------------------------------------------------------------------

  // Power-up and identity
  task automatic bring_up(realtime reset_length);
    bit [31:0] data;

    fork
      reset_all(reset_length);
      begin
        #(reset_length - 50.0);
        digitizer.judge = 1;
        serializer.judge = 1;
        apb.judge = 1;
      end
    join
    @(posedge clk_apb);

    check_reg(ID_ADDR, ID_VALUE, "ID");
    read_reg(LANES_ADDR, data);
    lanes = int'(data);
    if (lanes != 8 && lanes != 16)
      board.fail($sformatf("LANES reads %0d, not 8 or 16", lanes));
    period = (lanes > 0 && 64 / lanes > 5) ? 64 / lanes : 5;
    digitizer.period = period;
    board.write_cycles = write_latency(lanes);
    board.note($sformatf("LANES = %0d, event period P = %0d cycles", lanes, period));
    wait_fifo_running();
    check_reg(CTRL_ADDR, 0, "CTRL");
    check_reg(COUNT_CLEAR_ADDR, 0, "COUNT_CLEAR");
    check_counters(0, 0, 0, 0);
  endtask

  // scan_out low in func
  always @(posedge clk_core)
    if (digitizer.judge && scan_out !== '0)
      board.fail($sformatf("scan_out is %h with scan_mode low", scan_out));

  task automatic finish_run();
    string histogram;

    board.final_check();
    $display("run %s: %0d records delivered, %0d APB accesses, loss flags checked %0d (%0d set)",
             test, board.delivered, apb.accesses, board.loss_checked, board.loss_seen);
    histogram = "";
    foreach (apb.wait_count[i])
      if (apb.wait_count[i] > 0)
        histogram = {histogram, $sformatf(" %0d: %0d", i, apb.wait_count[i])};
    $display("run %s: accesses by wait states%s", test, histogram);
    histogram = "";
    foreach (apb.grid_pair_waits[i])
      if (apb.grid_pair_waits[i] > 0)
        histogram = {histogram, $sformatf(" %0d: %0d", i, apb.grid_pair_waits[i])};
    $display("run %s: grid accesses right after another by wait states%s", test, histogram);
    $display("run %s: %0d register accesses alone, %0d cycles in which ready was due", test,
             apb.lone_accesses, digitizer.ready_required);
    if (board.latency_samples > 0) begin
      $display("run %s: latency bound %0d to %0d cycles over %0d records", test,
               board.best_latency, board.worst_latency, board.latency_samples);
      $display("run %s: %0d records timed from a write %0d cycles after the last beat", test,
               board.window_samples, board.write_cycles);
    end
    if (board.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", board.errors, board.first_error);
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------------------

  // Sustained workload, 2,000 events
  task automatic run_workload();
    charges_t  events [$];
    int        low;
    int        high;
    bit [31:0] status;
    longint    first;
    longint    last;
    real       cycles_per_event;

    bring_up(300.0);
    load_gains(0);
    load_calibration();
    for (int e = 0; e < 2000; e++)
      events.push_back(random_spot(512, 1280, 3000, 40));
    load_words_for(events);
    board.note($sformatf("%0d grid words loaded", loaded_words()));

    board.check_latency = 1;
    set_enable(1);
    send(events, 0, 0);

    // Counters while streaming
    wait_core(400);
    low = digitizer.events_closed;
    read_reg(EVENTS_ACCEPTED_ADDR, read_value);
    high = digitizer.events_closed;
    if (int'(read_value) < low || int'(read_value) > high)
      board.fail($sformatf("EVENTS_ACCEPTED reads %0d while %0d to %0d events closed",
                           read_value, low, high));
    read_reg(STATUS_ADDR, status);
    if (status[1:0] !== 2'b11)
      board.fail($sformatf("STATUS reads %h while events stream", status));

    drain(40000);
    first = digitizer.first_cycles[0];
    last = digitizer.first_cycles[$];
    cycles_per_event = real'(last - first) / real'(digitizer.first_cycles.size() - 1);
    $display("FIGURE cycles_per_event %0.3f", cycles_per_event);
    $display("FIGURE latency_cycles %0d", board.worst_latency);
    if (cycles_per_event > real'(period) + 0.001)
      board.fail($sformatf("%0.3f cycles per event, slower than P = %0d", cycles_per_event,
                           period));
    if (board.latency_samples != 2000)
      board.fail($sformatf("latency judged on %0d of 2000 events", board.latency_samples));

    check_counters(2000, 2000, 0, 0);
    check_reg(STATUS_ADDR, 32'h1, "STATUS after the run");
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Run: backpressure
  // ------------------------------------------------------------------------

  // Serializer backpressure until the FIFO fills
  task automatic run_backpressure();
    charges_t  events [$];
    bit [31:0] status;
    int        closed;
    int        still;
    int        fill;

    bring_up(300.0);
    load_gains(0);
    load_calibration();
    for (int e = 0; e < 400; e++)
      events.push_back(random_spot(256, 1536, 3000, 40));
    load_words_for(events);

    serializer.mode = SINK_NEVER;
    set_enable(1);
    send(events, 0, 0);

    // Wait for admission to stop
    still = 0;
    closed = 0;
    while (still < 400) begin
      @(posedge clk_core);
      if (digitizer.events_closed == closed)
        still++;
      else begin
        still = 0;
        closed = digitizer.events_closed;
      end
    end
    if (dig_ready !== 1'b0)
      board.fail("dig_ready still high with the FIFO full");
    if (closed < 241 || closed > 258)
      board.fail($sformatf("%0d events admitted with the serializer stopped", closed));
    if (board.delivered != 0)
      board.fail("records taken while ser_ready was low");

    read_reg(STATUS_ADDR, status);
    fill = int'(status[24:16]);
    if (status[1:0] !== 2'b01 || fill < 240 || fill > closed || fill > 256)
      board.fail($sformatf("STATUS reads %h with the FIFO full and %0d events admitted", status,
                           closed));
    check_counters(closed, closed, 0, 0);
    board.note($sformatf("%0d events admitted, FIFO fill %0d, before dig_ready fell", closed,
                         fill));

    serializer.mode = SINK_RANDOM;
    serializer.ready_percent = 30;
    wait_core(3000);
    serializer.mode = SINK_ALWAYS;
    drain(40000);
    check_counters(400, 400, 0, 0);
    check_reg(STATUS_ADDR, 32'h1, "STATUS after the run");
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Run: malformed traffic
  // ------------------------------------------------------------------------

  // Beats of one event with a random gap before each; count beats from the
  // first, the rest are left out
  task automatic queue_beats(charges_t charges, int count, int gap_before, int max_gap);
    bit [191:0] data;
    bit [23:0]  time_stamp;

    time_stamp = stamp();
    for (int b = 0; b < count; b++) begin
      for (int f = 0; f < 16; f++)
        data[12 * f +: 12] = charges[16 * b + f];
      digitizer.add_beat(b == 0, data, time_stamp, (b == 0) ? gap_before : $urandom_range(max_gap));
    end
  endtask

  // A first beat that discards an open event of one to three beats, at each
  // edge around the loss-flag edge of the record before it, then a record with
  // no discard of its own, whose loss flag must be clear
  task automatic queue_restart_sweep(charges_t events [$]);
    int next;

    next = 0;
    for (int beats = 1; beats <= 3; beats++)
      for (int gap = board.write_cycles - 12; gap <= board.write_cycles - 2; gap++) begin
        queue_beats(events[next % events.size()], 4, 60, 0);
        queue_beats(events[(next + 1) % events.size()], beats, gap, 0);
        digitizer.add_beat(1, random_beat(), stamp(), 0);
        queue_beats(events[(next + 2) % events.size()], 4, 60, 0);
        next += 3;
      end
  endtask

  // Good events with gaps inside, first beats inside events, beats without a
  // first beat and events with a fifth beat
  task automatic run_malformed();
    charges_t events [$];
    charges_t charges;
    int       kind;

    bring_up(300.0);
    load_gains(0);
    load_calibration();
    for (int e = 0; e < 400; e++)
      events.push_back(random_spot(0, 1792, 3000, 60));
    load_words_for(events);

    board.check_latency = 1;
    set_enable(1);
    foreach (events[e]) begin
      charges = events[e];
      kind = $urandom_range(9);
      case (kind)
        0, 1, 2: queue_beats(charges, 4, $urandom_range(6), 4);
        3:       queue_beats(charges, 4, 0, 0);
        4: begin
          queue_beats(charges, $urandom_range(3, 1), $urandom_range(3), 2);
          queue_beats(events[(e + 1) % events.size()], 4, $urandom_range(3), 2);
        end
        5: begin
          for (int s = $urandom_range(3, 1); s > 0; s--)
            digitizer.add_beat(0, random_beat(), 24'($urandom), $urandom_range(5));
          queue_beats(charges, 4, $urandom_range(5), 3);
        end
        6: begin
          queue_beats(charges, 4, $urandom_range(4), 1);
          digitizer.add_beat(0, random_beat(), 24'($urandom), $urandom_range(2));
        end
        7: begin
          queue_beats(charges, 1, $urandom_range(4), 0);
          queue_beats(charges, 4, 0, 2);
        end
        default: queue_beats(charges, 4, $urandom_range(20), 6);
      endcase
    end

    drain(60000);
    queue_restart_sweep(events);
    drain(60000);
    board.note($sformatf("%0d events closed, %0d beats discarded, %0d records judged for loss",
                         digitizer.events_closed, digitizer.beats_discarded, board.loss_checked));
    check_counters(digitizer.events_closed, digitizer.events_closed, digitizer.beats_discarded, 0);
    if (board.loss_checked != digitizer.events_closed || board.loss_wanted < 50)
      board.fail($sformatf("loss flag judged on %0d of %0d records, %0d of them flagged",
                           board.loss_checked, digitizer.events_closed, board.loss_wanted));

    // Discards three and two edges before a write decide the flag's edge
    board.note($sformatf("discards three edges before a write: %0d, two edges before: %0d",
                         board.loss_edge_in, board.loss_edge_out));
    if (board.loss_edge_in == 0 || board.loss_edge_out == 0)
      board.fail("no discard fell next to the edge that decides the loss flag");

    // COUNT_CLEAR bit 0
    write_reg(COUNT_CLEAR_ADDR, 32'hFFFF_FFFE);
    check_counters(digitizer.events_closed, digitizer.events_closed, digitizer.beats_discarded, 0);
    write_reg(COUNT_CLEAR_ADDR, 32'h0000_0001);
    check_counters(0, 0, 0, 0);
    check_reg(COUNT_CLEAR_ADDR, 0, "COUNT_CLEAR");
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Run: tables
  // ------------------------------------------------------------------------

  // Every table entry written and read
  task automatic run_tables();
    charges_t  events [$];
    int        spare [$];
    int        word;
    bit [13:0] holes [14] = '{14'h0024, 14'h0028, 14'h003C, 14'h0100, 14'h03FC, 14'h0500,
                              14'h0504, 14'h07FC, 14'h0900, 14'h0A00, 14'h0C00, 14'h1000,
                              14'h1800, 14'h1FFC};

    bring_up(300.0);

    // Tables with random reserved bits
    load_gains(1);
    for (int i = 0; i < 32; i++)
      write_cal(i, 16'($urandom), 12'($urandom), 16'($urandom));
    for (int w = 0; w < 2048; w++)
      write_grid(w, $urandom);
    for (int c = 0; c < 64; c++)
      check_gain(c);
    for (int i = 0; i < 32; i++)
      check_cal(i);
    for (int w = 0; w < 2048; w++)
      check_grid(w);

    // Read-only registers
    write_reg(ID_ADDR, ~ID_VALUE);
    check_reg(ID_ADDR, ID_VALUE, "ID after a write");
    write_reg(LANES_ADDR, 32'hFFFF_FFFF);
    check_reg(LANES_ADDR, lanes, "LANES after a write");
    write_reg(STATUS_ADDR, 32'hFFFF_FFFF);
    check_reg(STATUS_ADDR, 32'h1, "STATUS after a write");

    // Reserved bits of CTRL
    write_reg(CTRL_ADDR, 32'hFFFF_FFFE);
    check_reg(CTRL_ADDR, 0, "CTRL");
    digitizer.enable_known = 0;
    write_reg(CTRL_ADDR, 32'hFFFF_FFFF);
    check_reg(CTRL_ADDR, 1, "CTRL");
    write_reg(CTRL_ADDR, 32'h0);
    digitizer.enable_state = 0;
    digitizer.enable_known = 1;
    check_reg(CTRL_ADDR, 0, "CTRL");

    // Byte offset ignored
    write_reg(GAIN_ADDR + 14'd22, 32'h0000_0ABC);
    board.model.gain[5] = 12'hABC;
    check_reg(GAIN_ADDR + 14'd21, 32'h0000_0ABC, "GAIN[5] at offset 1");
    check_gain(5);
    write_reg(GRID_ADDR + 14'(4 * 2047 + 3), 32'hDEAD_BEEF);
    board.model.grid[2047] = 32'hDEAD_BEEF;
    check_grid(2047);

    // Holes of the map
    foreach (holes[i])
      check_unmapped(holes[i]);
    for (int c = 0; c < 64; c += 9)
      check_gain(c);
    check_cal(0);
    check_cal(1);
    check_grid(0);
    check_reg(ID_ADDR, ID_VALUE, "ID after the unmapped writes");
    check_counters(0, 0, 0, 0);

    // Admission needs CTRL.ENABLE
    for (int e = 0; e < 300; e++)
      events.push_back((e % 3 == 0) ? uniform(4095) : random_spot(-256, 2048, 4095, 100));
    spare_words(events, spare);
    send(events, 0, 0);
    wait_core(300);
    if (digitizer.events_closed != 0)
      board.fail("events admitted with CTRL.ENABLE clear");

    // Grid access against events
    board.check_latency = 1;
    set_enable(1);
    while (!digitizer.idle() && spare.size() > 0) begin
      word = spare[$urandom_range(spare.size() - 1)];
      write_grid(word, $urandom);
      check_grid(word);
      check_grid($urandom_range(2047));
    end
    drain(40000);
    check_reg(STATUS_ADDR, 32'h1, "STATUS after the run");
    check_counters(300, 300, 0, 0);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Helpers for the runs below
  // ------------------------------------------------------------------------

  // Grid words not in use
  task automatic spare_words(charges_t events [$], output int spare [$]);
    bit used [2048];

    foreach (used[w])
      used[w] = 0;
    foreach (events[e]) begin
      board.model.locate(events[e]);
      for (int corner = 0; corner < 8; corner++)
        used[board.model.trace.words[corner]] = 1;
    end
    spare.delete();
    foreach (used[w])
      if (!used[w])
        spare.push_back(w);
  endtask

  task automatic send_range(charges_t events [$], int first, int count, int gap_before);
    for (int e = first; e < first + count && e < events.size(); e++)
      digitizer.add_event(events[e], stamp(), gap_before, 0);
  endtask

  // Tables change when idle
  task automatic wait_idle();
    bit [31:0] status;
    int        tries;

    set_enable(0);
    tries = 0;
    do begin
      read_reg(STATUS_ADDR, status);
      tries++;
    end while (status[1] !== 1'b0 && tries < 40);
    if (status[1] !== 1'b0)
      board.fail("STATUS.1 (events in flight) did not fall");
  endtask

  // ------------------------------------------------------------------------
  // Run: grid faces
  // ------------------------------------------------------------------------

  function automatic void face_events(ref charges_t events [$]);
    for (int k = 0; k < 2; k++) begin
      events.push_back(line(0, 0, 4095));
      events.push_back(line(0, 7, 4095));
      events.push_back(line(1, 0, 4095));
      events.push_back(line(1, 7, 4095));
      events.push_back(near_edge(0));
      events.push_back(near_edge(1));
    end
    events.push_back(single(0, $urandom_range(4095, 100)));
    events.push_back(single(7, $urandom_range(4095, 100)));
    events.push_back(single(56, $urandom_range(4095, 100)));
    events.push_back(single(63, $urandom_range(4095, 100)));
    events.push_back(spot(-300, -300, 4095, 300, 0));
    events.push_back(spot(2100, 2100, 4095, 300, 0));
    events.push_back(spot(-300, 2100, 4095, 300, 0));
    events.push_back(spot(2100, -300, 4095, 300, 0));
    // Zero sums
    events.push_back(constant(0));
    events.push_back(single(0, 1));
    events.push_back(single(27, 1));
    // Saturated energy
    events.push_back(constant(4095));
    events.push_back(uniform(4095));
    for (int k = 0; k < 8; k++)
      events.push_back(random_spot(-512, 2304, 4095, 200));
  endfunction

  // Grid faces, zero sums, saturation
  task automatic run_faces();
    charges_t events [$];

    bring_up(300.0);
    load_gains(0);
    write_gain(0, 12'd1000);
    write_gain(27, 12'd512);
    write_gain(40, 12'd4095);
    load_calibration_unsorted();
    face_events(events);
    load_words_for(events);
    set_enable(1);
    send(events, 2, 0);
    drain(20000);

    // Top layer: segment 31 clamps, segment 30 lands just below the clamp
    wait_idle();
    for (int i = 0; i < 32; i++)
      write_cal(i, 16'hFFFF, 12'($urandom), 16'($urandom));
    write_cal(30, 16'h0000, 12'd3583, 16'h0000);
    write_cal(31, 16'd9000, 12'd3000, 16'h7FFF);
    events.delete();
    face_events(events);
    load_words_for(events);
    set_enable(1);
    send(events, 1, 0);
    drain(20000);

    // Bottom layer: no segment found, or a steep negative slope
    wait_idle();
    for (int i = 0; i < 32; i++)
      write_cal(i, 16'hFFFF, 12'($urandom), 16'($urandom));
    write_cal(0, 16'hFFFF, 12'd0, 16'h1234);
    write_cal(17, 16'd6000, 12'd100, 16'h8000);
    events.delete();
    face_events(events);
    load_words_for(events);
    set_enable(1);
    send(events, 0, 0);
    drain(20000);

    check_counters(digitizer.events_closed, digitizer.events_closed, 0, 0);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Grid writes into a reset
  // ------------------------------------------------------------------------

  // Words whose last write ended with an error hold either value
  bit        stop_writer;
  bit [31:0] uncertain_old [int];
  bit [31:0] uncertain_new [int];

  task automatic grid_writer(int spare [$]);
    int        word;
    bit [31:0] value;
    bit [31:0] ignored;
    bit        error;
    bit        aborted;

    for (int k = 0; !stop_writer && k < spare.size(); k++) begin
      word = spare[k];
      value = $urandom;
      apb.access(1, GRID_ADDR + 14'(4 * word), value, ignored, error, aborted);
      if (error || aborted) begin
        uncertain_old[word] = board.model.grid[word];
        uncertain_new[word] = value;
      end else begin
        board.model.grid[word] = value;
        grid_loaded[word] = 1;
      end
    end
  endtask

  // Read back a word that a cut-off write may or may not have changed
  task automatic settle_word(int word);
    bit [31:0] data;

    read_reg(GRID_ADDR + 14'(4 * word), data);
    if (data !== uncertain_old[word] && data !== uncertain_new[word])
      board.fail($sformatf("GRID[%0d] reads %h after a write met a reset, expected %h or %h", word,
                           data, uncertain_old[word], uncertain_new[word]));
    board.model.grid[word] = data;
  endtask

  // The first APB access after another domain's reset may still find the core
  // in reset, so only a completed access is judged.
  task automatic first_access_after_reset();
    bit [31:0] data;
    bit        error;
    bit        aborted;

    apb.access(0, ID_ADDR, 0, data, error, aborted);
    if (aborted || (!error && data !== ID_VALUE))
      board.fail($sformatf("first access after a reset: data %h, error %0d, aborted %0d", data,
                           error, aborted));
  endtask

  // ------------------------------------------------------------------------
  // Run: core reset alone
  // ------------------------------------------------------------------------

  task automatic run_reset_core();
    charges_t  events [$];
    int        spare [$];
    bit [63:0] held;
    bit [31:0] data;
    bit        error;
    bit        aborted;
    realtime   fall;

    bring_up(300.0);
    load_gains(0);
    load_calibration();
    for (int e = 0; e < 600; e++)
      events.push_back(random_spot(256, 1536, 3000, 40));
    load_words_for(events);
    spare_words(events, spare);
    spare = spare[0:99];
    foreach (spare[k])
      write_grid(spare[k], $urandom);
    set_enable(1);
    send_range(events, 0, 300, 0);

    // Grid writes run on while the core is reset with a record held in the
    // link output register
    stop_writer = 0;
    fork
      grid_writer(spare);
      begin
        wait_core(700);
        serializer.mode = SINK_NEVER;
        while (!serializer.holding)
          @(posedge clk_link);
        wait_core(20);
        held = serializer.held_data;
        @(negedge clk_core);
        rst_core_n = 0;
        fall = $realtime;
        board.reset_fall();
        board.forbid_pending(held, 1);
        #150.0;
        stop_writer = 1;

        // Core state during reset
        apb.access(0, CTRL_ADDR, 0, data, error, aborted);
        if ($realtime < fall + 500.0 && (!error || data !== 0 || apb.last_wait != 1))
          board.fail($sformatf("read of CTRL in a core reset: error %0d, data %h, %0d waits",
                               error, data, apb.last_wait));
        if ($realtime < fall + 500.0)
          #(fall + 500.0 - $realtime);
        rst_core_n = 1;
        fifo_release = $realtime;
        board.reset_rise();
        first_access_after_reset();
      end
    join

    // Held record delivered
    serializer.mode = SINK_ALWAYS;
    check_reg(CTRL_ADDR, 0, "CTRL after a core reset");
    check_counters(0, 0, 0, 0);
    wait_fifo_running();
    set_enable(1);
    send_range(events, 300, 300, 0);
    drain(20000);
    check_counters(digitizer.events_closed, digitizer.events_closed, 0, 0);

    // Tables kept
    foreach (uncertain_old[word])
      settle_word(word);
    for (int c = 0; c < 64; c++)
      check_gain(c);
    for (int i = 0; i < 32; i++)
      check_cal(i);
    foreach (grid_loaded[w])
      if (grid_loaded[w])
        check_grid(w);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Run: link reset alone
  // ------------------------------------------------------------------------

  longint link_fall_cycle;

  // A long link reset: every event in flight reaches the FIFO write during it
  task automatic link_reset_checked(realtime length, bit forbid, output int first_index);
    bit [31:0] status;
    realtime   fall;

    @(negedge clk_link);
    rst_link_n = 0;
    fall = $realtime;
    link_fall_cycle = digitizer.cycle;
    board.reset_fall();
    #150.0;
    read_reg(STATUS_ADDR, status);
    if (status[0] !== 1'b0)
      board.fail($sformatf("STATUS reads %h during a link reset", status));
    serializer.mode = SINK_ALWAYS;
    #(fall + length - $realtime);
    rst_link_n = 1;
    fifo_release = $realtime;
    board.reset_rise();
    if (forbid)
      board.forbid_pending(0, 0);
    first_index = board.delivered;
    read_reg(STATUS_ADDR, status);
    wait_fifo_running();
  endtask

  // Every accepted event is written or dropped, and the first record after a
  // drop carries the loss flag
  task automatic check_drops(int first_index, int dropped_before, output int dropped);
    int accepted;
    int written;
    bit wanted;

    read_counter(EVENTS_ACCEPTED_ADDR, accepted);
    read_counter(RECORDS_WRITTEN_ADDR, written);
    read_counter(EVENTS_DROPPED_ADDR, dropped);
    if (accepted != digitizer.events_closed)
      board.fail($sformatf("EVENTS_ACCEPTED reads %0d, %0d events closed", accepted,
                           digitizer.events_closed));
    if (written + dropped != accepted)
      board.fail($sformatf("%0d written and %0d dropped, but %0d accepted", written, dropped,
                           accepted));
    if (first_index < board.delivered) begin
      wanted = (dropped > dropped_before);
      if (board.delivered_loss[first_index] != wanted)
        board.fail($sformatf("first record after a link reset has loss flag %0d, %0d dropped",
                             board.delivered_loss[first_index], dropped - dropped_before));
    end else
      board.fail("no record delivered after a link reset");
  endtask

  task automatic run_reset_link();
    charges_t events [$];
    int       first_index;
    int       dropped;
    bit       recent;

    bring_up(300.0);
    load_gains(0);
    load_calibration();
    for (int e = 0; e < 600; e++)
      events.push_back(random_spot(256, 1536, 3000, 40));
    load_words_for(events);
    set_enable(1);

    // Mid-traffic
    send_range(events, 0, 300, 0);
    wait_core(700);
    serializer.mode = SINK_NEVER;
    while (!serializer.holding)
      @(posedge clk_link);
    link_reset_checked(450.0, 1, first_index);
    send_range(events, 300, 100, 0);
    drain(20000);
    check_drops(first_index, 0, dropped);

    // Events closed just before the reset were still in the pipeline
    recent = 0;
    foreach (board.expected[i])
      if (board.expected[i].close_cycle > link_fall_cycle - 8 &&
          board.expected[i].close_cycle <= link_fall_cycle + 4)
        recent = 1;
    if (recent && dropped == 0)
      board.fail("no event dropped although events were in flight at the link reset");

    // With the FIFO part full
    send_range(events, 400, 200, 0);
    wait_core(300);
    serializer.mode = SINK_NEVER;
    wait_core(200);
    link_reset_checked(450.0, 1, first_index);
    drain(20000);
    check_drops(first_index, dropped, dropped);

    // STATUS.DROPPED, set by the drops above
    check_dropped(dropped > 0, dropped > 0, "after the link resets");
    check_status_dropped();
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // APB reset inside an access
  // ------------------------------------------------------------------------

  // APB reset inside a grid write
  task automatic apb_reset_in_write(int word, int cycles, realtime length);
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] data;
    bit        error;
    bit        aborted;
    bit        write_aborted;

    if (!grid_loaded[word])
      write_grid(word, $urandom);
    old_value = board.model.grid[word];
    new_value = ~old_value;
    @(posedge clk_apb);
    fork
      apb.access(1, GRID_ADDR + 14'(4 * word), new_value, data, error, aborted);
      begin
        repeat (cycles)
          @(posedge clk_apb);
        #(apb_period / 4.0);
        rst_apb_n = 0;
        #(length);
        rst_apb_n = 1;
      end
    join
    if (!aborted && error)
      board.fail($sformatf("grid write before an APB reset ended with an error"));
    write_aborted = aborted;

    apb.access(0, GRID_ADDR + 14'(4 * word), 0, data, error, aborted);
    if (error || aborted)
      board.fail($sformatf("access in the first cycle after an APB reset: error %0d, aborted %0d",
                           error, aborted));
    else if (data !== new_value && (data !== old_value || !write_aborted))
      board.fail($sformatf("GRID[%0d] reads %h after an APB reset in cycle %0d of its write, %s",
                           word, data, cycles, $sformatf("old %h, new %h", old_value, new_value)));
    write_grid(word, $urandom);
    check_grid(word);
  endtask

  // APB reset while the answer is presented
  task automatic apb_reset_in_answer(bit [13:0] address);
    bit [31:0] data;
    bit        error;
    bit        aborted;

    fork
      apb.access(0, address, 0, data, error, aborted);
      begin
        @(negedge clk_apb);
        while (apb_pready !== 1'b1)
          @(negedge clk_apb);
        rst_apb_n = 0;
        #(RESET_MIN_NS);
        rst_apb_n = 1;
      end
    join
    if (!aborted)
      board.fail($sformatf("access to %h ended although an APB reset met its answer", address));
  endtask

  // ------------------------------------------------------------------------
  // Run: APB reset alone
  // ------------------------------------------------------------------------

  task automatic run_reset_apb();
    charges_t events [$];
    int       spare [$];

    bring_up(300.0);
    load_gains(0);
    load_calibration();
    for (int e = 0; e < 300; e++)
      events.push_back(random_spot(256, 1536, 3000, 40));
    load_words_for(events);
    spare_words(events, spare);

    board.check_latency = 1;
    set_enable(1);
    send(events, 3, 0);
    wait_core(200);

    // Error cleared by reset
    check_unmapped(14'h0100);
    reset_apb(RESET_MIN_NS);
    check_reg(ID_ADDR, ID_VALUE, "ID in the first cycle after an APB reset");

    // A reset in the cycle that presents an answer clears it at once
    apb_reset_in_answer(14'h0100);
    check_reg(ID_ADDR, ID_VALUE, "ID after an APB reset met an error response");
    apb_reset_in_answer(ID_ADDR);
    check_reg(ID_ADDR, ID_VALUE, "ID after an APB reset met a response");

    for (int k = 0; k < 6; k++) begin
      apb_reset_in_write(spare[k], k, 300.0);
      check_gain(k);
    end
    drain(20000);
    check_counters(300, 300, 0, 0);
    for (int c = 0; c < 64; c++)
      check_gain(c);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Run: resets at their minimum length
  // ------------------------------------------------------------------------

  // Each reset alone and then all three together at the minimum length of
  // 200 ns, from the random start that the simulator gives
  task automatic run_reset_min();
    charges_t events [$];
    int       spare [$];
    int       first_index;
    int       dropped;

    // Random start seen
    #1.0;
    board.note($sformatf("outputs without a reset at 1 ns: %h %h", apb_prdata, ser_data));
    bring_up(RESET_MIN_NS - 1.0);
    load_gains(0);
    load_calibration();
    for (int e = 0; e < 500; e++)
      events.push_back(random_spot(256, 1536, 3000, 40));
    load_words_for(events);
    spare_words(events, spare);
    set_enable(1);

    // Core
    send_range(events, 0, 100, 0);
    wait_core(400);
    reset_core(RESET_MIN_NS);
    first_access_after_reset();
    check_reg(CTRL_ADDR, 0, "CTRL after a core reset");
    check_counters(0, 0, 0, 0);
    set_enable(1);
    send_range(events, 100, 100, 0);
    drain(20000);
    check_counters(digitizer.events_closed, digitizer.events_closed, 0, 0);

    // Link
    send_range(events, 200, 100, 0);
    wait_core(400);
    reset_link(RESET_MIN_NS);
    first_index = board.delivered;
    first_access_after_reset();
    wait_fifo_running();
    drain(20000);
    check_drops(first_index, 0, dropped);

    // APB reset in a grid write
    send_range(events, 300, 100, 0);
    wait_core(100);
    apb_reset_in_write(spare[0], 2, RESET_MIN_NS);
    drain(20000);
    check_counters(digitizer.events_closed, digitizer.events_closed - dropped, 0, dropped);

    // All three together
    send_range(events, 400, 50, 0);
    wait_core(200);
    @(negedge clk_core);
    reset_all(RESET_MIN_NS);
    first_access_after_reset();
    wait_fifo_running();
    check_reg(CTRL_ADDR, 0, "CTRL after all resets");
    check_counters(0, 0, 0, 0);
    set_enable(1);
    send_range(events, 450, 50, 0);
    drain(20000);
    check_counters(digitizer.events_closed, digitizer.events_closed, 0, 0);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Run: resets inside APB accesses
  // ------------------------------------------------------------------------

  // Core reset at every cycle of a table write
  task automatic core_reset_in_write(int offset);
    bit [13:0] address;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] last_value;
    bit [31:0] data;
    bit        error;
    bit        write_error;
    bit        aborted;
    realtime   fall;
    realtime   ended;

    if (offset % 2 == 0) begin
      address = GAIN_ADDR + 14'(4 * (offset % 64));
      old_value = {20'h0, board.model.gain[offset % 64]};
      new_value = {20'h0, ~board.model.gain[offset % 64]};
    end else begin
      address = GRID_ADDR + 14'(4 * offset);
      old_value = board.model.grid[offset];
      new_value = ~old_value;
    end

    @(posedge clk_apb);
    fork
      begin
        apb.access(1, address, new_value, data, error, aborted);
        ended = $realtime;
      end
      begin
        repeat (offset)
          @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 0;
        fall = $realtime;
        board.reset_fall();
        #(RESET_MIN_NS);
        rst_core_n = 1;
        fifo_release = $realtime;
        board.reset_rise();
      end
    join

    // The answer may already have crossed when the core side stops, up to
    // four core edges after the port, and then needs three APB edges
    write_error = error;
    if (aborted)
      board.fail("APB access aborted without an APB reset");
    if (ended < fall && error)
      board.fail($sformatf("write to %h ended with an error before the core reset", address));
    if (!error && ended > fall + 4.0 * core_period + 3.0 * apb_period)
      board.fail($sformatf("write to %h met a core reset %0d cycles in, ended OKAY %0.1f ns later",
                           address, offset, ended - fall));
    if (ended > fall + 4.0 * core_period + 4.0 * apb_period)
      board.fail($sformatf("write to %h met a core reset and ended %0.1f ns after it", address,
                           ended - fall));
    if (error && data !== 0)
      board.fail($sformatf("write to %h ended with an error and read data %h", address, data));

    // Served from 100 ns
    #100.0;
    apb.access(0, address, 0, data, error, aborted);
    if (error || aborted)
      board.fail($sformatf("read of %h 100 ns after a core reset ended with an error", address));
    if (data !== new_value && (data !== old_value || !write_error))
      board.fail($sformatf("%h reads %h after a write met a core reset %0d cycles in, %s", address,
                           data, offset, $sformatf("old %h, new %h", old_value, new_value)));

    // A repeat of the cut-off write would overwrite this value
    last_value = (offset % 2 == 0) ? {20'h0, 12'($urandom)} : $urandom;
    write_reg(address, last_value);
    wait_core(60);
    check_reg(address, last_value, "table entry after a write met a core reset");
    if (offset % 2 == 0)
      board.model.gain[offset % 64] = last_value[11:0];
    else
      board.model.grid[offset] = last_value;
  endtask

  // Core reset at every cycle of a read
  task automatic core_reset_in_read(int offset);
    bit [13:0] address;
    bit [31:0] wanted;
    bit [31:0] data;
    bit        error;
    bit        aborted;
    realtime   fall;
    realtime   ended;

    case (offset % 3)
      0: begin
        address = GAIN_ADDR + 14'(4 * (offset % 64));
        wanted = {20'h0, board.model.gain[offset % 64]};
      end
      1: begin
        if (!grid_loaded[100 + offset])
          write_grid(100 + offset, $urandom);
        address = GRID_ADDR + 14'(4 * (100 + offset));
        wanted = board.model.grid[100 + offset];
      end
      default: begin
        address = ID_ADDR;
        wanted = ID_VALUE;
      end
    endcase

    @(posedge clk_apb);
    fork
      begin
        apb.access(0, address, 0, data, error, aborted);
        ended = $realtime;
      end
      begin
        repeat (offset)
          @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 0;
        fall = $realtime;
        board.reset_fall();
        #(RESET_MIN_NS);
        rst_core_n = 1;
        fifo_release = $realtime;
        board.reset_rise();
      end
    join

    if (aborted)
      board.fail("APB read aborted without an APB reset");
    if (ended < fall && error)
      board.fail($sformatf("read of %h ended with an error before the core reset", address));
    if (!error && ended > fall + 4.0 * core_period + 3.0 * apb_period)
      board.fail($sformatf("read of %h met a core reset %0d cycles in, ended OKAY %0.1f ns later",
                           address, offset, ended - fall));
    if (ended > fall + 4.0 * core_period + 4.0 * apb_period)
      board.fail($sformatf("read of %h met a core reset and ended %0.1f ns after it", address,
                           ended - fall));
    if (error && data !== 0)
      board.fail($sformatf("read of %h ended with an error and read data %h", address, data));
    if (!error && data !== wanted)
      board.fail($sformatf("read of %h met a core reset %0d cycles in and returned %h, not %h",
                           address, offset, data, wanted));

    #100.0;
    check_reg(address, wanted, "table entry after a read met a core reset");
  endtask

  // APB reset inside a grid read
  task automatic apb_reset_in_read(int word, int cycles);
    bit [31:0] data;
    bit        error;
    bit        aborted;

    if (!grid_loaded[word])
      write_grid(word, $urandom);
    if (!grid_loaded[word ^ 1])
      write_grid(word ^ 1, ~board.model.grid[word]);
    @(posedge clk_apb);
    fork
      apb.access(0, GRID_ADDR + 14'(4 * word), 0, data, error, aborted);
      begin
        repeat (cycles)
          @(posedge clk_apb);
        #(apb_period / 4.0);
        rst_apb_n = 0;
        #(RESET_MIN_NS);
        rst_apb_n = 1;
      end
    join
    if (!aborted && (error || data !== board.model.grid[word]))
      board.fail($sformatf("GRID[%0d] read before an APB reset gave %h, error %0d", word, data,
                           error));

    apb.access(0, GRID_ADDR + 14'(4 * (word ^ 1)), 0, data, error, aborted);
    if (error || aborted || data !== board.model.grid[word ^ 1])
      board.fail($sformatf("read of GRID[%0d] in the first cycle after an APB reset: %h, %s",
                           word ^ 1, data, $sformatf("error %0d, aborted %0d, expected %h",
                           error, aborted, board.model.grid[word ^ 1])));
  endtask

  task automatic run_apb_reset();
    charges_t events [$];
    int       spare [$];

    bring_up(300.0);
    load_gains(0);
    load_calibration();
    for (int e = 0; e < 150; e++)
      events.push_back(random_spot(256, 1536, 3000, 40));
    spare_words(events, spare);
    for (int offset = 1; offset < 24; offset += 2)
      write_grid(offset, $urandom);
    for (int offset = 0; offset < 24; offset++)
      core_reset_in_write(offset);
    for (int offset = 0; offset < 24; offset++)
      core_reset_in_read(offset);
    check_reg(CTRL_ADDR, 0, "CTRL after core resets");
    check_counters(0, 0, 0, 0);

    // APB resets in every cycle
    load_words_for(events);
    spare_words(events, spare);
    board.check_latency = 1;
    set_enable(1);
    send(events, 2, 1);
    for (int k = 0; k < 8; k++)
      apb_reset_in_write(spare[k], k, RESET_MIN_NS);
    for (int k = 0; k < 8; k++)
      apb_reset_in_read(spare[16 + 2 * k], k);
    drain(20000);
    check_counters(150, 150, 0, 0);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Run: resets at every phase of a FIFO transfer
  // ------------------------------------------------------------------------

  // Reset swept across one record's transfer
  task automatic fifo_reset_step(bit core, int offset, charges_t first, charges_t second,
                                 ref int dropped);
    int     closed;
    int     first_index;
    int     dropped_now;

    closed = digitizer.events_closed;
    digitizer.add_event(first, stamp(), 0, 0);
    while (digitizer.events_closed == closed)
      @(posedge clk_core);
    wait_core(offset);
    if (core) begin
      reset_core(RESET_MIN_NS);
      first_access_after_reset();
      set_enable(1);
    end else begin
      reset_link(RESET_MIN_NS);
      first_index = board.delivered;
      first_access_after_reset();
      wait_fifo_running();
    end
    digitizer.add_event(second, stamp(), 0, 0);
    drain(3000);
    if (!core) begin
      check_drops(first_index, dropped, dropped_now);
      dropped = dropped_now;
    end
  endtask

  // A core reset so many core cycles after a link reset ends, which sweeps
  // it across the opening of the new FIFO session
  task automatic session_reset_step(int offset, charges_t charges);
    reset_link(RESET_MIN_NS);
    wait_core(offset);
    reset_core(RESET_MIN_NS);
    first_access_after_reset();
    wait_fifo_running();
    set_enable(1);
    digitizer.add_event(charges, stamp(), 0, 0);
    drain(3000);
    check_counters(1, 1, 0, 0);
  endtask

  // A link reset so many link cycles after a core reset ends, which sweeps
  // it across the opening of the new session from the other side
  task automatic session_link_step(int offset, charges_t charges);
    reset_core(RESET_MIN_NS);
    repeat (offset)
      @(posedge clk_link);
    reset_link(RESET_MIN_NS);
    first_access_after_reset();
    wait_fifo_running();
    set_enable(1);
    digitizer.add_event(charges, stamp(), 0, 0);
    drain(3000);
    check_counters(1, 1, 0, 0);
  endtask

  // Overlapping core and link resets
  task automatic overlap_step(realtime core_delay, realtime link_delay, charges_t charges);
    fork
      begin
        #(core_delay);
        reset_core(RESET_MIN_NS);
      end
      begin
        #(link_delay);
        reset_link(RESET_MIN_NS);
      end
    join
    first_access_after_reset();
    wait_fifo_running();
    set_enable(1);
    digitizer.add_event(charges, stamp(), 0, 0);
    drain(3000);
    check_counters(1, 1, 0, 0);
  endtask

  task automatic run_fifo_reset();
    charges_t events [$];
    int       centre;
    int       dropped;

    bring_up(300.0);
    load_gains(0);
    load_calibration();
    for (int e = 0; e < 170; e++)
      events.push_back(random_spot(256, 1536, 3000, 40));
    load_words_for(events);
    set_enable(1);

    // Sweep centred on latency
    board.check_latency = 1;
    send_range(events, 0, 1, 0);
    drain(3000);
    board.check_latency = 0;
    centre = board.worst_latency;
    board.note($sformatf("sweep centred %0d cycles after the last beat", centre));

    dropped = 0;
    for (int k = 0; k < 24; k++)
      fifo_reset_step(0, centre - 10 + k, events[2 * k], events[2 * k + 1], dropped);
    for (int k = 0; k < 24; k++)
      fifo_reset_step(1, centre - 10 + k, events[2 * k + 48], events[2 * k + 49], dropped);
    for (int k = 0; k < 20; k++)
      session_reset_step(k, events[96 + k]);
    for (int k = 0; k < 14; k++)
      session_link_step(k, events[116 + k]);
    for (int k = 0; k < 16; k++) begin
      overlap_step(0.0, 15.0 * k, events[130 + k]);
      overlap_step(15.0 * k, 0.0, events[146 + k]);
    end
    check_counters(digitizer.events_closed, digitizer.events_closed, 0, 0);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Run: grid accesses against the pipeline, events at the admission limit
  // ------------------------------------------------------------------------

  // A grid write to a corner that the event reads may land on either side of
  // that read, so either record is accepted.
  task automatic grid_meets_event(bit write, bit same_word, int delay, charges_t charges);
    int        word;
    int        corner;
    bit [31:0] value;
    bit [31:0] data;
    bit        error;
    bit        aborted;
    int        closed;

    board.model.locate(charges);
    corner = delay % 8;
    word = board.model.trace.words[corner];
    if (!same_word)
      word = (word & ~255) | ((word + 1 + $urandom_range(253)) & 255);
    if (!grid_loaded[word])
      write_grid(word, random_point());
    value = random_point();
    if (write && same_word) begin
      board.changing_word = word;
      board.changing_value = value;
    end

    closed = digitizer.events_closed;
    digitizer.add_event(charges, stamp(), 0, 0);
    while (digitizer.events_closed == closed)
      @(posedge clk_core);
    wait_core(delay);
    apb.access(write, GRID_ADDR + 14'(4 * word), value, data, error, aborted);
    if (error || aborted)
      board.fail($sformatf("grid %s of word %0d, %0d cycles after a last beat: error %0d, %s",
                           write ? "write" : "read", word, delay, error,
                           $sformatf("aborted %0d", aborted)));
    if (write) begin
      board.model.grid[word] = value;
      grid_loaded[word] = 1;
      board.changing_word = -1;
    end else if (data !== board.model.grid[word])
      board.fail($sformatf("GRID[%0d] reads %h %0d cycles after a last beat, expected %h", word,
                           data, delay, board.model.grid[word]));
    drain(3000);
    if (write)
      check_grid(word);
  endtask

  // Beats with gaps
  task automatic queue_gapped(charges_t charges, int gaps [4]);
    bit [191:0] data;
    bit [23:0]  time_stamp;

    time_stamp = stamp();
    for (int b = 0; b < 4; b++) begin
      for (int f = 0; f < 16; f++)
        data[12 * f +: 12] = charges[16 * b + f];
      digitizer.add_beat(b == 0, data, time_stamp, gaps[b]);
    end
  endtask

  // Events at the admission limit
  task automatic check_spacing(int first_index, int count, string name);
    longint wanted;
    longint seen;

    if (board.expected.size() < first_index + count) begin
      board.fail($sformatf("%s: %0d of %0d events closed", name,
                           board.expected.size() - first_index, count));
      return;
    end
    for (int e = first_index + 1; e < first_index + count; e++) begin
      wanted = board.expected[e - 1].first_cycle + period;
      if (board.expected[e - 1].close_cycle + period - 3 > wanted)
        wanted = board.expected[e - 1].close_cycle + period - 3;
      seen = board.expected[e].first_cycle;
      if (seen != wanted)
        board.fail($sformatf("%s: first beat of event %0d taken in cycle %0d, limit %0d", name,
                             e - first_index, seen, wanted));

      // The correction pipeline relies on closing beats at least P apart
      if (board.expected[e].close_cycle - board.expected[e - 1].close_cycle < period)
        board.fail($sformatf("%s: closing beats of events %0d and %0d are %0d cycles apart", name,
                             e - first_index - 1, e - first_index,
                             board.expected[e].close_cycle - board.expected[e - 1].close_cycle));
    end
  endtask

  // ------------------------------------------------------------------------
  // COUNT_CLEAR against counts
  // ------------------------------------------------------------------------

  // A closing or stray beat counts at the second core edge after the edge
  // that accepts it (port register, then the pulse register). A record is
  // written or dropped write_latency(lanes) edges after its closing beat.
  localparam int      COUNT_CYCLES = 2;

  // A request this close to a core edge is taken at that edge or the next, so
  // either outcome is accepted and the attempt is not counted as a meeting.
  localparam realtime APERTURE_NS  = 0.05;

  localparam int      MEET_KINDS   = 8;
  localparam int      MEET_NONE    = 7;

  // Counters that count in the clearing cycle, in the order of counter_t
  localparam bit [3:0] MEET_COUNTERS [MEET_KINDS] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000,
                                                     4'b0011, 4'b0110, 4'b1001, 4'b0000};
  localparam string    MEET_NAMES [MEET_KINDS] = '{"accepted", "written", "frame error",
                                                  "dropped", "accepted and written",
                                                  "frame error and written",
                                                  "accepted and dropped", "no count"};
  localparam string    COUNTER_NAMES [4] = '{"EVENTS_ACCEPTED", "RECORDS_WRITTEN", "FRAME_ERRORS",
                                            "EVENTS_DROPPED"};

  int meet_at [MEET_KINDS];
  int meet_before [MEET_KINDS];
  int meet_after [MEET_KINDS];
  int meet_uncertain [MEET_KINDS];
  bit trace_clear;

  // Edge C4 of the APB access table in the interface specification: the
  // third core edge after the first one that follows the request
  function automatic longint clear_edge_after(realtime request_time, output bit uncertain);
    longint previous;

    previous = board.core_cycle_at(request_time);
    uncertain = request_time - board.core_time[previous % RING] < APERTURE_NS ||
                board.core_time[(previous + 1) % RING] - request_time < APERTURE_NS;
    return previous + 4;
  endfunction

  // Link reset once the attempt's last event has been admitted, long enough
  // that every record of the attempt reaches the FIFO while the core side is
  // out of its session
  task automatic drop_attempt(int closed, bit wait_second);
    int started;

    started = digitizer.first_cycles.size();
    while (digitizer.events_closed == closed)
      @(posedge clk_core);
    if (wait_second)
      while (digitizer.first_cycles.size() < started + 2)
        @(posedge clk_core);
    reset_link(900.0);
  endtask

  // Traffic is queued at an APB edge and COUNT_CLEAR is written lead APB
  // cycles later, so that the counts of the kind land around the clear edge,
  // one core edge later for each step of offset. With read set, the kind's
  // counter is read in place of the clear, which holds the bench's count
  // edges to the conflicts rule for reads.
  task automatic clear_meets_count(int kind, int offset, bit read, charges_t first,
                                   charges_t second);
    int        lead;
    int        gap;
    int        closed;
    int        discarded;
    int        first_index;
    int        gaps [4];
    bit        drop;
    realtime   request_time;
    longint    clear_edge;
    bit        uncertain;
    bit [3:0]  at_clear;
    bit [3:0]  counting;
    longint    nearest;
    longint    distance;
    string     place;
    longint    sample_edge;
    int        wanted;
    int        other;
    int        value;
    bit [13:0] address;
    bit [31:0] data;
    int        base;
    bit        error;
    bit        aborted;

    // A record's count comes write_latency edges after its closing beat, so
    // the clear waits 16 APB cycles for it
    lead = (kind == 0 || kind == 2 || kind == MEET_NONE) ? 0 : 16;
    gap = (kind == 0) ? 3 + offset : (kind == 2) ? 6 + offset : 4 + offset;
    drop = (kind == 3 || kind == 6);
    closed = digitizer.events_closed;
    discarded = digitizer.beats_discarded;
    first_index = board.expected.size();
    address = EVENTS_ACCEPTED_ADDR + 14'(4 * kind);
    if (read)
      read_counter(address, base);

    // Clear of the access before, so that the request rises at A1
    repeat (4)
      @(posedge clk_apb);

    // Traffic starts at an APB edge 5.0 ns to 6.45 ns after a core edge. The
    // request then rises well inside a core cycle, and the counts keep the
    // same distance to the clear edge in every attempt of one offset.
    do
      @(posedge clk_apb);
    while ($realtime - board.core_time[board.core_cycle % RING] < 5.0 ||
           $realtime - board.core_time[board.core_cycle % RING] >= 6.45);
    fork
      begin
        case (kind)
          0, 1, 3: digitizer.add_event(first, stamp(), gap, 0);
          2:       digitizer.add_beat(0, random_beat(), 24'($urandom), gap);
          // Second count 44 edges after the first event closes, on its write
          4: begin
            digitizer.add_event(first, stamp(), gap, 0);
            digitizer.add_event(second, stamp(), 40, 0);
          end
          5: begin
            digitizer.add_event(first, stamp(), gap, 0);
            digitizer.add_beat(0, random_beat(), 24'($urandom), 43);
          end
          // The second event opens before the link reset and closes inside it
          6: begin
            digitizer.add_event(first, stamp(), gap, 0);
            gaps = '{4, 0, 0, 36};
            queue_gapped(second, gaps);
          end
          default: ;
        endcase
        if (drop)
          drop_attempt(closed, kind == 6);
      end
      begin
        repeat (lead)
          @(posedge clk_apb);
        request_time = $realtime + 2.0 * apb_period;
        if (read)
          apb.access(0, address, 0, data, error, aborted);
        else
          apb.access(1, COUNT_CLEAR_ADDR, {31'($urandom), 1'b1}, data, error, aborted);
        clear_edge = clear_edge_after(request_time, uncertain);
        if (error || aborted || apb.last_wait != 5)
          board.fail($sformatf("%s ended with error %0d, aborted %0d, %0d waits",
                               read ? "counter read" : "COUNT_CLEAR write", error, aborted,
                               apb.last_wait));
      end
    join
    if (drop)
      wait_fifo_running();
    drain(3000);

    // Counts of the attempt, from the beats accepted at the port
    board.model.forget_counts();
    if (!read)
      board.model.clear_counters(clear_edge);
    at_clear = '0;
    counting = '0;
    nearest = 0;
    for (int e = first_index; e < board.expected.size(); e++) begin
      board.model.count(EVENTS_ACCEPTED, board.expected[e].close_cycle + COUNT_CYCLES);
      board.model.count(drop ? EVENTS_DROPPED : RECORDS_WRITTEN,
                        board.expected[e].close_cycle + board.write_cycles);
    end
    if (digitizer.beats_discarded == discarded + 1)
      board.model.count(FRAME_ERRORS, digitizer.discard_cycle + COUNT_CYCLES);
    else if (digitizer.beats_discarded != discarded)
      board.fail($sformatf("%0d beats discarded in a COUNT_CLEAR attempt",
                           digitizer.beats_discarded - discarded));
    for (int i = 0; i < 4; i++)
      for (int c = 0; c < board.model.count_edges[i].size(); c++) begin
        distance = board.model.count_edges[i][c] - clear_edge;
        at_clear[i] |= distance == 0;
        counting[i] |= distance > -3 && distance < 3;
        if (MEET_COUNTERS[kind][i] && distance > -8 && distance < 8 &&
            (nearest == 0 || (distance < 0 ? -distance : distance) <
                             (nearest < 0 ? -nearest : nearest)))
          nearest = distance;
      end
    if (trace_clear)
      board.note($sformatf("COUNT_CLEAR %s offset %0d: clear edge %0d, nearest count %0d, %0d %s",
                           MEET_NAMES[kind], offset, clear_edge, nearest, uncertain,
                           "inside the aperture"));

    // Read sampled at the same edge as a clear would be
    if (read) begin
      wanted = base + board.model.counter_value(counter_t'(kind), clear_edge);
      if (uncertain)
        other = base + board.model.counter_value(counter_t'(kind), clear_edge + 1);
      else
        other = wanted;
      if (int'(data) != wanted && int'(data) != other)
        board.fail($sformatf("%s read over a count reads %0d (offset %0d, nearest count %0d), %s",
                             COUNTER_NAMES[kind], data, offset, nearest,
                             $sformatf("expected %0d", wanted)));
      return;
    end

    // Tally of the meeting
    if (uncertain)
      meet_uncertain[kind]++;
    else if (at_clear == MEET_COUNTERS[kind])
      meet_at[kind]++;
    else if (nearest < 0)
      meet_before[kind]++;
    else
      meet_after[kind]++;

    // Counters read against the model
    sample_edge = digitizer.cycle + 1;
    for (int i = 0; i < 4; i++) begin
      read_counter(EVENTS_ACCEPTED_ADDR + 14'(4 * i), value);
      wanted = board.model.counter_value(counter_t'(i), sample_edge);
      if (uncertain) begin
        board.model.clear_edges[0] = clear_edge + 1;
        other = board.model.counter_value(counter_t'(i), sample_edge);
        board.model.clear_edges[0] = clear_edge;
      end else
        other = wanted;
      if (at_clear[i])
        place = "count in the clearing cycle";
      else if (counting[i])
        place = "count next to the clearing cycle";
      else
        place = "no count near it";
      if (value != wanted && value != other)
        board.fail($sformatf("%s reads %0d after a COUNT_CLEAR met %s (offset %0d, %s), expected %0d",
                             COUNTER_NAMES[i], value, MEET_NAMES[kind], offset, place, wanted));
    end
  endtask

  // Each kind swept over seven offsets around the clear edge
  task automatic run_count_clear(charges_t events [$], int first);
    int next;

    trace_clear = $test$plusargs("trace_clear");
    foreach (meet_at[k]) begin
      meet_at[k] = 0;
      meet_before[k] = 0;
      meet_after[k] = 0;
      meet_uncertain[k] = 0;
    end
    next = first;
    for (int kind = 0; kind < MEET_KINDS; kind++)
      for (int offset = -3; offset <= 3; offset++) begin
        clear_meets_count(kind, offset, 0, events[next], events[next + 1]);
        next = (next + 2 < events.size() - 1) ? next + 2 : first;
      end

    // Reads at the same edges, one counter alone
    for (int kind = 0; kind < 4; kind++)
      for (int offset = -3; offset <= 3; offset++) begin
        clear_meets_count(kind, offset, 1, events[next], events[next + 1]);
        next = (next + 2 < events.size() - 1) ? next + 2 : first;
      end
    for (int kind = 0; kind < MEET_KINDS; kind++) begin
      if (kind == MEET_NONE)
        board.note($sformatf("COUNT_CLEAR with no count: %0d clears", meet_at[kind]));
      else
        board.note($sformatf("COUNT_CLEAR against %s: %0d in the clearing cycle, %0d %s, %0d %s",
                             MEET_NAMES[kind], meet_at[kind], meet_before[kind], "before",
                             meet_after[kind], $sformatf("after, %0d within %0.2f ns of an edge",
                             meet_uncertain[kind], APERTURE_NS)));
      if (meet_at[kind] == 0)
        board.fail($sformatf("no COUNT_CLEAR met %s in its own cycle", MEET_NAMES[kind]));
    end
  endtask

  task automatic run_contention();
    charges_t events [$];
    int       gaps [4];
    int       first_index;
    int       low;
    int       high;

    bring_up(300.0);
    load_gains(0);
    load_calibration();
    for (int e = 0; e < 400; e++)
      events.push_back(random_spot(256, 1536, 3000, 40));
    load_words_for(events);
    board.check_latency = 1;
    set_enable(1);

    // The bank request sweeps from before the index stage to after the
    // capture, for writes to the word in use and beside it, then reads
    low = write_latency(lanes) - 40;
    high = write_latency(lanes) - 2;
    for (int delay = low; delay <= high; delay++) begin
      grid_meets_event(1, 1, delay, events[0]);
      grid_meets_event(1, 0, delay, events[1]);
      grid_meets_event(0, 1, delay, events[2]);
      grid_meets_event(0, 0, delay, events[3]);
    end
    check_counters(digitizer.events_closed, digitizer.events_closed, 0, 0);

    // Gap-free events at the limit
    first_index = board.expected.size();
    send_range(events, 10, 100, 0);
    while (!digitizer.idle()) begin
      board.model.locate(events[$urandom_range(109, 10)]);
      check_grid(board.model.trace.words[$urandom_range(7)]);
    end
    drain(20000);
    check_spacing(first_index, 100, "gap-free");

    // Closing beat sets the limit
    first_index = board.expected.size();
    for (int e = 110; e < 310; e++) begin
      gaps[0] = 0;
      gaps[1] = (e % 4 == 1) ? $urandom_range(3) : 0;
      gaps[2] = (e % 4 == 2) ? $urandom_range(3) : 0;
      gaps[3] = (e % 4 == 0) ? (e / 4) % 8 : $urandom_range(2);
      queue_gapped(events[e], gaps);
    end
    drain(40000);
    check_spacing(first_index, 200, "gapped");
    check_counters(digitizer.events_closed, digitizer.events_closed, 0, 0);

    // COUNT_CLEAR meets a count
    run_count_clear(events, 310);
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // STATUS.DROPPED
  // ------------------------------------------------------------------------

  // STATUS bit 2 is set by a drop at the FIFO write and cleared by
  // COUNT_CLEAR bit 1, a drop in the clearing cycle keeping it set, as the
  // counter keeps that count (interface specification, sections 2 and 3).
  // Each access below is swept over a drop as the COUNT_CLEAR write is over
  // the counts above.
  localparam int    DROP_ACCESSES      = 3;
  localparam int    ACCESS_FLAG_CLEAR  = 0;
  localparam int    ACCESS_COUNT_CLEAR = 1;
  localparam int    ACCESS_STATUS_READ = 2;
  localparam string ACCESS_NAMES [DROP_ACCESSES] = '{"COUNT_CLEAR of bit 1",
                                                    "COUNT_CLEAR of bit 0 alone",
                                                    "STATUS read"};

  int drop_at [DROP_ACCESSES];
  int drop_next [DROP_ACCESSES];
  int drop_before [DROP_ACCESSES];
  int drop_after [DROP_ACCESSES];
  int drop_uncertain [DROP_ACCESSES];

  // STATUS bit 2 against the model's reading, or its other reading where the
  // access may have been taken one edge later
  task automatic check_dropped(bit wanted, bit other, string where);
    bit [31:0] status;

    read_reg(STATUS_ADDR, status);
    if (status[2] !== wanted && status[2] !== other)
      board.fail($sformatf("STATUS.DROPPED reads %b %s, expected %0d", status[2], where,
                           wanted));
  endtask

  // The model's flag and EVENTS_DROPPED after the attempt, with the access at
  // the given edge
  function automatic bit flag_after(int access, bit [31:0] value, longint access_edge,
                                    longint sample_edge, output int dropped);
    board.model.clear_edges.delete();
    board.model.flag_clear_edges.delete();
    if (access != ACCESS_STATUS_READ)
      board.model.count_clear(access_edge, value);
    dropped = board.model.counter_value(EVENTS_DROPPED, sample_edge);
    return board.model.dropped_flag(sample_edge);
  endfunction

  // One event is dropped at a link reset, and the access lands around its
  // drop, one core edge later for each step of offset. The flag is cleared
  // and seen clear before the event, and read twice after it.
  task automatic drop_meets_access(int access, int offset, charges_t charges);
    int        closed;
    int        first_index;
    bit [31:0] value;
    bit [31:0] data;
    bit        error;
    bit        aborted;
    realtime   request_time;
    longint    access_edge;
    bit        uncertain;
    longint    drop_edge;
    longint    distance;
    longint    sample_edge;
    string     place;
    bit        wanted;
    bit        other;
    int        dropped_wanted;
    int        dropped_other;
    int        dropped;

    // A clear of both with no drop in flight
    write_reg(COUNT_CLEAR_ADDR, {30'($urandom), 2'b11});
    check_dropped(0, 0, "after a COUNT_CLEAR of bit 1 with no drop");
    closed = digitizer.events_closed;
    first_index = board.expected.size();
    if (access == ACCESS_FLAG_CLEAR)
      value = {29'($urandom), 2'b01, 1'(offset)};
    else
      value = {29'($urandom), 3'b001};

    // As in clear_meets_count, for a dropped record
    repeat (4)
      @(posedge clk_apb);
    do
      @(posedge clk_apb);
    while ($realtime - board.core_time[board.core_cycle % RING] < 5.0 ||
           $realtime - board.core_time[board.core_cycle % RING] >= 6.45);
    fork
      begin
        digitizer.add_event(charges, stamp(), 4 + offset, 0);
        drop_attempt(closed, 0);
      end
      begin
        repeat (16)
          @(posedge clk_apb);
        request_time = $realtime + 2.0 * apb_period;
        if (access == ACCESS_STATUS_READ)
          apb.access(0, STATUS_ADDR, 0, data, error, aborted);
        else
          apb.access(1, COUNT_CLEAR_ADDR, value, data, error, aborted);
        access_edge = clear_edge_after(request_time, uncertain);
        if (error || aborted || apb.last_wait != 5)
          board.fail($sformatf("%s over a drop ended with error %0d, aborted %0d, %0d waits",
                               ACCESS_NAMES[access], error, aborted, apb.last_wait));
      end
    join
    wait_fifo_running();
    drain(3000);
    if (board.expected.size() != first_index + 1) begin
      board.fail($sformatf("%0d events closed in a STATUS.DROPPED attempt",
                           board.expected.size() - first_index));
      return;
    end

    // The event's counts
    board.model.forget_counts();
    board.model.count(EVENTS_ACCEPTED, board.expected[first_index].close_cycle + COUNT_CYCLES);
    drop_edge = board.expected[first_index].close_cycle + board.write_cycles;
    board.model.count(EVENTS_DROPPED, drop_edge);
    distance = drop_edge - access_edge;
    if (distance == 0)
      place = "drop in its own cycle";
    else if (distance == -1)
      place = "drop one edge before it";
    else if (distance == 1)
      place = "drop one edge after it";
    else if (distance < 0)
      place = $sformatf("drop %0d edges before it", -distance);
    else
      place = $sformatf("drop %0d edges after it", distance);
    if (uncertain)
      drop_uncertain[access]++;
    else if (distance == 0)
      drop_at[access]++;
    else if (distance == -1)
      drop_next[access]++;
    else if (distance < 0)
      drop_before[access]++;
    else
      drop_after[access]++;

    // A read samples at the edge at which a write would take effect
    if (access == ACCESS_STATUS_READ) begin
      wanted = flag_after(access, value, access_edge, access_edge, dropped);
      other = uncertain ? flag_after(access, value, access_edge, access_edge + 1, dropped) : wanted;
      if (data[2] !== wanted && data[2] !== other)
        board.fail($sformatf("STATUS.DROPPED reads %b in a STATUS read with the %s, %s", data[2],
                             place, $sformatf("offset %0d, expected %0d", offset, wanted)));
    end

    // Read twice after the attempt, and EVENTS_DROPPED with it
    sample_edge = digitizer.cycle + 1;
    wanted = flag_after(access, value, access_edge, sample_edge, dropped_wanted);
    if (uncertain)
      other = flag_after(access, value, access_edge + 1, sample_edge, dropped_other);
    else begin
      other = wanted;
      dropped_other = dropped_wanted;
    end
    check_dropped(wanted, other, $sformatf("after a %s met a %s (offset %0d)",
                                           ACCESS_NAMES[access], place, offset));
    check_dropped(wanted, other, $sformatf("at a second STATUS read after a %s met a %s",
                                           ACCESS_NAMES[access], place));
    read_counter(EVENTS_DROPPED_ADDR, dropped);
    if (dropped != dropped_wanted && dropped != dropped_other)
      board.fail($sformatf("EVENTS_DROPPED reads %0d after a %s met a %s (offset %0d), %s",
                           dropped, ACCESS_NAMES[access], place, offset,
                           $sformatf("expected %0d", dropped_wanted)));
  endtask

  // A core reset while events flow and the flag is set
  task automatic dropped_at_core_reset(charges_t events [$], int first);
    int     dropped;
    longint reset_edge;

    // Drops at a link reset in mid-traffic set the flag
    send_range(events, first, 60, 0);
    wait_core(150);
    reset_link(900.0);
    wait_fifo_running();
    read_counter(EVENTS_DROPPED_ADDR, dropped);
    if (dropped == 0)
      board.fail("no event dropped at a link reset in mid-traffic");
    check_dropped(1, 1, "after drops at a link reset in mid-traffic");

    // Core reset with the flag set and events flowing
    if (digitizer.idle())
      board.fail("traffic ended before the core reset");
    board.model.forget_counts();
    board.model.count(EVENTS_DROPPED, digitizer.cycle);
    reset_core(RESET_MIN_NS);
    reset_edge = board.core_cycle_at($realtime - RESET_MIN_NS) + 1;
    board.model.reset_core(reset_edge);
    first_access_after_reset();
    check_reg(CTRL_ADDR, 0, "CTRL after a core reset");
    check_counters(0, 0, 0, 0);
    check_dropped(board.model.dropped_flag(digitizer.cycle + 1), 0,
                  "after a core reset in mid-traffic with the flag set");

    // Traffic after the reset sets nothing
    set_enable(1);
    drain(20000);
    check_counters(digitizer.events_closed, digitizer.events_closed, 0, 0);
    check_dropped(0, 0, "after traffic with no drop since a core reset");
  endtask

  // Every outcome of STATUS.DROPPED but the power-up reset. Each access is
  // swept over a drop at seven offsets, and must meet a drop in its own
  // cycle and one edge after it, so that the drop's edge is seen from both
  // sides.
  task automatic check_status_dropped();
    charges_t events [$];
    int       next;

    for (int e = 0; e < 100; e++)
      events.push_back(random_spot(256, 1536, 3000, 40));
    load_words_for(events);
    set_enable(1);
    foreach (drop_at[a]) begin
      drop_at[a] = 0;
      drop_next[a] = 0;
      drop_before[a] = 0;
      drop_after[a] = 0;
      drop_uncertain[a] = 0;
    end
    next = 0;
    for (int access = 0; access < DROP_ACCESSES; access++)
      for (int offset = -3; offset <= 3; offset++) begin
        drop_meets_access(access, offset, events[next]);
        next++;
      end
    for (int access = 0; access < DROP_ACCESSES; access++) begin
      board.note($sformatf("%s against a drop: %0d in its cycle, %0d one edge after it, %0d %s",
                           ACCESS_NAMES[access], drop_at[access], drop_next[access],
                           drop_before[access], $sformatf("more before, %0d after, %0d %s",
                           drop_after[access], drop_uncertain[access], "near an edge")));
      if (drop_at[access] == 0 || drop_next[access] == 0)
        board.fail($sformatf("no %s met a drop in its own cycle and one edge after it",
                             ACCESS_NAMES[access]));
    end
    dropped_at_core_reset(events, next);
  endtask

  task automatic run_status_dropped();
    bring_up(300.0);
    check_dropped(0, 0, "after the power-up reset");
    load_gains(0);
    load_calibration();
    check_status_dropped();
    finish_run();
  endtask

  // ------------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------------

  initial begin
    watchdog_ns = 1.0e6;
    board = new();
    rst_core_n = 0;
    rst_link_n = 0;
    rst_apb_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    foreach (grid_loaded[w])
      grid_loaded[w] = 0;
    stop_writer = 0;
    uncertain_old.delete();
    uncertain_new.delete();
    link_fall_cycle = 0;
    fifo_release = 0;
    lanes = 0;
    period = 8;
    read_value = 0;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    next_stamp = 24'($urandom);
    $display("run %s, seed %0d, core clock %0.6f ns", test, seed, core_period);

    case (test)
      "workload":     begin watchdog_ns = 800.0e3; run_workload(); end
      "backpressure": begin watchdog_ns = 300.0e3; run_backpressure(); end
      "malformed":    begin watchdog_ns = 300.0e3; run_malformed(); end
      "tables":       begin watchdog_ns = 2.0e6;   run_tables(); end
      "faces":        begin watchdog_ns = 300.0e3; run_faces(); end
      "reset_core":   begin watchdog_ns = 400.0e3; run_reset_core(); end
      "reset_link":   begin watchdog_ns = 300.0e3; run_reset_link(); end
      "reset_apb":    begin watchdog_ns = 300.0e3; run_reset_apb(); end
      "reset_min":    begin watchdog_ns = 400.0e3; run_reset_min(); end
      "apb_reset":    begin watchdog_ns = 300.0e3; run_apb_reset(); end
      "fifo_reset":   begin watchdog_ns = 400.0e3; run_fifo_reset(); end
      "contention":   begin watchdog_ns = 800.0e3; run_contention(); end
      "status_dropped": begin watchdog_ns = 300.0e3; run_status_dropped(); end
      default: begin
        board.fail($sformatf("no run named %s", test));
        finish_run();
      end
    endcase
  end

endmodule
