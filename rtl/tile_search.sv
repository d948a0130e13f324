// Test-phase candidates and their slicer distances.
module tile_search
  import lgn_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,          // registered at the tile pin
  input  logic                                   scan_en,

  input  logic [5:4]                             valid,          // by edge
  input  logic [5:4][TEST_PHASES-1:0]            phase_en,
  input  logic [3:0][SYM_W-1:0]                  r,              // edge 4, {y_q, y_i, x_q, x_i}

  output logic [TEST_PHASES-1:0][3:0][SYM_W-1:0] cand,           // edge 5
  output logic [WIN_W-1:0]                       win_out_early   // edge 6
);

  localparam int ROT_W    = SYM_W + COEF_W + 1;
  localparam int BIAS_W   = ROT_W + 1;
  localparam int ROUND_W  = BIAS_W - FRAC_W;
  localparam int SQUARE_W = 10;

  // Round by 2^10, ties away from zero, and saturate to a symbol.
  function automatic logic [SYM_W-1:0] to_symbol(logic signed [ROT_W-1:0] sum);
    logic signed [BIAS_W-1:0]  biased;
    logic signed [ROUND_W-1:0] rounded;

    biased = BIAS_W'(sum) + BIAS_W'((1 << (FRAC_W - 1)) - 1) + BIAS_W'(!sum[ROT_W-1]);
    rounded = ROUND_W'(biased >>> FRAC_W);
    if (rounded > ROUND_W'((1 << (SYM_W - 1)) - 1)) return {1'b0, {(SYM_W - 1){1'b1}}};
    if (rounded < -ROUND_W'(1 << (SYM_W - 1))) return {1'b1, {(SYM_W - 1){1'b0}}};
    return SYM_W'(rounded);
  endfunction

  // Squared distance of one component to its slice, clipped at 31
  // Within +-64 the levels sit at odd multiples of 16, so the error there is
  // the low five bits less 16. Only the outer levels need a subtraction.
  function automatic logic [SQUARE_W-1:0] squared_error(logic [SYM_W-1:0] component);
    logic signed [SYM_W-1:0] value;
    logic signed [4:0]       inner_error;
    logic [4:0]              inner_magnitude;
    logic signed [SYM_W-1:0] outer_error;
    logic [4:0]              magnitude;

    value = signed'(component);
    inner_error = signed'({~component[4], component[3:0]});
    inner_magnitude = (inner_error < 0) ? 5'(-inner_error) : 5'(inner_error);
    outer_error = (value < 0) ? -value - SYM_W'(LEVEL_OUT) : value - SYM_W'(LEVEL_OUT);

    if (value >= -64 && value < 64) magnitude = inner_magnitude;
    else if (outer_error > SYM_W'(CLIP_DIST)) magnitude = 5'(CLIP_DIST);
    else magnitude = outer_error[4:0];
    return SQUARE_W'(magnitude) * SQUARE_W'(magnitude);
  endfunction

  // EARLY VALID BITS
  logic [TEST_PHASES-1:0]              early_valid;
  logic [TEST_PHASES-1:0][DIST_W-1:0]  early_dist;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_valid <= '0;
    end else begin
      early_valid <= phase_en[5] & {TEST_PHASES{valid[5]}};
    end
  end

  assign win_out_early = {early_valid, early_dist};

  // ONE LANE PER TEST PHASE
  for (genvar k = 0; k < TEST_PHASES; k++) begin : g_phase
    localparam int TEST_COS = int'(phase_cos(k));
    localparam int TEST_SIN = int'(phase_sin(k));

    logic [3:0][SYM_W-1:0] operand;
    logic [3:0][SYM_W-1:0] rotated;
    logic [3:0][SYM_W-1:0] cand_q;
    logic [DIST_W-1:0]     dist_next;
    logic [DIST_W-1:0]     dist_q;
    logic                  clk_cand;
    logic                  clk_dist;

    // Isolated input, zero while the phase is disabled
    lgn_isolate #(.WIDTH(4 * SYM_W)) u_isolate (
      .data_in  (r),
      .enable   (phase_en[4][k]),
      .data_out (operand)
    );

    // Constant rotation
    // The sine enters by its magnitude and a subtraction, so that no constant
    // brings a run of sign bits into its products.
    for (genvar p = 0; p < 2; p++) begin : g_pol
      logic signed [ROT_W-1:0] re;
      logic signed [ROT_W-1:0] im;
      logic signed [ROT_W-1:0] re_sin;
      logic signed [ROT_W-1:0] im_sin;

      assign re = ROT_W'(signed'(operand[2 * p]));
      assign im = ROT_W'(signed'(operand[2 * p + 1]));

      if (TEST_SIN < 0) begin : g_negative
        assign re_sin = -(re * ROT_W'(-TEST_SIN));
        assign im_sin = -(im * ROT_W'(-TEST_SIN));
      end else begin : g_positive
        assign re_sin = re * ROT_W'(TEST_SIN);
        assign im_sin = im * ROT_W'(TEST_SIN);
      end

      assign rotated[2 * p] = to_symbol(re * ROT_W'(TEST_COS) + im_sin);
      assign rotated[2 * p + 1] = to_symbol(im * ROT_W'(TEST_COS) - re_sin);
    end

    lgn_clock_gate u_gate_cand (
      .clk     (clk),
      .en      ((valid[4] & phase_en[4][k]) | ~rst_n),
      .test_en (scan_en),
      .gclk    (clk_cand)
    );

    always_ff @(posedge clk_cand) begin
      cand_q <= rotated;
    end

    assign cand[k] = cand_q;

    // Distance over the four components
    assign dist_next = DIST_W'(squared_error(cand_q[0]))
                     + DIST_W'(squared_error(cand_q[1]))
                     + DIST_W'(squared_error(cand_q[2]))
                     + DIST_W'(squared_error(cand_q[3]));

    lgn_clock_gate u_gate_dist (
      .clk     (clk),
      .en      ((valid[5] & phase_en[5][k]) | ~rst_n),
      .test_en (scan_en),
      .gclk    (clk_dist)
    );

    always_ff @(posedge clk_dist) begin
      dist_q <= dist_next;
    end

    assign early_dist[k] = dist_q;
  end

endmodule
