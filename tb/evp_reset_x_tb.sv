// ==========================================================================
// evp_reset_x_tb.sv: control outputs known after reset, from all-X
// ==========================================================================
`timescale 1ns / 1ps

module evp_reset_x_tb;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------
  logic         clk_core = 1'b0;
  logic         clk_link = 1'b0;
  logic         clk_apb = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_link_n = 1'b0;
  logic         rst_apb_n = 1'b0;
  logic         dig_valid = 1'b0;
  logic         dig_first = 1'b0;
  logic [191:0] dig_data = '0;
  logic [23:0]  dig_timestamp = '0;
  wire          dig_ready;
  wire          ser_valid;
  wire  [63:0]  ser_data;
  logic         ser_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [13:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  evp_top dut (.*);

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------
  // The clocks start at unrelated phases, as they are asynchronous.
  initial begin
    #1.3;
    forever #(7.142857 / 2) clk_core = ~clk_core;
  end
  initial begin
    #2.9;
    forever #5.0 clk_link = ~clk_link;
  end
  initial begin
    #4.1;
    forever #10.0 clk_apb = ~clk_apb;
  end

  // The three resets are asserted together from power-up, held for twice
  // the minimum length, and checked from the end of the minimum length on.
  realtime reset_ns;
  realtime settled_ns;
  realtime end_ns;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) reset_ns = 200.0;
    settled_ns = reset_ns;
    end_ns = 3 * reset_ns + 2000.0;
    #(2 * reset_ns);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_apb_n = 1'b1;
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------
  localparam int OUTPUTS = 20;
  wire [OUTPUTS-1:0] control = {scan_out, apb_pslverr, apb_pready, ser_valid, dig_ready};
  realtime first_x [OUTPUTS];
  bit checking = 1'b0;

  function automatic string output_name(int index);
    case (index)
      0: return "dig_ready";
      1: return "ser_valid";
      2: return "apb_pready";
      3: return "apb_pslverr";
      default: return $sformatf("scan_out[%0d]", index - 4);
    endcase
  endfunction

  task automatic look();
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(control[index]) && first_x[index] < 0) first_x[index] = $realtime;
    end
  endtask

  initial begin
    foreach (first_x[index]) first_x[index] = -1.0;
    #0;
    #(settled_ns);
    checking = 1'b1;
    look();
  end

  always @(control) if (checking) look();
  always @(posedge clk_core or posedge clk_link or posedge clk_apb) if (checking) look();

  // STATUS read after the release: DROPPED, bit 2, must read 0, because the
  // answer word's bit 2 follows the flag, which the core reset clears
  localparam logic [13:0] STATUS_ADDRESS = 14'h0008;
  logic [31:0] status_word;
  realtime     status_ns = -1.0;

  initial begin
    #(2 * reset_ns + 400.0);
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_paddr <= STATUS_ADDRESS;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    do @(posedge clk_apb); while (apb_pready !== 1'b1 && $realtime < end_ns);
    status_word = apb_prdata;
    status_ns = $realtime;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  initial begin
    int unknown;
    bit status_known;
    #1;
    #(end_ns);
    status_known = status_ns >= 0 && status_word[2] === 1'b0;
    if (status_known)
      $display("  STATUS bit 2: 0 at %0.1f ns", status_ns);
    else
      $error("  STATUS bit 2: %s", status_ns < 0 ? "no answer" : $sformatf("%b at %0.1f ns", status_word[2], status_ns));
    unknown = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_x[index] < 0) begin
        $display("  %s: known", output_name(index));
      end else begin
        unknown++;
        $error("  %s: X at %0.1f ns", output_name(index), first_x[index]);
      end
    end
    $display("reset_xcheck: %s: %0d of %0d control outputs known from %0.0f ns to %0.0f ns, release at %0.0f ns, %s",
             (unknown == 0 && status_known) ? "PASS" : "FAIL", OUTPUTS - unknown, OUTPUTS, settled_ns, end_ns,
             2 * reset_ns, status_known ? "STATUS bit 2 reads 0" : "STATUS bit 2 unknown");
    $finish;
  end

endmodule
