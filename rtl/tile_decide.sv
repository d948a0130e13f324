// Winning test phase, its candidate and the soft symbol.
module tile_decide
  import lgn_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,          // registered at the tile pin
  input  logic                                   scan_en,

  input  logic [12:5]                            valid,          // by edge
  input  logic [TEST_PHASES-1:0][3:0][SYM_W-1:0] cand,           // edge 5
  input  logic [TEST_PHASES-1:0][SUM_W-1:0]      window_sum,     // edge 9
  input  logic [TEST_PHASES-1:0]                 eligible,       // edge 9

  // WINNER, LOADED AT EDGE 10 BY THE ERROR UNIT
  output logic                                   winner_found,
  output logic [TEST_PHASES-1:0]                 winner,         // one-hot
  output logic [3:0][SYM_W-1:0]                  winner_cand,

  output logic                                   out_valid,      // edge 13
  output logic [23:0]                            out_data
);

  localparam int SOFT_BIAS_W  = SYM_W + 1;
  localparam int SOFT_ROUND_W = SOFT_BIAS_W - 2;
  localparam int SOFT_MAX     = (1 << (SOFT_W - 1)) - 1;

  typedef logic [TEST_PHASES-1:0][3:0][SYM_W-1:0] cand_set_t;

  // Preference among equal sums: offsets 0, -1, +1, -2, +2 and so on
  function automatic int rank(int phase);
    if (phase == CENTER) return 0;
    if (phase < CENTER) return 2 * (CENTER - phase) - 1;
    return 2 * (phase - CENTER);
  endfunction

  // Soft symbol component, z / 4 rounded and clamped to +-31
  // The range is symmetric so that the north bank can negate it exactly.
  function automatic logic [SOFT_W-1:0] to_soft(logic [SYM_W-1:0] component);
    logic signed [SOFT_BIAS_W-1:0]  biased;
    logic signed [SOFT_ROUND_W-1:0] rounded;

    biased = SOFT_BIAS_W'(signed'(component)) + SOFT_BIAS_W'(1) + SOFT_BIAS_W'(!component[SYM_W-1]);
    rounded = SOFT_ROUND_W'(biased >>> 2);
    if (rounded > SOFT_ROUND_W'(SOFT_MAX)) return SOFT_W'(SOFT_MAX);
    if (rounded < -SOFT_ROUND_W'(SOFT_MAX)) return SOFT_W'(-SOFT_MAX);
    return SOFT_W'(rounded);
  endfunction

  // CANDIDATE LINE, EDGES 6 TO 9
  cand_set_t [9:5] cand_line;

  assign cand_line[5] = cand;

  for (genvar e = 6; e <= 9; e++) begin : g_line
    logic      clk_line;
    cand_set_t line_q;

    lgn_clock_gate u_gate_line (
      .clk     (clk),
      .en      (valid[e-1] | ~rst_n),
      .test_en (scan_en),
      .gclk    (clk_line)
    );

    always_ff @(posedge clk_line) begin
      line_q <= cand_line[e-1];
    end

    assign cand_line[e] = line_q;
  end

  // ARGMIN
  // Every pair of phases is compared in one cycle, and the lower rank also
  // wins an equal sum. Between two ineligible phases the rank alone decides,
  // so the zero offset wins when nothing is eligible.
  logic [TEST_PHASES-1:0][TEST_PHASES-1:0] beats;

  for (genvar i = 0; i < TEST_PHASES; i++) begin : g_row
    for (genvar j = 0; j < TEST_PHASES; j++) begin : g_column
      if (i == j) begin : g_self
        assign beats[i][j] = 1'b1;
      end else if (rank(i) < rank(j)) begin : g_preferred
        assign beats[i][j] = eligible[i] ? (!eligible[j] || window_sum[i] <= window_sum[j]) : !eligible[j];
      end else begin : g_other
        assign beats[i][j] = eligible[i] && (!eligible[j] || window_sum[i] < window_sum[j]);
      end
    end

    assign winner[i] = &beats[i];
  end

  // One-hot pick of the winning candidate
  always_comb begin
    winner_cand = '0;
    for (int k = 0; k < TEST_PHASES; k++) begin
      winner_cand = winner_cand | (cand_line[9][k] & {(4 * SYM_W){winner[k]}});
    end
  end

  assign winner_found = |eligible;

  // WINNING CANDIDATE (edge 10)
  logic                  clk_z;
  logic [3:0][SYM_W-1:0] z_q;

  lgn_clock_gate u_gate_z (
    .clk     (clk),
    .en      (valid[9] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_z)
  );

  always_ff @(posedge clk_z) begin
    z_q <= winner_cand;
  end

  // SOFT SYMBOL (edges 11 to 13)
  logic        clk_soft_11;
  logic        clk_soft_12;
  logic        clk_out;
  logic [23:0] soft_11;
  logic [23:0] soft_12;

  lgn_clock_gate u_gate_soft_11 (
    .clk     (clk),
    .en      (valid[10] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_soft_11)
  );

  always_ff @(posedge clk_soft_11) begin
    soft_11 <= {to_soft(z_q[3]), to_soft(z_q[2]), to_soft(z_q[1]), to_soft(z_q[0])};
  end

  lgn_clock_gate u_gate_soft_12 (
    .clk     (clk),
    .en      (valid[11] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_soft_12)
  );

  always_ff @(posedge clk_soft_12) begin
    soft_12 <= soft_11;
  end

  lgn_clock_gate u_gate_out (
    .clk     (clk),
    .en      (valid[12] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_out)
  );

  always_ff @(posedge clk_out) begin
    out_data <= soft_12;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[12];
    end
  end

endmodule
