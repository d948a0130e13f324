// Rotation of both polarizations back by the applied angle, r = y (cos - j sin).
module tile_rotate
  import lgn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,          // registered at the tile pin
  input  logic                   scan_en,

  input  logic [3:0]             valid,          // by edge
  input  logic [COEF_W-1:0]      cos_0,          // edge 0
  input  logic [COEF_W-1:0]      sin_0,
  input  logic [3:0][SYM_W-1:0]  y,              // edge 2

  output logic [COEF_W-1:0]      cos_2,          // edge 2, carried on to the error unit
  output logic [COEF_W-1:0]      sin_2,
  output logic [3:0][SYM_W-1:0]  r               // edge 4
);

  localparam int PRODUCT_W = SYM_W + COEF_W;
  localparam int ROT_W     = PRODUCT_W + 1;
  localparam int BIAS_W    = ROT_W + 1;
  localparam int ROUND_W   = BIAS_W - FRAC_W;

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

  // COS AND SIN CARRIED TO EDGE 2
  logic              clk_carry_1;
  logic              clk_carry_2;
  logic [COEF_W-1:0] cos_1;
  logic [COEF_W-1:0] sin_1;

  lgn_clock_gate u_gate_carry_1 (
    .clk     (clk),
    .en      (valid[0] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_carry_1)
  );

  always_ff @(posedge clk_carry_1) begin
    cos_1 <= cos_0;
    sin_1 <= sin_0;
  end

  lgn_clock_gate u_gate_carry_2 (
    .clk     (clk),
    .en      (valid[1] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_carry_2)
  );

  always_ff @(posedge clk_carry_2) begin
    cos_2 <= cos_1;
    sin_2 <= sin_1;
  end

  // PRODUCTS (edge 3)
  // Component i times cos and times sin.
  logic                            clk_product;
  logic [3:0][PRODUCT_W-1:0]       cos_product_next;
  logic [3:0][PRODUCT_W-1:0]       sin_product_next;
  logic [3:0][PRODUCT_W-1:0]       cos_product_q;
  logic [3:0][PRODUCT_W-1:0]       sin_product_q;

  for (genvar i = 0; i < 4; i++) begin : g_product
    assign cos_product_next[i] = PRODUCT_W'(signed'(y[i])) * PRODUCT_W'(signed'(cos_2));
    assign sin_product_next[i] = PRODUCT_W'(signed'(y[i])) * PRODUCT_W'(signed'(sin_2));
  end

  lgn_clock_gate u_gate_product (
    .clk     (clk),
    .en      (valid[2] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_product)
  );

  always_ff @(posedge clk_product) begin
    cos_product_q <= cos_product_next;
    sin_product_q <= sin_product_next;
  end

  // ROUND AND SATURATE (edge 4)
  logic                  clk_r;
  logic [3:0][SYM_W-1:0] r_next;

  for (genvar p = 0; p < 2; p++) begin : g_pol
    logic signed [ROT_W-1:0] re_cos;
    logic signed [ROT_W-1:0] im_cos;
    logic signed [ROT_W-1:0] re_sin;
    logic signed [ROT_W-1:0] im_sin;

    assign re_cos = ROT_W'(signed'(cos_product_q[2 * p]));
    assign im_cos = ROT_W'(signed'(cos_product_q[2 * p + 1]));
    assign re_sin = ROT_W'(signed'(sin_product_q[2 * p]));
    assign im_sin = ROT_W'(signed'(sin_product_q[2 * p + 1]));
    assign r_next[2 * p] = to_symbol(re_cos + im_sin);
    assign r_next[2 * p + 1] = to_symbol(im_cos - re_sin);
  end

  lgn_clock_gate u_gate_r (
    .clk     (clk),
    .en      (valid[3] | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_r)
  );

  always_ff @(posedge clk_r) begin
    r <= r_next;
  end

endmodule
