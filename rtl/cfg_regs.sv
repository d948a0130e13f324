// Register port: shadow configuration, readable snapshot and the host side of the handshake.
module cfg_regs
  import lgn_pkg::*;
(
  input  logic                      cfg_clk,
  input  logic                      cfg_rst_n,          // pin, asynchronous
  input  logic                      scan_en,

  // REGISTER PORT
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [11:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  // HANDSHAKE
  input  logic                      core_live,          // core out of reset, synchronized
  input  logic                      core_ack,           // synchronized
  output logic                      commit_request,
  output logic                      snapshot_request,

  // SHADOW REGISTERS
  output logic                      freeze,
  output logic                      reload,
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

  // CORE SNAPSHOT, HELD WHILE THE ACKNOWLEDGE IS UP
  input  logic                      core_defaults,
  input  logic [PHASE_W-1:0]        core_phase,
  input  logic [1:0]                core_quadrant,
  input  logic [FREQ_W-1:0]         core_freq,
  input  logic [4*COEF_W-1:0]       core_coef,          // {Kb_im, Kb_re, Ka_im, Ka_re}
  input  logic [15:0]               core_steps
);

  // ADDRESSES
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_LANE_MASK   = 12'h008;
  localparam logic [11:0] ADDR_PHASE_MASK  = 12'h00C;
  localparam logic [11:0] ADDR_GAIN        = 12'h010;
  localparam logic [11:0] ADDR_PHASE_INIT  = 12'h014;
  localparam logic [11:0] ADDR_FREQ_INIT   = 12'h018;
  localparam logic [11:0] ADDR_A_INIT      = 12'h01C;
  localparam logic [11:0] ADDR_B_INIT      = 12'h020;
  localparam logic [11:0] ADDR_COMMIT      = 12'h040;
  localparam logic [11:0] ADDR_SNAPSHOT    = 12'h044;
  localparam logic [11:0] ADDR_STATUS      = 12'h048;
  localparam logic [11:0] ADDR_SNAP_PHASE  = 12'h04C;
  localparam logic [11:0] ADDR_SNAP_FREQ   = 12'h050;
  localparam logic [11:0] ADDR_SNAP_A      = 12'h054;
  localparam logic [11:0] ADDR_SNAP_B      = 12'h058;
  localparam logic [11:0] ADDR_SNAP_QSTEPS = 12'h05C;

  localparam logic [31:0] ID_VALUE = {16'h4C47, 8'h01, 8'(TEST_PHASES)};

  // RESET
  // The synchronized reset is used as it is, so the port takes its first
  // request at the third edge after release.
  logic reset_n;

  lgn_sync u_sync_cfg_reset (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (reset_n)
  );

  // TRANSFER DECODE
  typedef enum logic [1:0] {
    IDLE,                  // takes a transfer
    WAIT_CORE,             // holds a commit or snapshot until the core is out of reset
    WAIT_ACK,              // request up
    WAIT_DROP              // request down, core acknowledge still up
  } handshake_state_t;

  handshake_state_t state;
  logic             take;
  logic             crossing;
  logic             shadow_write;
  logic             can_request;
  logic             snapshot_kind;
  logic             ack_arrived;

  assign take         = (state == IDLE) & reg_req & ~reg_ack;
  assign crossing     = reg_write & ((reg_addr == ADDR_COMMIT) | (reg_addr == ADDR_SNAPSHOT));
  assign shadow_write = take & reg_write & (reg_addr inside {ADDR_CTRL, ADDR_LANE_MASK, ADDR_PHASE_MASK,
                        ADDR_GAIN, ADDR_PHASE_INIT, ADDR_FREQ_INIT, ADDR_A_INIT, ADDR_B_INIT});
  assign can_request  = core_live & ~core_ack;
  assign ack_arrived  = (state == WAIT_ACK) & core_live & core_ack;

  // HANDSHAKE
  // A core reset during the handshake drops the request, and the transfer
  // is run again once the core is out of reset.
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      state            <= IDLE;
      snapshot_kind    <= 1'b0;
      commit_request   <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take && crossing) begin
            snapshot_kind <= (reg_addr == ADDR_SNAPSHOT);
            if (can_request) begin
              commit_request   <= (reg_addr == ADDR_COMMIT);
              snapshot_request <= (reg_addr == ADDR_SNAPSHOT);
              state            <= WAIT_ACK;
            end else begin
              state <= WAIT_CORE;
            end
          end
        end
        WAIT_CORE: begin
          if (can_request) begin
            commit_request   <= ~snapshot_kind;
            snapshot_request <= snapshot_kind;
            state            <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (!core_live) begin
            commit_request   <= 1'b0;
            snapshot_request <= 1'b0;
            state            <= WAIT_CORE;
          end else if (core_ack) begin
            commit_request   <= 1'b0;
            snapshot_request <= 1'b0;
            state            <= WAIT_DROP;
          end
        end
        WAIT_DROP: begin
          if (!core_ack) state <= IDLE;
        end
      endcase
    end
  end

  // ACKNOWLEDGE AND READ DATA
  logic        read_clk;
  logic [31:0] read_value;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) reg_ack <= 1'b0;
    else          reg_ack <= (take & ~crossing) | ack_arrived;
  end

  lgn_clock_gate u_gate_read (
    .clk     (cfg_clk),
    .en      (take | reg_ack | ~reset_n),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!reset_n)                 reg_rdata <= '0;
    else if (take && !reg_write)  reg_rdata <= read_value;
    else                          reg_rdata <= '0;
  end

  // SHADOW REGISTERS
  // The zero offset is always searched, so a valid symbol always has an
  // eligible test phase. Its enable bit is a constant, not a register.
  logic                   shadow_clk;
  logic [TEST_PHASES-1:0] phase_enable;

  assign phase_mask = phase_enable | (TEST_PHASES'(1) << CENTER);

  lgn_clock_gate u_gate_shadow (
    .clk     (cfg_clk),
    .en      (shadow_write | ~reset_n),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!reset_n) begin
      freeze     <= 1'b0;
      reload     <= 1'b0;
      lane_mask  <= LANE_MASK_DEFAULT;
      phase_enable <= '1;
      mu_a       <= MU_A_DEFAULT;
      mu_b       <= MU_B_DEFAULT;
      kp         <= KP_DEFAULT;
      ki         <= KI_DEFAULT;
      phase_init <= '0;
      freq_init  <= '0;
      a_init_re  <= ONE;
      a_init_im  <= '0;
      b_init_re  <= '0;
      b_init_im  <= '0;
    end else begin
      if (reg_addr == ADDR_CTRL) begin
        freeze <= reg_wdata[0];
        reload <= reg_wdata[1];
      end
      if (reg_addr == ADDR_LANE_MASK)  lane_mask  <= reg_wdata[15:0];
      if (reg_addr == ADDR_PHASE_MASK) phase_enable <= reg_wdata[TEST_PHASES-1:0];
      if (reg_addr == ADDR_GAIN) begin
        mu_a <= reg_wdata[4:0];
        mu_b <= reg_wdata[12:8];
        kp   <= reg_wdata[20:16];
        ki   <= reg_wdata[28:24];
      end
      if (reg_addr == ADDR_PHASE_INIT) phase_init <= reg_wdata[15:0];
      if (reg_addr == ADDR_FREQ_INIT)  freq_init  <= reg_wdata[23:0];
      if (reg_addr == ADDR_A_INIT) begin
        a_init_re <= reg_wdata[11:0];
        a_init_im <= reg_wdata[27:16];
      end
      if (reg_addr == ADDR_B_INIT) begin
        b_init_re <= reg_wdata[11:0];
        b_init_im <= reg_wdata[27:16];
      end
    end
  end

  // READABLE SNAPSHOT
  // Copied from the core's held snapshot when its acknowledge arrives, and
  // cleared while the core is in reset.
  logic                   snapshot_clk;
  logic                   snap_defaults;
  logic [PHASE_W-1:0]     snap_phase;
  logic [1:0]             snap_quadrant;
  logic [FREQ_W-1:0]      snap_freq;
  logic [4*COEF_W-1:0]    snap_coef;
  logic [15:0]            snap_steps;

  lgn_clock_gate u_gate_snapshot (
    .clk     (cfg_clk),
    .en      ((ack_arrived & snapshot_kind) | ~core_live | ~reset_n),
    .test_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!reset_n || !core_live) begin
      snap_defaults <= 1'b0;
      snap_phase    <= '0;
      snap_quadrant <= '0;
      snap_freq     <= '0;
      snap_coef     <= '0;
      snap_steps    <= '0;
    end else begin
      snap_defaults <= core_defaults;
      snap_phase    <= core_phase;
      snap_quadrant <= core_quadrant;
      snap_freq     <= core_freq;
      snap_coef     <= core_coef;
      snap_steps    <= core_steps;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (reg_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {30'd0, reload, freeze};
      ADDR_LANE_MASK:   read_value = {16'd0, lane_mask};
      ADDR_PHASE_MASK:  read_value = 32'(phase_mask);
      ADDR_GAIN:        read_value = {3'd0, ki, 3'd0, kp, 3'd0, mu_b, 3'd0, mu_a};
      ADDR_PHASE_INIT:  read_value = {16'd0, phase_init};
      ADDR_FREQ_INIT:   read_value = {8'd0, freq_init};
      ADDR_A_INIT:      read_value = {4'd0, a_init_im, 4'd0, a_init_re};
      ADDR_B_INIT:      read_value = {4'd0, b_init_im, 4'd0, b_init_re};
      ADDR_STATUS:      read_value = {31'd0, snap_defaults};
      ADDR_SNAP_PHASE:  read_value = {14'd0, snap_quadrant, snap_phase};
      ADDR_SNAP_FREQ:   read_value = {8'd0, snap_freq};
      ADDR_SNAP_A:      read_value = {4'd0, snap_coef[23:12], 4'd0, snap_coef[11:0]};
      ADDR_SNAP_B:      read_value = {4'd0, snap_coef[47:36], 4'd0, snap_coef[35:24]};
      ADDR_SNAP_QSTEPS: read_value = {16'd0, snap_steps};
      default:          read_value = '0;
    endcase
  end

endmodule
