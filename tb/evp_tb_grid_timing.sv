// ==========================================================================
// evp_tb_grid_timing.sv : grid access delay checked in the correction unit
// ==========================================================================

`timescale 1ns / 1ps

// Bound into the unit, because at the block's ports a late acknowledge still
// falls inside the same APB access. The sign-off's bench may not reach into
// the design, so this file is compiled by the make targets alone. Netlists
// have no evp_correct, and the bind then has no target.
module evp_tb_grid_timing (
  input logic clk_core,
  input logic core_rst_n,
  input logic core_sync_rst_n,
  input logic grid_req,
  input logic grid_ack
);

  // Request to acknowledge with no pipeline read
  localparam int ACK_CYCLES = 3;

  // A pipeline read in the request's first cycle delays it by one cycle at
  // most. The window is checked at its far end with $past, because Verilator
  // takes no cycle delay range.
  grid_access_in_time: assert property (
    @(posedge clk_core) disable iff (!core_rst_n || !core_sync_rst_n)
    $past($rose(grid_req), ACK_CYCLES + 1) |-> grid_ack || $past(grid_ack)
  ) else $error("grid_access_in_time: no grid_ack %0d or %0d cycles after grid_req rose", ACK_CYCLES,
                ACK_CYCLES + 1);

endmodule

bind evp_correct evp_tb_grid_timing u_grid_timing (
  .clk_core        (clk_core),
  .core_rst_n      (core_rst_n),
  .core_sync_rst_n (core_sync_rst_n),
  .grid_req        (grid_req),
  .grid_ack        (grid_ack)
);
