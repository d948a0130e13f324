// Shifts random bits through every scan chain of a routed netlist and prints what comes out.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = `SCAN_CHAINS;
  localparam real PERIOD = 10.0;            // shift clock, ns

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left open. With scan_en high no flop takes its D
  // input and every clock gate is open, so their X values cannot reach a chain.
  `SCAN_TOP dut (
    .clk      (clk),
`ifdef SCAN_CFG_CLOCK
    .cfg_clk  (clk),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    logic [CHAINS-1:0] sent;
    int                cycles;

    if (!$value$plusargs("shift_cycles=%d", cycles) || cycles <= 0) begin
      $display("SHIFT FAIL: give +shift_cycles=N");
      $finish;
    end
    sent = '0;
    for (int bit_index = 0; bit_index < CHAINS; bit_index++)
      sent[bit_index] = $urandom_range(1);
    scan_in = sent;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("SHIFT %0d %b %b", cycle, sent, scan_out);
      for (int bit_index = 0; bit_index < CHAINS; bit_index++)
        sent[bit_index] = $urandom_range(1);
      scan_in = sent;
    end
    $display("SHIFTED");
    $finish;
  end

endmodule
