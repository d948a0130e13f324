// Distance vectors of the five-symbol window and their sums.
module tile_window
  import lgn_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,          // registered at the tile pin
  input  logic                               scan_en,

  input  logic                               valid_7,        // own symbol at edge 7
  input  logic [WIN_W-1:0]                   win_early,      // edge 6

  // NEIGHBOURS, FROM THE PINS
  input  logic [WIN_W-1:0]                   win_prev1,
  input  logic [WIN_W-1:0]                   win_prev2,
  input  logic [WIN_W-1:0]                   win_next1,
  input  logic [WIN_W-1:0]                   win_next2,

  output logic [WIN_W-1:0]                   win_out,        // edge 7
  output logic [TEST_PHASES-1:0][SUM_W-1:0]  window_sum,     // edge 9
  output logic [TEST_PHASES-1:0]             eligible        // edge 9
);

  localparam int DIST_BITS = TEST_PHASES * DIST_W;

  typedef logic [TEST_PHASES-1:0][DIST_W-1:0] dist_vector_t;

  // SPLIT VECTORS
  logic [TEST_PHASES-1:0] early_valid;
  dist_vector_t           early_dist;

  assign early_valid = win_early[WIN_W-1:DIST_BITS];
  assign early_dist = win_early[DIST_BITS-1:0];

  // OWN VECTOR
  // Valid bits follow every cycle, so an invalid block shows none set.
  logic [TEST_PHASES-1:0] out_valid_q;
  dist_vector_t           out_dist_q;
  logic [TEST_PHASES-1:0] own_valid_q;
  dist_vector_t           own_dist_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= '0;
      own_valid_q <= '0;
    end else begin
      out_valid_q <= early_valid;
      own_valid_q <= out_valid_q;
    end
  end

  for (genvar k = 0; k < TEST_PHASES; k++) begin : g_own
    logic clk_out;
    logic clk_own;
    logic [DIST_W-1:0] out_q;
    logic [DIST_W-1:0] own_q;

    lgn_clock_gate u_gate_out (
      .clk     (clk),
      .en      (early_valid[k] | ~rst_n),
      .test_en (scan_en),
      .gclk    (clk_out)
    );

    always_ff @(posedge clk_out) begin
      out_q <= early_dist[k];
    end

    lgn_clock_gate u_gate_own (
      .clk     (clk),
      .en      (out_valid_q[k] | ~rst_n),
      .test_en (scan_en),
      .gclk    (clk_own)
    );

    always_ff @(posedge clk_own) begin
      own_q <= out_q;
    end

    assign out_dist_q[k] = out_q;
    assign own_dist_q[k] = own_q;
  end

  assign win_out = {out_valid_q, out_dist_q};

  // NEIGHBOUR REGISTERS
  logic                   clk_pins;
  logic [TEST_PHASES-1:0] prev2_valid_q;
  logic [TEST_PHASES-1:0] prev1_valid_q;
  logic [TEST_PHASES-1:0] next1_valid_q;
  logic [TEST_PHASES-1:0] next2_valid_q;
  dist_vector_t           prev2_dist_q;
  dist_vector_t           prev1_dist_q;
  dist_vector_t           next1_dist_q;
  dist_vector_t           next2_dist_q;

  lgn_clock_gate u_gate_pins (
    .clk     (clk),
    .en      (valid_7 | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk_pins)
  );

  always_ff @(posedge clk_pins) begin
    prev2_dist_q <= win_prev2[DIST_BITS-1:0];
    prev1_dist_q <= win_prev1[DIST_BITS-1:0];
    next1_dist_q <= win_next1[DIST_BITS-1:0];
    next2_dist_q <= win_next2[DIST_BITS-1:0];
    if (!rst_n) begin
      prev2_valid_q <= '0;
      prev1_valid_q <= '0;
      next1_valid_q <= '0;
      next2_valid_q <= '0;
    end else begin
      prev2_valid_q <= win_prev2[WIN_W-1:DIST_BITS];
      prev1_valid_q <= win_prev1[WIN_W-1:DIST_BITS];
      next1_valid_q <= win_next1[WIN_W-1:DIST_BITS];
      next2_valid_q <= win_next2[WIN_W-1:DIST_BITS];
    end
  end

  // TERMS
  // A neighbour term with no valid bit is absent (its symbol was not valid, or
  // the wrap shift moved every entry out) and is left out of every sum. When
  // the present terms share no phase, the terms that differ from the own term
  // are wrapped ones taken with another mask or shift, and they are left out
  // as well.
  logic [3:0]             present;       // prev2, prev1, next1, next2
  logic [3:0]             matches_own;
  logic [3:0]             counted;
  logic [TEST_PHASES-1:0] common;
  logic                   no_common;

  assign present = {|next2_valid_q, |next1_valid_q, |prev1_valid_q, |prev2_valid_q};

  assign matches_own = {next2_valid_q == own_valid_q, next1_valid_q == own_valid_q,
                        prev1_valid_q == own_valid_q, prev2_valid_q == own_valid_q};

  assign common = own_valid_q
                & (present[0] ? prev2_valid_q : '1)
                & (present[1] ? prev1_valid_q : '1)
                & (present[2] ? next1_valid_q : '1)
                & (present[3] ? next2_valid_q : '1);

  assign no_common = ~|common;

  assign counted = present & (matches_own | {4{~no_common}});

  // ELIGIBILITY
  // The own valid bits are all clear for a symbol that is not valid, so no
  // phase is eligible then.
  logic [TEST_PHASES-1:0] eligible_next;

  assign eligible_next = no_common ? own_valid_q : common;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= eligible_next;
    end
  end

  // WINDOW SUMS
  for (genvar k = 0; k < TEST_PHASES; k++) begin : g_sum
    logic clk_sum;
    logic [SUM_W-1:0] sum_q;

    lgn_clock_gate u_gate_sum (
      .clk     (clk),
      .en      (eligible_next[k] | ~rst_n),
      .test_en (scan_en),
      .gclk    (clk_sum)
    );

    always_ff @(posedge clk_sum) begin
      sum_q <= SUM_W'(prev2_dist_q[k] & {DIST_W{counted[0]}})
             + SUM_W'(prev1_dist_q[k] & {DIST_W{counted[1]}})
             + SUM_W'(own_dist_q[k])
             + SUM_W'(next1_dist_q[k] & {DIST_W{counted[2]}})
             + SUM_W'(next2_dist_q[k] & {DIST_W{counted[3]}});
    end

    assign window_sum[k] = sum_q;
  end

endmodule
