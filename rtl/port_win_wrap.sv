// Window wrap: the neighbour vectors that cross the block boundary, shifted by the phase change.
module port_win_wrap
  import lgn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,              // from the distribution register
  input  logic                  scan_en,

  // BLOCKS IN FLIGHT
  input  logic                  in_valid,           // south bank valid, the block the tiles take next
  input  logic [PHASE_W-1:0]    set_phase,          // P of the set the tiles take next
  input  logic [7:0]            stage_valid,        // valid of the block in tile stages 0 to 7

  // VECTORS FROM THE TILES
  input  logic [WIN_W-1:0]      win_out_14,
  input  logic [WIN_W-1:0]      win_out_15,
  input  logic [WIN_W-1:0]      win_early_0,
  input  logic [WIN_W-1:0]      win_early_1,

  // SHIFTED VECTORS TO THE TILES
  output logic [WIN_W-1:0]      held_14,            // to tile 0 prev2
  output logic [WIN_W-1:0]      held_15,            // to tile 0 prev1 and tile 1 prev2
  output logic [WIN_W-1:0]      next_0,             // to tile 14 next2 and tile 15 next1
  output logic [WIN_W-1:0]      next_1              // to tile 15 next2
);

  localparam int SELECT_W = 2*TEST_PHASES - 1;     // shifts of -(N-1) to N-1 entries

  // One-hot shift of rnd(signed16(own - source), 10) whole steps, all zero
  // where no entry stays in range
  function automatic logic [SELECT_W-1:0] shift_select(logic [PHASE_W-1:0] own, logic [PHASE_W-1:0] source);
    logic signed [PHASE_W-1:0]  difference;
    logic signed [PHASE_W:0]    biased;
    logic signed [PHASE_W-10:0] delta;
    difference = own - source;
    biased     = (PHASE_W+1)'(difference) + (difference[PHASE_W-1] ? 17'sd511 : 17'sd512);
    delta      = (PHASE_W-9)'(biased >>> 10);
    for (int shift = 0; shift < SELECT_W; shift++) begin
      shift_select[shift] = (delta == (PHASE_W-9)'(shift - (TEST_PHASES - 1)));
    end
  endfunction

  // Entry k of the result is entry k + shift of the source, zero where
  // that is out of range
  function automatic logic [WIN_W-1:0] shift_vector(logic [WIN_W-1:0] source, logic [SELECT_W-1:0] select);
    shift_vector = '0;
    for (int entry = 0; entry < TEST_PHASES; entry++) begin
      for (int shift = 0; shift < SELECT_W; shift++) begin
        if (entry + shift - (TEST_PHASES - 1) >= 0 && entry + shift - (TEST_PHASES - 1) < TEST_PHASES) begin
          shift_vector[DIST_W*entry +: DIST_W] |= source[DIST_W*(entry + shift - (TEST_PHASES - 1)) +: DIST_W]
                                                & {DIST_W{select[shift]}};
          shift_vector[DIST_W*TEST_PHASES + entry] |= source[DIST_W*TEST_PHASES + entry + shift - (TEST_PHASES - 1)]
                                                    & select[shift];
        end
      end
    end
  endfunction

  // RESET
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // PHASE LINE
  // Stage k holds P of the set that the block in tile stage k was rotated
  // with. The line moves as a whole while any valid block is in it.
  logic                  line_clk;
  logic [PHASE_W-1:0]    stage_phase [8];

  lgn_clock_gate u_gate_line (
    .clk     (clk),
    .en      (in_valid | (|stage_valid[6:0]) | ~reset_n_q),
    .test_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    stage_phase[0] <= set_phase;
    for (int stage = 1; stage < 8; stage++) begin
      stage_phase[stage] <= stage_phase[stage-1];
    end
  end

  // HELD BLOCK
  // Tiles 14 and 15 show a block's vector in its stage 7, so the register
  // loads at the edge that ends that stage.
  logic                  held_clk;
  logic                  held_valid;
  logic [PHASE_W-1:0]    held_phase;
  logic [WIN_W-1:0]      held_vector_14;
  logic [WIN_W-1:0]      held_vector_15;

  always_ff @(posedge clk) begin
    if (!reset_n_q)          held_valid <= 1'b0;
    else if (stage_valid[7]) held_valid <= 1'b1;
  end

  lgn_clock_gate u_gate_held (
    .clk     (clk),
    .en      (stage_valid[7] | ~reset_n_q),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_phase     <= stage_phase[7];
    held_vector_14 <= win_out_14;
    held_vector_15 <= win_out_15;
  end

  // SHIFT SELECTS
  // Worked out one cycle early for the block now in stage 6, which reads
  // the wrapped vectors in stage 7.
  logic                  select_clk;
  logic                  held_valid_next;
  logic [PHASE_W-1:0]    held_phase_next;
  logic [SELECT_W-1:0]   held_select;
  logic [SELECT_W-1:0]   next_select;

  assign held_valid_next = stage_valid[7] | held_valid;
  assign held_phase_next = stage_valid[7] ? stage_phase[7] : held_phase;

  lgn_clock_gate u_gate_select (
    .clk     (clk),
    .en      (stage_valid[6] | ~reset_n_q),
    .test_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!reset_n_q) begin
      held_select <= '0;
      next_select <= '0;
    end else begin
      held_select <= held_valid_next ? shift_select(stage_phase[6], held_phase_next) : '0;
      next_select <= stage_valid[5]  ? shift_select(stage_phase[6], stage_phase[5])  : '0;
    end
  end

  // SHIFTED VECTORS
  assign held_14 = shift_vector(held_vector_14, held_select);
  assign held_15 = shift_vector(held_vector_15, held_select);
  assign next_0  = shift_vector(win_early_0, next_select);
  assign next_1  = shift_vector(win_early_1, next_select);

endmodule
