// One lane of the tracker: matrix, rotation, phase search, window, decision and error.
module longan_tile
  import lgn_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,               // synchronous, from the top's reset register

  // SYMBOL IN
  input  logic                     in_valid,
  input  logic [31:0]              in_data,             // {y_q, y_i, x_q, x_i}

  // COEFFICIENTS AND ENABLES
  input  logic [COEF_W-1:0]        coef_a_re,
  input  logic [COEF_W-1:0]        coef_a_im,
  input  logic [COEF_W-1:0]        coef_b_re,
  input  logic [COEF_W-1:0]        coef_b_im,
  input  logic [COEF_W-1:0]        coef_cos,
  input  logic [COEF_W-1:0]        coef_sin,
  input  logic                     ctl_grad_en,
  input  logic [TEST_PHASES-1:0]   ctl_phase_en,

  // WINDOW
  input  logic [WIN_W-1:0]         win_prev1,
  input  logic [WIN_W-1:0]         win_prev2,
  input  logic [WIN_W-1:0]         win_next1,
  input  logic [WIN_W-1:0]         win_next2,
  output logic [WIN_W-1:0]         win_out,
  output logic [WIN_W-1:0]         win_out_early,

  // SOFT SYMBOL OUT
  output logic                     out_valid,
  output logic [23:0]              out_data,            // {y_q, y_i, x_q, x_i}

  // GRADIENTS
  output logic                     grad_valid,
  output logic [GRAD_W-1:0]        grad_a_re,
  output logic [GRAD_W-1:0]        grad_a_im,
  output logic [GRAD_W-1:0]        grad_b_re,
  output logic [GRAD_W-1:0]        grad_b_im,
  output logic [GRAD_W-1:0]        grad_phase,

  // TEST
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  // RESET AT THE PIN
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // INPUT REGISTERS (edge 0)
  // The coefficients load only with a valid symbol, which is the only one to use them.
  logic                         clk_in;
  logic [12:0]                  valid_q;        // by edge
  logic [9:0]                   grad_en_q;
  logic [5:0][TEST_PHASES-1:0]  phase_en_q;
  logic [3:0][IN_W-1:0]         x_q;
  logic [COEF_W-1:0]            a_re_q;
  logic [COEF_W-1:0]            a_im_q;
  logic [COEF_W-1:0]            b_re_q;
  logic [COEF_W-1:0]            b_im_q;
  logic [COEF_W-1:0]            cos_q;
  logic [COEF_W-1:0]            sin_q;
  logic                         grad_en_0;
  logic [TEST_PHASES-1:0]       phase_en_0;

  lgn_clock_gate u_gate_in (
    .clk     (clk),
    .en      (in_valid | ~rst_n_q),
    .test_en (scan_en),
    .gclk    (clk_in)
  );

  always_ff @(posedge clk_in) begin
    x_q <= in_data;
    if (!rst_n_q) begin
      a_re_q <= ONE;
      a_im_q <= '0;
      b_re_q <= '0;
      b_im_q <= '0;
      cos_q <= ONE;
      sin_q <= SIN_ZERO;
      grad_en_0 <= 1'b0;
      phase_en_0 <= '0;
    end else begin
      a_re_q <= coef_a_re;
      a_im_q <= coef_a_im;
      b_re_q <= coef_b_re;
      b_im_q <= coef_b_im;
      cos_q <= coef_cos;
      sin_q <= coef_sin;
      grad_en_0 <= ctl_grad_en;
      phase_en_0 <= ctl_phase_en;
    end
  end

  assign grad_en_q[0] = grad_en_0;
  assign phase_en_q[0] = phase_en_0;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[11:0], in_valid};
    end
  end

  // CARRIED ENABLES
  for (genvar e = 1; e <= 9; e++) begin : g_enable
    logic clk_enable;
    logic grad_en;

    lgn_clock_gate u_gate_enable (
      .clk     (clk),
      .en      (valid_q[e-1] | ~rst_n_q),
      .test_en (scan_en),
      .gclk    (clk_enable)
    );

    always_ff @(posedge clk_enable) begin
      if (!rst_n_q) begin
        grad_en <= 1'b0;
      end else begin
        grad_en <= grad_en_q[e-1];
      end
    end

    assign grad_en_q[e] = grad_en;

    if (e <= 5) begin : g_phase
      logic [TEST_PHASES-1:0] phase_en;

      always_ff @(posedge clk_enable) begin
        if (!rst_n_q) begin
          phase_en <= '0;
        end else begin
          phase_en <= phase_en_q[e-1];
        end
      end

      assign phase_en_q[e] = phase_en;
    end
  end

  // MATRIX (edges 1 and 2)
  logic [3:0][SYM_W-1:0] y;

  tile_mix u_mix (
    .clk     (clk),
    .rst_n   (rst_n_q),
    .scan_en (scan_en),
    .valid   (valid_q[1:0]),
    .x       (x_q),
    .a_re    (a_re_q),
    .a_im    (a_im_q),
    .b_re    (b_re_q),
    .b_im    (b_im_q),
    .y       (y)
  );

  // ROTATION (edges 3 and 4)
  logic [COEF_W-1:0]     cos_2;
  logic [COEF_W-1:0]     sin_2;
  logic [3:0][SYM_W-1:0] r;

  tile_rotate u_rotate (
    .clk     (clk),
    .rst_n   (rst_n_q),
    .scan_en (scan_en),
    .valid   (valid_q[3:0]),
    .cos_0   (cos_q),
    .sin_0   (sin_q),
    .y       (y),
    .cos_2   (cos_2),
    .sin_2   (sin_2),
    .r       (r)
  );

  // PHASE SEARCH (edges 5 and 6)
  logic [TEST_PHASES-1:0][3:0][SYM_W-1:0] cand;

  tile_search u_search (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .valid         (valid_q[5:4]),
    .phase_en      (phase_en_q[5:4]),
    .r             (r),
    .cand          (cand),
    .win_out_early (win_out_early)
  );

  // WINDOW (edges 7 to 9)
  logic [TEST_PHASES-1:0][SUM_W-1:0] window_sum;
  logic [TEST_PHASES-1:0]            eligible;

  tile_window u_window (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .valid_7    (valid_q[7]),
    .win_early  (win_out_early),
    .win_prev1  (win_prev1),
    .win_prev2  (win_prev2),
    .win_next1  (win_next1),
    .win_next2  (win_next2),
    .win_out    (win_out),
    .window_sum (window_sum),
    .eligible   (eligible)
  );

  // DECISION AND SOFT SYMBOL (edges 10 to 13)
  logic                     winner_found;
  logic [TEST_PHASES-1:0]   winner;
  logic [3:0][SYM_W-1:0]    winner_cand;

  tile_decide u_decide (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .valid        (valid_q[12:5]),
    .cand         (cand),
    .window_sum   (window_sum),
    .eligible     (eligible),
    .winner_found (winner_found),
    .winner       (winner),
    .winner_cand  (winner_cand),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

  // GRADIENTS (edges 10 to 14)
  tile_error u_error (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .valid        (valid_q[9:0]),
    .grad_en      (grad_en_q),
    .x            (x_q),
    .cos_2        (cos_2),
    .sin_2        (sin_2),
    .winner_found (winner_found),
    .winner       (winner),
    .winner_cand  (winner_cand),
    .grad_valid   (grad_valid),
    .grad_a_re    (grad_a_re),
    .grad_a_im    (grad_a_im),
    .grad_b_re    (grad_b_re),
    .grad_b_im    (grad_b_im),
    .grad_phase   (grad_phase)
  );

  // SCAN
  // Chains are stitched after the floorplan.
  assign scan_out = '0;

endmodule
