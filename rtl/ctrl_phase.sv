// Phase loop: second-order update of the frequency F and the loop phase P.
module ctrl_phase
  import lgn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,          // from the distribution register
  input  logic                      scan_en,

  // REDUCED PHASE GRADIENT, EDGE 17
  input  logic                      sum_valid,
  input  logic signed [RED_W-1:0]   sum_phase,

  // SOUTH BANK
  input  logic                      in_valid,       // the tiles take a valid block at the next edge

  // CONFIGURATION
  input  logic                      freeze,
  input  logic                      reload,         // one cycle, in place of an update
  input  logic [4:0]                kp,
  input  logic [4:0]                ki,
  input  logic [PHASE_W-1:0]        phase_init,
  input  logic signed [FREQ_W-1:0]  freq_init,

  // STATE
  output logic [PHASE_W-1:0]        phase,
  output logic signed [FREQ_W-1:0]  freq,
  output logic [PHASE_W-1:0]        set_phase,      // P with the advance that P takes at this edge
  output logic                      set_moved       // set_phase may differ from its last value
);

  localparam int SCALED_W = RED_W + 8;             // G_p * 256

  // RESET
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // UPDATE CONTROL
  // A valid block advances P by the frequency as the tiles take it, so the
  // phase between two blocks does not depend on the gaps between them.
  logic advance;
  logic update;
  logic load;
  logic phase_moved;

  assign advance = in_valid & ~freeze;
  assign update  = sum_valid & ~freeze;
  assign load    = advance | update | reload | ~reset_n_q;

  always_ff @(posedge clk) begin
    phase_moved <= load;
  end

  assign set_moved = phase_moved | advance;

  // FREQUENCY STEP
  // rnd(G_p * 256, KI) as a shift and a carry, all shifts from 29 on give 0
  logic [4:0]                  freq_shift;
  logic signed [SCALED_W+1:0]  freq_wide;
  logic signed [SCALED_W+1:0]  freq_shifted;
  logic [SCALED_W+1:0]         freq_half;
  logic                        freq_up;
  logic signed [SCALED_W+1:0]  freq_sum;
  logic signed [FREQ_W-1:0]    freq_updated;

  assign freq_shift   = (ki > 5'd29) ? 5'd29 : ki;
  assign freq_wide    = {{2{sum_phase[RED_W-1]}}, sum_phase, 8'd0};
  assign freq_shifted = freq_wide >>> freq_shift;
  assign freq_half    = (SCALED_W+2)'(1) << freq_shift >> 1;
  assign freq_up      = (|(freq_wide & freq_half)) & (~freq_wide[SCALED_W+1] | (|(freq_wide & (freq_half - 1'b1))));

  assign freq_sum     = (SCALED_W+2)'(freq) + (SCALED_W+2)'(freq_shifted) + (SCALED_W+2)'({1'b0, freq_up});
  assign freq_updated = (freq_sum > (SCALED_W+2)'(2**(FREQ_W-1) - 1)) ? FREQ_W'(2**(FREQ_W-1) - 1)
                      : (freq_sum < -(SCALED_W+2)'(2**(FREQ_W-1)))    ? FREQ_W'(-(2**(FREQ_W-1)))
                      : FREQ_W'(freq_sum);

  // PHASE STEP
  // P moves by rnd(F, 8) on an advance and by rnd(G_p, KP) on an update,
  // both taken mod 2^16.
  logic [4:0]                  phase_shift;
  logic signed [RED_W+1:0]     phase_wide;
  logic [PHASE_W-1:0]          phase_shifted;
  logic [RED_W+1:0]            phase_half;
  logic                        phase_up;
  logic                        drift_up;
  logic [PHASE_W-1:0]          drift_step;
  logic [PHASE_W-1:0]          update_step;
  logic [PHASE_W-1:0]          phase_updated;

  assign phase_shift   = (kp > 5'd21) ? 5'd21 : kp;
  assign phase_wide    = (RED_W+2)'(sum_phase);
  assign phase_shifted = PHASE_W'(phase_wide >>> phase_shift);
  assign phase_half    = (RED_W+2)'(1) << phase_shift >> 1;
  assign phase_up      = (|(phase_wide & phase_half)) & (~phase_wide[RED_W+1] | (|(phase_wide & (phase_half - 1'b1))));

  assign drift_up      = freq[7] & (~freq[FREQ_W-1] | (|freq[6:0]));
  assign drift_step    = advance ? freq[8 +: PHASE_W] : '0;
  assign update_step   = update ? phase_shifted : '0;
  assign set_phase     = phase + drift_step + PHASE_W'(advance & drift_up);
  assign phase_updated = phase + drift_step + update_step
                       + PHASE_W'(advance & drift_up) + PHASE_W'(update & phase_up);

  // STATE
  // Reset takes the core's copy of the initial values, which the same reset
  // holds at its defaults.
  logic phase_clk;
  logic freq_clk;

  lgn_clock_gate u_gate_phase (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (phase_clk)
  );

  lgn_clock_gate u_gate_freq (
    .clk     (clk),
    .en      (update | reload | ~reset_n_q),
    .test_en (scan_en),
    .gclk    (freq_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!reset_n_q || reload) phase <= phase_init;
    else                      phase <= phase_updated;
  end

  always_ff @(posedge freq_clk) begin
    if (!reset_n_q || reload) freq <= freq_init;
    else                      freq <= freq_updated;
  end

endmodule
