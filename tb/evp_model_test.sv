// ==========================================================================
// evp_model_test.sv : hand-computed cases for the reference model
// ==========================================================================

module evp_model_test;

  import evp_model_pkg::*;

  evp_model   model;
  bit [11:0]  charge [64];
  bit [63:0]  result;
  int         errors = 0;
  int         checks = 0;

  function automatic bit [31:0] point(int dx, int dy, int ge);
    bit [9:0]  x_offset = 10'(dx);
    bit [9:0]  y_offset = 10'(dy);
    bit [11:0] energy_gain = 12'(ge);
    return {energy_gain, y_offset, x_offset};
  endfunction

  task automatic expect_value(string name, longint seen, longint wanted);
    checks++;
    if (seen != wanted) begin
      errors++;
      $display("MODEL ERROR %s: got %0d, expected %0d", name, seen, wanted);
    end
  endtask

  task automatic clear_charges();
    foreach (charge[c])
      charge[c] = 0;
  endtask

  // Flat table: one breakpoint at threshold 0, the rest out of reach
  task automatic flat_table(int base, int slope);
    for (int i = 0; i < 32; i++) begin
      model.cal_t[i] = 16'hFFFF;
      model.cal_b[i] = 0;
      model.cal_k[i] = 0;
    end
    model.cal_t[0] = 0;
    model.cal_b[0] = 12'(base);
    model.cal_k[0] = 16'(slope);
  endtask

  initial begin
    model = new();

    // ----------------------------------------------------------------------
    // Grid word addresses
    // ----------------------------------------------------------------------

    expect_value("word (6,4,0)", evp_model::grid_word(6, 4, 0), 19);
    expect_value("word (6,4,1)", evp_model::grid_word(6, 4, 1), 1043);
    expect_value("word (15,15,7)", evp_model::grid_word(15, 15, 7), 2047);
    expect_value("word (1,0,0)", evp_model::grid_word(1, 0, 0), 256);
    expect_value("word (2,2,2)", evp_model::grid_word(2, 2, 2), 73);

    // ----------------------------------------------------------------------
    // One lit channel at unity gain, depth and z interpolation
    // ----------------------------------------------------------------------

    clear_charges();
    charge[19] = 1000;
    flat_table(100, 4096);
    model.grid[19] = point(10, -20, 2048);
    model.grid[1043] = point(30, -4, 1024);
    result = model.record(charge, 24'hABCDEF, 0);
    expect_value("lit S", model.trace.s, 1000);
    expect_value("lit SX", model.trace.sx, 3000);
    expect_value("lit SYY", model.trace.syy, 4000);
    expect_value("lit PEAK", model.trace.peak, 1000);
    expect_value("lit CX", model.trace.cx, 12288);
    expect_value("lit CY", model.trace.cy, 8192);
    expect_value("lit MXX", model.trace.mxx, 36864);
    expect_value("lit RATIO", model.trace.ratio, 4096);
    expect_value("lit VX", model.trace.vx, 0);
    expect_value("lit M", model.trace.metric, 256);
    expect_value("lit Z", model.trace.z, 356);
    expect_value("lit IX", model.trace.ix, 6);
    expect_value("lit IY", model.trace.iy, 4);
    expect_value("lit IZ", model.trace.iz, 0);
    expect_value("lit FZ", model.trace.fz, 178);
    expect_value("lit DX", model.trace.dx, 23);
    expect_value("lit DY", model.trace.dy, -9);
    expect_value("lit GE", model.trace.ge, 1336);
    expect_value("lit record", result, {4'b0000, 24'hABCDEF, 12'd20, 6'd5, 9'd55, 9'd119});

    // ----------------------------------------------------------------------
    // Largest weight and gain rounding
    // ----------------------------------------------------------------------

    clear_charges();
    charge[0] = 4095;
    model.gain[0] = 4095;
    result = model.record(charge, 0, 0);
    expect_value("gain w", model.trace.s, 16376);
    charge[0] = 1;
    model.gain[0] = 1023;
    result = model.record(charge, 0, 0);
    expect_value("gain truncation", model.trace.s, 0);
    expect_value("gain truncation zero sum", result[60], 1);
    model.gain[0] = 1024;

    // ----------------------------------------------------------------------
    // Two channels: quotients, spread and metric
    // ----------------------------------------------------------------------

    clear_charges();
    charge[0] = 1024;
    charge[63] = 1024;
    model.gain[63] = 2048;
    result = model.record(charge, 0, 0);
    expect_value("two S", model.trace.s, 3072);
    expect_value("two SXX", model.trace.sxx, 100352);
    expect_value("two CX", model.trace.cx, 19114);
    expect_value("two MXX", model.trace.mxx, 133802);
    expect_value("two RATIO", model.trace.ratio, 6144);
    expect_value("two VX", model.trace.vx, 44607);
    expect_value("two M", model.trace.metric, 22687);
    model.gain[63] = 1024;

    // ----------------------------------------------------------------------
    // Interpolation along x with a negative step
    // ----------------------------------------------------------------------

    clear_charges();
    charge[0] = 3072;
    charge[1] = 1024;
    flat_table(0, 0);
    model.grid[evp_model::grid_word(0, 0, 0)] = point(100, 0, 0);
    model.grid[evp_model::grid_word(1, 0, 0)] = point(-101, 0, 0);
    result = model.record(charge, 0, 0);
    expect_value("lerp CX", model.trace.cx, 1024);
    expect_value("lerp FX", model.trace.fx, 128);
    expect_value("lerp M", model.trace.metric, 533);
    expect_value("lerp DX", model.trace.dx, -1);
    expect_value("lerp X", result[8:0], 7);

    // ----------------------------------------------------------------------
    // Zero sum: quotients of all ones and the clamps
    // ----------------------------------------------------------------------

    clear_charges();
    for (int i = 0; i < 32; i++) begin
      model.cal_t[i] = 16'hFFFF;
      model.cal_b[i] = 12'(i);
      model.cal_k[i] = 16'h7FFF;
    end
    model.grid[evp_model::grid_word(14, 14, 0)] = point(-512, -512, 4095);
    result = model.record(charge, 24'h000001, 1);
    expect_value("zero CX", model.trace.cx, 'hFFFFF);
    expect_value("zero MYY", model.trace.myy, 'hFFFFF);
    expect_value("zero RATIO", model.trace.ratio, 'hFFFFF);
    expect_value("zero VX", model.trace.vx, 'h1FFFF);
    expect_value("zero M", model.trace.metric, 'hFFFF);
    expect_value("zero segment", model.trace.segment, 31);
    expect_value("zero Z", model.trace.z, 31);
    expect_value("zero IX", model.trace.ix, 14);
    expect_value("zero FX", model.trace.fx, 255);
    expect_value("zero IY", model.trace.iy, 14);
    expect_value("zero record", result, {4'b1011, 24'h000001, 12'd0, 6'd0, 9'd511, 9'd511});

    // ----------------------------------------------------------------------
    // Far grid faces without a clamp
    // ----------------------------------------------------------------------

    clear_charges();
    charge[63] = 500;
    flat_table(3100, 0);
    result = model.record(charge, 0, 0);
    expect_value("face CX", model.trace.cx, 28672);
    expect_value("face IX", model.trace.ix, 14);
    expect_value("face FX", model.trace.fx, 0);
    expect_value("face IZ", model.trace.iz, 6);
    expect_value("face clamp", model.trace.grid_clamp, 0);
    expect_value("face far corner", model.trace.words[7], 2047);

    // ----------------------------------------------------------------------
    // Depth clamps and the arithmetic shift
    // ----------------------------------------------------------------------

    clear_charges();
    charge[19] = 1000;
    flat_table(4000, 'h7FFF);
    result = model.record(charge, 0, 0);
    expect_value("depth high Z", model.trace.z, 4095);
    expect_value("depth high IZ", model.trace.iz, 6);
    expect_value("depth high FZ", model.trace.fz, 255);
    expect_value("depth high clamp", result[61], 1);
    expect_value("depth high DEPTH", result[23:18], 63);
    flat_table(10, 'h8000);
    result = model.record(charge, 0, 0);
    expect_value("depth low Z", model.trace.z, 0);
    expect_value("depth low clamp", result[61], 0);
    flat_table(100, 'hFFFF);
    model.cal_t[0] = 255;
    result = model.record(charge, 0, 0);
    expect_value("depth floor Z", model.trace.z, 99);

    // ----------------------------------------------------------------------
    // Calibration table that is not ascending
    // ----------------------------------------------------------------------

    flat_table(0, 0);
    model.cal_t[0] = 100;
    model.cal_t[1] = 5000;
    model.cal_t[2] = 50;
    model.cal_t[3] = 300;
    model.cal_b[2] = 1000;
    model.cal_k[2] = 4096;
    result = model.record(charge, 0, 0);
    expect_value("unsorted segment", model.trace.segment, 2);
    expect_value("unsorted Z", model.trace.z, 1206);
    for (int i = 0; i < 32; i++)
      model.cal_t[i] = 16'hFFFF;
    model.cal_b[0] = 777;
    result = model.record(charge, 0, 0);
    expect_value("no segment found", model.trace.segment_found, 0);
    expect_value("no segment Z", model.trace.z, 777);

    // ----------------------------------------------------------------------
    // Energy saturation
    // ----------------------------------------------------------------------

    foreach (charge[c])
      charge[c] = 4095;
    foreach (model.gain[c])
      model.gain[c] = 4095;
    flat_table(0, 0);
    for (int w = 0; w < 2048; w++)
      model.grid[w] = point(0, 0, 2048);
    result = model.record(charge, 0, 0);
    expect_value("full S", model.trace.s, 1048064);
    expect_value("full CX", model.trace.cx, 14336);
    expect_value("full energy", result[35:24], 4095);
    expect_value("full energy flag", result[62], 1);
    foreach (charge[c])
      charge[c] = 0;
    charge[0] = 4095;
    result = model.record(charge, 0, 0);
    expect_value("single energy", result[35:24], 511);
    expect_value("single energy flag", result[62], 0);

    // ----------------------------------------------------------------------
    // Counters around a COUNT_CLEAR at edge 100
    // ----------------------------------------------------------------------

    model.forget_counts();
    model.count(EVENTS_ACCEPTED, 90);
    model.count(EVENTS_ACCEPTED, 100);
    model.count(RECORDS_WRITTEN, 99);
    model.count(FRAME_ERRORS, 101);
    model.clear_counters(100);
    expect_value("accepted read at 100", model.counter_value(EVENTS_ACCEPTED, 100), 1);
    expect_value("accepted read at 101", model.counter_value(EVENTS_ACCEPTED, 101), 1);
    expect_value("written read at 100", model.counter_value(RECORDS_WRITTEN, 100), 1);
    expect_value("written read at 101", model.counter_value(RECORDS_WRITTEN, 101), 0);
    expect_value("frame errors read at 101", model.counter_value(FRAME_ERRORS, 101), 0);
    expect_value("frame errors read at 102", model.counter_value(FRAME_ERRORS, 102), 1);
    expect_value("dropped read at 200", model.counter_value(EVENTS_DROPPED, 200), 0);
    model.count(EVENTS_DROPPED, 150);
    model.clear_counters(150);
    expect_value("dropped after a second clear", model.counter_value(EVENTS_DROPPED, 151), 1);
    expect_value("accepted after a second clear", model.counter_value(EVENTS_ACCEPTED, 151), 0);

    // ----------------------------------------------------------------------
    // STATUS.DROPPED around COUNT_CLEAR writes and a core reset at edge 300
    // ----------------------------------------------------------------------

    model.forget_counts();
    expect_value("flag with no drop", model.dropped_flag(500), 0);
    model.count(EVENTS_DROPPED, 200);
    model.count_clear(200, 32'h0000_0002);
    expect_value("flag read at the drop's edge", model.dropped_flag(200), 0);
    expect_value("flag after a clear in the drop's cycle", model.dropped_flag(201), 1);
    expect_value("dropped after a clear of bit 1", model.counter_value(EVENTS_DROPPED, 201), 1);
    model.count_clear(210, 32'h0000_0001);
    expect_value("flag after a clear of bit 0 alone", model.dropped_flag(211), 1);
    expect_value("dropped after a clear of bit 0", model.counter_value(EVENTS_DROPPED, 211), 0);
    model.count_clear(220, 32'hFFFF_FFFE);
    expect_value("flag after a clear of bit 1", model.dropped_flag(221), 0);
    model.count(EVENTS_DROPPED, 250);
    model.count_clear(251, 32'h0000_0002);
    expect_value("flag one edge after a drop", model.dropped_flag(251), 1);
    expect_value("flag after a clear one edge after a drop", model.dropped_flag(252), 0);
    model.count(EVENTS_DROPPED, 280);
    model.reset_core(300);
    expect_value("flag before a core reset", model.dropped_flag(300), 1);
    expect_value("flag after a core reset", model.dropped_flag(301), 0);
    expect_value("dropped after a core reset", model.counter_value(EVENTS_DROPPED, 301), 0);

    if (errors == 0)
      $display("MODEL PASS (%0d checks)", checks);
    else
      $display("MODEL FAIL (%0d of %0d checks)", errors, checks);
    $finish;
  end

endmodule
