// Broadcast registers: the matrix coefficients and the lane and phase masks for every tile.
module ctrl_broadcast
  import lgn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,          // from the distribution register
  input  logic                      scan_en,

  // COEFFICIENTS
  input  logic signed [COEF_W-1:0]  coef_next [4],  // rounding of the matrix state
  input  logic                      state_moved,    // the state was loaded at the last edge
  output logic signed [COEF_W-1:0]  coef [4],       // K, {a_re, a_im, b_re, b_im}, edge 19

  // MASKS
  input  logic                      config_loaded,  // the core's configuration was loaded at the last edge
  input  logic [15:0]               lane_mask,
  input  logic [TEST_PHASES-1:0]    phase_mask,
  output logic [15:0]               grad_enable,
  output logic [TEST_PHASES-1:0]    phase_enable
);

  // RESET
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // COEFFICIENT REGISTER
  logic coef_clk;

  lgn_clock_gate u_gate_coef (
    .clk     (clk),
    .en      (state_moved | ~reset_n_q),
    .test_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (!reset_n_q) coef <= '{ONE, '0, '0, '0};
    else            coef <= coef_next;
  end

  // MASK REGISTER
  // Loaded one edge after the configuration, so the tiles take a new mask
  // with the block that the south bank takes at that same edge.
  logic mask_clk;

  lgn_clock_gate u_gate_mask (
    .clk     (clk),
    .en      (config_loaded | ~reset_n_q),
    .test_en (scan_en),
    .gclk    (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!reset_n_q) begin
      grad_enable  <= LANE_MASK_DEFAULT;
      phase_enable <= '1;
    end else begin
      grad_enable  <= lane_mask;
      phase_enable <= phase_mask;
    end
  end

endmodule
