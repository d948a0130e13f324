// Shared widths, defaults and constants of the tracker.
package lgn_pkg;

  // SIZE
  localparam int TEST_PHASES = 9;                        // test phases per symbol, 6 to 10
  localparam int CENTER      = TEST_PHASES / 2;          // index of the zero offset

  // FORMATS
  localparam int IN_W    = 8;                            // input component
  localparam int SYM_W   = 9;                            // mixed, rotated and candidate components
  localparam int COEF_W  = 12;                           // Q1.10
  localparam int FRAC_W  = 10;
  localparam int PHASE_W = 16;                           // turns
  localparam int DIST_W  = 12;                           // distance of one symbol
  localparam int SUM_W   = 15;                           // five-symbol window sum
  localparam int ERR_W   = 6;                            // error e = d - z
  localparam int ERRY_W  = 7;                            // error in the matrix output frame
  localparam int GRAD_W  = 16;
  localparam int SOFT_W  = 6;
  localparam int WIN_W   = TEST_PHASES * (DIST_W + 1);   // {valid[N-1:0], dist[N-1:0]}

  // LOOP STATE
  localparam int STATE_W = 20;                           // matrix state, Q2.18
  localparam int FREQ_W  = 24;                           // frequency, 2^-8 phase units
  localparam int RED_W   = 20;                           // sum of 16 lanes

  // SEARCH
  localparam int STEP       = 1024;                      // test-phase step, 1/64 turn
  localparam int STEP_SHIFT = 10;

  // 16QAM GRID
  localparam int LEVEL_IN  = 16;
  localparam int LEVEL_OUT = 48;
  localparam int CLIP_DIST = 31;

  // COEFFICIENT RESET
  localparam logic signed [COEF_W-1:0] ONE     = 12'sd1024;
  localparam logic signed [COEF_W-1:0] SIN_ZERO = 12'sd13;  // table entry 0, the sine at phase 0

  // CONFIGURATION DEFAULTS
  localparam logic [15:0] LANE_MASK_DEFAULT = 16'h1111;
  localparam logic [4:0]  MU_A_DEFAULT = 5'd3;
  localparam logic [4:0]  MU_B_DEFAULT = 5'd3;
  localparam logic [4:0]  KP_DEFAULT   = 5'd7;
  localparam logic [4:0]  KI_DEFAULT   = 5'd15;

  // TEST-PHASE ROTATIONS
  // cos and sin of (o / 64) turn in Q1.10, for offsets o = -5 to 4
  localparam logic signed [COEF_W-1:0] ROT_COS [10] = '{
    12'sd903, 12'sd946, 12'sd980, 12'sd1004, 12'sd1019,
    12'sd1024, 12'sd1019, 12'sd1004, 12'sd980, 12'sd946
  };
  localparam logic signed [COEF_W-1:0] ROT_SIN [10] = '{
    -12'sd483, -12'sd392, -12'sd297, -12'sd200, -12'sd100,
    12'sd0, 12'sd100, 12'sd200, 12'sd297, 12'sd392
  };

  function automatic logic signed [COEF_W-1:0] phase_cos(int k);
    return ROT_COS[k - CENTER + 5];
  endfunction

  function automatic logic signed [COEF_W-1:0] phase_sin(int k);
    return ROT_SIN[k - CENTER + 5];
  endfunction

endpackage
