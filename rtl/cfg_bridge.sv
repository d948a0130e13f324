// Configuration crossing: the core's copy of the shadows, the snapshot and the handshake's core side.
module cfg_bridge
  import lgn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,              // from the distribution register
  input  logic                      cfg_clk,
  input  logic                      rst_n_pin,          // pins, asynchronous
  input  logic                      cfg_rst_n_pin,
  input  logic                      scan_en,

  // HANDSHAKE, CONFIGURATION SIDE
  input  logic                      commit_request,
  input  logic                      snapshot_request,
  output logic                      core_live,          // cfg_clk domain
  output logic                      core_ack,           // cfg_clk domain

  // SHADOW REGISTERS, HELD WHILE A REQUEST IS UP
  input  logic                      shadow_freeze,
  input  logic                      shadow_reload,
  input  logic [15:0]               shadow_lane_mask,
  input  logic [TEST_PHASES-1:0]    shadow_phase_mask,
  input  logic [4:0]                shadow_mu_a,
  input  logic [4:0]                shadow_mu_b,
  input  logic [4:0]                shadow_kp,
  input  logic [4:0]                shadow_ki,
  input  logic [PHASE_W-1:0]        shadow_phase_init,
  input  logic [FREQ_W-1:0]         shadow_freq_init,
  input  logic [COEF_W-1:0]         shadow_a_init_re,
  input  logic [COEF_W-1:0]         shadow_a_init_im,
  input  logic [COEF_W-1:0]         shadow_b_init_re,
  input  logic [COEF_W-1:0]         shadow_b_init_im,

  // CORE CONFIGURATION
  output logic                      config_loaded,      // the copy was loaded at the last edge
  output logic                      freeze,
  output logic                      reload,             // one cycle, the edge after the load
  output logic [15:0]               lane_mask,
  output logic [TEST_PHASES-1:0]    phase_mask,
  output logic [4:0]                mu_a,
  output logic [4:0]                mu_b,
  output logic [4:0]                kp,
  output logic [4:0]                ki,
  output logic [PHASE_W-1:0]        phase_init,
  output logic [FREQ_W-1:0]         freq_init,
  output logic [COEF_W-1:0]         a_init_re,
  output logic [COEF_W-1:0]         a_init_im,
  output logic [COEF_W-1:0]         b_init_re,
  output logic [COEF_W-1:0]         b_init_im,

  // CORE STATUS
  input  logic [PHASE_W-1:0]        phase,
  input  logic [1:0]                quadrant,
  input  logic [FREQ_W-1:0]         freq,
  input  logic [4*COEF_W-1:0]       coef,               // {Kb_im, Kb_re, Ka_im, Ka_re}
  input  logic [15:0]               steps,

  // SNAPSHOT, HELD WHILE THE ACKNOWLEDGE IS UP
  output logic                      snap_defaults,
  output logic [PHASE_W-1:0]        snap_phase,
  output logic [1:0]                snap_quadrant,
  output logic [FREQ_W-1:0]         snap_freq,
  output logic [4*COEF_W-1:0]       snap_coef,
  output logic [15:0]               snap_steps
);

  // SYNCHRONIZERS
  logic config_live;                                    // configuration side out of reset
  logic commit_seen;
  logic snapshot_seen;
  logic ack;

  lgn_sync u_sync_config_reset (
    .clk (clk),
    .d   (cfg_rst_n_pin),
    .q   (config_live)
  );

  lgn_sync u_sync_commit (
    .clk (clk),
    .d   (commit_request),
    .q   (commit_seen)
  );

  lgn_sync u_sync_snapshot (
    .clk (clk),
    .d   (snapshot_request),
    .q   (snapshot_seen)
  );

  lgn_sync u_sync_core_reset (
    .clk (cfg_clk),
    .d   (rst_n_pin),
    .q   (core_live)
  );

  lgn_sync u_sync_ack (
    .clk (cfg_clk),
    .d   (ack),
    .q   (core_ack)
  );

  // RESET
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // HANDSHAKE, CORE SIDE
  // A request that is still up when either reset ends counts as old, so the
  // core loads only on a request raised after it.
  logic request_old;
  logic commit_load;
  logic snapshot_load;

  assign commit_load   = commit_seen & ~request_old & reset_n_q & config_live;
  assign snapshot_load = snapshot_seen & ~request_old & reset_n_q & config_live;

  always_ff @(posedge clk) begin
    request_old <= commit_seen | snapshot_seen;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q || !config_live) ack <= 1'b0;
    else                            ack <= (commit_seen | snapshot_seen) & (ack | commit_load | snapshot_load);
  end

  // CORE CONFIGURATION
  logic config_clk;
  logic reload_armed;
  logic defaults;

  lgn_clock_gate u_gate_config (
    .clk     (clk),
    .en      (commit_load | ~reset_n_q),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n_q) begin
      freeze       <= 1'b0;
      reload_armed <= 1'b0;
      lane_mask    <= LANE_MASK_DEFAULT;
      phase_mask   <= '1;
      mu_a         <= MU_A_DEFAULT;
      mu_b         <= MU_B_DEFAULT;
      kp           <= KP_DEFAULT;
      ki           <= KI_DEFAULT;
      phase_init   <= '0;
      freq_init    <= '0;
      a_init_re    <= ONE;
      a_init_im    <= '0;
      b_init_re    <= '0;
      b_init_im    <= '0;
    end else begin
      freeze       <= shadow_freeze;
      reload_armed <= shadow_reload;
      lane_mask    <= shadow_lane_mask;
      phase_mask   <= shadow_phase_mask;
      mu_a         <= shadow_mu_a;
      mu_b         <= shadow_mu_b;
      kp           <= shadow_kp;
      ki           <= shadow_ki;
      phase_init   <= shadow_phase_init;
      freq_init    <= shadow_freq_init;
      a_init_re    <= shadow_a_init_re;
      a_init_im    <= shadow_a_init_im;
      b_init_re    <= shadow_b_init_re;
      b_init_im    <= shadow_b_init_im;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      config_loaded <= 1'b0;
      defaults      <= 1'b1;
    end else begin
      config_loaded <= commit_load;
      if (commit_load) defaults <= 1'b0;
    end
  end

  assign reload = config_loaded & reload_armed;

  // SNAPSHOT
  logic snapshot_clk;

  lgn_clock_gate u_gate_snapshot (
    .clk     (clk),
    .en      (snapshot_load | ~reset_n_q),
    .test_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_defaults <= defaults;
    snap_phase    <= phase;
    snap_quadrant <= quadrant;
    snap_freq     <= freq;
    snap_coef     <= coef;
    snap_steps    <= steps;
  end

endmodule
