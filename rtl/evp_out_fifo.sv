// ==========================================================================
// evp_out_fifo.sv : record FIFO from the core clock to the link
// ==========================================================================

module evp_out_fifo (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        core_sync_rst_n,
    input  logic        clk_link,
    input  logic        link_rst_n,
    input  logic        link_sync_rst_n,

    input  logic        rec_valid,
    // Bit 63 arrives as 0 and is replaced by the loss flag
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] rec_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        beat_discard,

    output logic        fifo_admit,
    output logic        fifo_running,
    output logic [8:0]  fifo_fill,
    output logic        count_written,
    output logic        count_dropped,

    output logic        ser_valid,
    output logic [63:0] ser_data,
    input  logic        ser_ready
);

    localparam logic [8:0] ADMIT_FILL = 9'd240;

    function automatic logic [8:0] to_gray(input logic [8:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function automatic logic [8:0] from_gray(input logic [8:0] gray);
        for (int bit_index = 8; bit_index >= 0; bit_index--) begin
            from_gray[bit_index] = ^(gray >> bit_index);
        end
    endfunction

    // ======================================================================
    // Core side
    // ======================================================================

    typedef enum logic [1:0] {
        CORE_ARMING,
        CORE_IDLE,
        CORE_START,
        CORE_RUN
    } core_state_t;

    core_state_t core_state;
    core_state_t core_next;
    logic        cdc_core_ready;
    logic        cdc_core_ack;
    logic [8:0]  write_pointer;
    logic [8:0]  cdc_wptr_gray;
    logic        cdc_link_req;
    logic [8:0]  cdc_rptr_gray;
    logic        link_request;
    logic [8:0]  read_pointer_gray;

    evp_sync u_sync_request (
        .clk      (clk_core),
        .data_in  (cdc_link_req),
        .data_out (link_request)
    );

    evp_sync #(.WIDTH(9)) u_sync_read_pointer (
        .clk      (clk_core),
        .data_in  (cdc_rptr_gray),
        .data_out (read_pointer_gray)
    );

    // Reset handshake, acknowledging side
    always_comb begin
        core_next = core_state;
        case (core_state)
            CORE_ARMING: if (!link_request) core_next = CORE_IDLE;
            CORE_IDLE:   if (link_request) core_next = CORE_START;
            CORE_START:  core_next = CORE_RUN;
            CORE_RUN:    if (!link_request) core_next = CORE_IDLE;
        endcase
    end

    always_ff @(posedge clk_core) begin
        if (!core_sync_rst_n) begin
            core_state     <= CORE_ARMING;
            cdc_core_ready <= 1'b0;
            cdc_core_ack   <= 1'b0;
        end else begin
            core_state     <= core_next;
            cdc_core_ready <= core_next != CORE_ARMING;
            cdc_core_ack   <= core_next == CORE_RUN;
        end
    end

    // Write path
    logic        running;
    logic        take_record;
    logic        drop_record;
    logic        start_session;
    logic        write_enable;
    logic [63:0] write_data;
    logic        loss_pending;

    assign running       = core_state == CORE_RUN;
    assign take_record   = rec_valid && running;
    assign drop_record   = rec_valid && !running;
    assign start_session = core_sync_rst_n && core_state == CORE_IDLE && link_request;

    always_ff @(posedge clk_core) begin
        if (!core_sync_rst_n) begin
            write_enable <= 1'b0;
            loss_pending <= 1'b0;
        end else begin
            write_enable <= take_record;
            loss_pending <= (loss_pending || beat_discard || drop_record) && !take_record;
        end
    end

    // Loaded in every cycle, not with rec_valid: the record is held between
    // events, and a core reset that clears rec_valid near an edge must never
    // let the enable and the data disagree, which would write the previous
    // record a second time.
    always_ff @(posedge clk_core) begin
        write_data <= {loss_pending || beat_discard, rec_data[62:0]};
    end

    // The write pointer is cleared only when a session starts, while the link
    // side waits for the acknowledge and ignores it. A reset only freezes it.
    always_ff @(posedge clk_core) begin
        if (start_session) begin
            write_pointer <= '0;
            cdc_wptr_gray <= '0;
        end else if (write_enable) begin
            write_pointer <= write_pointer + 9'd1;
            cdc_wptr_gray <= to_gray(write_pointer + 9'd1);
        end
    end

    // Fill, admission and counts
    logic [8:0] fill;

    assign fill = write_pointer - from_gray(read_pointer_gray);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fifo_fill     <= '0;
            fifo_admit    <= 1'b0;
            count_dropped <= 1'b0;
        end else begin
            fifo_fill     <= running ? fill : 9'd0;
            fifo_admit    <= running && fill <= ADMIT_FILL;
            count_dropped <= drop_record;
        end
    end

    assign fifo_running  = running;
    assign count_written = write_enable;

    // ======================================================================
    // Memories
    // ======================================================================

    logic        read_now;
    logic [8:0]  read_pointer;
    logic [63:0] read_word;

    evp_sram_dp u_sram_low (
        .write_clk     (clk_core),
        .write_enable  (write_enable),
        .write_address (write_pointer[7:0]),
        .write_data    (write_data[31:0]),
        .read_clk      (clk_link),
        .read_enable   (read_now),
        .read_address  (read_pointer[7:0]),
        .read_data     (read_word[31:0])
    );

    evp_sram_dp u_sram_high (
        .write_clk     (clk_core),
        .write_enable  (write_enable),
        .write_address (write_pointer[7:0]),
        .write_data    (write_data[63:32]),
        .read_clk      (clk_link),
        .read_enable   (read_now),
        .read_address  (read_pointer[7:0]),
        .read_data     (read_word[63:32])
    );

    // ======================================================================
    // Link side
    // ======================================================================

    typedef enum logic [1:0] {
        LINK_SETTLE,
        LINK_CLEAR,
        LINK_REQUEST,
        LINK_RUN
    } link_state_t;

    link_state_t link_state;
    link_state_t link_next;
    logic        core_ready;
    logic        core_ack;
    logic [8:0]  write_pointer_gray;

    evp_sync u_sync_ready (
        .clk      (clk_link),
        .data_in  (cdc_core_ready),
        .data_out (core_ready)
    );

    evp_sync u_sync_ack (
        .clk      (clk_link),
        .data_in  (cdc_core_ack),
        .data_out (core_ack)
    );

    evp_sync #(.WIDTH(9)) u_sync_write_pointer (
        .clk      (clk_link),
        .data_in  (cdc_wptr_gray),
        .data_out (write_pointer_gray)
    );

    // Reset handshake, requesting side. A session ends on the core's ready,
    // which falls only at a core reset and stays low until the request has
    // been seen low, so it is never missed. The acknowledge falls only after
    // the request, so reacting to it here would let the two sides chase each
    // other's delayed levels.
    always_comb begin
        link_next = link_state;
        case (link_state)
            LINK_SETTLE:  if (!core_ack) link_next = LINK_CLEAR;
            LINK_CLEAR:   if (core_ready) link_next = LINK_REQUEST;
            LINK_REQUEST: begin
                if (core_ack) begin
                    link_next = LINK_RUN;
                end else if (!core_ready) begin
                    link_next = LINK_SETTLE;
                end
            end
            LINK_RUN:     if (!core_ready) link_next = LINK_SETTLE;
        endcase
    end

    always_ff @(posedge clk_link) begin
        if (!link_sync_rst_n) begin
            link_state   <= LINK_SETTLE;
            cdc_link_req <= 1'b0;
        end else begin
            link_state   <= link_next;
            cdc_link_req <= link_next == LINK_REQUEST || link_next == LINK_RUN;
        end
    end

    // Read path. The output register has a shadow on the synchronous reset,
    // so that the read enable of the SRAMs never moves with the asynchronous
    // clear of ser_valid.
    logic read_pending;
    logic occupied;

    assign read_now = link_state == LINK_RUN && core_ready && !read_pending
                      && write_pointer_gray != cdc_rptr_gray && (!occupied || ser_ready);

    always_ff @(posedge clk_link) begin
        if (link_sync_rst_n && link_state == LINK_SETTLE && !core_ack) begin
            read_pointer  <= '0;
            cdc_rptr_gray <= '0;
        end else if (read_now) begin
            read_pointer  <= read_pointer + 9'd1;
            cdc_rptr_gray <= to_gray(read_pointer + 9'd1);
        end
    end

    always_ff @(posedge clk_link) begin
        if (!link_sync_rst_n) begin
            read_pending <= 1'b0;
            occupied     <= 1'b0;
        end else begin
            read_pending <= read_now;
            if (read_pending) begin
                occupied <= 1'b1;
            end else if (ser_ready) begin
                occupied <= 1'b0;
            end
        end
    end

    // Output register
    always_ff @(posedge clk_link or negedge link_rst_n) begin
        if (!link_rst_n) begin
            ser_valid <= 1'b0;
            ser_data  <= '0;
        end else if (read_pending) begin
            ser_valid <= 1'b1;
            ser_data  <= read_word;
        end else if (ser_ready) begin
            ser_valid <= 1'b0;
        end
    end

    // ======================================================================
    // Checks
    // ======================================================================

    // The checks are disabled by the asynchronous reset, which lint would
    // otherwise report as a reset used both ways.
    /* verilator lint_off SYNCASYNCNET */

    logic [8:0] unread;

    assign unread = from_gray(write_pointer_gray) - read_pointer;

    never_written_full: assert property (
        @(posedge clk_core) disable iff (!core_sync_rst_n)
        write_enable && running |-> !fill[8]
    );

    never_read_empty: assert property (
        @(posedge clk_link) disable iff (!link_sync_rst_n)
        read_now |-> unread != 9'd0 && unread <= 9'd256
    );

    never_overwritten: assert property (
        @(posedge clk_link) disable iff (!link_rst_n)
        read_pending |-> !ser_valid
    );

    held_until_taken: assert property (
        @(posedge clk_link) disable iff (!link_rst_n)
        ser_valid && !ser_ready |=> ser_valid && $stable(ser_data)
    );

    /* verilator lint_on SYNCASYNCNET */

endmodule
