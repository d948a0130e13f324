// Matrix loop: Q2.18 state of a and b, its update and its normalization.
module ctrl_matrix
  import lgn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,          // from the distribution register
  input  logic                      scan_en,

  // REDUCED GRADIENTS, EDGE 17
  input  logic                      sum_valid,
  input  logic signed [RED_W-1:0]   sum_a_re,
  input  logic signed [RED_W-1:0]   sum_a_im,
  input  logic signed [RED_W-1:0]   sum_b_re,
  input  logic signed [RED_W-1:0]   sum_b_im,

  // CONFIGURATION
  input  logic                      freeze,
  input  logic                      reload,         // one cycle, in place of an update
  input  logic [4:0]                mu_a,
  input  logic [4:0]                mu_b,
  input  logic signed [COEF_W-1:0]  a_init_re,
  input  logic signed [COEF_W-1:0]  a_init_im,
  input  logic signed [COEF_W-1:0]  b_init_re,
  input  logic signed [COEF_W-1:0]  b_init_im,

  // COEFFICIENTS
  input  logic signed [COEF_W-1:0]  coef [4],       // K register, {a_re, a_im, b_re, b_im}
  output logic signed [COEF_W-1:0]  coef_next [4],  // rounding of the state, for the K register
  output logic                      state_moved     // the state was loaded at the last edge
);

  localparam int SQUARES_W = 2*COEF_W + 1;
  localparam int CORR_W    = 2*COEF_W - 5 - 1;      // rnd(e K, 5), |e K| <= 2^21
  localparam int UPDATE_W     = STATE_W + 2;

  // RESET
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // UPDATE CONTROL
  logic update;
  logic load;
  logic state_moved_2;

  assign update = sum_valid & ~freeze;
  assign load   = update | reload | ~reset_n_q;

  always_ff @(posedge clk) begin
    state_moved   <= load;
    state_moved_2 <= state_moved;
  end

  // STATE
  logic signed [STATE_W-1:0] state [4];             // {A_re, A_im, B_re, B_im}
  logic signed [CORR_W-1:0]  correction [4];
  logic signed [RED_W-1:0]   gradient [4];
  logic signed [COEF_W-1:0]  init [4];
  logic [4:0]                gain [4];
  logic                      state_clk;

  assign gradient = '{sum_a_re, sum_a_im, sum_b_re, sum_b_im};
  assign init     = '{a_init_re, a_init_im, b_init_re, b_init_im};
  assign gain     = '{mu_a, mu_a, mu_b, mu_b};

  lgn_clock_gate u_gate_state (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  for (genvar part = 0; part < 4; part++) begin : g_state
    logic [4:0]                 shift;
    logic signed [RED_W+1:0]    wide;
    logic signed [RED_W+1:0]    shifted;
    logic [RED_W+1:0]           half;
    logic                       round_up;
    logic signed [UPDATE_W-1:0] sum;
    logic signed [STATE_W-1:0]  updated;

    // rnd(G, mu) as a shift and a carry, all shifts from 21 on give 0
    assign shift    = (gain[part] > 5'd21) ? 5'd21 : gain[part];
    assign wide     = (RED_W+2)'(gradient[part]);
    assign shifted  = wide >>> shift;
    assign half     = (RED_W+2)'(1) << shift >> 1;
    assign round_up = (|(wide & half)) & (~wide[RED_W+1] | (|(wide & (half - 1'b1))));

    assign sum     = UPDATE_W'(state[part]) + UPDATE_W'(shifted) + UPDATE_W'(correction[part]) + UPDATE_W'(round_up);
    assign updated = (sum > UPDATE_W'(2**(STATE_W-1) - 1)) ? STATE_W'(2**(STATE_W-1) - 1)
                   : (sum < -UPDATE_W'(2**(STATE_W-1)))    ? STATE_W'(-(2**(STATE_W-1)))
                   : STATE_W'(sum);

    always_ff @(posedge state_clk) begin
      if (!reset_n_q)  state[part] <= (part == 0) ? STATE_W'(2**18) : '0;
      else if (reload) state[part] <= {init[part], 8'd0};
      else             state[part] <= updated;
    end
  end

  // COEFFICIENT ROUNDING
  // K = sat(rnd(state, 8), 12)
  for (genvar part = 0; part < 4; part++) begin : g_coef
    logic signed [STATE_W-8:0]  scaled;

    assign scaled = (STATE_W-7)'(((STATE_W+1)'(state[part]) + (state[part][STATE_W-1] ? 21'sd127 : 21'sd128)) >>> 8);
    assign coef_next[part] = (scaled > (STATE_W-7)'(2047))  ? COEF_W'(2047)
                           : (scaled < -(STATE_W-7)'(2048)) ? COEF_W'(-2048)
                           : COEF_W'(scaled);
  end

  // NORMALIZATION, FIRST STAGE
  // s(t) takes the state of cycle t-1, as the K register does. Each square
  // is taken as h^2 + r (2h + 1), with h the state's upper bits and r the
  // rounding carry, so the rounding add stays out of the multiplier.
  logic                  squares_clk;
  logic [SQUARES_W-1:0]  squares;
  logic [SQUARES_W-1:0]  square [4];

  for (genvar part = 0; part < 4; part++) begin : g_square
    logic signed [COEF_W-1:0] high;
    logic                     carry;

    assign high  = state[part][STATE_W-1:8];
    assign carry = state[part][7] & (~state[part][STATE_W-1] | (|state[part][6:0])) & (high != 12'sd2047);
    assign square[part] = SQUARES_W'(high * high) + (carry ? SQUARES_W'(2 * high + 1) : '0);
  end

  lgn_clock_gate u_gate_squares (
    .clk     (clk),
    .en      (state_moved | ~reset_n_q),
    .test_en (scan_en),
    .gclk    (squares_clk)
  );

  always_ff @(posedge squares_clk) begin
    squares <= square[0] + square[1] + square[2] + square[3];
  end

  // NORMALIZATION, SECOND STAGE
  // The register holds C = -rnd(e K, 5), taken as rnd(-e K, 5) with -e clipped
  // to [-1024, 512].
  logic                       correction_clk;
  logic [SQUARES_W-10:0]      norm;
  logic signed [COEF_W-1:0]   error_neg;

  assign norm      = (SQUARES_W-9)'((squares + SQUARES_W'(512)) >> 10);
  assign error_neg = (norm < (SQUARES_W-9)'(512))  ? COEF_W'(512)
                   : (norm > (SQUARES_W-9)'(2048)) ? COEF_W'(-1024)
                   : COEF_W'(12'sd1024 - COEF_W'(norm));

  lgn_clock_gate u_gate_correction (
    .clk     (clk),
    .en      (state_moved_2 | ~reset_n_q),
    .test_en (scan_en),
    .gclk    (correction_clk)
  );

  for (genvar part = 0; part < 4; part++) begin : g_correction
    logic signed [2*COEF_W-1:0] product;
    logic signed [2*COEF_W-1:0] bias;

    assign bias    = (error_neg[COEF_W-1] ^ coef[part][COEF_W-1]) ? 24'sd15 : 24'sd16;
    assign product = error_neg * coef[part] + bias;

    always_ff @(posedge correction_clk) begin
      correction[part] <= CORR_W'(product >>> 5);
    end
  end

endmodule
