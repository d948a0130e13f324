// Sine stage: frame quadrant, applied angle and its cosine and sine.
module ctrl_sincos
  import lgn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,          // from the distribution register
  input  logic                      scan_en,

  input  logic [PHASE_W-1:0]        phase,          // P of the next set
  input  logic                      phase_moved,    // phase may have changed since the last load

  // COEFFICIENT SET, EDGE 19
  output logic signed [COEF_W-1:0]  coef_cos,
  output logic signed [COEF_W-1:0]  coef_sin,
  output logic [1:0]                frame_quadrant, // Q used for this cos and sin
  output logic [PHASE_W-1:0]        set_phase,      // P used for this cos and sin
  output logic [15:0]               quadrant_steps  // steps of Q since reset, wrapping
);

  localparam logic signed [PHASE_W-1:0] EDGE = 16'sh2800;   // 1/8 + 1/32 turn

  // QUARTER-WAVE TABLE
  // Entry i is round(1024 sin(2 pi (i + 1/2) / 256)).
  function automatic logic [10:0] quarter_sine(logic [5:0] index);
    case (index)
      6'd0 : quarter_sine = 11'd13;
      6'd1 : quarter_sine = 11'd38;
      6'd2 : quarter_sine = 11'd63;
      6'd3 : quarter_sine = 11'd88;
      6'd4 : quarter_sine = 11'd113;
      6'd5 : quarter_sine = 11'd138;
      6'd6 : quarter_sine = 11'd163;
      6'd7 : quarter_sine = 11'd187;
      6'd8 : quarter_sine = 11'd212;
      6'd9 : quarter_sine = 11'd237;
      6'd10: quarter_sine = 11'd261;
      6'd11: quarter_sine = 11'd285;
      6'd12: quarter_sine = 11'd309;
      6'd13: quarter_sine = 11'd333;
      6'd14: quarter_sine = 11'd357;
      6'd15: quarter_sine = 11'd380;
      6'd16: quarter_sine = 11'd403;
      6'd17: quarter_sine = 11'd426;
      6'd18: quarter_sine = 11'd449;
      6'd19: quarter_sine = 11'd472;
      6'd20: quarter_sine = 11'd494;
      6'd21: quarter_sine = 11'd516;
      6'd22: quarter_sine = 11'd537;
      6'd23: quarter_sine = 11'd558;
      6'd24: quarter_sine = 11'd579;
      6'd25: quarter_sine = 11'd600;
      6'd26: quarter_sine = 11'd620;
      6'd27: quarter_sine = 11'd640;
      6'd28: quarter_sine = 11'd659;
      6'd29: quarter_sine = 11'd678;
      6'd30: quarter_sine = 11'd697;
      6'd31: quarter_sine = 11'd715;
      6'd32: quarter_sine = 11'd733;
      6'd33: quarter_sine = 11'd750;
      6'd34: quarter_sine = 11'd767;
      6'd35: quarter_sine = 11'd784;
      6'd36: quarter_sine = 11'd799;
      6'd37: quarter_sine = 11'd815;
      6'd38: quarter_sine = 11'd830;
      6'd39: quarter_sine = 11'd844;
      6'd40: quarter_sine = 11'd858;
      6'd41: quarter_sine = 11'd872;
      6'd42: quarter_sine = 11'd885;
      6'd43: quarter_sine = 11'd897;
      6'd44: quarter_sine = 11'd909;
      6'd45: quarter_sine = 11'd920;
      6'd46: quarter_sine = 11'd931;
      6'd47: quarter_sine = 11'd941;
      6'd48: quarter_sine = 11'd951;
      6'd49: quarter_sine = 11'd960;
      6'd50: quarter_sine = 11'd968;
      6'd51: quarter_sine = 11'd976;
      6'd52: quarter_sine = 11'd983;
      6'd53: quarter_sine = 11'd990;
      6'd54: quarter_sine = 11'd996;
      6'd55: quarter_sine = 11'd1002;
      6'd56: quarter_sine = 11'd1007;
      6'd57: quarter_sine = 11'd1011;
      6'd58: quarter_sine = 11'd1015;
      6'd59: quarter_sine = 11'd1018;
      6'd60: quarter_sine = 11'd1020;
      6'd61: quarter_sine = 11'd1022;
      6'd62: quarter_sine = 11'd1023;
      6'd63: quarter_sine = 11'd1024;
    endcase
  endfunction

  // RESET
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // QUADRANT STEP
  // At most one step a cycle, so a jump of P settles over several cycles.
  logic signed [PHASE_W-1:0]  angle;
  logic                       step_up;
  logic                       step_down;
  logic [1:0]                 quadrant_next;
  logic [1:0]                 applied_quadrant;
  logic                       stepped;

  assign angle            = phase - {frame_quadrant, 14'd0};
  assign step_up          = angle > EDGE;
  assign step_down        = angle < -EDGE;
  assign quadrant_next    = frame_quadrant + {step_down, step_up | step_down};
  assign applied_quadrant = phase[15:14] - quadrant_next;

  always_ff @(posedge clk) begin
    stepped <= step_up | step_down;
  end

  // TABLE LOOKUP
  // The index is P[13:8] in every quadrant. The quadrant picks the mirrored
  // entry and the sign.
  logic [5:0]   index;
  logic [10:0]  cos_magnitude;
  logic [10:0]  sin_magnitude;
  logic         cos_negative;
  logic         sin_negative;

  assign index         = phase[13:8];
  assign cos_magnitude = quarter_sine(applied_quadrant[0] ? index : ~index);
  assign sin_magnitude = quarter_sine(applied_quadrant[0] ? ~index : index);
  assign cos_negative  = applied_quadrant[1] ^ applied_quadrant[0];
  assign sin_negative  = applied_quadrant[1];

  // COEFFICIENT SET
  // The stage reloads only when its phase or Q may have moved, as its inputs
  // are otherwise the same.
  logic set_clk;

  lgn_clock_gate u_gate_set (
    .clk     (clk),
    .en      (phase_moved | stepped | ~reset_n_q),
    .test_en (scan_en),
    .gclk    (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_phase <= phase;
    if (!reset_n_q) begin
      coef_cos       <= ONE;
      coef_sin       <= SIN_ZERO;
      frame_quadrant <= 2'd0;
      quadrant_steps <= 16'd0;
    end else begin
      coef_cos       <= cos_negative ? -COEF_W'(cos_magnitude) : COEF_W'(cos_magnitude);
      coef_sin       <= sin_negative ? -COEF_W'(sin_magnitude) : COEF_W'(sin_magnitude);
      frame_quadrant <= quadrant_next;
      if (step_up || step_down) quadrant_steps <= quadrant_steps + 16'd1;
    end
  end

endmodule
