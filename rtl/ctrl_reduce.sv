// Gradient reduction: the sixteen lanes' gradients summed in two adder stages.
module ctrl_reduce
  import lgn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,          // from the distribution register
  input  logic                      scan_en,

  // TILE GRADIENTS, EDGE 14
  input  logic [15:0]               grad_valid,
  input  logic [16*GRAD_W-1:0]      grad_a_re,
  input  logic [16*GRAD_W-1:0]      grad_a_im,
  input  logic [16*GRAD_W-1:0]      grad_b_re,
  input  logic [16*GRAD_W-1:0]      grad_b_im,
  input  logic [16*GRAD_W-1:0]      grad_phase,

  // REDUCED SUMS, EDGE 17
  output logic                      sum_valid,      // at least one lane was summed
  output logic signed [RED_W-1:0]   sum_a_re,
  output logic signed [RED_W-1:0]   sum_a_im,
  output logic signed [RED_W-1:0]   sum_b_re,
  output logic signed [RED_W-1:0]   sum_b_im,
  output logic signed [RED_W-1:0]   sum_phase
);

  localparam int PART_W = GRAD_W + 2;              // sum of four lanes

  // RESET
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // LANE REGISTERS, EDGE 15
  // The carried valid is kept once for each of the five sums, so that each
  // bit masks one gradient and not five.
  logic [15:0]               lane_valid [5];
  logic signed [GRAD_W-1:0]  lane_grad [16][5];     // registers inside g_lane

  always_ff @(posedge clk) begin
    for (int part = 0; part < 5; part++) begin
      if (!reset_n_q) lane_valid[part] <= '0;
      else            lane_valid[part] <= grad_valid;
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic                      lane_clk;
    logic signed [GRAD_W-1:0]  grad [5];

    lgn_clock_gate u_gate (
      .clk     (clk),
      .en      (grad_valid[lane] | ~reset_n_q),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      grad[0] <= grad_a_re [GRAD_W*lane +: GRAD_W];
      grad[1] <= grad_a_im [GRAD_W*lane +: GRAD_W];
      grad[2] <= grad_b_re [GRAD_W*lane +: GRAD_W];
      grad[3] <= grad_b_im [GRAD_W*lane +: GRAD_W];
      grad[4] <= grad_phase[GRAD_W*lane +: GRAD_W];
    end

    assign lane_grad[lane] = grad;
  end

  // FIRST ADDER STAGE, EDGE 16
  // Lanes without a carried valid add zero, as their registers hold old data.
  logic [3:0]                part_valid;
  logic signed [PART_W-1:0]  part_sum [4][5];      // registers inside g_group

  always_ff @(posedge clk) begin
    if (!reset_n_q) part_valid <= '0;
    else begin
      for (int group = 0; group < 4; group++) begin
        part_valid[group] <= |lane_valid[0][4*group +: 4];
      end
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic group_clk;

    lgn_clock_gate u_gate (
      .clk     (clk),
      .en      ((|lane_valid[0][4*group +: 4]) | ~reset_n_q),
      .test_en (scan_en),
      .gclk    (group_clk)
    );

    for (genvar part = 0; part < 5; part++) begin : g_part
      logic signed [PART_W-1:0] term [4];
      logic signed [PART_W-1:0] sum;

      for (genvar member = 0; member < 4; member++) begin : g_member
        assign term[member] = lane_valid[part][4*group + member] ? PART_W'(lane_grad[4*group + member][part]) : '0;
      end

      always_ff @(posedge group_clk) begin
        sum <= term[0] + term[1] + term[2] + term[3];
      end

      assign part_sum[group][part] = sum;
    end
  end

  // SECOND ADDER STAGE, EDGE 17
  logic                      total_clk;
  logic signed [RED_W-1:0]   total [5];

  always_ff @(posedge clk) begin
    if (!reset_n_q) sum_valid <= 1'b0;
    else            sum_valid <= |part_valid;
  end

  lgn_clock_gate u_gate_total (
    .clk     (clk),
    .en      ((|part_valid) | ~reset_n_q),
    .test_en (scan_en),
    .gclk    (total_clk)
  );

  for (genvar part = 0; part < 5; part++) begin : g_total
    logic signed [RED_W-1:0] term [4];

    for (genvar group = 0; group < 4; group++) begin : g_group
      assign term[group] = part_valid[group] ? RED_W'(part_sum[group][part]) : '0;
    end

    always_ff @(posedge total_clk) begin
      total[part] <= term[0] + term[1] + term[2] + term[3];
    end
  end

  assign sum_a_re  = total[0];
  assign sum_a_im  = total[1];
  assign sum_b_re  = total[2];
  assign sum_b_im  = total[3];
  assign sum_phase = total[4];

endmodule
