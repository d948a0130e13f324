// Decision-directed error and the lane's matrix and phase gradients.
module tile_error
  import lgn_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,          // registered at the tile pin
  input  logic                       scan_en,

  input  logic [9:0]                 valid,          // by edge
  input  logic [9:0]                 grad_en,
  input  logic [3:0][IN_W-1:0]       x,              // edge 0, {y_q, y_i, x_q, x_i}
  input  logic [COEF_W-1:0]          cos_2,          // edge 2
  input  logic [COEF_W-1:0]          sin_2,

  // WINNER, LOADED AT EDGE 10
  input  logic                       winner_found,
  input  logic [TEST_PHASES-1:0]     winner,         // one-hot
  input  logic [3:0][SYM_W-1:0]      winner_cand,

  output logic                       grad_valid,     // edge 14
  output logic [GRAD_W-1:0]          grad_a_re,
  output logic [GRAD_W-1:0]          grad_a_im,
  output logic [GRAD_W-1:0]          grad_b_re,
  output logic [GRAD_W-1:0]          grad_b_im,
  output logic [GRAD_W-1:0]          grad_phase
);

  localparam int WIDE_W   = 2 * COEF_W + 1;
  localparam int EXT_W    = WIDE_W + 1;
  localparam int LEVEL_W  = 7;
  localparam int PAIR_W   = ERRY_W + IN_W + 1;
  localparam int OFFSET_W = 4;                      // offsets -5 to 4

  typedef logic [3:0][IN_W-1:0] symbol_t;

  function automatic logic signed [WIDE_W-1:0] saturate(logic signed [EXT_W-1:0] value, int width);
    logic signed [EXT_W-1:0] high;
    logic signed [EXT_W-1:0] low;

    high = EXT_W'((1 << (width - 1)) - 1);
    low = -EXT_W'(1 << (width - 1));
    if (value > high) return WIDE_W'(high);
    if (value < low) return WIDE_W'(low);
    return WIDE_W'(value);
  endfunction

  // Divide by 2^shift, round to nearest with ties away from zero
  function automatic logic signed [EXT_W-1:0] round_half_away(logic signed [WIDE_W-1:0] value, int shift);
    logic signed [EXT_W-1:0] biased;

    biased = EXT_W'(value) + EXT_W'((1 << (shift - 1)) - 1) + EXT_W'(!value[WIDE_W-1]);
    return biased >>> shift;
  endfunction

  function automatic logic signed [WIDE_W-1:0] round_saturate(logic signed [WIDE_W-1:0] value, int shift, int width);
    return saturate(round_half_away(value, shift), width);
  endfunction

  function automatic logic signed [WIDE_W-1:0] product(logic signed [WIDE_W-1:0] left, logic signed [WIDE_W-1:0] right);
    return left * right;
  endfunction

  // Slice level of one component: 48 from 32 up, 16 from 0, -16 from -32, -48 below
  function automatic logic signed [LEVEL_W-1:0] level(logic is_negative, logic is_outer);
    if (is_negative) return is_outer ? -LEVEL_W'(LEVEL_OUT) : -LEVEL_W'(LEVEL_IN);
    return is_outer ? LEVEL_W'(LEVEL_OUT) : LEVEL_W'(LEVEL_IN);
  endfunction

  // LANE LINE, EDGES 1 TO 9
  // Only selected lanes carry x and the rotation, to keep other lanes quiet.
  symbol_t [9:0]                 x_line;
  logic    [9:2][COEF_W-1:0]     cos_line;
  logic    [9:2][COEF_W-1:0]     sin_line;

  assign x_line[0] = x;
  assign cos_line[2] = cos_2;
  assign sin_line[2] = sin_2;

  for (genvar e = 1; e <= 9; e++) begin : g_line
    logic    clk_line;
    symbol_t x_q;

    lgn_clock_gate u_gate_line (
      .clk     (clk),
      .en      ((valid[e-1] & grad_en[e-1]) | ~rst_n),
      .test_en (scan_en),
      .gclk    (clk_line)
    );

    always_ff @(posedge clk_line) begin
      x_q <= x_line[e-1];
    end

    assign x_line[e] = x_q;

    if (e >= 3) begin : g_rotation
      logic [COEF_W-1:0] cos_q;
      logic [COEF_W-1:0] sin_q;

      always_ff @(posedge clk_line) begin
        cos_q <= cos_line[e-1];
        sin_q <= sin_line[e-1];
      end

      assign cos_line[e] = cos_q;
      assign sin_line[e] = sin_q;
    end
  end

  // SELECT CHAIN
  logic select_next;
  logic select_10;
  logic select_11;
  logic select_12;
  logic select_13;

  assign select_next = valid[9] & grad_en[9] & winner_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_10 <= 1'b0;
      select_11 <= 1'b0;
      select_12 <= 1'b0;
      select_13 <= 1'b0;
      grad_valid <= 1'b0;
    end else begin
      select_10 <= select_next;
      select_11 <= select_10;
      select_12 <= select_11;
      select_13 <= select_12;
      grad_valid <= select_13;
    end
  end

  // INPUT REGISTERS (edge 10)
  // The winner's rotation constants and offset are picked here, to leave
  // the next cycle to the products.
  logic                     clk_10;
  logic [COEF_W-1:0]        offset_cos_next;
  logic [COEF_W-1:0]        offset_sin_next;
  logic [OFFSET_W-1:0]      offset_next;
  logic [COEF_W-1:0]        offset_cos_10;
  logic [COEF_W-1:0]        offset_sin_10;
  logic [OFFSET_W-1:0]      offset_10;
  logic [3:0][SYM_W-1:0]    z_10;
  symbol_t                  x_10;
  logic [COEF_W-1:0]        cos_10;
  logic [COEF_W-1:0]        sin_10;

  // The winner is shared with the soft output, so it is isolated before the
  // constant select to keep an unselected lane's error unit still.
  logic [TEST_PHASES-1:0] winner_selected;

  lgn_isolate #(.WIDTH(TEST_PHASES)) u_isolate_winner (
    .data_in  (winner),
    .enable   (select_next),
    .data_out (winner_selected)
  );

  always_comb begin
    offset_cos_next = '0;
    offset_sin_next = '0;
    offset_next = '0;
    for (int k = 0; k < TEST_PHASES; k++) begin
      offset_cos_next = offset_cos_next | (phase_cos(k) & {COEF_W{winner_selected[k]}});
      offset_sin_next = offset_sin_next | (phase_sin(k) & {COEF_W{winner_selected[k]}});
      offset_next = offset_next | (OFFSET_W'(k - CENTER) & {OFFSET_W{winner_selected[k]}});
    end
  end

  lgn_clock_gate u_gate_10 (
    .clk     (clk),
    .en      (select_next | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_10)
  );

  always_ff @(posedge clk_10) begin
    offset_cos_10 <= offset_cos_next;
    offset_sin_10 <= offset_sin_next;
    offset_10 <= offset_next;
    z_10 <= winner_cand;
    x_10 <= x_line[9];
    cos_10 <= cos_line[9];
    sin_10 <= sin_line[9];
  end

  // ERROR, ROTATION BACK AND PHASE GRADIENT (edge 11)
  // w = (cos + j sin)(C_k + j S_k) turns the error back to the matrix frame.
  logic                     clk_11;
  logic [COEF_W-1:0]        w_re_next;
  logic [COEF_W-1:0]        w_im_next;
  logic [3:0][WIDE_W-1:0]   z_wide;
  logic [3:0][WIDE_W-1:0]   d_wide;
  logic [3:0][ERR_W-1:0]    error_next;
  logic signed [WIDE_W-1:0] residual;
  logic signed [WIDE_W-1:0] offset;
  logic [GRAD_W-1:0]        phase_next;
  logic [COEF_W-1:0]        w_re_11;
  logic [COEF_W-1:0]        w_im_11;
  logic [3:0][ERR_W-1:0]    error_11;
  logic [GRAD_W-1:0]        phase_11;
  symbol_t                  x_11;

  assign w_re_next = COEF_W'(round_saturate(product(WIDE_W'(signed'(cos_10)), WIDE_W'(signed'(offset_cos_10)))
                                          - product(WIDE_W'(signed'(sin_10)), WIDE_W'(signed'(offset_sin_10))), FRAC_W, COEF_W));
  assign w_im_next = COEF_W'(round_saturate(product(WIDE_W'(signed'(sin_10)), WIDE_W'(signed'(offset_cos_10)))
                                          + product(WIDE_W'(signed'(cos_10)), WIDE_W'(signed'(offset_sin_10))), FRAC_W, COEF_W));

  for (genvar c = 0; c < 4; c++) begin : g_error
    logic signed [SYM_W-1:0] value;

    assign value = signed'(z_10[c]);
    assign z_wide[c] = WIDE_W'(value);
    assign d_wide[c] = WIDE_W'(level(value < 0, value >= 32 || value < -32));
    assign error_next[c] = ERR_W'(saturate(EXT_W'(signed'(d_wide[c])) - EXT_W'(signed'(z_wide[c])), ERR_W));
  end

  // Im(z conj(d)) of both polarizations, doubled, plus the winner's offset in phase units
  assign residual = product(z_wide[1], d_wide[0]) - product(z_wide[0], d_wide[1])
                  + product(z_wide[3], d_wide[2]) - product(z_wide[2], d_wide[3]);
  assign offset = WIDE_W'(signed'(offset_10));
  assign phase_next = GRAD_W'(saturate(EXT_W'(offset <<< STEP_SHIFT) + EXT_W'(residual <<< 1), GRAD_W));

  lgn_clock_gate u_gate_11 (
    .clk     (clk),
    .en      (select_10 | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_11)
  );

  always_ff @(posedge clk_11) begin
    w_re_11 <= w_re_next;
    w_im_11 <= w_im_next;
    error_11 <= error_next;
    phase_11 <= phase_next;
    x_11 <= x_10;
  end

  // ERROR IN THE MATRIX FRAME (edge 12)
  logic                     clk_12;
  logic [3:0][WIDE_W-1:0]   error_wide;
  logic [3:0][ERRY_W-1:0]   ey_next;
  logic [3:0][ERRY_W-1:0]   ey_12;
  logic [GRAD_W-1:0]        phase_12;
  symbol_t                  x_12;

  for (genvar c = 0; c < 4; c++) begin : g_error_wide
    assign error_wide[c] = WIDE_W'(signed'(error_11[c]));
  end

  for (genvar p = 0; p < 2; p++) begin : g_derotate
    assign ey_next[2 * p] = ERRY_W'(round_saturate(product(error_wide[2 * p], WIDE_W'(signed'(w_re_11)))
                                                 - product(error_wide[2 * p + 1], WIDE_W'(signed'(w_im_11))), FRAC_W, ERRY_W));
    assign ey_next[2 * p + 1] = ERRY_W'(round_saturate(product(error_wide[2 * p], WIDE_W'(signed'(w_im_11)))
                                                     + product(error_wide[2 * p + 1], WIDE_W'(signed'(w_re_11))), FRAC_W, ERRY_W));
  end

  lgn_clock_gate u_gate_12 (
    .clk     (clk),
    .en      (select_11 | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_12)
  );

  always_ff @(posedge clk_12) begin
    ey_12 <= ey_next;
    phase_12 <= phase_11;
    x_12 <= x_11;
  end

  // GRADIENT PRODUCT PAIRS (edge 13)
  // g_a = ey1 conj(x1) + conj(ey2) x2 and g_b = ey1 conj(x2) - conj(ey2) x1,
  // each part from one polarization of the error.
  logic                         clk_13;
  logic [3:0][WIDE_W-1:0]       ey_wide;
  logic [3:0][WIDE_W-1:0]       x_wide;
  logic [3:0][1:0][PAIR_W-1:0]  pair_next;
  logic [3:0][1:0][PAIR_W-1:0]  pair_13;
  logic [GRAD_W-1:0]            phase_13;

  for (genvar c = 0; c < 4; c++) begin : g_operand
    assign ey_wide[c] = WIDE_W'(signed'(ey_12[c]));
    assign x_wide[c] = WIDE_W'(signed'(x_12[c]));
  end

  assign pair_next[0][0] = PAIR_W'(product(ey_wide[0], x_wide[0]) + product(ey_wide[1], x_wide[1]));
  assign pair_next[0][1] = PAIR_W'(product(ey_wide[2], x_wide[2]) + product(ey_wide[3], x_wide[3]));
  assign pair_next[1][0] = PAIR_W'(product(ey_wide[1], x_wide[0]) - product(ey_wide[0], x_wide[1]));
  assign pair_next[1][1] = PAIR_W'(product(ey_wide[2], x_wide[3]) - product(ey_wide[3], x_wide[2]));
  assign pair_next[2][0] = PAIR_W'(product(ey_wide[0], x_wide[2]) + product(ey_wide[1], x_wide[3]));
  assign pair_next[2][1] = PAIR_W'(-product(ey_wide[2], x_wide[0]) - product(ey_wide[3], x_wide[1]));
  assign pair_next[3][0] = PAIR_W'(product(ey_wide[1], x_wide[2]) - product(ey_wide[0], x_wide[3]));
  assign pair_next[3][1] = PAIR_W'(product(ey_wide[3], x_wide[0]) - product(ey_wide[2], x_wide[1]));

  lgn_clock_gate u_gate_13 (
    .clk     (clk),
    .en      (select_12 | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_13)
  );

  always_ff @(posedge clk_13) begin
    pair_13 <= pair_next;
    phase_13 <= phase_12;
  end

  // MATRIX GRADIENTS (edge 14)
  // Each product is within +-2^13, so the sum of four rounded by one bit
  // always fits 16 bits and needs no saturation.
  logic                      clk_14;
  logic [3:0][GRAD_W-1:0]    gradient_next;

  for (genvar g = 0; g < 4; g++) begin : g_gradient
    logic signed [WIDE_W-1:0] sum;

    assign sum = WIDE_W'(signed'(pair_13[g][0])) + WIDE_W'(signed'(pair_13[g][1]));
    assign gradient_next[g] = GRAD_W'(round_half_away(sum, 1));
  end

  lgn_clock_gate u_gate_14 (
    .clk     (clk),
    .en      (select_13 | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_14)
  );

  always_ff @(posedge clk_14) begin
    grad_a_re <= gradient_next[0];
    grad_a_im <= gradient_next[1];
    grad_b_re <= gradient_next[2];
    grad_b_im <= gradient_next[3];
    grad_phase <= phase_13;
  end

endmodule
