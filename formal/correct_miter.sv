// ============================================================================
// correct_miter.sv : correction unit against one mutant
// ============================================================================

module correct_miter #(
  parameter int SPACING     = 8,
  parameter bit SHARED      = 0,
  parameter bit CHECK_WORDS = 1,
  parameter bit CHECK_SUM   = 0
) (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         core_sync_rst_n,
  input  logic         dep_valid,
  input  logic [19:0]  dep_cx,
  input  logic [19:0]  dep_cy,
  input  logic [11:0]  dep_z,
  input  logic [19:0]  dep_sum,
  input  logic         dep_zero,
  input  logic         start,
  input  logic         start_write,
  input  logic [10:0]  start_index,
  input  logic [31:0]  start_wdata,
  input  logic [23:0]  ts_data,
  input  logic [255:0] read_any_gold,
  input  logic [255:0] read_any_mutant,
  input  logic [63:0]  tracked_any,
  input  logic [255:0] initial_any
);

  // --------------------------------------------------------------------------
  // Register side
  // --------------------------------------------------------------------------

  // As evp_regs drives it: grid_req rises from rest, holds its command until
  // the edge after grid_ack and clears with the synchronous reset. Four
  // cycles pass before the next request.
  logic        grid_req;
  logic        grid_write;
  logic [10:0] grid_index;
  logic [31:0] grid_wdata;
  logic [2:0]  rest;
  logic        gold_ack;
  logic        mutant_ack;

  initial begin
    grid_req = 0;
    rest     = 0;
  end

  always_ff @(posedge clk_core) begin
    if (!core_sync_rst_n) begin
      grid_req <= 0;
      rest     <= 0;
    end else if (grid_req) begin
      if (gold_ack) begin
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
  // Depth unit side
  // --------------------------------------------------------------------------

  // dep_valid pulses at least SPACING cycles apart, and the outputs change
  // only with a pulse.
  logic [19:0] last_cx;
  logic [19:0] last_cy;
  logic [11:0] last_z;
  logic [19:0] last_sum;
  logic        last_zero;
  logic [7:0]  since_valid;
  logic        started;

  initial begin
    since_valid = 8'hFF;
    started     = 0;
  end

  always_ff @(posedge clk_core) begin
    started     <= 1;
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
    if (started && !dep_valid)
      assume (dep_cx == last_cx && dep_cy == last_cy && dep_z == last_z &&
              dep_sum == last_sum && dep_zero == last_zero);
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // As evp_reset_sync gives them: the synchronous reset is low by the third
  // edge of the asynchronous reset and rises only after it.
  logic [1:0] async_low;

  initial async_low = 0;

  always_ff @(posedge clk_core)
    async_low <= core_rst_n ? 2'd0 : (async_low == 2'd3 ? 2'd3 : async_low + 2'd1);

  always @(*) begin
    if (core_sync_rst_n)
      assume (core_rst_n);
    if (!core_rst_n && async_low >= 2)
      assume (!core_sync_rst_n);
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic         gold_rec_valid;
  logic [63:0]  gold_rec_data;
  logic         gold_ts_pop;
  logic         gold_busy;
  logic [31:0]  gold_rdata;
  logic [7:0]   gold_enable;
  logic [7:0]   gold_write;
  logic [63:0]  gold_address;
  logic [31:0]  gold_wdata;
  logic [255:0] gold_read;
  logic [19:0]  gold_sum_last;
  logic         mutant_rec_valid;
  logic [63:0]  mutant_rec_data;
  logic         mutant_ts_pop;
  logic         mutant_busy;
  logic [31:0]  mutant_rdata;
  logic [7:0]   mutant_enable;
  logic [7:0]   mutant_write;
  logic [63:0]  mutant_address;
  logic [31:0]  mutant_wdata;
  logic [255:0] mutant_read;
  logic [19:0]  mutant_sum_last;

  correct_gold u_gold (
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
    .grid_ack        (gold_ack),
    .grid_rdata      (gold_rdata),
    .ts_data         (ts_data),
    .ts_pop          (gold_ts_pop),
    .rec_valid       (gold_rec_valid),
    .rec_data        (gold_rec_data),
    .cor_busy        (gold_busy),
    .sram_enable     (gold_enable),
    .sram_write      (gold_write),
    .sram_address    (gold_address),
    .sram_wdata      (gold_wdata),
    .sram_rdata      (gold_read),
    .sum_last_out    (gold_sum_last)
  );

  correct_mutant u_mutant (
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
    .grid_ack        (mutant_ack),
    .grid_rdata      (mutant_rdata),
    .ts_data         (ts_data),
    .ts_pop          (mutant_ts_pop),
    .rec_valid       (mutant_rec_valid),
    .rec_data        (mutant_rec_data),
    .cor_busy        (mutant_busy),
    .sram_enable     (mutant_enable),
    .sram_write      (mutant_write),
    .sram_address    (mutant_address),
    .sram_wdata      (mutant_wdata),
    .sram_rdata      (mutant_read),
    .sum_last_out    (mutant_sum_last)
  );

  // --------------------------------------------------------------------------
  // Grid banks
  // --------------------------------------------------------------------------

  // The tracked address and its first content are chosen once.
  logic [63:0]  last_tracked;
  logic [255:0] last_initial;

  always_ff @(posedge clk_core) begin
    last_tracked <= tracked_any;
    last_initial <= initial_any;
  end

  always @(*)
    if (started)
      assume (tracked_any == last_tracked && initial_any == last_initial);

  // Each unit has its own banks. One word of each bank is kept exactly in
  // both, and because that address is arbitrary, the assertion that the two
  // copies agree covers every word. Any other read returns a free value, the
  // same to both units when they read one address in one cycle.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [7:0]  tracked;
    logic [31:0] initial_word;
    logic [31:0] gold_word;
    logic [31:0] mutant_word;
    logic [31:0] gold_out;
    logic [31:0] mutant_out;
    logic [7:0]  gold_at;
    logic [7:0]  mutant_at;
    logic        gold_reads;
    logic        mutant_reads;
    logic        gold_written;
    logic        mutant_written;

    assign tracked      = tracked_any[8 * bank +: 8];
    assign initial_word = initial_any[32 * bank +: 32];
    assign gold_at      = gold_address[8 * bank +: 8];
    assign mutant_at    = mutant_address[8 * bank +: 8];
    assign gold_reads   = gold_enable[bank] & ~gold_write[bank];
    assign mutant_reads = mutant_enable[bank] & ~mutant_write[bank];

    initial begin
      gold_written   = 0;
      mutant_written = 0;
    end

    always_ff @(posedge clk_core) begin
      if (gold_enable[bank] && gold_write[bank] && gold_at == tracked) begin
        gold_word    <= gold_wdata;
        gold_written <= 1;
      end
      if (mutant_enable[bank] && mutant_write[bank] && mutant_at == tracked) begin
        mutant_word    <= mutant_wdata;
        mutant_written <= 1;
      end
      if (gold_reads)
        gold_out <= (gold_at == tracked) ? (gold_written ? gold_word : initial_word) :
                    read_any_gold[32 * bank +: 32];
      if (mutant_reads)
        mutant_out <= (mutant_at == tracked) ? (mutant_written ? mutant_word : initial_word) :
                      (gold_reads && gold_at == mutant_at) ? read_any_gold[32 * bank +: 32] :
                      read_any_mutant[32 * bank +: 32];
    end

    assign gold_read[32 * bank +: 32]   = gold_out;
    assign mutant_read[32 * bank +: 32] = SHARED ? gold_out : mutant_out;

    // SHARED lets both units read one set of banks, which is sound while
    // their bank pins agree in every cycle.
    always @(*)
      if (SHARED)
        pins_match: assert (gold_enable[bank] == mutant_enable[bank] && gold_write[bank] == mutant_write[bank] &&
                            gold_at == mutant_at && (!gold_write[bank] || gold_wdata == mutant_wdata));

    always @(*)
      if (CHECK_WORDS)
        word_match: assert ((gold_written ? gold_word : initial_word) == (mutant_written ? mutant_word : initial_word));
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // evp_regs reads grid_ack only while it requests, and grid_rdata only at
  // the acknowledge. CHECK_SUM compares the sum at the record stage in
  // place of the energy field and its saturation flag.
  always @(*) begin
    valid_match: assert (gold_rec_valid == mutant_rec_valid);
    if (CHECK_SUM) begin
      sum_match: assert (gold_sum_last == mutant_sum_last);
      fields_match: assert ({gold_rec_data[63], gold_rec_data[61:36], gold_rec_data[23:0]} ==
                            {mutant_rec_data[63], mutant_rec_data[61:36], mutant_rec_data[23:0]});
    end else begin
      record_match: assert (gold_rec_data == mutant_rec_data);
    end
    pop_match: assert (gold_ts_pop == mutant_ts_pop);
    busy_match: assert (gold_busy == mutant_busy);
    ack_match: assert (!grid_req || gold_ack == mutant_ack);
    rdata_match: assert (!(grid_req && gold_ack) || gold_rdata == mutant_rdata);
  end

endmodule
