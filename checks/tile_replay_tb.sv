// Replays a tile's recorded ports on its netlist and compares the outputs with the RTL's.
`timescale 1ns/1ps

module tile_replay_tb;
  import lgn_pkg::*;

  localparam int  MAX_CYCLES = 1 << 16;
  localparam real PERIOD     = 1.07;        // clk, ns, as in the bench
  localparam int  IN_BITS    = 2 + 32 + 6 * COEF_W + 1 + TEST_PHASES + 4 * WIN_W + 1;
  localparam int  OUT_BITS   = 2 * WIN_W + 1 + 24 + 1 + 5 * GRAD_W;
  localparam int  MAX_REPORTS = 5;
  localparam int  SETTLE      = 32;         // cycles after reset before outputs are compared

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   in_valid;
  logic [31:0]            in_data;
  logic [COEF_W-1:0]      coef_a_re;
  logic [COEF_W-1:0]      coef_a_im;
  logic [COEF_W-1:0]      coef_b_re;
  logic [COEF_W-1:0]      coef_b_im;
  logic [COEF_W-1:0]      coef_cos;
  logic [COEF_W-1:0]      coef_sin;
  logic                   ctl_grad_en;
  logic [TEST_PHASES-1:0] ctl_phase_en;
  logic [WIN_W-1:0]       win_prev1;
  logic [WIN_W-1:0]       win_prev2;
  logic [WIN_W-1:0]       win_next1;
  logic [WIN_W-1:0]       win_next2;
  logic                   scan_en;
  wire  [WIN_W-1:0]       win_out;
  wire  [WIN_W-1:0]       win_out_early;
  wire                    out_valid;
  wire  [23:0]            out_data;
  wire                    grad_valid;
  wire  [GRAD_W-1:0]      grad_a_re;
  wire  [GRAD_W-1:0]      grad_a_im;
  wire  [GRAD_W-1:0]      grad_b_re;
  wire  [GRAD_W-1:0]      grad_b_im;
  wire  [GRAD_W-1:0]      grad_phase;
  wire  [7:0]             scan_out;

  longan_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .coef_a_re     (coef_a_re),
    .coef_a_im     (coef_a_im),
    .coef_b_re     (coef_b_re),
    .coef_b_im     (coef_b_im),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (ctl_grad_en),
    .ctl_phase_en  (ctl_phase_en),
    .win_prev1     (win_prev1),
    .win_prev2     (win_prev2),
    .win_next1     (win_next1),
    .win_next2     (win_next2),
    .win_out       (win_out),
    .win_out_early (win_out_early),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .grad_valid    (grad_valid),
    .grad_a_re     (grad_a_re),
    .grad_a_im     (grad_a_im),
    .grad_b_re     (grad_b_re),
    .grad_b_im     (grad_b_im),
    .grad_phase    (grad_phase),
    .scan_en       (scan_en),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  logic [IN_BITS-1:0]  inputs  [0:MAX_CYCLES-1];
  logic [OUT_BITS-1:0] outputs [0:MAX_CYCLES-1];
  string               record;
  int                  cycles;
  int                  last;
  int                  mismatches = 0;
  int                  compared = 0;
  int                  released = 0;          // cycles since the tile left reset

  always #(PERIOD / 2.0) clk = ~clk;

  // Bits that the RTL left unknown are driven with random values, as the
  // tile's neighbours would in silicon, so that none stays unknown inside.
  function automatic logic [IN_BITS-1:0] known(input logic [IN_BITS-1:0] row);
    for (int bit_index = 0; bit_index < IN_BITS; bit_index++)
      if (row[bit_index] !== 1'b0 && row[bit_index] !== 1'b1)
        row[bit_index] = 1'($urandom);
    return row;
  endfunction

  // Unknown bits of the RTL are not compared
  task automatic compare(input int row);
    logic [OUT_BITS-1:0] want;
    logic [OUT_BITS-1:0] seen;

    want = outputs[row];
    seen = {win_out, win_out_early, out_valid, out_data,
            grad_valid, grad_a_re, grad_a_im, grad_b_re, grad_b_im, grad_phase};
    for (int bit_index = 0; bit_index < OUT_BITS; bit_index++) begin
      if (want[bit_index] !== 1'bx && seen[bit_index] !== want[bit_index]) begin
        mismatches++;
        if (mismatches <= MAX_REPORTS)
          $display("cycle %0d: output bit %0d expected %b seen %b", row, bit_index, want[bit_index], seen[bit_index]);
        break;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("record=%s", record) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("REPLAY FAIL: give +record=PREFIX and +cycles=N");
      $finish;
    end
    if (cycles <= 0 || cycles > MAX_CYCLES) begin
      $display("REPLAY FAIL: %0d cycles", cycles);
      $finish;
    end
    if (!$value$plusargs("last=%d", last))
      last = cycles - 1;
    $readmemh({record, "_in.hex"}, inputs, 0, cycles - 1);
    $readmemh({record, "_out.hex"}, outputs, 0, cycles - 1);

    {rst_n, in_valid, in_data, coef_a_re, coef_a_im, coef_b_re, coef_b_im, coef_cos, coef_sin,
     ctl_grad_en, ctl_phase_en, win_prev1, win_prev2, win_next1, win_next2, scan_en} = known('x);

    for (int row = 0; row <= last; row++) begin
      @(negedge clk);
      if (released >= SETTLE) begin
        compare(row);
        compared++;
      end
      released = (inputs[row][IN_BITS-1] === 1'b1) ? released + 1 : 0;
      {rst_n, in_valid, in_data, coef_a_re, coef_a_im, coef_b_re, coef_b_im, coef_cos, coef_sin,
       ctl_grad_en, ctl_phase_en, win_prev1, win_prev2, win_next1, win_next2, scan_en} = known(inputs[row]);
    end

    $display("REPLAY cycles %0d compared %0d mismatches %0d", last + 1, compared, mismatches);
    if (mismatches == 0 && compared > 0)
      $display("REPLAY PASS");
    else
      $display("REPLAY FAIL");
    $finish;
  end

endmodule
