// ==========================================================================
// evp_top.sv : event processor, instances and wiring
// ==========================================================================

module evp_top #(
    parameter int LANES = 8
) (
    input  logic         clk_core,
    input  logic         clk_link,
    input  logic         clk_apb,
    input  logic         rst_core_n,
    input  logic         rst_link_n,
    input  logic         rst_apb_n,

    input  logic         dig_valid,
    input  logic         dig_first,
    input  logic [191:0] dig_data,
    input  logic [23:0]  dig_timestamp,
    output logic         dig_ready,

    input  logic         ser_ready,
    output logic         ser_valid,
    output logic [63:0]  ser_data,

    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [13:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    input  logic         scan_en,
    input  logic         scan_mode,
    // Scan insertion connects the chain inputs and outputs
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    localparam int FIELDS    = 16 / LANES;
    localparam int SLOTS     = 4 * FIELDS;
    localparam int SLOT_BITS = $clog2(SLOTS);

    assign scan_out = '0;

    // ======================================================================
    // Resets
    // ======================================================================

    logic core_rst_n;
    logic core_sync_rst_n;
    logic link_rst_n;
    logic link_sync_rst_n;
    logic apb_rst_n;

    evp_reset_sync u_core_reset (
        .clk        (clk_core),
        .reset_in_n (rst_core_n),
        .scan_mode  (scan_mode),
        .rst_n      (core_rst_n),
        .sync_rst_n (core_sync_rst_n)
    );

    evp_reset_sync u_link_reset (
        .clk        (clk_link),
        .reset_in_n (rst_link_n),
        .scan_mode  (scan_mode),
        .rst_n      (link_rst_n),
        .sync_rst_n (link_sync_rst_n)
    );

    // The APB side has no synchronous clear
    /* verilator lint_off PINCONNECTEMPTY */
    evp_reset_sync u_apb_reset (
        .clk        (clk_apb),
        .reset_in_n (rst_apb_n),
        .scan_mode  (scan_mode),
        .rst_n      (apb_rst_n),
        .sync_rst_n ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ======================================================================
    // Ingest
    // ======================================================================

    logic                 enable;
    logic                 fifo_admit;
    logic                 chan_valid;
    logic [SLOT_BITS-1:0] chan_slot;
    logic                 chan_last;
    logic                 chan_abort;
    logic [LANES*12-1:0]  chan_charge;
    logic [23:0]          ts_data;
    logic                 ts_pop;
    logic                 count_accepted;
    logic                 frame_error;
    logic                 beat_discard;
    logic                 ingest_busy;

    evp_ingest #(.LANES(LANES)) u_ingest (
        .clk_core       (clk_core),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .dig_valid      (dig_valid),
        .dig_first      (dig_first),
        .dig_data       (dig_data),
        .dig_timestamp  (dig_timestamp),
        .dig_ready      (dig_ready),
        .enable         (enable),
        .fifo_admit     (fifo_admit),
        .chan_valid     (chan_valid),
        .chan_slot      (chan_slot),
        .chan_last      (chan_last),
        .chan_abort     (chan_abort),
        .chan_charge    (chan_charge),
        .ts_data        (ts_data),
        .ts_pop         (ts_pop),
        .count_accepted (count_accepted),
        .frame_error    (frame_error),
        .beat_discard   (beat_discard),
        .ingest_busy    (ingest_busy)
    );

    // ======================================================================
    // Gain lanes
    // ======================================================================

    logic                   gain_write;
    logic [5:0]             gain_channel;
    logic [11:0]            gain_data;
    logic [64*12-1:0]       gain_entries;
    // Every lane carries the same control, and the moments take lane 0's
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES-1:0]       lane_valid;
    logic [LANES-1:0]       lane_last;
    logic [LANES-1:0]       lane_abort;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [LANES*14-1:0]    lane_w;
    logic [LANES*17-1:0]    lane_wx;
    logic [LANES*17-1:0]    lane_wy;
    logic [LANES*20-1:0]    lane_wxx;
    logic [LANES*20-1:0]    lane_wyy;
    logic [LANES-1:0]       lane_busy;

    for (genvar j = 0; j < LANES; j++) begin : g_lane
        evp_lane #(.LANES(LANES), .INDEX(j)) u_lane (
            .clk_core        (clk_core),
            .core_rst_n      (core_rst_n),
            .core_sync_rst_n (core_sync_rst_n),
            .scan_en         (scan_en),
            .chan_valid      (chan_valid),
            .chan_slot       (chan_slot),
            .chan_last       (chan_last),
            .chan_abort      (chan_abort),
            .chan_charge     (chan_charge),
            .gain_write      (gain_write),
            .gain_channel    (gain_channel),
            .gain_data       (gain_data),
            .gain_entries    (gain_entries[j*SLOTS*12 +: SLOTS*12]),
            .lane_valid      (lane_valid[j]),
            .lane_last       (lane_last[j]),
            .lane_abort      (lane_abort[j]),
            .lane_w          (lane_w[j*14 +: 14]),
            .lane_wx         (lane_wx[j*17 +: 17]),
            .lane_wy         (lane_wy[j*17 +: 17]),
            .lane_wxx        (lane_wxx[j*20 +: 20]),
            .lane_wyy        (lane_wyy[j*20 +: 20]),
            .lane_busy       (lane_busy[j])
        );
    end

    // ======================================================================
    // Moments and divider
    // ======================================================================

    logic        mom_valid;
    logic [19:0] mom_s;
    logic [22:0] mom_sx;
    logic [22:0] mom_sy;
    logic [25:0] mom_sxx;
    logic [25:0] mom_syy;
    logic [13:0] mom_peak;
    logic        mom_busy;

    evp_moments #(.LANES(LANES)) u_moments (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .core_sync_rst_n (core_sync_rst_n),
        .scan_en         (scan_en),
        .lane_valid      (lane_valid[0]),
        .lane_last       (lane_last[0]),
        .lane_abort      (lane_abort[0]),
        .lane_w          (lane_w),
        .lane_wx         (lane_wx),
        .lane_wy         (lane_wy),
        .lane_wxx        (lane_wxx),
        .lane_wyy        (lane_wyy),
        .mom_valid       (mom_valid),
        .mom_s           (mom_s),
        .mom_sx          (mom_sx),
        .mom_sy          (mom_sy),
        .mom_sxx         (mom_sxx),
        .mom_syy         (mom_syy),
        .mom_peak        (mom_peak),
        .mom_busy        (mom_busy)
    );

    logic        quo_valid;
    logic [19:0] quo_cx;
    logic [19:0] quo_cy;
    logic [19:0] quo_mxx;
    logic [19:0] quo_myy;
    logic [19:0] quo_ratio;
    logic [19:0] quo_sum;
    logic        quo_zero;
    logic        div_busy;

    evp_divider u_divider (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .core_sync_rst_n (core_sync_rst_n),
        .scan_en         (scan_en),
        .mom_valid       (mom_valid),
        .mom_s           (mom_s),
        .mom_sx          (mom_sx),
        .mom_sy          (mom_sy),
        .mom_sxx         (mom_sxx),
        .mom_syy         (mom_syy),
        .mom_peak        (mom_peak),
        .quo_valid       (quo_valid),
        .quo_cx          (quo_cx),
        .quo_cy          (quo_cy),
        .quo_mxx         (quo_mxx),
        .quo_myy         (quo_myy),
        .quo_ratio       (quo_ratio),
        .quo_sum         (quo_sum),
        .quo_zero        (quo_zero),
        .div_busy        (div_busy)
    );

    // ======================================================================
    // Depth and correction
    // ======================================================================

    logic        cal_write;
    logic [5:0]  cal_index;
    logic [31:0] cal_wdata;
    logic [31:0] cal_rdata;
    logic        dep_valid;
    logic [19:0] dep_cx;
    logic [19:0] dep_cy;
    logic [11:0] dep_z;
    logic [19:0] dep_sum;
    logic        dep_zero;
    logic        dep_busy;

    evp_depth u_depth (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .core_sync_rst_n (core_sync_rst_n),
        .scan_en         (scan_en),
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
        .cal_rdata       (cal_rdata),
        .dep_valid       (dep_valid),
        .dep_cx          (dep_cx),
        .dep_cy          (dep_cy),
        .dep_z           (dep_z),
        .dep_sum         (dep_sum),
        .dep_zero        (dep_zero),
        .dep_busy        (dep_busy)
    );

    logic        grid_req;
    logic        grid_write;
    logic [10:0] grid_index;
    logic [31:0] grid_wdata;
    logic        grid_ack;
    logic [31:0] grid_rdata;
    logic        rec_valid;
    logic [63:0] rec_data;
    logic        cor_busy;

    evp_correct u_correct (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .core_sync_rst_n (core_sync_rst_n),
        .scan_en         (scan_en),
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
        .grid_ack        (grid_ack),
        .grid_rdata      (grid_rdata),
        .ts_data         (ts_data),
        .ts_pop          (ts_pop),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .cor_busy        (cor_busy)
    );

    // ======================================================================
    // Output FIFO
    // ======================================================================

    logic       fifo_running;
    logic [8:0] fifo_fill;
    logic       count_written;
    logic       count_dropped;

    evp_out_fifo u_out_fifo (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .core_sync_rst_n (core_sync_rst_n),
        .clk_link        (clk_link),
        .link_rst_n      (link_rst_n),
        .link_sync_rst_n (link_sync_rst_n),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .beat_discard    (beat_discard),
        .fifo_admit      (fifo_admit),
        .fifo_running    (fifo_running),
        .fifo_fill       (fifo_fill),
        .count_written   (count_written),
        .count_dropped   (count_dropped),
        .ser_valid       (ser_valid),
        .ser_data        (ser_data),
        .ser_ready       (ser_ready)
    );

    // ======================================================================
    // APB and registers
    // ======================================================================

    logic        cdc_apb_req;
    logic [11:0] cdc_apb_addr;
    logic        cdc_apb_write;
    logic [31:0] cdc_apb_wdata;
    logic        cdc_regs_ready;
    logic        cdc_regs_ack;
    logic [31:0] cdc_regs_rdata;
    logic        cdc_regs_error;

    evp_apb u_apb (
        .clk_apb         (clk_apb),
        .apb_rst_n       (apb_rst_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .cdc_apb_req     (cdc_apb_req),
        .cdc_apb_addr    (cdc_apb_addr),
        .cdc_apb_write   (cdc_apb_write),
        .cdc_apb_wdata   (cdc_apb_wdata),
        .cdc_regs_ready  (cdc_regs_ready),
        .cdc_regs_ack    (cdc_regs_ack),
        .cdc_regs_rdata  (cdc_regs_rdata),
        .cdc_regs_error  (cdc_regs_error)
    );

    evp_regs #(.LANES(LANES)) u_regs (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .core_sync_rst_n (core_sync_rst_n),
        .cdc_apb_req     (cdc_apb_req),
        .cdc_apb_addr    (cdc_apb_addr),
        .cdc_apb_write   (cdc_apb_write),
        .cdc_apb_wdata   (cdc_apb_wdata),
        .cdc_regs_ready  (cdc_regs_ready),
        .cdc_regs_ack    (cdc_regs_ack),
        .cdc_regs_rdata  (cdc_regs_rdata),
        .cdc_regs_error  (cdc_regs_error),
        .enable          (enable),
        .gain_write      (gain_write),
        .gain_channel    (gain_channel),
        .gain_data       (gain_data),
        .gain_entries    (gain_entries),
        .cal_write       (cal_write),
        .cal_index       (cal_index),
        .cal_wdata       (cal_wdata),
        .cal_rdata       (cal_rdata),
        .grid_req        (grid_req),
        .grid_write      (grid_write),
        .grid_index      (grid_index),
        .grid_wdata      (grid_wdata),
        .grid_ack        (grid_ack),
        .grid_rdata      (grid_rdata),
        .count_accepted  (count_accepted),
        .count_written   (count_written),
        .frame_error     (frame_error),
        .count_dropped   (count_dropped),
        .fifo_running    (fifo_running),
        .fifo_fill       (fifo_fill),
        .unit_busy       ({cor_busy, dep_busy, div_busy, mom_busy, lane_busy, ingest_busy})
    );

endmodule
