// Polarization matrix y = J x, with J = [[a, b], [-conj(b), conj(a)]].
module tile_mix
  import lgn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,          // registered at the tile pin
  input  logic                   scan_en,

  input  logic [1:0]             valid,          // by edge
  input  logic [3:0][IN_W-1:0]   x,              // edge 0, {y_q, y_i, x_q, x_i}
  input  logic [COEF_W-1:0]      a_re,           // edge 0
  input  logic [COEF_W-1:0]      a_im,
  input  logic [COEF_W-1:0]      b_re,
  input  logic [COEF_W-1:0]      b_im,

  output logic [3:0][SYM_W-1:0]  y               // edge 2
);

  localparam int PRODUCT_W = IN_W + COEF_W;
  localparam int MIX_W     = PRODUCT_W + 2;
  localparam int BIAS_W    = MIX_W + 1;
  localparam int ROUND_W   = BIAS_W - FRAC_W;

  // Round by 2^10, ties away from zero, and saturate to a symbol.
  function automatic logic [SYM_W-1:0] to_symbol(logic signed [MIX_W-1:0] sum);
    logic signed [BIAS_W-1:0]  biased;
    logic signed [ROUND_W-1:0] rounded;

    biased = BIAS_W'(sum) + BIAS_W'((1 << (FRAC_W - 1)) - 1) + BIAS_W'(!sum[MIX_W-1]);
    rounded = ROUND_W'(biased >>> FRAC_W);
    if (rounded > ROUND_W'((1 << (SYM_W - 1)) - 1)) return {1'b0, {(SYM_W - 1){1'b1}}};
    if (rounded < -ROUND_W'(1 << (SYM_W - 1))) return {1'b1, {(SYM_W - 1){1'b0}}};
    return SYM_W'(rounded);
  endfunction

  // PRODUCTS (edge 1)
  // Coefficient c times component i, with a_re, a_im, b_re, b_im as c = 0 to 3.
  logic                            clk_product;
  logic [3:0][COEF_W-1:0]          coef;
  logic [3:0][3:0][PRODUCT_W-1:0]  product_next;
  logic [3:0][3:0][PRODUCT_W-1:0]  product_q;

  assign coef = {b_im, b_re, a_im, a_re};

  for (genvar c = 0; c < 4; c++) begin : g_coef
    for (genvar i = 0; i < 4; i++) begin : g_component
      assign product_next[c][i] = PRODUCT_W'(signed'(coef[c])) * PRODUCT_W'(signed'(x[i]));
    end
  end

  lgn_clock_gate u_gate_product (
    .clk     (clk),
    .en      (valid[0] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_product)
  );

  always_ff @(posedge clk_product) begin
    product_q <= product_next;
  end

  // SUM, ROUND AND SATURATE (edge 2)
  logic                        clk_y;
  logic [3:0][SYM_W-1:0]       y_next;
  logic [3:0][3:0][MIX_W-1:0]  term;

  for (genvar c = 0; c < 4; c++) begin : g_term
    for (genvar i = 0; i < 4; i++) begin : g_component
      assign term[c][i] = MIX_W'(signed'(product_q[c][i]));
    end
  end

  // y1 = a x1 + b x2 and y2 = -conj(b) x1 + conj(a) x2
  assign y_next[0] = to_symbol(term[0][0] - term[1][1] + term[2][2] - term[3][3]);
  assign y_next[1] = to_symbol(term[0][1] + term[1][0] + term[2][3] + term[3][2]);
  assign y_next[2] = to_symbol(-term[2][0] - term[3][1] + term[0][2] + term[1][3]);
  assign y_next[3] = to_symbol(-term[2][1] + term[3][0] + term[0][3] - term[1][2]);

  lgn_clock_gate u_gate_y (
    .clk     (clk),
    .en      (valid[1] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_y)
  );

  always_ff @(posedge clk_y) begin
    y <= y_next;
  end

endmodule
