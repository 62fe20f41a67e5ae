// ==========================================================================
// divider_gating_miter.sv : stage-gated divider against release 1.4
// ==========================================================================

module divider_gating_miter #(
    parameter int SPACING = 8
) (
    input  logic        release_reset,
    input  logic        start,
    input  logic [19:0] start_s,
    input  logic [22:0] start_sx,
    input  logic [22:0] start_sy,
    input  logic [25:0] start_sxx,
    input  logic [25:0] start_syy,
    input  logic [13:0] start_peak
);

    // ----------------------------------------------------------------------
    // Formal clock
    // ----------------------------------------------------------------------

    logic clk_core;

    divider_gating_clock u_clock (
        .clk_core (clk_core)
    );

    // ----------------------------------------------------------------------
    // Reset and scan enable
    // ----------------------------------------------------------------------

    // scan_en is held at 0, as in the functional mode. In shift every gate
    // is open and sum_held loads at every edge, which release 1.4 does not.
    logic core_rst_n;
    logic scan_en;

    initial core_rst_n = 1'b0;

    always @(posedge clk_core) begin
        core_rst_n <= release_reset;
    end

    assign scan_en = 1'b0;

    // ----------------------------------------------------------------------
    // Moments side
    // ----------------------------------------------------------------------

    // As evp_moments drives them: mom_valid is a one-cycle pulse from a
    // register that the core reset clears, the moments load at the same
    // edge and hold until the next pulse, and pulses are SPACING cycles
    // apart at least.
    logic        mom_valid;
    logic [19:0] mom_s;
    logic [22:0] mom_sx;
    logic [22:0] mom_sy;
    logic [25:0] mom_sxx;
    logic [25:0] mom_syy;
    logic [13:0] mom_peak;
    logic [3:0]  holdoff;
    logic        accept;

    assign accept = start && holdoff == 4'd0;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mom_valid <= 1'b0;
            holdoff   <= 4'd0;
        end else begin
            mom_valid <= accept;
            if (accept) begin
                holdoff <= 4'(SPACING - 1);
            end else if (holdoff != 4'd0) begin
                holdoff <= holdoff - 4'd1;
            end
        end
    end

    always @(posedge clk_core) begin
        if (core_rst_n && accept) begin
            mom_s    <= start_s;
            mom_sx   <= start_sx;
            mom_sy   <= start_sy;
            mom_sxx  <= start_sxx;
            mom_syy  <= start_syy;
            mom_peak <= start_peak;
        end
    end

    // ----------------------------------------------------------------------
    // Units
    // ----------------------------------------------------------------------

    logic        release_valid;
    logic [19:0] release_cx;
    logic [19:0] release_cy;
    logic [19:0] release_mxx;
    logic [19:0] release_myy;
    logic [19:0] release_ratio;
    logic [19:0] release_sum;
    logic        release_zero;
    logic        release_busy;

    logic        gated_valid;
    logic [19:0] gated_cx;
    logic [19:0] gated_cy;
    logic [19:0] gated_mxx;
    logic [19:0] gated_myy;
    logic [19:0] gated_ratio;
    logic [19:0] gated_sum;
    logic        gated_zero;
    logic        gated_busy;

    evp_divider_release_1_4 u_release (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .core_sync_rst_n (core_rst_n),
        .scan_en         (scan_en),
        .mom_valid       (mom_valid),
        .mom_s           (mom_s),
        .mom_sx          (mom_sx),
        .mom_sy          (mom_sy),
        .mom_sxx         (mom_sxx),
        .mom_syy         (mom_syy),
        .mom_peak        (mom_peak),
        .quo_valid       (release_valid),
        .quo_cx          (release_cx),
        .quo_cy          (release_cy),
        .quo_mxx         (release_mxx),
        .quo_myy         (release_myy),
        .quo_ratio       (release_ratio),
        .quo_sum         (release_sum),
        .quo_zero        (release_zero),
        .div_busy        (release_busy)
    );

    evp_divider u_gated (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_n),
        .core_sync_rst_n (core_rst_n),
        .scan_en         (scan_en),
        .mom_valid       (mom_valid),
        .mom_s           (mom_s),
        .mom_sx          (mom_sx),
        .mom_sy          (mom_sy),
        .mom_sxx         (mom_sxx),
        .mom_syy         (mom_syy),
        .mom_peak        (mom_peak),
        .quo_valid       (gated_valid),
        .quo_cx          (gated_cx),
        .quo_cy          (gated_cy),
        .quo_mxx         (gated_mxx),
        .quo_myy         (gated_myy),
        .quo_ratio       (gated_ratio),
        .quo_sum         (gated_sum),
        .quo_zero        (gated_zero),
        .div_busy        (gated_busy)
    );

    // ----------------------------------------------------------------------
    // Ports
    // ----------------------------------------------------------------------

    always @(*) begin
        valid_agrees: assert (gated_valid == release_valid);
        busy_agrees:  assert (gated_busy == release_busy);
        if (release_valid) begin
            cx_agrees:    assert (gated_cx == release_cx);
            cy_agrees:    assert (gated_cy == release_cy);
            mxx_agrees:   assert (gated_mxx == release_mxx);
            myy_agrees:   assert (gated_myy == release_myy);
            ratio_agrees: assert (gated_ratio == release_ratio);
            sum_agrees:   assert (gated_sum == release_sum);
            zero_agrees:  assert (gated_zero == release_zero);
        end
    end

    // ----------------------------------------------------------------------
    // Lemmas
    // ----------------------------------------------------------------------

    // The lemmas make the port properties inductive over one core cycle.
    // The solver also takes every assertion that held at a step as a fact in
    // the later steps, so each step leaves it one stage of arithmetic.
    logic [4:1]  issue_phase;
    logic [10:1] stage_valid;
    logic [10:1] stage_last;

    assign issue_phase = u_release.issue_phase;
    assign stage_valid = u_release.stage_valid;
    assign stage_last  = u_release.stage_last;

    always @(*) begin
        control_agrees: assert (u_gated.issue_phase == issue_phase &&
                                u_gated.issue_pending == |issue_phase &&
                                u_gated.stage_valid == stage_valid &&
                                u_gated.stage_last == stage_last);
    end

    // Issues of one event follow each other. While issue k is issued or
    // held in a stage, issues k - 1 down to 0 fill the stages after it.
    for (genvar phase = 1; phase <= 4; phase++) begin : g_phase
        always @(*) begin
            if (issue_phase[phase]) begin
                issue_order: assert (&stage_valid[phase:1]);
            end
        end
    end

    for (genvar stage = 1; stage <= 10; stage++) begin : g_stage
        localparam int FIRST = stage + 4 < 10 ? stage + 4 : 10;

        always @(*) begin
            if (stage_last[stage]) begin
                stage_order: assert (&stage_valid[FIRST:stage]);
            end
            if (stage_valid[stage]) begin
                bits_agree: assert (u_gated.g_stage[stage].bits == u_release.g_stage[stage].bits);
            end
        end

        if (stage < 10) begin : g_carry
            always @(*) begin
                if (stage_valid[stage]) begin
                    carry_agrees: assert (u_gated.g_stage[stage].g_carry.remainder ==
                                          u_release.g_stage[stage].g_carry.remainder &&
                                          u_gated.g_stage[stage].g_carry.divisor ==
                                          u_release.g_stage[stage].g_carry.divisor);
                end
            end
        end
    end

    // With issue j of an event in stage 10, RATIO is in stage 6 + j and the
    // collect chain holds issues j - 1 down to 0 of the same event.
    for (genvar issue = 1; issue <= 4; issue++) begin : g_collected
        always @(*) begin
            if (stage_valid[10] && stage_last[6+issue]) begin
                collected_agrees: assert (u_gated.collected[issue-1:0] == u_release.collected[issue-1:0]);
            end
        end
    end

    always @(*) begin
        if (stage_valid[10] && |stage_last[10:7]) begin
            sum_held_agrees: assert (u_gated.sum_held == u_release.sum_held);
        end
    end

    // Second event out, for the cover run that checks the depth
    logic [1:0] events_out;

    initial events_out = 2'd0;

    always @(posedge clk_core) begin
        if (release_valid && events_out != 2'd3) begin
            events_out <= events_out + 2'd1;
        end
    end

    always @(*) begin
        cover (events_out == 2'd2 && !release_busy);
    end

endmodule
