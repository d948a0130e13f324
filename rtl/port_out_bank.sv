// North port bank: soft symbols, their valid and the quadrant-jump flag.
module port_out_bank (
  input  logic          clk,
  input  logic          rst_n,               // from the distribution register
  input  logic          scan_en,

  // BLOCK ENTERING THE TILES
  input  logic          in_valid,            // south bank valid, the block the tiles take next
  input  logic [1:0]    frame_quadrant,      // Q of the set the tiles take next

  // TILE OUTPUTS, EDGE 13
  input  logic [15:0]   out_valid,
  input  logic [383:0]  out_data,

  // VALID OF THE BLOCK IN TILE STAGES 0 TO 7
  output logic [7:0]    early_valid,

  output logic          soft_valid,
  output logic [383:0]  soft_data,
  output logic          soft_qjump
);

  // RESET
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // VALID LINE
  // Stage k holds the valid of the block that entered the tiles k edges ago.
  logic [12:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!reset_n_q) stage_valid <= '0;
    else            stage_valid <= {stage_valid[11:0], in_valid};
  end

  assign early_valid = stage_valid[7:0];

  // QUADRANT LINE
  // The line moves as a whole while any valid block is in it, so a valid
  // block's Q stays beside its valid bit.
  logic       line_clk;
  logic [1:0] stage_quadrant [14];

  lgn_clock_gate u_gate_line (
    .clk     (clk),
    .en      (in_valid | (|stage_valid[12:0]) | ~reset_n_q),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    stage_quadrant[0] <= frame_quadrant;
    for (int stage = 1; stage < 14; stage++) begin
      stage_quadrant[stage] <= stage_quadrant[stage-1];
    end
  end

  // FRAME TURN
  // Each polarization is turned back by the block's Q quarter turns, so the
  // soft symbols follow the loop phase alone and keep their frame at a step.
  // The tiles clamp each component to +-31, so the negation is exact.
  function automatic logic [11:0] turn_back(logic [11:0] symbol, logic [1:0] quadrant);
    logic [5:0] re;
    logic [5:0] im;

    re = symbol[5:0];
    im = symbol[11:6];
    case (quadrant)
      2'd0:    return {im, re};
      2'd1:    return {-re, im};
      2'd2:    return {-im, -re};
      default: return {re, -im};
    endcase
  endfunction

  // SOFT DATA, ONE GATE PER LANE
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic        lane_clk;
    logic [23:0] lane_in;
    logic [23:0] lane_data;

    assign lane_in = out_data[24*lane +: 24];

    lgn_clock_gate u_gate (
      .clk     (clk),
      .en      (out_valid[lane] | ~reset_n_q),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= {turn_back(lane_in[23:12], stage_quadrant[13]), turn_back(lane_in[11:0], stage_quadrant[13])};
    end

    assign soft_data[24*lane +: 24] = lane_data;
  end

  // VALID AND QUADRANT JUMP
  logic [1:0] last_quadrant;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      soft_valid    <= 1'b0;
      soft_qjump    <= 1'b0;
      last_quadrant <= 2'd0;
    end else begin
      soft_valid <= out_valid[0];
      soft_qjump <= out_valid[0] & (stage_quadrant[13] != last_quadrant);
      if (out_valid[0]) last_quadrant <= stage_quadrant[13];
    end
  end

endmodule
