// ==========================================================================
// clock_gate_model.sv : clock gate behaviour for formal runs
// ==========================================================================

// The kit cell is a latch open while the clock is low, followed by an AND.
// Formal runs read this in place of rtl/evp_clock_gate.sv, with multiclock
// on, so that a gated register loads only at edges where its enable was high.
module evp_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    logic enable_latched;

    always_latch begin
        if (!clk) begin
            enable_latched = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_latched;

endmodule
