// ==========================================================================
// ingest_gating_miter.sv : gated ingest against the released ingest
// ==========================================================================

module ingest_gating_miter #(
    parameter bit HOLD_STATE = 1
) (
    input  logic         reset_any,
    input  logic         valid_any,
    input  logic         first_any,
    input  logic [191:0] data_any,
    input  logic [23:0]  timestamp_any,
    input  logic         enable_any,
    input  logic         admit_any,
    input  logic         pop_any
);

    // Both units at their default of eight lanes
    localparam int LANES     = 8;
    localparam int SLOT_BITS = $clog2(64 / LANES);

    // ======================================================================
    // Clock
    // ======================================================================

    // The formal clock ticks once a step, so clk_core rises at every
    // second step.
    (* gclk *) logic formal_clock;
    logic            clk_core;

    initial clk_core = 1'b0;

    always @(posedge formal_clock) begin
        clk_core <= !clk_core;
    end

    // ======================================================================
    // Inputs
    // ======================================================================

    // Every input leaves a flop on clk_core, as at the digitizer and in the
    // block, so that nothing changes between two edges. The reset is held
    // for the first cycle and is free after it.
    logic         core_rst_n;
    logic         dig_valid;
    logic         dig_first;
    logic [191:0] dig_data;
    logic [23:0]  dig_timestamp;
    logic         enable;
    logic         fifo_admit;
    logic         ts_pop;

    initial core_rst_n = 1'b0;

    always_ff @(posedge clk_core) begin
        core_rst_n    <= reset_any;
        dig_valid     <= valid_any;
        dig_first     <= first_any;
        dig_data      <= data_any;
        dig_timestamp <= timestamp_any;
        enable        <= enable_any;
        fifo_admit    <= admit_any;
        ts_pop        <= pop_any;
    end

    // ======================================================================
    // Units
    // ======================================================================

    logic                  released_dig_ready;
    logic                  released_chan_valid;
    logic [SLOT_BITS-1:0]  released_chan_slot;
    logic                  released_chan_last;
    logic                  released_chan_abort;
    logic [LANES*12-1:0]   released_chan_charge;
    logic [23:0]           released_ts_data;
    logic                  released_count_accepted;
    logic                  released_frame_error;
    logic                  released_ingest_busy;

    logic                  gated_dig_ready;
    logic                  gated_chan_valid;
    logic [SLOT_BITS-1:0]  gated_chan_slot;
    logic                  gated_chan_last;
    logic                  gated_chan_abort;
    logic [LANES*12-1:0]   gated_chan_charge;
    logic [23:0]           gated_ts_data;
    logic                  gated_count_accepted;
    logic                  gated_frame_error;
    logic                  gated_beat_discard;
    logic                  gated_ingest_busy;

    evp_ingest_released u_released (
        .clk_core       (clk_core),
        .core_rst_n     (core_rst_n),
        .dig_valid      (dig_valid),
        .dig_first      (dig_first),
        .dig_data       (dig_data),
        .dig_timestamp  (dig_timestamp),
        .dig_ready      (released_dig_ready),
        .enable         (enable),
        .fifo_admit     (fifo_admit),
        .chan_valid     (released_chan_valid),
        .chan_slot      (released_chan_slot),
        .chan_last      (released_chan_last),
        .chan_abort     (released_chan_abort),
        .chan_charge    (released_chan_charge),
        .ts_data        (released_ts_data),
        .ts_pop         (ts_pop),
        .count_accepted (released_count_accepted),
        .frame_error    (released_frame_error),
        .ingest_busy    (released_ingest_busy)
    );

    // Functional mode: scan_en low
    evp_ingest u_gated (
        .clk_core       (clk_core),
        .core_rst_n     (core_rst_n),
        .scan_en        (1'b0),
        .dig_valid      (dig_valid),
        .dig_first      (dig_first),
        .dig_data       (dig_data),
        .dig_timestamp  (dig_timestamp),
        .dig_ready      (gated_dig_ready),
        .enable         (enable),
        .fifo_admit     (fifo_admit),
        .chan_valid     (gated_chan_valid),
        .chan_slot      (gated_chan_slot),
        .chan_last      (gated_chan_last),
        .chan_abort     (gated_chan_abort),
        .chan_charge    (gated_chan_charge),
        .ts_data        (gated_ts_data),
        .ts_pop         (ts_pop),
        .count_accepted (gated_count_accepted),
        .frame_error    (gated_frame_error),
        .beat_discard   (gated_beat_discard),
        .ingest_busy    (gated_ingest_busy)
    );

    // ======================================================================
    // Timestamp queue occupancy
    // ======================================================================

    // count_accepted rises with the edge that commits an entry, so the
    // queue holds queued + count_accepted entries in every cycle. ts_data
    // is valid while that is above zero, and ts_pop comes only then.
    logic [4:0] queued;
    logic [4:0] occupancy;

    assign occupancy = queued + 5'(released_count_accepted);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            queued <= 5'd0;
        end else begin
            queued <= occupancy - 5'(ts_pop);
        end
    end

    always_comb begin
        pop_when_held: assume (!ts_pop || occupancy != 5'd0);
    end

    // ======================================================================
    // Agreement
    // ======================================================================

    always_comb begin
        ready_agrees:    assert (gated_dig_ready == released_dig_ready);
        valid_agrees:    assert (gated_chan_valid == released_chan_valid);
        last_agrees:     assert (gated_chan_last == released_chan_last);
        abort_agrees:    assert (gated_chan_abort == released_chan_abort);
        accepted_agrees: assert (gated_count_accepted == released_count_accepted);
        error_agrees:    assert (gated_frame_error == released_frame_error);
        discard_counted: assert (!gated_beat_discard || released_frame_error);
        busy_agrees:     assert (gated_ingest_busy == released_ingest_busy);

        if (released_chan_valid) begin
            slot_agrees:   assert (gated_chan_slot == released_chan_slot);
            charge_agrees: assert (gated_chan_charge == released_chan_charge);
        end

        if (occupancy != 5'd0) begin
            time_agrees: assert (gated_ts_data == released_ts_data);
        end
    end

    // ======================================================================
    // State agreement
    // ======================================================================

    // Every register of one unit matches its twin in the other. The solver
    // takes each proved step as given for the next, so these keep every
    // step of the run to a one-cycle check. The registers without reset
    // start equal, which hides no fault at the outputs, because neither
    // unit shows an entry before writing it. With HOLD_STATE off only the
    // outputs are checked, so that a fault shows where it reaches a port.
    logic first_step;

    initial first_step = 1'b1;

    always @(posedge formal_clock) begin
        first_step <= 1'b0;
    end

    // Gate enable flops of the gated unit, from the released unit's state
    logic        released_open;
    logic        released_first_due;
    logic [3:1]  released_beat_due;
    logic [15:0] released_slot_due;

    assign released_open      = u_released.event_active && !u_released.beats_in[2];
    assign released_first_due = u_released.beat_ready && !released_open;

    for (genvar beat = 1; beat <= 3; beat++) begin : g_beat_due
        assign released_beat_due[beat] = u_released.beat_ready && released_open
                                         && int'(u_released.beats_in) == beat;
    end

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot_due
        assign released_slot_due[slot] = released_first_due && int'(u_released.queue_tail[3:0]) == slot;
    end

    logic data_agrees;

    always_comb begin
        data_agrees = u_gated.beat_first == u_released.beat_first
                      && u_gated.beat_data == u_released.beat_data
                      && u_gated.beat_time == u_released.beat_time
                      && u_gated.chan_charge == u_released.chan_charge;
        for (int entry = 0; entry < 3; entry++) begin
            data_agrees = data_agrees && u_gated.beat_buffer[entry] == u_released.beat_buffer[entry];
        end
        for (int slot = 0; slot < 16; slot++) begin
            data_agrees = data_agrees && u_gated.time_queue[slot] == u_released.time_queue[slot];
        end
    end

    if (HOLD_STATE) begin : g_held
        always_comb begin
            if (first_step) begin
                data_start: assume (data_agrees);
            end

            data_held:    assert (data_agrees);
            framing_held: assert (u_gated.event_active == u_released.event_active
                                  && u_gated.beats_in == u_released.beats_in
                                  && u_gated.beat_valid == u_released.beat_valid
                                  && u_gated.beat_ready == u_released.beat_ready);
            due_held:     assert (u_gated.first_due == released_first_due
                                  && u_gated.beat_due == released_beat_due
                                  && u_gated.slot_due == released_slot_due);
            slots_held:   assert (u_gated.next_slot == u_released.next_slot
                                  && u_gated.tail_age == u_released.tail_age
                                  && u_gated.chan_slot == u_released.chan_slot);
            queue_held:   assert (u_gated.queue_head == u_released.queue_head
                                  && u_gated.queue_tail == u_released.queue_tail
                                  && occupancy == u_released.queue_tail - u_released.queue_head);
            ages_held:    assert (u_gated.first_age == u_released.first_age
                                  && u_gated.g_end_age.end_age == u_released.g_end_age.end_age
                                  && u_gated.errors_pending == u_released.errors_pending);
        end
    end

    // ======================================================================
    // Reach
    // ======================================================================

    // Two events run to their last slot with both timestamps read out,
    // without a reset between them.
    logic [1:0] lasts_seen;
    logic [1:0] pops_seen;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lasts_seen <= 2'd0;
            pops_seen  <= 2'd0;
        end else begin
            if (released_chan_last && lasts_seen != 2'd3) begin
                lasts_seen <= lasts_seen + 2'd1;
            end
            if (ts_pop && pops_seen != 2'd3) begin
                pops_seen <= pops_seen + 2'd1;
            end
        end
    end

    always_comb begin
        two_events: cover (lasts_seen == 2'd2 && pops_seen == 2'd2);
    end

endmodule
