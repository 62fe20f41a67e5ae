// ==========================================================================
// evp_divider.sv : shared pipelined divider, five quotients per event
// ==========================================================================

module evp_divider (
    input  logic        clk_core,
    input  logic        core_rst_n,
    // Unused here, kept so that every unit has the same reset ports
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        core_sync_rst_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        scan_en,

    input  logic        mom_valid,
    input  logic [19:0] mom_s,
    input  logic [22:0] mom_sx,
    input  logic [22:0] mom_sy,
    input  logic [25:0] mom_sxx,
    input  logic [25:0] mom_syy,
    input  logic [13:0] mom_peak,

    output logic        quo_valid,
    output logic [19:0] quo_cx,
    output logic [19:0] quo_cy,
    output logic [19:0] quo_mxx,
    output logic [19:0] quo_myy,
    output logic [19:0] quo_ratio,
    output logic [19:0] quo_sum,
    output logic        quo_zero,
    output logic        div_busy
);

    localparam int STAGES = 10;

    // One restoring step shifts a dividend bit into the remainder and
    // subtracts the divisor where it fits, which sets the quotient bit.
    function automatic logic step_fits(
        input logic [19:0] remainder,
        input logic        dividend_bit,
        input logic [19:0] divisor
    );
        step_fits = {remainder, dividend_bit} >= {1'b0, divisor};
    endfunction

    function automatic logic [19:0] step_remainder(
        input logic [19:0] remainder,
        input logic        dividend_bit,
        input logic [19:0] divisor
    );
        logic [20:0] shifted;

        shifted = {remainder, dividend_bit};

        if (step_fits(remainder, dividend_bit, divisor)) begin
            step_remainder = 20'(shifted - {1'b0, divisor});
        end else begin
            step_remainder = shifted[19:0];
        end
    endfunction

    // ----------------------------------------------------------------------
    // Control
    // ----------------------------------------------------------------------

    // Issue k of an event goes k cycles after mom_valid, in the order
    // CX, CY, MXX, MYY, RATIO. Stage 1 reads the moments through the select
    // with no operand register, because they stay held until the next
    // mom_valid, which comes at least five cycles later.
    logic [4:1]        issue_phase;
    logic              issue_pending;
    logic              issue_valid;
    logic [STAGES:1]   stage_valid;
    logic [STAGES:1]   stage_last;
    logic              present;

    // issue_pending is |issue_phase, registered a cycle early, so that the
    // stage 1 gate's enable is a single OR after registers.
    assign issue_valid = mom_valid || issue_pending;
    assign present     = stage_valid[STAGES] && stage_last[STAGES];

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            issue_phase   <= '0;
            issue_pending <= 1'b0;
            stage_valid   <= '0;
            stage_last    <= '0;
            quo_valid     <= 1'b0;
        end else begin
            issue_phase   <= {issue_phase[3:1], mom_valid};
            issue_pending <= mom_valid || |issue_phase[3:1];
            stage_valid   <= {stage_valid[STAGES-1:1], issue_valid};
            stage_last    <= {stage_last[STAGES-1:1], issue_phase[4]};
            quo_valid     <= present;
        end
    end

    assign div_busy = issue_valid || |stage_valid || quo_valid;

    // ----------------------------------------------------------------------
    // Operand select
    // ----------------------------------------------------------------------

    logic [25:0] issue_numerator;
    logic [19:0] issue_divisor;

    always_comb begin
        if (issue_phase[4]) begin
            issue_numerator = 26'(mom_s);
            issue_divisor   = 20'(mom_peak);
        end else if (issue_phase[3]) begin
            issue_numerator = mom_syy;
            issue_divisor   = mom_s;
        end else if (issue_phase[2]) begin
            issue_numerator = mom_sxx;
            issue_divisor   = mom_s;
        end else if (issue_phase[1]) begin
            issue_numerator = 26'(mom_sy);
            issue_divisor   = mom_s;
        end else begin
            issue_numerator = 26'(mom_sx);
            issue_divisor   = mom_s;
        end
    end

    // The dividend is N * 4096 and the quotient has 20 bits, so the
    // remainder starts at N >> 8 and the steps shift in N[7:0], then zeros.
    // That needs N < 256 * D, which the moment ranges give. A zero divisor
    // fits at every step, so D = 0 yields 0xFFFFF without a special case.
    logic [19:0] operand_remainder;
    logic [19:0] operand_divisor;
    logic [7:0]  operand_bits;

    assign operand_remainder = 20'(issue_numerator[25:8]);
    assign operand_divisor   = issue_divisor;
    assign operand_bits      = issue_numerator[7:0];

    // ----------------------------------------------------------------------
    // Division stages, two quotient bits each
    // ----------------------------------------------------------------------

    // Each stage holds the dividend bits still to come above the quotient
    // bits found so far. Stages 1 to 4 use up N[7:0]. Each stage has a
    // clock gate that opens only in the cycles in which an issue enters it.
    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
        localparam int IN_WIDTH  = stage <= 5 ? 8 : 2 * (stage - 1);
        localparam int OUT_WIDTH = stage <= 4 ? 8 : 2 * stage;

        logic                 load;
        logic                 stage_clk;
        logic [IN_WIDTH-1:0]  in_bits;
        logic [19:0]          in_remainder;
        logic [19:0]          in_divisor;
        logic                 high_bit;
        logic                 low_bit;
        logic                 first_fits;
        logic [19:0]          first_remainder;
        logic                 second_fits;
        logic [OUT_WIDTH-1:0] next_bits;
        logic [OUT_WIDTH-1:0] bits;

        if (stage == 1) begin : g_from_operand
            assign load         = issue_valid;
            assign in_bits      = operand_bits;
            assign in_remainder = operand_remainder;
            assign in_divisor   = operand_divisor;
        end else begin : g_from_stage
            assign load         = stage_valid[stage-1];
            assign in_bits      = g_stage[stage-1].bits;
            assign in_remainder = g_stage[stage-1].g_carry.remainder;
            assign in_divisor   = g_stage[stage-1].g_carry.divisor;
        end

        evp_clock_gate u_gate (
            .clk         (clk_core),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        if (stage <= 4) begin : g_dividend
            assign high_bit  = in_bits[IN_WIDTH-1];
            assign low_bit   = in_bits[IN_WIDTH-2];
            assign next_bits = {in_bits[IN_WIDTH-3:0], first_fits, second_fits};
        end else begin : g_zeros
            assign high_bit  = 1'b0;
            assign low_bit   = 1'b0;
            assign next_bits = {in_bits, first_fits, second_fits};
        end

        assign first_fits      = step_fits(in_remainder, high_bit, in_divisor);
        assign first_remainder = step_remainder(in_remainder, high_bit, in_divisor);
        assign second_fits     = step_fits(first_remainder, low_bit, in_divisor);

        always_ff @(posedge stage_clk) begin
            bits <= next_bits;
        end

        if (stage < STAGES) begin : g_carry
            logic [19:0] remainder;
            logic [19:0] divisor;

            always_ff @(posedge stage_clk) begin
                remainder <= step_remainder(first_remainder, low_bit, in_divisor);
                divisor   <= in_divisor;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Collection
    // ----------------------------------------------------------------------

    // Quotients leave the last stage on consecutive cycles and shift down
    // the chain until RATIO arrives. S is taken from the divisor of any
    // moment quotient passing the second last stage.
    logic              collect_clk;
    logic [3:0][19:0]  collected;

    evp_clock_gate u_collect_gate (
        .clk         (clk_core),
        .enable      (stage_valid[STAGES]),
        .test_enable (scan_en),
        .gated_clk   (collect_clk)
    );

    always_ff @(posedge collect_clk) begin
        collected <= {collected[2:0], g_stage[STAGES].bits};
    end

    logic        sum_load;
    logic        sum_clk;
    logic [19:0] sum_held;

    assign sum_load = stage_valid[STAGES] && stage_valid[STAGES-1] && !stage_last[STAGES-1];

    evp_clock_gate u_sum_gate (
        .clk         (clk_core),
        .enable      (sum_load),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_held <= g_stage[STAGES-1].g_carry.divisor;
    end

    logic present_clk;

    evp_clock_gate u_present_gate (
        .clk         (clk_core),
        .enable      (present),
        .test_enable (scan_en),
        .gated_clk   (present_clk)
    );

    always_ff @(posedge present_clk) begin
        quo_cx    <= collected[3];
        quo_cy    <= collected[2];
        quo_mxx   <= collected[1];
        quo_myy   <= collected[0];
        quo_ratio <= g_stage[STAGES].bits;
        quo_sum   <= sum_held;
        quo_zero  <= sum_held == 20'd0;
    end

endmodule
