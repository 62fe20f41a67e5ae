// ==========================================================================
// evp_regs.sv : register map and core side of the APB crossing
// ==========================================================================

module evp_regs #(
    parameter int LANES = 8
) (
    input  logic              clk_core,
    input  logic              core_rst_n,
    input  logic              core_sync_rst_n,

    input  logic              cdc_apb_req,
    input  logic [11:0]       cdc_apb_addr,
    input  logic              cdc_apb_write,
    input  logic [31:0]       cdc_apb_wdata,
    output logic              cdc_regs_ready,
    output logic              cdc_regs_ack,
    output logic [31:0]       cdc_regs_rdata,
    output logic              cdc_regs_error,

    output logic              enable,

    output logic              gain_write,
    output logic [5:0]        gain_channel,
    output logic [11:0]       gain_data,
    input  logic [64*12-1:0]  gain_entries,

    output logic              cal_write,
    output logic [5:0]        cal_index,
    output logic [31:0]       cal_wdata,
    input  logic [31:0]       cal_rdata,

    output logic              grid_req,
    output logic              grid_write,
    output logic [10:0]       grid_index,
    output logic [31:0]       grid_wdata,
    input  logic              grid_ack,
    input  logic [31:0]       grid_rdata,

    input  logic              count_accepted,
    input  logic              count_written,
    input  logic              frame_error,
    input  logic              count_dropped,

    input  logic              fifo_running,
    input  logic [8:0]        fifo_fill,
    input  logic [LANES+4:0]  unit_busy
);

    localparam int          FIELDS = 16 / LANES;
    localparam logic [31:0] ID     = 32'h4556_0100;

    // Word addresses
    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_CTRL        = 12'h001;
    localparam logic [11:0] ADDR_STATUS      = 12'h002;
    localparam logic [11:0] ADDR_COUNT_CLEAR = 12'h003;
    localparam logic [11:0] ADDR_ACCEPTED    = 12'h004;
    localparam logic [11:0] ADDR_WRITTEN     = 12'h005;
    localparam logic [11:0] ADDR_FRAME       = 12'h006;
    localparam logic [11:0] ADDR_DROPPED     = 12'h007;
    localparam logic [11:0] ADDR_LANES       = 12'h008;
    localparam logic [11:0] ADDR_GAIN        = 12'h100;
    localparam logic [11:0] ADDR_CAL         = 12'h200;

    // ======================================================================
    // Crossing, core side
    // ======================================================================

    typedef enum logic [2:0] {
        REGS_ARMING,
        REGS_IDLE,
        REGS_EXECUTE,
        REGS_GRID,
        REGS_ANSWER,
        REGS_DONE
    } regs_state_t;

    regs_state_t state;
    regs_state_t next;
    logic        apb_request;
    logic [11:0] command_addr;
    logic        command_write;
    logic [31:0] command_wdata;
    logic        is_gain;
    logic        is_cal;
    logic        is_grid;
    logic        is_mapped;
    logic [31:0] read_value;

    evp_sync u_sync_request (
        .clk      (clk_core),
        .data_in  (cdc_apb_req),
        .data_out (apb_request)
    );

    // After a reset the request is believed only once it has been seen low,
    // so an access that was under way is never performed a second time.
    always_comb begin
        next = state;
        unique case (state)
            REGS_ARMING:  if (!apb_request) next = REGS_IDLE;
            REGS_IDLE:    if (apb_request) next = REGS_EXECUTE;
            REGS_EXECUTE: next = is_grid ? REGS_GRID : REGS_ANSWER;
            REGS_GRID:    if (grid_ack) next = REGS_ANSWER;
            REGS_ANSWER:  next = REGS_DONE;
            REGS_DONE:    if (!apb_request) next = REGS_IDLE;
        endcase
    end

    // Everything that reaches the tables, the grid banks and their clock gates
    // clears on the synchronous reset, so a reset edge never cuts a write.
    always_ff @(posedge clk_core) begin
        if (!core_sync_rst_n) begin
            state          <= REGS_ARMING;
            cdc_regs_ready <= 1'b0;
            cdc_regs_ack   <= 1'b0;
            gain_write     <= 1'b0;
            cal_write      <= 1'b0;
            grid_req       <= 1'b0;
        end else begin
            state          <= next;
            cdc_regs_ready <= next != REGS_ARMING;
            cdc_regs_ack   <= next == REGS_DONE;
            gain_write     <= state == REGS_EXECUTE && is_gain && command_write;
            cal_write      <= state == REGS_EXECUTE && is_cal && command_write;
            grid_req       <= next == REGS_GRID;
        end
    end

    // The command is copied once, when the request is first seen
    always_ff @(posedge clk_core) begin
        if (state == REGS_IDLE && apb_request) begin
            command_addr  <= cdc_apb_addr;
            command_write <= cdc_apb_write;
            command_wdata <= cdc_apb_wdata;
        end
    end

    // Response, loaded one edge before the acknowledge rises and held until
    // the next command; no reset.
    always_ff @(posedge clk_core) begin
        if (state == REGS_EXECUTE && !is_grid) begin
            cdc_regs_rdata <= is_mapped && !command_write ? read_value : 32'h0000_0000;
            cdc_regs_error <= !is_mapped;
        end else if (state == REGS_GRID && grid_ack) begin
            cdc_regs_rdata <= command_write ? 32'h0000_0000 : grid_rdata;
            cdc_regs_error <= 1'b0;
        end
    end

    // ======================================================================
    // Decode
    // ======================================================================

    assign is_gain   = command_addr[11:6] == ADDR_GAIN[11:6];
    assign is_cal    = command_addr[11:6] == ADDR_CAL[11:6];
    assign is_grid   = command_addr[11];
    assign is_mapped = command_addr <= ADDR_LANES || is_gain || is_cal || is_grid;

    assign gain_channel = command_addr[5:0];
    assign gain_data    = command_wdata[11:0];
    assign cal_index    = command_addr[5:0];
    assign cal_wdata    = command_wdata;
    assign grid_write   = command_write;
    assign grid_index   = command_addr[10:0];
    assign grid_wdata   = command_wdata;

    // ======================================================================
    // Control and counters
    // ======================================================================

    logic        write_now;
    logic        clear_counts;
    logic        clear_dropped;
    logic        dropped;
    logic [31:0] events_accepted;
    logic [31:0] records_written;
    logic [31:0] frame_errors;
    logic [31:0] events_dropped;

    assign write_now    = state == REGS_EXECUTE && command_write;
    assign clear_counts  = write_now && command_addr == ADDR_COUNT_CLEAR && command_wdata[0];
    assign clear_dropped = write_now && command_addr == ADDR_COUNT_CLEAR && command_wdata[1];

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable <= 1'b0;
        end else if (write_now && command_addr == ADDR_CTRL) begin
            enable <= command_wdata[0];
        end
    end

    // A clear keeps the count of its own cycle
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            events_accepted <= '0;
            records_written <= '0;
            frame_errors    <= '0;
            events_dropped  <= '0;
        end else if (clear_counts) begin
            events_accepted <= 32'(count_accepted);
            records_written <= 32'(count_written);
            frame_errors    <= 32'(frame_error);
            events_dropped  <= 32'(count_dropped);
        end else begin
            events_accepted <= events_accepted + 32'(count_accepted);
            records_written <= records_written + 32'(count_written);
            frame_errors    <= frame_errors + 32'(frame_error);
            events_dropped  <= events_dropped + 32'(count_dropped);
        end
    end

    // A drop in the clear's own cycle keeps the flag set, as the counter keeps its count
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dropped <= 1'b0;
        end else if (count_dropped) begin
            dropped <= 1'b1;
        end else if (clear_dropped) begin
            dropped <= 1'b0;
        end
    end

    // ======================================================================
    // Read data
    // ======================================================================

    // Channel c sits in lane (c mod 16) / FIELDS, slot (c / 16) * FIELDS + c mod FIELDS
    logic [11:0] gain_by_channel [64];
    logic [11:0] gain_value;

    for (genvar channel = 0; channel < 64; channel++) begin : g_gain
        localparam int LANE = (channel % 16) / FIELDS;
        localparam int SLOT = (channel / 16) * FIELDS + channel % FIELDS;

        assign gain_by_channel[channel] = gain_entries[12 * (4 * FIELDS * LANE + SLOT) +: 12];
    end

    assign gain_value = gain_by_channel[gain_channel];

    always_comb begin
        read_value = 32'h0000_0000;
        if (is_gain) begin
            read_value = {20'h00000, gain_value};
        end else if (is_cal) begin
            read_value = cal_rdata;
        end else begin
            case (command_addr)
                ADDR_ID:       read_value = ID;
                ADDR_CTRL:     read_value = {31'h0000_0000, enable};
                ADDR_STATUS:   read_value = {7'h00, fifo_fill, 13'h0000, dropped, |unit_busy, fifo_running};
                ADDR_ACCEPTED: read_value = events_accepted;
                ADDR_WRITTEN:  read_value = records_written;
                ADDR_FRAME:    read_value = frame_errors;
                ADDR_DROPPED:  read_value = events_dropped;
                ADDR_LANES:    read_value = 32'(LANES);
                default:       read_value = 32'h0000_0000;
            endcase
        end
    end

    // ======================================================================
    // Checks
    // ======================================================================

    grid_request_held: assert property (
        @(posedge clk_core) disable iff (!core_sync_rst_n)
        grid_req && !grid_ack |=> grid_req
    );

    // A command is taken only after the acknowledge of the one before is low
    taken_after_handshake: assert property (
        @(posedge clk_core) disable iff (!core_sync_rst_n)
        state == REGS_IDLE && apb_request |-> !cdc_regs_ack
    );

endmodule
