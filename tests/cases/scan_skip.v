// ==========================================================================
// scan_skip.v: four scan chains, one skipping a flop
// ==========================================================================
// The scan input of flop_1_2 is taken from flop_1_0 instead of flop_1_1,
// so chain 1 shifts through two flops and flop_1_1 is on no chain.
module scan_skip (clk_core, clk_link, rst_n, data_in, data_out, scan_en, scan_mode, scan_in, scan_out);
  input clk_core;
  input clk_link;
  input rst_n;
  input [3:0] data_in;
  output [3:0] data_out;
  input scan_en;
  input scan_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire q_0_0;
  wire q_0_1;
  wire q_0_2;
  wire q_1_0;
  wire q_1_1;
  wire q_1_2;
  wire q_2_0;
  wire q_2_1;
  wire q_2_1_n;
  wire q_2_2;
  wire q_3_0;
  wire q_3_1;
  wire q_3_2;
  wire sum_0;
  wire sum_1;

  // Chain 0
  sg13g2_sdfrbpq_1 flop_0_0 (.CLK(clk_core), .D(data_in[0]), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q_0_0));
  sg13g2_sdfrbpq_1 flop_0_1 (.CLK(clk_core), .D(q_0_0), .RESET_B(rst_n), .SCD(q_0_0), .SCE(scan_en), .Q(q_0_1));
  sg13g2_sdfrbpq_1 flop_0_2 (.CLK(clk_core), .D(sum_0), .RESET_B(rst_n), .SCD(q_0_1), .SCE(scan_en), .Q(q_0_2));

  // Chain 1
  sg13g2_sdfrbpq_1 flop_1_0 (.CLK(clk_core), .D(data_in[1]), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q_1_0));
  sg13g2_sdfrbpq_1 flop_1_1 (.CLK(clk_core), .D(q_1_0), .RESET_B(rst_n), .SCD(q_1_0), .SCE(scan_en), .Q(q_1_1));
  sg13g2_sdfrbpq_1 flop_1_2 (.CLK(clk_core), .D(sum_1), .RESET_B(rst_n), .SCD(q_1_0), .SCE(scan_en), .Q(q_1_2));

  // Chain 2, inverted between its second and third flop
  sg13g2_sdfrbpq_1 flop_2_0 (.CLK(clk_core), .D(data_in[2]), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(q_2_0));
  sg13g2_sdfrbpq_1 flop_2_1 (.CLK(clk_core), .D(q_2_0), .RESET_B(rst_n), .SCD(q_2_0), .SCE(scan_en), .Q(q_2_1));
  sg13g2_inv_1 invert_2 (.A(q_2_1), .Y(q_2_1_n));
  sg13g2_sdfrbpq_1 flop_2_2 (.CLK(clk_core), .D(q_2_1_n), .RESET_B(rst_n), .SCD(q_2_1_n), .SCE(scan_en), .Q(q_2_2));

  // Chain 3
  sg13g2_sdfrbpq_1 flop_3_0 (.CLK(clk_link), .D(data_in[3]), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(q_3_0));
  sg13g2_sdfrbpq_1 flop_3_1 (.CLK(clk_link), .D(q_3_0), .RESET_B(rst_n), .SCD(q_3_0), .SCE(scan_en), .Q(q_3_1));
  sg13g2_sdfrbpq_1 flop_3_2 (.CLK(clk_link), .D(q_3_1), .RESET_B(rst_n), .SCD(q_3_1), .SCE(scan_en), .Q(q_3_2));

  // Function
  sg13g2_xor2_1 add_0 (.A(q_0_1), .B(q_1_1), .X(sum_0));
  sg13g2_xor2_1 add_1 (.A(q_1_1), .B(q_2_2), .X(sum_1));
  sg13g2_buf_1 out_0 (.A(q_0_2), .X(data_out[0]));
  sg13g2_buf_1 out_1 (.A(q_1_2), .X(data_out[1]));
  sg13g2_buf_1 out_2 (.A(q_2_2), .X(data_out[2]));
  sg13g2_buf_1 out_3 (.A(q_3_2), .X(data_out[3]));

  // Scan outputs
  sg13g2_and2_1 scan_gate_0 (.A(scan_mode), .B(q_0_2), .X(scan_out[0]));
  sg13g2_and2_1 scan_gate_1 (.A(scan_mode), .B(q_1_2), .X(scan_out[1]));
  sg13g2_and2_1 scan_gate_2 (.A(scan_mode), .B(q_2_2), .X(scan_out[2]));
  sg13g2_and2_1 scan_gate_3 (.A(scan_mode), .B(q_3_2), .X(scan_out[3]));
endmodule
