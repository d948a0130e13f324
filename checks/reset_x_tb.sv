// Runs the top's RTL from unknown state through both resets and watches its control signals.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD   = 1.07;
  localparam real CFG_PERIOD   = 4.0;
  localparam real RESET_NS     = 48.0;     // 12 cfg_clk and 44 clk cycles
  localparam int  SETTLE       = 40;       // clk cycles after release before checking
  localparam int  CHECK_CYCLES = 100;

  logic           clk       = 1'b0;
  logic           cfg_clk   = 1'b0;
  logic           rst_n     = 1'b0;
  logic           cfg_rst_n = 1'b0;
  logic           eq_valid  = 1'b0;
  logic [511:0]   eq_data   = '0;
  logic           reg_req   = 1'b0;
  logic           reg_write = 1'b0;
  logic [11:0]    reg_addr  = '0;
  logic [31:0]    reg_wdata = '0;
  logic           scan_en   = 1'b0;
  logic [131:0]   scan_in   = '0;
  wire            soft_valid;
  wire  [383:0]   soft_data;
  wire            soft_qjump;
  wire            reg_ack;
  wire  [31:0]    reg_rdata;
  wire  [131:0]   scan_out;

  longan dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .eq_valid   (eq_valid),
    .eq_data    (eq_data),
    .soft_valid (soft_valid),
    .soft_data  (soft_data),
    .soft_qjump (soft_qjump),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

  // WATCHED SIGNALS
  string names [$];
  bit    reported [string];
  int    unknown = 0;

  task automatic watch(input string name, input bit is_unknown);
    if (is_unknown && !reported.exists(name)) begin
      reported[name] = 1'b1;
      unknown++;
      $display("UNKNOWN %s at %0.3f ns", name, $realtime);
    end
  endtask

`ifndef RESET_X_PORTS_ONLY
  `define WATCH_TILE(N) \
    watch(`"u_tile_``N.a_re_q`", $isunknown(dut.u_tile_``N.a_re_q)); \
    watch(`"u_tile_``N.a_im_q`", $isunknown(dut.u_tile_``N.a_im_q)); \
    watch(`"u_tile_``N.b_re_q`", $isunknown(dut.u_tile_``N.b_re_q)); \
    watch(`"u_tile_``N.b_im_q`", $isunknown(dut.u_tile_``N.b_im_q)); \
    watch(`"u_tile_``N.cos_q`", $isunknown(dut.u_tile_``N.cos_q)); \
    watch(`"u_tile_``N.sin_q`", $isunknown(dut.u_tile_``N.sin_q));
`endif

  task automatic check_all();
    watch("soft_valid", $isunknown(soft_valid));
    watch("soft_qjump", $isunknown(soft_qjump));
    watch("reg_ack", $isunknown(reg_ack));
    watch("reg_rdata", $isunknown(reg_rdata));
`ifndef RESET_X_PORTS_ONLY
    for (int part = 0; part < 4; part++) begin
      watch($sformatf("u_matrix.state[%0d]", part), $isunknown(dut.u_matrix.state[part]));
      watch($sformatf("coef[%0d]", part), $isunknown(dut.coef[part]));
    end
    watch("u_phase.phase", $isunknown(dut.u_phase.phase));
    watch("u_phase.freq", $isunknown(dut.u_phase.freq));
    watch("frame_quadrant", $isunknown(dut.frame_quadrant));
    watch("coef_cos", $isunknown(dut.coef_cos));
    watch("coef_sin", $isunknown(dut.coef_sin));
    `WATCH_TILE(0)
    `WATCH_TILE(1)
    `WATCH_TILE(2)
    `WATCH_TILE(3)
    `WATCH_TILE(4)
    `WATCH_TILE(5)
    `WATCH_TILE(6)
    `WATCH_TILE(7)
    `WATCH_TILE(8)
    `WATCH_TILE(9)
    `WATCH_TILE(10)
    `WATCH_TILE(11)
    `WATCH_TILE(12)
    `WATCH_TILE(13)
    `WATCH_TILE(14)
    `WATCH_TILE(15)
`endif
  endtask

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (SETTLE) @(negedge clk);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_all();
    end
    $display("FIGURE unknown_after_reset %0d", unknown);
    $display("RESETX DONE");
    $finish;
  end

endmodule
