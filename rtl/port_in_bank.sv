// South port bank: the equalizer's symbols registered beside their pins.
module port_in_bank (
  input  logic          clk,
  input  logic          rst_n,               // from the distribution register
  input  logic          scan_en,

  input  logic          eq_valid,
  input  logic [511:0]  eq_data,

  output logic          in_valid,
  output logic [511:0]  in_data
);

  // RESET
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (!reset_n_q) in_valid <= 1'b0;
    else            in_valid <= eq_valid;
  end

  // DATA, ONE GATE PER LANE
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic        lane_clk;
    logic [31:0] lane_data;

    lgn_clock_gate u_gate (
      .clk     (clk),
      .en      (eq_valid | ~reset_n_q),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= eq_data[32*lane +: 32];
    end

    assign in_data[32*lane +: 32] = lane_data;
  end

endmodule
