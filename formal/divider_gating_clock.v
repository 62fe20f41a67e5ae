// ==========================================================================
// divider_gating_clock.v : core clock of the divider gating proof
// ==========================================================================

// The frontend of the units has no global clock, so this module is read
// on its own with the Verilog frontend, which takes the gclk attribute.
// clk_core toggles at every step, so one core cycle takes two steps.
module divider_gating_clock (
    output reg clk_core
);

    (* gclk *) reg formal_clk;

    initial clk_core = 1'b0;

    always @(posedge formal_clk) begin
        clk_core <= !clk_core;
    end

endmodule
