// ============================================================================
// evp_correct.sv : grid correction, interpolation and record assembly
// ============================================================================

module evp_correct (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_sync_rst_n,
  input  logic        scan_en,

  input  logic        dep_valid,
  input  logic [19:0] dep_cx,
  input  logic [19:0] dep_cy,
  input  logic [11:0] dep_z,
  input  logic [19:0] dep_sum,
  input  logic        dep_zero,

  input  logic        grid_req,
  input  logic        grid_write,
  input  logic [10:0] grid_index,
  input  logic [31:0] grid_wdata,
  output logic        grid_ack,
  output logic [31:0] grid_rdata,

  input  logic [23:0] ts_data,
  output logic        ts_pop,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        cor_busy
);

  // --------------------------------------------------------------------------
  // Grid word and interpolation step
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [11:0] energy;
    logic [9:0]  y;
    logic [9:0]  x;
  } grid_word_t;

  // Far corner less near corner, one bit wider than each field
  typedef struct packed {
    logic [12:0] energy;
    logic [10:0] y;
    logic [10:0] x;
  } grid_step_t;

  function automatic grid_step_t step_between(input grid_word_t near, input grid_word_t far);
    step_between.x      = {far.x[9], far.x} - {near.x[9], near.x};
    step_between.y      = {far.y[9], far.y} - {near.y[9], near.y};
    step_between.energy = {1'b0, far.energy} - {1'b0, near.energy};
  endfunction

  // The near value enters the sum scaled by 256, which gives the same floor
  // as adding it after the shift by 8.
  function automatic grid_word_t blend(input grid_word_t near, input grid_step_t step, input logic [7:0] fraction);
    logic signed [19:0] x_total;
    logic signed [19:0] y_total;
    logic signed [21:0] energy_total;
    x_total      = $signed({{2{near.x[9]}}, near.x, 8'h00}) + $signed(step.x) * $signed({1'b0, fraction});
    y_total      = $signed({{2{near.y[9]}}, near.y, 8'h00}) + $signed(step.y) * $signed({1'b0, fraction});
    energy_total = $signed({2'b00, near.energy, 8'h00}) + $signed(step.energy) * $signed({1'b0, fraction});
    blend.x      = x_total[17:8];
    blend.y      = y_total[17:8];
    blend.energy = energy_total[19:8];
  endfunction

  // --------------------------------------------------------------------------
  // Valid bits and stage clocks
  // --------------------------------------------------------------------------

  logic        index_valid;
  logic [12:2] stage_valid;
  logic        stage1_clk;
  logic        stage5_clk;
  logic        stage6_clk;
  logic        stage7_clk;
  logic        stage8_clk;
  logic        stage9_clk;
  logic        stage10_clk;
  logic        stage11_clk;
  logic        stage12_clk;

  // The index stage drives the bank enables, so its valid bit clears
  // synchronously like every other register in front of the SRAMs.
  always_ff @(posedge clk_core) begin
    index_valid <= core_sync_rst_n & dep_valid;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[11:2], index_valid};
    end
  end

  assign ts_pop    = stage_valid[11];
  assign rec_valid = stage_valid[12];
  assign cor_busy  = index_valid | (|stage_valid);

  // A stage's registers load only at the edge after the previous stage's
  // valid bit, so each gate opens once per event. Registers at the bank
  // ports stay on the banks' own gates, which also open for grid accesses.
  evp_clock_gate u_stage1_gate (
    .clk         (clk_core),
    .enable      (dep_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  evp_clock_gate u_stage5_gate (
    .clk         (clk_core),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  evp_clock_gate u_stage6_gate (
    .clk         (clk_core),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  evp_clock_gate u_stage7_gate (
    .clk         (clk_core),
    .enable      (stage_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  evp_clock_gate u_stage8_gate (
    .clk         (clk_core),
    .enable      (stage_valid[7]),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  evp_clock_gate u_stage9_gate (
    .clk         (clk_core),
    .enable      (stage_valid[8]),
    .test_enable (scan_en),
    .gated_clk   (stage9_clk)
  );

  evp_clock_gate u_stage10_gate (
    .clk         (clk_core),
    .enable      (stage_valid[9]),
    .test_enable (scan_en),
    .gated_clk   (stage10_clk)
  );

  evp_clock_gate u_stage11_gate (
    .clk         (clk_core),
    .enable      (stage_valid[10]),
    .test_enable (scan_en),
    .gated_clk   (stage11_clk)
  );

  evp_clock_gate u_stage12_gate (
    .clk         (clk_core),
    .enable      (stage_valid[11]),
    .test_enable (scan_en),
    .gated_clk   (stage12_clk)
  );

  // The depth unit holds its outputs until the next dep_valid, at least five
  // cycles later. The index stage and the first hold are loaded from them, and
  // each hold serves the stages of the following four cycles.
  property event_spacing;
    @(posedge clk_core) disable iff (!core_rst_n)
      dep_valid |-> !($past(dep_valid, 1) | $past(dep_valid, 2) | $past(dep_valid, 3) | $past(dep_valid, 4));
  endproperty

  assert property (event_spacing);

  // --------------------------------------------------------------------------
  // Stage 1: cell index and fraction
  // --------------------------------------------------------------------------

  logic       x_clamp;
  logic       y_clamp;
  logic       z_clamp;
  logic [3:0] cell_x;
  logic [3:0] cell_y;
  logic [2:0] cell_z;
  logic [7:0] fraction_x;
  logic [7:0] fraction_y;
  logic [7:0] fraction_z;
  logic       grid_clamp;

  assign x_clamp = dep_cx[19:11] > 9'd14;
  assign y_clamp = dep_cy[19:11] > 9'd14;
  assign z_clamp = dep_z[11:9] > 3'd6;

  always_ff @(posedge stage1_clk) begin
    cell_x     <= x_clamp ? 4'd14 : dep_cx[14:11];
    cell_y     <= y_clamp ? 4'd14 : dep_cy[14:11];
    cell_z     <= z_clamp ? 3'd6 : dep_z[11:9];
    fraction_x <= x_clamp ? 8'hFF : dep_cx[10:3];
    fraction_y <= y_clamp ? 8'hFF : dep_cy[10:3];
    fraction_z <= z_clamp ? 8'hFF : dep_z[8:1];
    grid_clamp <= x_clamp | y_clamp | z_clamp;
  end

  // --------------------------------------------------------------------------
  // Grid access from the register side
  // --------------------------------------------------------------------------

  // A request waits one cycle when the pipeline loads the bank addresses, and
  // is then served with no pipeline read beside it. The acknowledge follows
  // three cycles after the request is taken, while the bank's capture
  // register holds the read data.
  logic        grid_go;
  logic        grid_busy;
  logic [2:0]  grid_phase;
  logic        write_enable;
  logic        write_clk;
  logic [31:0] write_data_q;
  logic [31:0] capture [8];

  assign grid_go = grid_req & ~grid_busy & ~index_valid;

  always_ff @(posedge clk_core) begin
    grid_busy  <= core_sync_rst_n & (grid_go | (grid_busy & grid_req));
    grid_phase <= {3{core_sync_rst_n}} & {grid_phase[1:0], grid_go};
  end

  assign grid_ack   = grid_phase[2];
  assign grid_rdata = capture[grid_index[10:8]];

  property request_held;
    @(posedge clk_core) disable iff (!core_rst_n)
      (grid_phase[1:0] != 2'b00) |-> grid_req;
  endproperty

  assert property (request_held);

  // One write data register serves all eight banks.
  assign write_enable = grid_go & grid_write;

  evp_clock_gate u_write_gate (
    .clk         (clk_core),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= grid_wdata;
  end

  // --------------------------------------------------------------------------
  // Stages 2 to 4: grid banks
  // --------------------------------------------------------------------------

  // Bank {bz, by, bx} holds the corner whose point has those parities. Its
  // address, enables and capture register share the bank's own clock gate
  // with the SRAM, and the capture register takes DOUT with nothing between.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam logic [2:0] PARITY = 3'(bank);

    logic [3:0]  point_x;
    logic [3:0]  point_y;
    logic [2:0]  point_z;
    logic [7:0]  word;
    logic        grid_select;
    logic        bank_enable;
    logic        bank_clk;
    logic [7:0]  address_q;
    logic        enable_q;
    logic        write_q;
    logic        data_due;
    logic [31:0] read_data;
    logic [31:0] capture_q;

    assign point_x = cell_x + 4'(PARITY[0] ^ cell_x[0]);
    assign point_y = cell_y + 4'(PARITY[1] ^ cell_y[0]);
    assign point_z = cell_z + 3'(PARITY[2] ^ cell_z[0]);
    assign word    = {point_z[2:1], point_y[3:1], point_x[3:1]};

    assign grid_select = grid_go & (grid_index[10:8] == PARITY);
    assign bank_enable = ~core_sync_rst_n | index_valid | grid_select | enable_q | data_due;

    evp_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      enable_q <= core_sync_rst_n & (index_valid | grid_select);
      write_q  <= core_sync_rst_n & grid_select & grid_write;
      data_due <= core_sync_rst_n & enable_q & ~write_q;
      if (index_valid) begin
        address_q <= word;
      end else if (grid_select) begin
        address_q <= grid_index[7:0];
      end
    end

    evp_sram_sp u_sram (
      .clk        (bank_clk),
      .enable     (enable_q),
      .write      (write_q),
      .address    (address_q),
      .write_data (write_data_q),
      .read_data  (read_data)
    );

    always_ff @(posedge bank_clk) begin
      capture_q <= read_data;
    end

    assign capture[bank] = capture_q;
  end

  // --------------------------------------------------------------------------
  // Holds for the later stages
  // --------------------------------------------------------------------------

  // The centroid enters the position sum saturated at 1023, which gives the
  // same clamped result because an offset is never below -512.
  logic [9:0]  x_base;
  logic [9:0]  y_base;
  logic [9:0]  x_base_held;
  logic [9:0]  y_base_held;
  logic [19:0] sum_held;
  logic        zero_held;
  logic [5:0]  depth_held;
  logic        clamp_held;
  logic [7:0]  fraction_y_held;
  logic [7:0]  fraction_z_held;
  logic        parity_y_held;
  logic        parity_z_held;
  logic [9:0]  x_base_last;
  logic [9:0]  y_base_last;
  logic [19:0] sum_last;
  logic        zero_last;
  logic [5:0]  depth_last;
  logic        clamp_last;

  assign x_base = (|dep_cx[19:17]) ? 10'h3FF : dep_cx[16:7];
  assign y_base = (|dep_cy[19:17]) ? 10'h3FF : dep_cy[16:7];

  always_ff @(posedge stage5_clk) begin
    x_base_held     <= x_base;
    y_base_held     <= y_base;
    sum_held        <= dep_sum;
    zero_held       <= dep_zero;
    depth_held      <= dep_z[11:6];
    clamp_held      <= grid_clamp;
    fraction_y_held <= fraction_y;
    fraction_z_held <= fraction_z;
    parity_y_held   <= cell_y[0];
    parity_z_held   <= cell_z[0];
  end

  always_ff @(posedge stage9_clk) begin
    x_base_last <= x_base_held;
    y_base_last <= y_base_held;
    sum_last    <= sum_held;
    zero_last   <= zero_held;
    depth_last  <= depth_held;
    clamp_last  <= clamp_held;
  end

  // --------------------------------------------------------------------------
  // Stages 5 to 10: trilinear interpolation, along x, then z, then y
  // --------------------------------------------------------------------------

  // Planes are indexed by bank bit 1 (y parity) and rows by bank bit 2
  // (z parity). The x and z steps of a plane stay beside its four banks.
  // Each blend is a wire ahead of its stage register, because Verilator
  // miscomputed blends called inside the separately gated blocks.
  grid_word_t plane_result [2];
  grid_word_t y_near_q;
  grid_step_t y_step_q;
  grid_word_t corrected;

  for (genvar plane = 0; plane < 2; plane++) begin : g_plane
    grid_word_t row_result [2];
    grid_word_t z_near_q;
    grid_step_t z_step_q;
    grid_word_t plane_q;

    for (genvar row = 0; row < 2; row++) begin : g_row
      localparam int EVEN_BANK = 4 * row + 2 * plane;
      localparam int ODD_BANK  = EVEN_BANK + 1;

      grid_word_t near;
      grid_word_t far;
      grid_word_t x_near_q;
      grid_step_t x_step_q;
      grid_word_t row_q;

      assign near = cell_x[0] ? capture[ODD_BANK] : capture[EVEN_BANK];
      assign far  = cell_x[0] ? capture[EVEN_BANK] : capture[ODD_BANK];

      always_ff @(posedge stage5_clk) begin
        x_near_q <= near;
        x_step_q <= step_between(near, far);
      end

      grid_word_t row_next;
      assign row_next = blend(x_near_q, x_step_q, fraction_x);

      always_ff @(posedge stage6_clk) begin
        row_q <= row_next;
      end

      assign row_result[row] = row_q;
    end

    always_ff @(posedge stage7_clk) begin
      if (parity_z_held) begin
        z_near_q <= row_result[1];
        z_step_q <= step_between(row_result[1], row_result[0]);
      end else begin
        z_near_q <= row_result[0];
        z_step_q <= step_between(row_result[0], row_result[1]);
      end
    end

    grid_word_t plane_next;
    assign plane_next = blend(z_near_q, z_step_q, fraction_z_held);

    always_ff @(posedge stage8_clk) begin
      plane_q <= plane_next;
    end

    assign plane_result[plane] = plane_q;
  end

  always_ff @(posedge stage9_clk) begin
    if (parity_y_held) begin
      y_near_q <= plane_result[1];
      y_step_q <= step_between(plane_result[1], plane_result[0]);
    end else begin
      y_near_q <= plane_result[0];
      y_step_q <= step_between(plane_result[0], plane_result[1]);
    end
  end

  grid_word_t corrected_next;
  assign corrected_next = blend(y_near_q, y_step_q, fraction_y_held);

  always_ff @(posedge stage10_clk) begin
    corrected <= corrected_next;
  end

  // --------------------------------------------------------------------------
  // Stages 11 and 12: offsets, energy and record
  // --------------------------------------------------------------------------

  logic signed [11:0] x_total;
  logic signed [11:0] y_total;
  logic [8:0]         x_position;
  logic [8:0]         y_position;
  logic [25:0]        energy_high;
  logic [25:0]        energy_low;
  logic [31:0]        energy_product;
  logic               energy_saturated;
  logic [11:0]        energy;

  assign x_total = $signed({2'b00, x_base_last}) + $signed({{2{corrected.x[9]}}, corrected.x});
  assign y_total = $signed({2'b00, y_base_last}) + $signed({{2{corrected.y[9]}}, corrected.y});

  // Energy gain split at bit 6, summed in the record stage
  always_ff @(posedge stage11_clk) begin
    if (x_total[11]) begin
      x_position <= '0;
    end else if (|x_total[10:9]) begin
      x_position <= 9'h1FF;
    end else begin
      x_position <= x_total[8:0];
    end
    if (y_total[11]) begin
      y_position <= '0;
    end else if (|y_total[10:9]) begin
      y_position <= 9'h1FF;
    end else begin
      y_position <= y_total[8:0];
    end
    energy_high <= 26'(sum_last) * 26'(corrected.energy[11:6]);
    energy_low  <= 26'(sum_last) * 26'(corrected.energy[5:0]);
  end

  assign energy_product   = {energy_high, 6'b000000} + {6'b000000, energy_low};
  assign energy_saturated = |energy_product[31:28];
  assign energy           = energy_saturated ? 12'hFFF : energy_product[27:16];

  logic [62:0] record_q;

  always_ff @(posedge stage12_clk) begin
    record_q[8:0]   <= x_position;
    record_q[17:9]  <= y_position;
    record_q[23:18] <= depth_last;
    record_q[35:24] <= energy;
    record_q[59:36] <= ts_data;
    record_q[60]    <= zero_last;
    record_q[61]    <= clamp_last;
    record_q[62]    <= energy_saturated;
  end

  // Bit 63 (LOSS) is set by the output FIFO.
  assign rec_data = {1'b0, record_q};

endmodule
