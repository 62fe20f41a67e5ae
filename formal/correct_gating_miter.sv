// ============================================================================
// correct_gating_miter.sv : stage-gated correction unit against release 1.4
// ============================================================================

module correct_gating_miter #(
  parameter int SPACING  = 8,
  parameter bit SCHEDULE = 0
) (
  (* gclk *)
  input  logic         formal_clock,
  input  logic         core_rst_n,
  input  logic         core_sync_rst_n,
  input  logic         dep_valid,
  input  logic [19:0]  dep_cx,
  input  logic [19:0]  dep_cy,
  input  logic [11:0]  dep_z,
  input  logic [19:0]  dep_sum,
  input  logic         dep_zero,
  input  logic [23:0]  ts_data,
  input  logic         start,
  input  logic         start_write,
  input  logic [10:0]  start_index,
  input  logic [31:0]  start_wdata,
  input  logic [255:0] read_any
);

  // --------------------------------------------------------------------------
  // Core clock and held inputs
  // --------------------------------------------------------------------------

  localparam int HELD = 1 + 1 + 1 + 20 + 20 + 12 + 20 + 1 + 24 + 1 + 1 + 11 + 32;

  logic            clk_core;
  logic            first_step;
  logic [HELD-1:0] held_now;
  logic [HELD-1:0] held_before;

  assign held_now = {core_rst_n, core_sync_rst_n, dep_valid, dep_cx, dep_cy, dep_z, dep_sum, dep_zero,
                     ts_data, start, start_write, start_index, start_wdata};

  correct_gating_steps #(.HELD(HELD)) u_steps (
    .formal_clock (formal_clock),
    .held_now     (held_now),
    .clk_core     (clk_core),
    .first_step   (first_step),
    .held_before  (held_before)
  );

  // The free inputs may change only in the step in which clk_core rises, as
  // if they came from registers of the same clock.
  always @(*)
    if (!first_step && !clk_core)
      assume (held_now == held_before);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The run starts in a core reset. Later resets are free, ordered as
  // evp_reset_sync gives them.
  logic [1:0] async_low;
  logic [7:0] cycle;

  initial begin
    async_low = 0;
    cycle     = 0;
  end

  always_ff @(posedge clk_core) begin
    async_low <= core_rst_n ? 2'd0 : (async_low == 2'd3 ? 2'd3 : async_low + 2'd1);
    cycle     <= (cycle == 8'hFF) ? cycle : cycle + 8'd1;
  end

  // SCHEDULE fixes the timing to one reset and events in cycles 1 and 9,
  // which leaves the data and the grid requests free.
  always @(*)
    if (SCHEDULE)
      assume (core_rst_n == (cycle != 0) && core_sync_rst_n == (cycle != 0) &&
              dep_valid == (cycle == 1 || cycle == 9));

  always @(*) begin
    if (cycle == 0)
      assume (!core_rst_n);
    if (core_sync_rst_n)
      assume (core_rst_n);
    if (!core_rst_n && async_low >= 2)
      assume (!core_sync_rst_n);
  end

  // --------------------------------------------------------------------------
  // Depth unit side
  // --------------------------------------------------------------------------

  // dep_valid pulses at least SPACING cycles apart, and the other depth
  // outputs change only with a pulse.
  logic [19:0] last_cx;
  logic [19:0] last_cy;
  logic [11:0] last_z;
  logic [19:0] last_sum;
  logic        last_zero;
  logic [7:0]  since_valid;

  initial since_valid = 8'hFF;

  always_ff @(posedge clk_core) begin
    last_cx     <= dep_cx;
    last_cy     <= dep_cy;
    last_z      <= dep_z;
    last_sum    <= dep_sum;
    last_zero   <= dep_zero;
    since_valid <= dep_valid ? 8'd0 : (since_valid == 8'hFF ? 8'hFF : since_valid + 8'd1);
  end

  always @(*) begin
    if (dep_valid)
      assume (since_valid >= SPACING - 1);
    if (cycle != 0 && !dep_valid)
      assume (dep_cx == last_cx && dep_cy == last_cy && dep_z == last_z &&
              dep_sum == last_sum && dep_zero == last_zero);
  end

  // --------------------------------------------------------------------------
  // Register side
  // --------------------------------------------------------------------------

  // As evp_regs drives it: grid_req rises from rest, holds its command until
  // the edge after grid_ack and clears with the synchronous reset. Four
  // idle cycles pass before the next request.
  logic        grid_req;
  logic        grid_write;
  logic [10:0] grid_index;
  logic [31:0] grid_wdata;
  logic [1:0]  rest;
  logic        old_ack;

  initial begin
    grid_req = 0;
    rest     = 0;
  end

  always_ff @(posedge clk_core) begin
    if (!core_sync_rst_n) begin
      grid_req <= 0;
      rest     <= 0;
    end else if (grid_req) begin
      if (old_ack) begin
        grid_req <= 0;
        rest     <= 3;
      end
    end else if (rest != 0) begin
      rest <= rest - 1;
    end else if (start) begin
      grid_req   <= 1;
      grid_write <= start_write;
      grid_index <= start_index;
      grid_wdata <= start_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic         old_rec_valid;
  logic [63:0]  old_rec_data;
  logic         old_ts_pop;
  logic         old_busy;
  logic [31:0]  old_rdata;
  logic [7:0]   old_enable;
  logic [7:0]   old_write;
  logic [63:0]  old_address;
  logic [31:0]  old_wdata;
  logic [19:0]  old_sum_last;
  logic         new_rec_valid;
  logic [63:0]  new_rec_data;
  logic         new_ts_pop;
  logic         new_busy;
  logic         new_ack;
  logic [31:0]  new_rdata;
  logic [7:0]   new_enable;
  logic [7:0]   new_write;
  logic [63:0]  new_address;
  logic [31:0]  new_wdata;
  logic [19:0]  new_sum_last;
  logic [255:0] read_data;
  logic [35:0] old_cell;
  logic [65:0] old_held;
  logic [267:0] old_x;
  logic [127:0] old_row;
  logic [133:0] old_z;
  logic [63:0] old_plane;
  logic [66:0] old_y;
  logic [47:0] old_last;
  logic [31:0] old_corrected;
  logic [69:0] old_late;
  logic [35:0] new_cell;
  logic [65:0] new_held;
  logic [267:0] new_x;
  logic [127:0] new_row;
  logic [133:0] new_z;
  logic [63:0] new_plane;
  logic [66:0] new_y;
  logic [47:0] new_last;
  logic [31:0] new_corrected;
  logic [69:0] new_late;
  logic [380:0] old_bank;
  logic [380:0] new_bank;
  logic [12:2]  old_valid_bits;
  logic [12:2]  new_valid_bits;

  correct_release14 u_old (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_sync_rst_n),
    .scan_en         (1'b0),
    .dep_valid       (dep_valid),
    .dep_cx          (dep_cx),
    .dep_cy          (dep_cy),
    .dep_z           (dep_z),
    .dep_sum         (dep_sum),
    .dep_zero        (dep_zero),
    .grid_req        (grid_req),
    .grid_write      (grid_write),
    .grid_index      (grid_index),
    .grid_wdata      (grid_wdata),
    .grid_ack        (old_ack),
    .grid_rdata      (old_rdata),
    .ts_data         (ts_data),
    .ts_pop          (old_ts_pop),
    .rec_valid       (old_rec_valid),
    .rec_data        (old_rec_data),
    .cor_busy        (old_busy),
    .sram_enable     (old_enable),
    .sram_write      (old_write),
    .sram_address    (old_address),
    .sram_wdata      (old_wdata),
    .sram_rdata      (read_data),
    .sum_last_out    (old_sum_last),
    .probe_cell       (old_cell),
    .probe_held       (old_held),
    .probe_x          (old_x),
    .probe_row        (old_row),
    .probe_z          (old_z),
    .probe_plane      (old_plane),
    .probe_y          (old_y),
    .probe_last       (old_last),
    .probe_corrected  (old_corrected),
    .probe_late       (old_late),
    .probe_bank       (old_bank),
    .probe_valid     (old_valid_bits)
  );

  correct_stages u_new (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_sync_rst_n),
    .scan_en         (1'b0),
    .dep_valid       (dep_valid),
    .dep_cx          (dep_cx),
    .dep_cy          (dep_cy),
    .dep_z           (dep_z),
    .dep_sum         (dep_sum),
    .dep_zero        (dep_zero),
    .grid_req        (grid_req),
    .grid_write      (grid_write),
    .grid_index      (grid_index),
    .grid_wdata      (grid_wdata),
    .grid_ack        (new_ack),
    .grid_rdata      (new_rdata),
    .ts_data         (ts_data),
    .ts_pop          (new_ts_pop),
    .rec_valid       (new_rec_valid),
    .rec_data        (new_rec_data),
    .cor_busy        (new_busy),
    .sram_enable     (new_enable),
    .sram_write      (new_write),
    .sram_address    (new_address),
    .sram_wdata      (new_wdata),
    .sram_rdata      (read_data),
    .sum_last_out    (new_sum_last),
    .probe_cell       (new_cell),
    .probe_held       (new_held),
    .probe_x          (new_x),
    .probe_row        (new_row),
    .probe_z          (new_z),
    .probe_plane      (new_plane),
    .probe_y          (new_y),
    .probe_last       (new_last),
    .probe_corrected  (new_corrected),
    .probe_late       (new_late),
    .probe_bank       (new_bank),
    .probe_valid     (new_valid_bits)
  );

  // --------------------------------------------------------------------------
  // Grid banks
  // --------------------------------------------------------------------------

  // One free word per bank feeds both units. It changes only at a read edge,
  // as DOUT does, and sharing it is sound because the bank pins of both
  // units are asserted equal in every step.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [31:0] word;

    always_ff @(posedge clk_core)
      if (old_enable[bank] && !old_write[bank])
        word <= read_any[32 * bank +: 32];

    assign read_data[32 * bank +: 32] = word;
  end

  always @(*) begin
    pins_match: assert (old_enable == new_enable && old_write == new_write &&
                        old_address == new_address && old_wdata == new_wdata);
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  // Each group is compared in the cycles in which its contents are used. A
  // passed step is assumed in later steps, so these keep every product
  // check one stage deep.
  logic [12:2] valid_bits;

  assign valid_bits = old_valid_bits;

  always @(*) begin
    valid_bits_match: assert (old_valid_bits == new_valid_bits);
    bank_match: assert (old_bank == new_bank);
    if (|valid_bits[5:2])
      cell_match: assert (old_cell == new_cell);
    if (|valid_bits[9:5])
      held_match: assert (old_held == new_held);
    if (valid_bits[5])
      x_match: assert (old_x == new_x);
    if (valid_bits[6])
      row_match: assert (old_row == new_row);
    if (valid_bits[7])
      z_match: assert (old_z == new_z);
    if (valid_bits[8])
      plane_match: assert (old_plane == new_plane);
    if (valid_bits[9])
      y_match: assert (old_y == new_y);
    if (|valid_bits[11:9])
      last_match: assert (old_last == new_last);
    if (valid_bits[10])
      corrected_match: assert (old_corrected == new_corrected);
    if (valid_bits[11])
      late_match: assert (old_late == new_late);
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always @(*) begin
    valid_match: assert (old_rec_valid == new_rec_valid);
    pop_match: assert (old_ts_pop == new_ts_pop);
    ack_match: assert (old_ack == new_ack);
    busy_match: assert (old_busy == new_busy);
    if (old_rec_valid)
      record_match: assert (old_rec_data == new_rec_data);
    if (old_ack)
      rdata_match: assert (old_rdata == new_rdata);
  end

endmodule

// ----------------------------------------------------------------------------
// Steps of the formal clock
// ----------------------------------------------------------------------------

// The run script turns these registers into global-clock registers, because
// the frontend does not act on the gclk attribute. clk_core then toggles at
// every step, so one core cycle takes two steps.
module correct_gating_steps #(
  parameter int HELD = 1
) (
  (* gclk *)
  input  logic            formal_clock,
  input  logic [HELD-1:0] held_now,
  output logic            clk_core,
  output logic            first_step,
  output logic [HELD-1:0] held_before
);

  initial begin
    clk_core   = 0;
    first_step = 1;
  end

  always @(posedge formal_clock) begin
    clk_core    <= !clk_core;
    first_step  <= 0;
    held_before <= held_now;
  end

endmodule
