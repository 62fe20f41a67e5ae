// ==========================================================================
// evp_ingest.sv : digitizer port, framing, admission and lane sequencer
// ==========================================================================

module evp_ingest #(
    parameter int LANES = 8
) (
    input  logic                        clk_core,
    input  logic                        core_rst_n,
    input  logic                        scan_en,

    input  logic                        dig_valid,
    input  logic                        dig_first,
    input  logic [191:0]                dig_data,
    input  logic [23:0]                 dig_timestamp,
    output logic                        dig_ready,

    input  logic                        enable,
    input  logic                        fifo_admit,

    output logic                        chan_valid,
    output logic [$clog2(64/LANES)-1:0] chan_slot,
    output logic                        chan_last,
    output logic                        chan_abort,
    output logic [LANES*12-1:0]         chan_charge,

    output logic [23:0]                 ts_data,
    input  logic                        ts_pop,

    output logic                        count_accepted,
    output logic                        frame_error,
    output logic                        beat_discard,
    output logic                        ingest_busy
);

    localparam int FIELDS    = 16 / LANES;
    localparam int SLOTS     = 4 * FIELDS;
    localparam int SLOT_BITS = $clog2(SLOTS);
    localparam int PERIOD    = SLOTS > 5 ? SLOTS : 5;

    // Admission ages are taken in the cycle after the edge that accepted a
    // beat, and decide a first beat two edges later.
    localparam int FIRST_GAP = PERIOD - 2;
    localparam int END_GAP   = PERIOD - 5;
    localparam int AGE_BITS  = $clog2(PERIOD);

    // The last beat's slots leave at a fixed distance from the closing beat,
    // so that chan_last follows it by 4 * FIELDS - 3 cycles in every event.
    localparam int TAIL_WAIT = 3 * FIELDS - 3;

    // ======================================================================
    // Port registers
    // ======================================================================

    // Every input lands on a flop with nothing in front of it, and dig_ready
    // leaves from a flop, because the digitizer uses 65% of the cycle.
    logic [191:0] beat_data;
    logic         beat_first;
    logic [23:0]  beat_time;
    logic         beat_valid;
    logic         beat_ready;
    logic         accepted;

    always_ff @(posedge clk_core) begin
        beat_data  <= dig_data;
        beat_first <= dig_first;
        beat_time  <= dig_timestamp;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            beat_valid <= 1'b0;
            beat_ready <= 1'b0;
        end else begin
            beat_valid <= dig_valid;
            beat_ready <= dig_ready;
        end
    end

    assign accepted = beat_valid && beat_ready;

    // ======================================================================
    // Framing
    // ======================================================================

    logic       event_active;
    logic [2:0] beats_in;
    logic       event_open;
    logic       event_closed;
    logic       start_event;
    logic       restart;
    logic       stray;
    logic       store_beat;
    logic       close_event;
    logic       open_next;
    logic [2:0] beats_next;

    assign event_open   = event_active && !beats_in[2];
    assign event_closed = event_active && beats_in[2];

    assign start_event = accepted && beat_first && !event_open;
    assign restart     = accepted && beat_first && event_open;
    assign stray       = accepted && !beat_first && !event_open;
    assign store_beat  = accepted && !beat_first && event_open;
    assign close_event = store_beat && beats_in == 3'd3;

    // Gate enables. A gate gets its clock early, so its enable must be at
    // most two gate levels after a flop. The framing decode of the next beat
    // is therefore registered together with dig_ready, which reaches
    // beat_ready at the same edge: first_due is beat_ready with no event
    // open, and beat_due[k] is beat_ready with an open event holding k beats.
    logic       first_due;
    logic [3:1] beat_due;
    logic       take_first;
    logic       take_beat;
    logic       load_first;

    assign take_first = beat_valid && beat_first;
    assign take_beat  = beat_valid && !beat_first;
    assign load_first = take_first && first_due;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            first_due <= 1'b0;
            beat_due  <= 3'd0;
        end else begin
            first_due <= dig_ready && !open_next;
            for (int beat = 1; beat <= 3; beat++) begin
                beat_due[beat] <= dig_ready && open_next && int'(beats_next) == beat;
            end
        end
    end

    // Beat buffer, indexed by beat number; the last beat reuses the first
    // beat's entry, whose channels have left by then.
    logic [2:0]        entry_load;
    logic [2:0][191:0] beat_buffer;

    assign entry_load[0] = load_first || (take_beat && beat_due[3]);
    assign entry_load[1] = take_beat && beat_due[1];
    assign entry_load[2] = take_beat && beat_due[2];

    for (genvar entry = 0; entry < 3; entry++) begin : g_beat_entry
        logic         entry_clk;
        logic [191:0] entry_data;

        evp_clock_gate u_gate (
            .clk         (clk_core),
            .enable      (entry_load[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= beat_data;
        end

        assign beat_buffer[entry] = entry_data;
    end

    // ======================================================================
    // Lane sequencer
    // ======================================================================

    logic [SLOT_BITS-1:0] next_slot;
    logic [2:0]           tail_age;
    logic [SLOT_BITS-1:0] slot_now;
    logic [2:0]           beats_before;
    logic [2:0]           tail_now;
    logic [1:0]           slot_beat;
    int                   slot_field;
    logic                 from_port;
    logic                 from_buffer;
    logic                 tail_slot;
    logic                 tail_due;
    logic                 emit;
    logic                 emit_last;

    always_comb begin
        slot_now     = start_event ? '0 : next_slot;
        beats_before = start_event ? 3'd0 : beats_in;
        slot_beat    = 2'(int'(slot_now) / FIELDS);
        slot_field   = int'(slot_now) % FIELDS;
        from_port    = (start_event || store_beat) && 3'(slot_beat) == beats_before;
        from_buffer  = 3'(slot_beat) < beats_before;
        tail_now     = close_event ? 3'd0 : tail_age;
        tail_slot    = slot_beat == 2'd3;
        tail_due     = (close_event || event_closed) && int'(tail_now) >= TAIL_WAIT;
        emit         = (event_active || start_event) && !restart
                       && (tail_slot ? tail_due : from_port || from_buffer);
        emit_last    = emit && int'(slot_now) == SLOTS - 1;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            event_active <= 1'b0;
            beats_in     <= 3'd0;
            next_slot    <= '0;
            tail_age     <= 3'd0;
        end else begin
            if (restart || emit_last) begin
                event_active <= 1'b0;
            end else if (start_event) begin
                event_active <= 1'b1;
            end

            if (start_event) begin
                beats_in <= 3'd1;
            end else if (store_beat) begin
                beats_in <= beats_in + 3'd1;
            end

            if (restart || emit_last) begin
                next_slot <= '0;
            end else if (emit) begin
                next_slot <= slot_now + 1'b1;
            end

            if (close_event) begin
                tail_age <= 3'd1;
            end else if (event_closed) begin
                tail_age <= tail_age + 3'd1;
            end
        end
    end

    // Channel of each lane for this slot
    logic [191:0]        buffer_word;
    logic [191:0]        source_word;
    logic [LANES*12-1:0] charge_now;

    always_comb begin
        case (slot_beat)
            2'd1:    buffer_word = beat_buffer[1];
            2'd2:    buffer_word = beat_buffer[2];
            default: buffer_word = beat_buffer[0];
        endcase
        source_word = from_port ? beat_data : buffer_word;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_field
        always_comb begin
            charge_now[12*lane +: 12] = source_word[12*FIELDS*lane +: 12];
            for (int field = 1; field < FIELDS; field++) begin
                if (slot_field == field) begin
                    charge_now[12*lane +: 12] = source_word[12*(FIELDS*lane + field) +: 12];
                end
            end
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            chan_valid <= 1'b0;
            chan_last  <= 1'b0;
            chan_abort <= 1'b0;
            chan_slot  <= '0;
        end else begin
            chan_valid <= emit;
            chan_last  <= emit_last;
            chan_abort <= restart;
            if (emit) begin
                chan_slot <= slot_now;
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (emit) begin
            chan_charge <= charge_now;
        end
    end

    assign ingest_busy = event_active || chan_valid;

    // ======================================================================
    // Timestamp queue
    // ======================================================================

    // An entry is written with the first beat and committed by the fourth,
    // so a discarded event leaves nothing behind.
    logic [15:0][23:0] time_queue;
    logic [4:0]        queue_head;
    logic [4:0]        queue_tail;
    logic [3:0]        tail_next;
    logic [15:0]       slot_due;

    // slot_due[k] is first_due with entry k at the tail, registered for the
    // same reason as first_due
    assign tail_next = queue_tail[3:0] + 4'(close_event);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            slot_due <= 16'd0;
        end else begin
            for (int slot = 0; slot < 16; slot++) begin
                slot_due[slot] <= dig_ready && !open_next && int'(tail_next) == slot;
            end
        end
    end

    for (genvar slot = 0; slot < 16; slot++) begin : g_time_entry
        logic        slot_load;
        logic        slot_clk;
        logic [23:0] slot_time;

        assign slot_load = take_first && slot_due[slot];

        evp_clock_gate u_gate (
            .clk         (clk_core),
            .enable      (slot_load),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_time <= beat_time;
        end

        assign time_queue[slot] = slot_time;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            queue_head <= 5'd0;
            queue_tail <= 5'd0;
        end else begin
            if (close_event) begin
                queue_tail <= queue_tail + 5'd1;
            end
            if (ts_pop) begin
                queue_head <= queue_head + 5'd1;
            end
        end
    end

    assign ts_data = time_queue[queue_head[3:0]];

    // ======================================================================
    // Admission
    // ======================================================================

    logic [AGE_BITS-1:0] first_age;
    logic [AGE_BITS-1:0] first_age_now;
    logic                first_spaced;
    logic                end_spaced;
    logic                ready_next;

    // Cycles since the last first beat of an event, saturating
    assign first_age_now = start_event ? '0 : first_age;
    assign first_spaced  = int'(first_age_now) >= FIRST_GAP;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            first_age <= AGE_BITS'(FIRST_GAP);
        end else if (!first_spaced) begin
            first_age <= first_age_now + 1'b1;
        end else begin
            first_age <= first_age_now;
        end
    end

    // Cycles since the last closing or discarded beat, saturating
    if (END_GAP > 0) begin : g_end_age
        logic [AGE_BITS-1:0] end_age;
        logic [AGE_BITS-1:0] end_age_now;

        assign end_age_now = (close_event || restart || stray) ? '0 : end_age;
        assign end_spaced  = int'(end_age_now) >= END_GAP;

        always_ff @(posedge clk_core or negedge core_rst_n) begin
            if (!core_rst_n) begin
                end_age <= AGE_BITS'(END_GAP);
            end else if (!end_spaced) begin
                end_age <= end_age_now + 1'b1;
            end else begin
                end_age <= end_age_now;
            end
        end
    end else begin : g_end_free
        assign end_spaced = 1'b1;
    end

    // dig_ready is decided one edge ahead from registered state only, without
    // knowing whether a beat is taken at the edge in between. After the third
    // beat it therefore stays low in every second cycle until the fourth beat
    // is seen, so that a beat after a closing beat is never taken.
    assign open_next  = start_event || (event_open && !restart && !close_event);
    assign beats_next = start_event ? 3'd1 : (store_beat ? beats_in + 3'd1 : beats_in);

    always_comb begin
        if (open_next) begin
            ready_next = beats_next < 3'd3 || !dig_ready;
        end else begin
            ready_next = enable && fifo_admit && first_spaced && end_spaced;
        end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dig_ready <= 1'b0;
        end else begin
            dig_ready <= ready_next;
        end
    end

    // ======================================================================
    // Counter pulses
    // ======================================================================

    // A restart discards the open event's beats and itself, up to four beats
    // at once, which leave here one pulse per cycle for the counter. The loss
    // flag takes one mark per discarding beat, in that beat's cycle, because
    // a queued pulse would flag a second record.
    logic [2:0] errors_pending;
    logic [3:0] errors_total;
    logic [2:0] discarded;

    always_comb begin
        if (stray) begin
            discarded = 3'd1;
        end else if (restart) begin
            discarded = beats_in + 3'd1;
        end else begin
            discarded = 3'd0;
        end
        errors_total = 4'(errors_pending) + 4'(discarded);
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            errors_pending <= 3'd0;
            frame_error    <= 1'b0;
            beat_discard   <= 1'b0;
            count_accepted <= 1'b0;
        end else begin
            errors_pending <= 3'(errors_total - 4'(errors_total != 4'd0));
            frame_error    <= errors_total != 4'd0;
            beat_discard   <= discarded != 3'd0;
            count_accepted <= close_event;
        end
    end

    // ======================================================================
    // Checks
    // ======================================================================

    // The checks are disabled by the asynchronous reset, which lint would
    // otherwise report as a reset used both ways.
    /* verilator lint_off SYNCASYNCNET */

    lanes_idle_at_start: assert property (
        @(posedge clk_core) disable iff (!core_rst_n)
        start_event |-> !event_active
    );

    // The buffered slots are out before the last beat's slots are due
    tail_on_time: assert property (
        @(posedge clk_core) disable iff (!core_rst_n)
        (close_event || event_closed) && int'(tail_now) == TAIL_WAIT |-> int'(slot_now) == 3 * FIELDS
    );

    queue_not_full: assert property (
        @(posedge clk_core) disable iff (!core_rst_n)
        start_event |-> queue_tail - queue_head < 5'd16
    );

    queue_not_empty: assert property (
        @(posedge clk_core) disable iff (!core_rst_n)
        ts_pop |-> queue_tail != queue_head
    );

    errors_fit: assert property (
        @(posedge clk_core) disable iff (!core_rst_n)
        errors_total < 4'd8
    );

    /* verilator lint_on SYNCASYNCNET */

endmodule
