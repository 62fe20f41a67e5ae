// ============================================================================
// evp_depth.sv : spread, depth metric and calibration lookup
// ============================================================================

module evp_depth (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_sync_rst_n,
  input  logic        scan_en,

  input  logic        quo_valid,
  input  logic [19:0] quo_cx,
  input  logic [19:0] quo_cy,
  input  logic [19:0] quo_mxx,
  input  logic [19:0] quo_myy,
  input  logic [19:0] quo_ratio,
  input  logic [19:0] quo_sum,
  input  logic        quo_zero,

  input  logic        cal_write,
  input  logic [5:0]  cal_index,
  input  logic [31:0] cal_wdata,
  output logic [31:0] cal_rdata,

  output logic        dep_valid,
  output logic [19:0] dep_cx,
  output logic [19:0] dep_cy,
  output logic [11:0] dep_z,
  output logic [19:0] dep_sum,
  output logic        dep_zero,
  output logic        dep_busy
);

  localparam int BREAKPOINTS = 32;

  // --------------------------------------------------------------------------
  // Calibration table
  // --------------------------------------------------------------------------

  logic [15:0] threshold [BREAKPOINTS];
  logic [11:0] base      [BREAKPOINTS];
  logic [15:0] slope     [BREAKPOINTS];
  logic        table_write;

  // No table write while the core is held in reset, so that the table keeps
  // its content across a core reset.
  assign table_write = cal_write & core_sync_rst_n;

  for (genvar i = 0; i < BREAKPOINTS; i++) begin : g_breakpoint
    logic        threshold_write;
    logic        segment_write;
    logic        threshold_clk;
    logic        segment_clk;
    logic [15:0] threshold_q;
    logic [11:0] base_q;
    logic [15:0] slope_q;

    assign threshold_write = table_write & (cal_index == {5'(i), 1'b0});
    assign segment_write   = table_write & (cal_index == {5'(i), 1'b1});

    evp_clock_gate u_threshold_gate (
      .clk         (clk_core),
      .enable      (threshold_write),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    evp_clock_gate u_segment_gate (
      .clk         (clk_core),
      .enable      (segment_write),
      .test_enable (scan_en),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge threshold_clk) begin
      threshold_q <= cal_wdata[15:0];
    end

    always_ff @(posedge segment_clk) begin
      base_q  <= cal_wdata[11:0];
      slope_q <= cal_wdata[31:16];
    end

    assign threshold[i] = threshold_q;
    assign base[i]      = base_q;
    assign slope[i]     = slope_q;
  end

  // Read-back
  logic [4:0] read_entry;

  assign read_entry = cal_index[5:1];

  always_comb begin
    if (cal_index[0]) begin
      cal_rdata = {slope[read_entry], 4'h0, base[read_entry]};
    end else begin
      cal_rdata = {16'h0000, threshold[read_entry]};
    end
  end

  // --------------------------------------------------------------------------
  // Valid bits and stage clocks
  // --------------------------------------------------------------------------

  logic [7:1] stage_valid;
  logic [7:1] stage_load;
  logic [7:1] stage_clk;

  assign stage_load = {stage_valid[6:1], quo_valid};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  assign dep_valid = stage_valid[7];
  assign dep_busy  = |stage_valid;

  // A stage loads only in the cycle in which its event enters, and its gate
  // is enabled by the valid register in front of it. Stage 1 takes
  // quo_valid, which is a register in the divider.
  for (genvar stage = 1; stage <= 7; stage++) begin : g_stage
    evp_clock_gate u_stage_gate (
      .clk         (clk_core),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // The divider holds its quotients until the next quo_valid, at least five
  // cycles later. Stages 2 and 3 read the moments and the ratio in place, and
  // the pass-through fields are taken once, in cycle 4.
  property quotient_spacing;
    @(posedge clk_core) disable iff (!core_rst_n)
      quo_valid |-> !($past(quo_valid, 1) | $past(quo_valid, 2) | $past(quo_valid, 3) | $past(quo_valid, 4));
  endproperty

  assert property (quotient_spacing);

  // --------------------------------------------------------------------------
  // Stages 1 and 2: spread in x and y
  // --------------------------------------------------------------------------

  logic [19:0] centroid [2];
  logic [19:0] moment   [2];
  logic [16:0] spread   [2];

  assign centroid[0] = quo_cx;
  assign centroid[1] = quo_cy;
  assign moment[0]   = quo_mxx;
  assign moment[1]   = quo_myy;

  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    logic [14:0] saturated;
    logic [6:0]  high;
    logic [7:0]  low;
    logic [13:0] high_square;
    logic [14:0] mixed;
    logic [15:0] low_square;
    logic [29:0] square;
    logic [20:0] excess;
    logic [16:0] spread_q;

    // Square split at bit 8, summed in stage 2
    assign saturated = (centroid[axis] > 20'h07FFF) ? 15'h7FFF : centroid[axis][14:0];
    assign high      = saturated[14:8];
    assign low       = saturated[7:0];

    always_ff @(posedge stage_clk[1]) begin
      high_square <= 14'(high) * 14'(high);
      mixed       <= 15'(high) * 15'(low);
      low_square  <= 16'(low) * 16'(low);
    end

    assign square = {high_square, 16'h0000} + {6'b0, mixed, 9'b0} + {14'b0, low_square};
    assign excess = {1'b0, moment[axis]} - {3'b000, square[29:12]};

    always_ff @(posedge stage_clk[2]) begin
      if (excess[20]) begin
        spread_q <= '0;
      end else if (|excess[19:17]) begin
        spread_q <= 17'h1FFFF;
      end else begin
        spread_q <= excess[16:0];
      end
    end

    assign spread[axis] = spread_q;
  end

  // --------------------------------------------------------------------------
  // Stage 3: depth metric
  // --------------------------------------------------------------------------

  // The ratio term is added before the shift by two, scaled by four, which
  // gives the same floor as adding it after the shift.
  logic [18:0] metric_total;
  logic [15:0] metric;

  assign metric_total = {2'b00, spread[0]} + {2'b00, spread[1]} + {1'b0, quo_ratio[19:4], 2'b00};

  always_ff @(posedge stage_clk[3]) begin
    if (metric_total[18]) begin
      metric <= 16'hFFFF;
    end else begin
      metric <= metric_total[17:2];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: segment search
  // --------------------------------------------------------------------------

  logic [BREAKPOINTS-1:0] reached;
  logic [4:0]             segment;
  logic [15:0]            metric_found;
  logic [15:0]            threshold_found;
  logic [11:0]            base_found;
  logic [15:0]            slope_found;
  logic                   found;

  for (genvar i = 0; i < BREAKPOINTS; i++) begin : g_compare
    assign reached[i] = threshold[i] <= metric;
  end

  // Highest reached breakpoint, 0 when none is reached
  always_comb begin
    segment = '0;
    for (int i = 0; i < BREAKPOINTS; i++) begin
      if (reached[i]) begin
        segment = 5'(i);
      end
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    metric_found    <= metric;
    threshold_found <= threshold[segment];
    base_found      <= base[segment];
    slope_found     <= slope[segment];
    found           <= |reached;
  end

  // --------------------------------------------------------------------------
  // Stages 5 to 7: slope multiply and clamp
  // --------------------------------------------------------------------------

  logic [15:0]        distance;
  logic [11:0]        base_distance;
  logic [15:0]        slope_distance;
  logic signed [24:0] high_product;
  logic signed [24:0] low_product;
  logic [11:0]        base_product;
  logic signed [33:0] depth_total;
  logic [11:0]        depth_clamped;

  always_ff @(posedge stage_clk[5]) begin
    if (found) begin
      distance <= metric_found - threshold_found;
    end else begin
      distance <= '0;
    end
    base_distance  <= base_found;
    slope_distance <= slope_found;
  end

  // Distance split at bit 8, recombined with the base in stage 7
  always_ff @(posedge stage_clk[6]) begin
    high_product <= $signed({1'b0, distance[15:8]}) * $signed(slope_distance);
    low_product  <= $signed({1'b0, distance[7:0]}) * $signed(slope_distance);
    base_product <= base_distance;
  end

  assign depth_total = $signed({high_product[24], high_product, 8'h00})
                     + $signed({{9{low_product[24]}}, low_product})
                     + $signed({10'b0, base_product, 12'h000});

  always_comb begin
    if (depth_total[33]) begin
      depth_clamped = '0;
    end else if (|depth_total[32:24]) begin
      depth_clamped = 12'hFFF;
    end else begin
      depth_clamped = depth_total[23:12];
    end
  end

  // --------------------------------------------------------------------------
  // Pass-through and outputs
  // --------------------------------------------------------------------------

  logic [19:0] cx_held;
  logic [19:0] cy_held;
  logic [19:0] sum_held;
  logic        zero_held;

  always_ff @(posedge stage_clk[5]) begin
    cx_held   <= quo_cx;
    cy_held   <= quo_cy;
    sum_held  <= quo_sum;
    zero_held <= quo_zero;
  end

  always_ff @(posedge stage_clk[7]) begin
    dep_cx   <= cx_held;
    dep_cy   <= cy_held;
    dep_z    <= depth_clamped;
    dep_sum  <= sum_held;
    dep_zero <= zero_held;
  end

endmodule
