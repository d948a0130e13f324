// Polarization and carrier-phase tracker for one subcarrier: sixteen tiles and the loop.
module longan
  import lgn_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,

  // EQUALIZER DATA, SOUTH
  input  logic          eq_valid,
  input  logic [511:0]  eq_data,

  // SOFT SYMBOLS, NORTH
  output logic          soft_valid,
  output logic [383:0]  soft_data,
  output logic          soft_qjump,

  // REGISTER PORT, WEST
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // TEST, EAST
  input  logic          scan_en,
  input  logic [131:0]  scan_in,
  output logic [131:0]  scan_out
);

  // CORE RESET
  // Every core register sees the reset through one more register, in its
  // tile or beside its group, so the whole core leaves reset on one edge.
  logic reset_sync_n;
  logic reset_dist_n;

  lgn_sync u_sync_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_dist_n <= reset_sync_n;
  end

  // SOUTH BANK
  logic          in_valid;
  logic [511:0]  in_data;

  port_in_bank u_in_bank (
    .clk      (clk),
    .rst_n    (reset_dist_n),
    .scan_en  (scan_en),
    .eq_valid (eq_valid),
    .eq_data  (eq_data),
    .in_valid (in_valid),
    .in_data  (in_data)
  );

  // TILE OUTPUTS
  logic [WIN_W-1:0]      win_out [16];
  logic [WIN_W-1:0]      win_early [16];
  logic [15:0]           out_valid;
  logic [383:0]          out_data;
  logic [15:0]           grad_valid;
  logic [16*GRAD_W-1:0]  grad_a_re;
  logic [16*GRAD_W-1:0]  grad_a_im;
  logic [16*GRAD_W-1:0]  grad_b_re;
  logic [16*GRAD_W-1:0]  grad_b_im;
  logic [16*GRAD_W-1:0]  grad_phase;

  // NORTH BANK
  logic [1:0]   frame_quadrant;
  logic [7:0]   stage_valid;

  port_out_bank u_out_bank (
    .clk            (clk),
    .rst_n          (reset_dist_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .frame_quadrant (frame_quadrant),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .early_valid    (stage_valid),
    .soft_valid     (soft_valid),
    .soft_data      (soft_data),
    .soft_qjump     (soft_qjump)
  );

  // WINDOW WRAP
  logic [PHASE_W-1:0]  set_phase;
  logic [WIN_W-1:0]    held_14;
  logic [WIN_W-1:0]    held_15;
  logic [WIN_W-1:0]    next_0;
  logic [WIN_W-1:0]    next_1;

  port_win_wrap u_win_wrap (
    .clk         (clk),
    .rst_n       (reset_dist_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .set_phase   (set_phase),
    .stage_valid (stage_valid),
    .win_out_14  (win_out[14]),
    .win_out_15  (win_out[15]),
    .win_early_0 (win_early[0]),
    .win_early_1 (win_early[1]),
    .held_14     (held_14),
    .held_15     (held_15),
    .next_0      (next_0),
    .next_1      (next_1)
  );

  // GRADIENT REDUCTION
  logic                     sum_valid;
  logic signed [RED_W-1:0]  sum_a_re;
  logic signed [RED_W-1:0]  sum_a_im;
  logic signed [RED_W-1:0]  sum_b_re;
  logic signed [RED_W-1:0]  sum_b_im;
  logic signed [RED_W-1:0]  sum_phase;

  ctrl_reduce u_reduce (
    .clk        (clk),
    .rst_n      (reset_dist_n),
    .scan_en    (scan_en),
    .grad_valid (grad_valid),
    .grad_a_re  (grad_a_re),
    .grad_a_im  (grad_a_im),
    .grad_b_re  (grad_b_re),
    .grad_b_im  (grad_b_im),
    .grad_phase (grad_phase),
    .sum_valid  (sum_valid),
    .sum_a_re   (sum_a_re),
    .sum_a_im   (sum_a_im),
    .sum_b_re   (sum_b_re),
    .sum_b_im   (sum_b_im),
    .sum_phase  (sum_phase)
  );

  // CONFIGURATION
  logic                     commit_request;
  logic                     snapshot_request;
  logic                     core_live;
  logic                     core_ack;
  logic                     shadow_freeze;
  logic                     shadow_reload;
  logic [15:0]              shadow_lane_mask;
  logic [TEST_PHASES-1:0]   shadow_phase_mask;
  logic [4:0]               shadow_mu_a;
  logic [4:0]               shadow_mu_b;
  logic [4:0]               shadow_kp;
  logic [4:0]               shadow_ki;
  logic [PHASE_W-1:0]       shadow_phase_init;
  logic [FREQ_W-1:0]        shadow_freq_init;
  logic [COEF_W-1:0]        shadow_a_init_re;
  logic [COEF_W-1:0]        shadow_a_init_im;
  logic [COEF_W-1:0]        shadow_b_init_re;
  logic [COEF_W-1:0]        shadow_b_init_im;
  logic                     snap_defaults;
  logic [PHASE_W-1:0]       snap_phase;
  logic [1:0]               snap_quadrant;
  logic [FREQ_W-1:0]        snap_freq;
  logic [4*COEF_W-1:0]      snap_coef;
  logic [15:0]              snap_steps;

  cfg_regs u_regs (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_live        (core_live),
    .core_ack         (core_ack),
    .commit_request   (commit_request),
    .snapshot_request (snapshot_request),
    .freeze           (shadow_freeze),
    .reload           (shadow_reload),
    .lane_mask        (shadow_lane_mask),
    .phase_mask       (shadow_phase_mask),
    .mu_a             (shadow_mu_a),
    .mu_b             (shadow_mu_b),
    .kp               (shadow_kp),
    .ki               (shadow_ki),
    .phase_init       (shadow_phase_init),
    .freq_init        (shadow_freq_init),
    .a_init_re        (shadow_a_init_re),
    .a_init_im        (shadow_a_init_im),
    .b_init_re        (shadow_b_init_re),
    .b_init_im        (shadow_b_init_im),
    .core_defaults    (snap_defaults),
    .core_phase       (snap_phase),
    .core_quadrant    (snap_quadrant),
    .core_freq        (snap_freq),
    .core_coef        (snap_coef),
    .core_steps       (snap_steps)
  );

  logic                     config_loaded;
  logic                     freeze;
  logic                     reload;
  logic [15:0]              lane_mask;
  logic [TEST_PHASES-1:0]   phase_mask;
  logic [4:0]               mu_a;
  logic [4:0]               mu_b;
  logic [4:0]               kp;
  logic [4:0]               ki;
  logic [PHASE_W-1:0]       phase_init;
  logic [FREQ_W-1:0]        freq_init;
  logic [COEF_W-1:0]        a_init_re;
  logic [COEF_W-1:0]        a_init_im;
  logic [COEF_W-1:0]        b_init_re;
  logic [COEF_W-1:0]        b_init_im;
  logic [PHASE_W-1:0]       phase;
  logic signed [FREQ_W-1:0] freq;
  logic signed [COEF_W-1:0] coef [4];
  logic [15:0]              quadrant_steps;

  cfg_bridge u_bridge (
    .clk               (clk),
    .rst_n             (reset_dist_n),
    .cfg_clk           (cfg_clk),
    .rst_n_pin         (rst_n),
    .cfg_rst_n_pin     (cfg_rst_n),
    .scan_en           (scan_en),
    .commit_request    (commit_request),
    .snapshot_request  (snapshot_request),
    .core_live         (core_live),
    .core_ack          (core_ack),
    .shadow_freeze     (shadow_freeze),
    .shadow_reload     (shadow_reload),
    .shadow_lane_mask  (shadow_lane_mask),
    .shadow_phase_mask (shadow_phase_mask),
    .shadow_mu_a       (shadow_mu_a),
    .shadow_mu_b       (shadow_mu_b),
    .shadow_kp         (shadow_kp),
    .shadow_ki         (shadow_ki),
    .shadow_phase_init (shadow_phase_init),
    .shadow_freq_init  (shadow_freq_init),
    .shadow_a_init_re  (shadow_a_init_re),
    .shadow_a_init_im  (shadow_a_init_im),
    .shadow_b_init_re  (shadow_b_init_re),
    .shadow_b_init_im  (shadow_b_init_im),
    .config_loaded     (config_loaded),
    .freeze            (freeze),
    .reload            (reload),
    .lane_mask         (lane_mask),
    .phase_mask        (phase_mask),
    .mu_a              (mu_a),
    .mu_b              (mu_b),
    .kp                (kp),
    .ki                (ki),
    .phase_init        (phase_init),
    .freq_init         (freq_init),
    .a_init_re         (a_init_re),
    .a_init_im         (a_init_im),
    .b_init_re         (b_init_re),
    .b_init_im         (b_init_im),
    .phase             (phase),
    .quadrant          (frame_quadrant),
    .freq              (freq),
    .coef              ({coef[3], coef[2], coef[1], coef[0]}),
    .steps             (quadrant_steps),
    .snap_defaults     (snap_defaults),
    .snap_phase        (snap_phase),
    .snap_quadrant     (snap_quadrant),
    .snap_freq         (snap_freq),
    .snap_coef         (snap_coef),
    .snap_steps        (snap_steps)
  );

  // MATRIX LOOP
  logic signed [COEF_W-1:0] coef_next [4];
  logic                     state_moved;

  ctrl_matrix u_matrix (
    .clk         (clk),
    .rst_n       (reset_dist_n),
    .scan_en     (scan_en),
    .sum_valid   (sum_valid),
    .sum_a_re    (sum_a_re),
    .sum_a_im    (sum_a_im),
    .sum_b_re    (sum_b_re),
    .sum_b_im    (sum_b_im),
    .freeze      (freeze),
    .reload      (reload),
    .mu_a        (mu_a),
    .mu_b        (mu_b),
    .a_init_re   (a_init_re),
    .a_init_im   (a_init_im),
    .b_init_re   (b_init_re),
    .b_init_im   (b_init_im),
    .coef        (coef),
    .coef_next   (coef_next),
    .state_moved (state_moved)
  );

  // PHASE LOOP
  logic [PHASE_W-1:0] next_set_phase;
  logic               next_set_moved;

  ctrl_phase u_phase (
    .clk        (clk),
    .rst_n      (reset_dist_n),
    .scan_en    (scan_en),
    .sum_valid  (sum_valid),
    .sum_phase  (sum_phase),
    .in_valid   (in_valid),
    .freeze     (freeze),
    .reload     (reload),
    .kp         (kp),
    .ki         (ki),
    .phase_init (phase_init),
    .freq_init  (freq_init),
    .phase      (phase),
    .freq       (freq),
    .set_phase  (next_set_phase),
    .set_moved  (next_set_moved)
  );

  // SINE STAGE
  logic signed [COEF_W-1:0] coef_cos;
  logic signed [COEF_W-1:0] coef_sin;

  ctrl_sincos u_sincos (
    .clk            (clk),
    .rst_n          (reset_dist_n),
    .scan_en        (scan_en),
    .phase          (next_set_phase),
    .phase_moved    (next_set_moved),
    .coef_cos       (coef_cos),
    .coef_sin       (coef_sin),
    .frame_quadrant (frame_quadrant),
    .set_phase      (set_phase),
    .quadrant_steps (quadrant_steps)
  );

  // BROADCAST
  logic [15:0]             grad_enable;
  logic [TEST_PHASES-1:0]  phase_enable;

  ctrl_broadcast u_broadcast (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .scan_en       (scan_en),
    .coef_next     (coef_next),
    .state_moved   (state_moved),
    .coef          (coef),
    .config_loaded (config_loaded),
    .lane_mask     (lane_mask),
    .phase_mask    (phase_mask),
    .grad_enable   (grad_enable),
    .phase_enable  (phase_enable)
  );

  // TILES
  // Tiles are placed by these instance names.
  longan_tile u_tile_0 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[31:0]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[0]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (held_15),
    .win_prev2     (held_14),
    .win_next1     (win_out[1]),
    .win_next2     (win_out[2]),
    .win_out       (win_out[0]),
    .win_out_early (win_early[0]),
    .out_valid     (out_valid[0]),
    .out_data      (out_data[23:0]),
    .grad_valid    (grad_valid[0]),
    .grad_a_re     (grad_a_re[15:0]),
    .grad_a_im     (grad_a_im[15:0]),
    .grad_b_re     (grad_b_re[15:0]),
    .grad_b_im     (grad_b_im[15:0]),
    .grad_phase    (grad_phase[15:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  longan_tile u_tile_1 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[63:32]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[1]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[0]),
    .win_prev2     (held_15),
    .win_next1     (win_out[2]),
    .win_next2     (win_out[3]),
    .win_out       (win_out[1]),
    .win_out_early (win_early[1]),
    .out_valid     (out_valid[1]),
    .out_data      (out_data[47:24]),
    .grad_valid    (grad_valid[1]),
    .grad_a_re     (grad_a_re[31:16]),
    .grad_a_im     (grad_a_im[31:16]),
    .grad_b_re     (grad_b_re[31:16]),
    .grad_b_im     (grad_b_im[31:16]),
    .grad_phase    (grad_phase[31:16]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  longan_tile u_tile_2 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[95:64]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[2]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[1]),
    .win_prev2     (win_out[0]),
    .win_next1     (win_out[3]),
    .win_next2     (win_out[4]),
    .win_out       (win_out[2]),
    .win_out_early (win_early[2]),
    .out_valid     (out_valid[2]),
    .out_data      (out_data[71:48]),
    .grad_valid    (grad_valid[2]),
    .grad_a_re     (grad_a_re[47:32]),
    .grad_a_im     (grad_a_im[47:32]),
    .grad_b_re     (grad_b_re[47:32]),
    .grad_b_im     (grad_b_im[47:32]),
    .grad_phase    (grad_phase[47:32]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  longan_tile u_tile_3 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[127:96]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[3]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[2]),
    .win_prev2     (win_out[1]),
    .win_next1     (win_out[4]),
    .win_next2     (win_out[5]),
    .win_out       (win_out[3]),
    .win_out_early (win_early[3]),
    .out_valid     (out_valid[3]),
    .out_data      (out_data[95:72]),
    .grad_valid    (grad_valid[3]),
    .grad_a_re     (grad_a_re[63:48]),
    .grad_a_im     (grad_a_im[63:48]),
    .grad_b_re     (grad_b_re[63:48]),
    .grad_b_im     (grad_b_im[63:48]),
    .grad_phase    (grad_phase[63:48]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  longan_tile u_tile_4 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[159:128]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[4]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[3]),
    .win_prev2     (win_out[2]),
    .win_next1     (win_out[5]),
    .win_next2     (win_out[6]),
    .win_out       (win_out[4]),
    .win_out_early (win_early[4]),
    .out_valid     (out_valid[4]),
    .out_data      (out_data[119:96]),
    .grad_valid    (grad_valid[4]),
    .grad_a_re     (grad_a_re[79:64]),
    .grad_a_im     (grad_a_im[79:64]),
    .grad_b_re     (grad_b_re[79:64]),
    .grad_b_im     (grad_b_im[79:64]),
    .grad_phase    (grad_phase[79:64]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  longan_tile u_tile_5 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[191:160]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[5]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[4]),
    .win_prev2     (win_out[3]),
    .win_next1     (win_out[6]),
    .win_next2     (win_out[7]),
    .win_out       (win_out[5]),
    .win_out_early (win_early[5]),
    .out_valid     (out_valid[5]),
    .out_data      (out_data[143:120]),
    .grad_valid    (grad_valid[5]),
    .grad_a_re     (grad_a_re[95:80]),
    .grad_a_im     (grad_a_im[95:80]),
    .grad_b_re     (grad_b_re[95:80]),
    .grad_b_im     (grad_b_im[95:80]),
    .grad_phase    (grad_phase[95:80]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40])
  );

  longan_tile u_tile_6 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[223:192]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[6]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[5]),
    .win_prev2     (win_out[4]),
    .win_next1     (win_out[7]),
    .win_next2     (win_out[8]),
    .win_out       (win_out[6]),
    .win_out_early (win_early[6]),
    .out_valid     (out_valid[6]),
    .out_data      (out_data[167:144]),
    .grad_valid    (grad_valid[6]),
    .grad_a_re     (grad_a_re[111:96]),
    .grad_a_im     (grad_a_im[111:96]),
    .grad_b_re     (grad_b_re[111:96]),
    .grad_b_im     (grad_b_im[111:96]),
    .grad_phase    (grad_phase[111:96]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48])
  );

  longan_tile u_tile_7 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[255:224]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[7]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[6]),
    .win_prev2     (win_out[5]),
    .win_next1     (win_out[8]),
    .win_next2     (win_out[9]),
    .win_out       (win_out[7]),
    .win_out_early (win_early[7]),
    .out_valid     (out_valid[7]),
    .out_data      (out_data[191:168]),
    .grad_valid    (grad_valid[7]),
    .grad_a_re     (grad_a_re[127:112]),
    .grad_a_im     (grad_a_im[127:112]),
    .grad_b_re     (grad_b_re[127:112]),
    .grad_b_im     (grad_b_im[127:112]),
    .grad_phase    (grad_phase[127:112]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56])
  );

  longan_tile u_tile_8 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[287:256]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[8]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[7]),
    .win_prev2     (win_out[6]),
    .win_next1     (win_out[9]),
    .win_next2     (win_out[10]),
    .win_out       (win_out[8]),
    .win_out_early (win_early[8]),
    .out_valid     (out_valid[8]),
    .out_data      (out_data[215:192]),
    .grad_valid    (grad_valid[8]),
    .grad_a_re     (grad_a_re[143:128]),
    .grad_a_im     (grad_a_im[143:128]),
    .grad_b_re     (grad_b_re[143:128]),
    .grad_b_im     (grad_b_im[143:128]),
    .grad_phase    (grad_phase[143:128]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[71:64]),
    .scan_out      (scan_out[71:64])
  );

  longan_tile u_tile_9 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[319:288]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[9]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[8]),
    .win_prev2     (win_out[7]),
    .win_next1     (win_out[10]),
    .win_next2     (win_out[11]),
    .win_out       (win_out[9]),
    .win_out_early (win_early[9]),
    .out_valid     (out_valid[9]),
    .out_data      (out_data[239:216]),
    .grad_valid    (grad_valid[9]),
    .grad_a_re     (grad_a_re[159:144]),
    .grad_a_im     (grad_a_im[159:144]),
    .grad_b_re     (grad_b_re[159:144]),
    .grad_b_im     (grad_b_im[159:144]),
    .grad_phase    (grad_phase[159:144]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[79:72]),
    .scan_out      (scan_out[79:72])
  );

  longan_tile u_tile_10 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[351:320]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[10]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[9]),
    .win_prev2     (win_out[8]),
    .win_next1     (win_out[11]),
    .win_next2     (win_out[12]),
    .win_out       (win_out[10]),
    .win_out_early (win_early[10]),
    .out_valid     (out_valid[10]),
    .out_data      (out_data[263:240]),
    .grad_valid    (grad_valid[10]),
    .grad_a_re     (grad_a_re[175:160]),
    .grad_a_im     (grad_a_im[175:160]),
    .grad_b_re     (grad_b_re[175:160]),
    .grad_b_im     (grad_b_im[175:160]),
    .grad_phase    (grad_phase[175:160]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[87:80]),
    .scan_out      (scan_out[87:80])
  );

  longan_tile u_tile_11 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[383:352]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[11]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[10]),
    .win_prev2     (win_out[9]),
    .win_next1     (win_out[12]),
    .win_next2     (win_out[13]),
    .win_out       (win_out[11]),
    .win_out_early (win_early[11]),
    .out_valid     (out_valid[11]),
    .out_data      (out_data[287:264]),
    .grad_valid    (grad_valid[11]),
    .grad_a_re     (grad_a_re[191:176]),
    .grad_a_im     (grad_a_im[191:176]),
    .grad_b_re     (grad_b_re[191:176]),
    .grad_b_im     (grad_b_im[191:176]),
    .grad_phase    (grad_phase[191:176]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[95:88]),
    .scan_out      (scan_out[95:88])
  );

  longan_tile u_tile_12 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[415:384]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[12]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[11]),
    .win_prev2     (win_out[10]),
    .win_next1     (win_out[13]),
    .win_next2     (win_out[14]),
    .win_out       (win_out[12]),
    .win_out_early (win_early[12]),
    .out_valid     (out_valid[12]),
    .out_data      (out_data[311:288]),
    .grad_valid    (grad_valid[12]),
    .grad_a_re     (grad_a_re[207:192]),
    .grad_a_im     (grad_a_im[207:192]),
    .grad_b_re     (grad_b_re[207:192]),
    .grad_b_im     (grad_b_im[207:192]),
    .grad_phase    (grad_phase[207:192]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[103:96]),
    .scan_out      (scan_out[103:96])
  );

  longan_tile u_tile_13 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[447:416]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[13]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[12]),
    .win_prev2     (win_out[11]),
    .win_next1     (win_out[14]),
    .win_next2     (win_out[15]),
    .win_out       (win_out[13]),
    .win_out_early (win_early[13]),
    .out_valid     (out_valid[13]),
    .out_data      (out_data[335:312]),
    .grad_valid    (grad_valid[13]),
    .grad_a_re     (grad_a_re[223:208]),
    .grad_a_im     (grad_a_im[223:208]),
    .grad_b_re     (grad_b_re[223:208]),
    .grad_b_im     (grad_b_im[223:208]),
    .grad_phase    (grad_phase[223:208]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[111:104]),
    .scan_out      (scan_out[111:104])
  );

  longan_tile u_tile_14 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[479:448]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[14]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[13]),
    .win_prev2     (win_out[12]),
    .win_next1     (win_out[15]),
    .win_next2     (next_0),
    .win_out       (win_out[14]),
    .win_out_early (win_early[14]),
    .out_valid     (out_valid[14]),
    .out_data      (out_data[359:336]),
    .grad_valid    (grad_valid[14]),
    .grad_a_re     (grad_a_re[239:224]),
    .grad_a_im     (grad_a_im[239:224]),
    .grad_b_re     (grad_b_re[239:224]),
    .grad_b_im     (grad_b_im[239:224]),
    .grad_phase    (grad_phase[239:224]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[119:112]),
    .scan_out      (scan_out[119:112])
  );

  longan_tile u_tile_15 (
    .clk           (clk),
    .rst_n         (reset_dist_n),
    .in_valid      (in_valid),
    .in_data       (in_data[511:480]),
    .coef_a_re     (coef[0]),
    .coef_a_im     (coef[1]),
    .coef_b_re     (coef[2]),
    .coef_b_im     (coef[3]),
    .coef_cos      (coef_cos),
    .coef_sin      (coef_sin),
    .ctl_grad_en   (grad_enable[15]),
    .ctl_phase_en  (phase_enable),
    .win_prev1     (win_out[14]),
    .win_prev2     (win_out[13]),
    .win_next1     (next_0),
    .win_next2     (next_1),
    .win_out       (win_out[15]),
    .win_out_early (win_early[15]),
    .out_valid     (out_valid[15]),
    .out_data      (out_data[383:360]),
    .grad_valid    (grad_valid[15]),
    .grad_a_re     (grad_a_re[255:240]),
    .grad_a_im     (grad_a_im[255:240]),
    .grad_b_re     (grad_b_re[255:240]),
    .grad_b_im     (grad_b_im[255:240]),
    .grad_phase    (grad_phase[255:240]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[127:120]),
    .scan_out      (scan_out[127:120])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after the floorplan.
  assign scan_out[131:128] = '0;

endmodule
