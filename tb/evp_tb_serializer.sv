// ==========================================================================
// evp_tb_serializer.sv : serializer sink and handshake checker
// ==========================================================================

`timescale 1ns / 1ps

module evp_tb_serializer (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        ser_valid,
  input  logic [63:0] ser_data,
  output logic        ser_ready
);

  import evp_tb_pkg::*;

  localparam realtime SESSION_NS = 50.0;

  longint    cycle;
  bit        judge;
  int        mode;
  int        ready_percent;
  bit        holding;
  bit [63:0] held_data;
  longint    valid_since;
  int        taken;
  int        valid_while_reset;
  realtime   rise_time;

  initial begin
    cycle = 0;
    judge = 0;
    mode = SINK_ALWAYS;
    ready_percent = 50;
    holding = 0;
    held_data = '0;
    valid_since = 0;
    taken = 0;
    valid_while_reset = 0;
    rise_time = -1.0e9;
    ser_ready = 0;
  end

  // ------------------------------------------------------------------------
  // Link clock
  // ------------------------------------------------------------------------

  always @(posedge clk_link) begin
    cycle++;
    board.link_edge(cycle, $realtime);

    if (!rst_link_n) begin
      if (judge && ser_valid !== 1'b0) begin
        valid_while_reset++;
        board.fail("ser_valid not low during a link reset");
      end
      holding = 0;
    end else if (judge) begin
      if ($isunknown(ser_valid))
        board.fail("ser_valid is unknown after reset");
      else if (ser_valid === 1'b1 && $realtime - rise_time < SESSION_NS)
        board.fail($sformatf("ser_valid high %0.1f ns after the link reset ended",
                             $realtime - rise_time));
      else if (holding && (ser_valid !== 1'b1 || ser_data !== held_data))
        board.fail($sformatf("record %h withdrawn or changed before it was taken (now %b, %h)",
                             held_data, ser_valid, ser_data));
      if (ser_valid === 1'b1 && !holding) begin
        if ($isunknown(ser_data))
          board.fail($sformatf("ser_data %h unknown with ser_valid", ser_data));
        holding = 1;
        held_data = ser_data;
        valid_since = cycle - 1;
      end
      if (holding && ser_ready) begin
        board.deliver(held_data, valid_since, $realtime);
        taken++;
        holding = 0;
      end
    end

    case (mode)
      SINK_ALWAYS: ser_ready <= 1;
      SINK_NEVER:  ser_ready <= 0;
      default:     ser_ready <= ($urandom_range(99) < ready_percent);
    endcase
  end

  always @(posedge rst_link_n)
    rise_time = $realtime;

  always @(negedge rst_link_n) begin
    #0.001;
    if (judge && ser_valid !== 1'b0)
      board.fail("ser_valid did not fall at once when the link reset was asserted");
  end

endmodule
