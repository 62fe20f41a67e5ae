// ============================================================================
// depth_gating_miter.sv : release 1.4 depth unit against the gated one
// ============================================================================

module depth_gating_miter #(
  parameter int SPACING  = 5,
  parameter bit SCHEDULE = 0,
  parameter int GAP      = 8,
  parameter int RESET    = 0,
  parameter int EVENTS   = 0,
  parameter bit STAGES   = 0,
  parameter bit GATES    = 1
) (
  input logic        clock_any,
  input logic        rst_any,
  input logic        sync_rst_any,
  input logic        valid_any,
  input logic [19:0] cx_any,
  input logic [19:0] cy_any,
  input logic [19:0] mxx_any,
  input logic [19:0] myy_any,
  input logic [19:0] ratio_any,
  input logic [19:0] sum_any,
  input logic        zero_any,
  input logic        write_any,
  input logic [5:0]  index_any,
  input logic [31:0] wdata_any
);

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  // With the gate model the design clock toggles at every step, so a core
  // cycle takes two steps. Units whose gates are enables run one cycle a
  // step on clock_any.
  (* gclk *) logic formal_clk;
  logic            clk_core;

  if (GATES) begin : g_formal_clock
    initial clk_core = 0;

    always @(posedge formal_clk)
      clk_core <= !clk_core;
  end else begin : g_step_clock
    assign clk_core = clock_any;
  end

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------

  // Every input is a register on clk_core. The quotients load with
  // quo_valid, at least SPACING cycles apart, as in the divider, and stay
  // as they are through a reset. The core reset is low in the first cycle,
  // and the synchronous reset is low whenever it is.
  logic        core_rst_n;
  logic        core_sync_rst_n;
  logic        quo_valid;
  logic [19:0] quo_cx;
  logic [19:0] quo_cy;
  logic [19:0] quo_mxx;
  logic [19:0] quo_myy;
  logic [19:0] quo_ratio;
  logic [19:0] quo_sum;
  logic        quo_zero;
  logic        cal_write;
  logic [5:0]  cal_index;
  logic [31:0] cal_wdata;
  logic [3:0]  since_valid;
  logic        issue;

  initial begin
    core_rst_n      = 0;
    core_sync_rst_n = 0;
    quo_valid       = 0;
    since_valid     = 4'hF;
  end

  // SCHEDULE holds the reset in cycle 0, and in cycle RESET too if that is
  // not 0, and issues an event in cycle 1 and every GAP cycles after it, as
  // long as its dep_valid falls within 20 cycles. A nonzero EVENTS sets the
  // events instead, bit c for an event in cycle c + 1. The quotients and
  // the table writes stay free.
  logic       schedule_rst_n;
  logic [4:0] cycle;

  initial cycle = 0;

  always_ff @(posedge clk_core)
    cycle <= (cycle == 5'h1F) ? cycle : cycle + 5'd1;

  assign schedule_rst_n = RESET == 0 || cycle != 5'(RESET - 1);

  assign issue = !SCHEDULE  ? rst_any && valid_any && since_valid >= 4'(SPACING - 1)
               : EVENTS != 0 ? EVENTS[cycle]
                             : cycle % 5'(GAP) == 5'd0 && cycle <= 5'd11;

  always_ff @(posedge clk_core) begin
    core_rst_n      <= SCHEDULE ? schedule_rst_n : rst_any;
    core_sync_rst_n <= SCHEDULE ? schedule_rst_n : rst_any && sync_rst_any;
    quo_valid       <= issue;
    cal_write       <= write_any;
    cal_index       <= index_any;
    cal_wdata       <= wdata_any;

    if (!rst_any) begin
      since_valid <= 4'hF;
    end else if (issue) begin
      since_valid <= '0;
    end else if (since_valid != 4'hF) begin
      since_valid <= since_valid + 4'd1;
    end

    if (issue) begin
      quo_cx    <= cx_any;
      quo_cy    <= cy_any;
      quo_mxx   <= mxx_any;
      quo_myy   <= myy_any;
      quo_ratio <= ratio_any;
      quo_sum   <= sum_any;
      quo_zero  <= zero_any;
    end
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic        gold_valid;
  logic [19:0] gold_cx;
  logic [19:0] gold_cy;
  logic [11:0] gold_z;
  logic [19:0] gold_sum;
  logic        gold_zero;
  logic        gold_busy;
  logic [31:0] gold_rdata;
  logic        gated_valid;
  logic [19:0] gated_cx;
  logic [19:0] gated_cy;
  logic [11:0] gated_z;
  logic [19:0] gated_sum;
  logic        gated_zero;
  logic        gated_busy;
  logic [31:0] gated_rdata;

  depth_gold u_gold (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_sync_rst_n),
    .scan_en         (1'b0),
    .quo_valid       (quo_valid),
    .quo_cx          (quo_cx),
    .quo_cy          (quo_cy),
    .quo_mxx         (quo_mxx),
    .quo_myy         (quo_myy),
    .quo_ratio       (quo_ratio),
    .quo_sum         (quo_sum),
    .quo_zero        (quo_zero),
    .cal_write       (cal_write),
    .cal_index       (cal_index),
    .cal_wdata       (cal_wdata),
    .cal_rdata       (gold_rdata),
    .dep_valid       (gold_valid),
    .dep_cx          (gold_cx),
    .dep_cy          (gold_cy),
    .dep_z           (gold_z),
    .dep_sum         (gold_sum),
    .dep_zero        (gold_zero),
    .dep_busy        (gold_busy)
  );

  evp_depth u_gated (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_sync_rst_n),
    .scan_en         (1'b0),
    .quo_valid       (quo_valid),
    .quo_cx          (quo_cx),
    .quo_cy          (quo_cy),
    .quo_mxx         (quo_mxx),
    .quo_myy         (quo_myy),
    .quo_ratio       (quo_ratio),
    .quo_sum         (quo_sum),
    .quo_zero        (quo_zero),
    .cal_write       (cal_write),
    .cal_index       (cal_index),
    .cal_wdata       (cal_wdata),
    .cal_rdata       (gated_rdata),
    .dep_valid       (gated_valid),
    .dep_cx          (gated_cx),
    .dep_cy          (gated_cy),
    .dep_z           (gated_z),
    .dep_sum         (gated_sum),
    .dep_zero        (gated_zero),
    .dep_busy        (gated_busy)
  );

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  // STAGES compares each stage's registers in the cycle in which the next
  // stage reads them, so that a fault shows at the stage that makes it.
  if (STAGES) begin : g_stages
    logic [7:1] valid;

    assign valid = u_gold.stage_valid;

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      always @(*) begin
        if (valid[1])
          square_match: assert (u_gold.g_axis[axis].high_square == u_gated.g_axis[axis].high_square &&
                                u_gold.g_axis[axis].mixed == u_gated.g_axis[axis].mixed &&
                                u_gold.g_axis[axis].low_square == u_gated.g_axis[axis].low_square);
        if (valid[2])
          spread_match: assert (u_gold.g_axis[axis].spread_q == u_gated.g_axis[axis].spread_q);
      end
    end

    always @(*) begin
      valid_bits_match: assert (u_gold.stage_valid == u_gated.stage_valid);

      if (valid[3])
        metric_match: assert (u_gold.metric == u_gated.metric);
      if (valid[4])
        found_match: assert (u_gold.metric_found == u_gated.metric_found &&
                             u_gold.threshold_found == u_gated.threshold_found &&
                             u_gold.base_found == u_gated.base_found &&
                             u_gold.slope_found == u_gated.slope_found &&
                             u_gold.found == u_gated.found);
      if (valid[5])
        distance_match: assert (u_gold.distance == u_gated.distance &&
                                u_gold.base_distance == u_gated.base_distance &&
                                u_gold.slope_distance == u_gated.slope_distance);
      if (valid[6])
        product_match: assert (u_gold.high_product == u_gated.high_product &&
                               u_gold.low_product == u_gated.low_product &&
                               u_gold.base_product == u_gated.base_product);
      if (valid[5] || valid[6])
        held_match: assert (u_gold.cx_held == u_gated.cx_held && u_gold.cy_held == u_gated.cy_held &&
                            u_gold.sum_held == u_gated.sum_held && u_gold.zero_held == u_gated.zero_held);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always @(*) begin
    valid_match: assert (gold_valid == gated_valid);
    busy_match: assert (gold_busy == gated_busy);
    rdata_match: assert (gold_rdata == gated_rdata);
    if (gold_valid)
      data_match: assert (gold_cx == gated_cx && gold_cy == gated_cy && gold_z == gated_z &&
                          gold_sum == gated_sum && gold_zero == gated_zero);
  end

endmodule
