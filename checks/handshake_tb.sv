// Times the register port's commit and snapshot handshakes on the top's RTL at the rated clocks.
//
// The interface notes (register port) give, for a write to COMMIT or
// SNAPSHOT taken at the cfg_clk edge T: reg_ack high in the cycle after edge
// T + 3, and the next transfer taken from edge T + 7. The bench presents each
// transfer in the cycle after the previous acknowledge, so a plain transfer
// that follows a handshake must be taken at exactly T + 7. The clocks' ratio
// (4.0 / 1.07 ns) moves their phase from one handshake to the next, and the
// bench counts the phases of clk at T that it saw, in tenths of a clk period.
`timescale 1ns/1ps

module handshake_tb;

`ifdef HANDSHAKE_CFG_PERIOD
  localparam real CFG_PERIOD = `HANDSHAKE_CFG_PERIOD;
`else
  localparam real CFG_PERIOD = 4.0;
`endif
  localparam real CLK_PERIOD  = 1.07;
  localparam real RESET_NS    = 48.0;
  localparam int  SETTLE      = 40;        // cfg_clk cycles after release
  localparam int  HANDSHAKES  = 200;       // of each kind
  localparam int  ACK_EDGE    = 4;         // ack sampled high at T + 4: high in the cycle after T + 3
  localparam int  NEXT_EDGE   = 7;
  localparam int  TIMEOUT     = 64;        // cfg_clk cycles a transfer may wait for its ack

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_GAIN     = 12'h010;
  localparam logic [11:0] ADDR_COMMIT   = 12'h040;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h044;
  localparam logic [11:0] ADDR_STATUS   = 12'h048;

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

  // cfg_clk edges counted from the first
  int edge_count = 0;
  always @(posedge cfg_clk) edge_count <= edge_count + 1;

  int misses   = 0;
  int timeouts = 0;
  int done     = 0;
  bit phase_seen [10];

  // Presents a transfer in the present cycle and returns the edge at which
  // its acknowledge is sampled high. reg_req drops after that edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output int ack_edge, output real taken_time);
    int waited = 0;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    ack_edge  = -1;
    taken_time = -1.0;
    while (ack_edge < 0 && waited < TIMEOUT) begin
      @(posedge cfg_clk);
      #0.001;
      if (waited == 0) taken_time = $realtime - 0.001;
      waited++;
      if (reg_ack) ack_edge = edge_count;
    end
    if (ack_edge < 0) begin
      timeouts++;
      $display("HANDSHAKE TIMEOUT address 0x%03h at %0.3f ns", address, $realtime);
    end
    @(negedge cfg_clk);
    reg_req = 1'b0;
  endtask

  // A plain transfer, a handshake in the cycle after its acknowledge, and a
  // plain read in the cycle after the handshake's acknowledge.
  task automatic handshake(input logic [11:0] address, input string kind);
    int  plain_ack, hs_ack, next_ack, taken;
    real plain_time, hs_time, next_time, phase;
    transfer(1'b1, ADDR_GAIN, 32'h0F07_0303, plain_ack, plain_time);
    transfer(1'b1, address, 32'h1, hs_ack, hs_time);
    transfer(1'b0, ADDR_STATUS, 32'h0, next_ack, next_time);
    // The handshake is presented in the cycle after the plain ack, with the
    // port idle, so it is taken at the edge after that ack.
    taken = plain_ack + 1;
    phase = hs_time - CLK_PERIOD / 2.0;
    phase = (phase - CLK_PERIOD * $floor(phase / CLK_PERIOD)) / CLK_PERIOD;
    phase_seen[int'($floor(10.0 * phase)) % 10] = 1'b1;
    if (hs_ack - taken != ACK_EDGE || next_ack - 1 - taken != NEXT_EDGE) begin
      misses++;
      $display("HANDSHAKE MISS %s taken at edge %0d (%0.3f ns): ack at T + %0d, want T + %0d; next transfer taken at T + %0d, want T + %0d",
               kind, taken, hs_time, hs_ack - taken - 1, ACK_EDGE - 1, next_ack - 1 - taken, NEXT_EDGE);
    end
    done++;
  endtask

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (SETTLE) @(negedge cfg_clk);
    for (int n = 0; n < HANDSHAKES; n++) begin
      handshake(ADDR_COMMIT, "COMMIT");
      handshake(ADDR_SNAPSHOT, "SNAPSHOT");
    end
    begin
      automatic int seen = 0;
      foreach (phase_seen[bin]) seen += phase_seen[bin];
      $display("HANDSHAKE %0d handshakes, clk phases at T seen in %0d of 10 bins", done, seen);
      if (seen < 10) misses++;
    end
    if (done != 2 * HANDSHAKES) misses++;
    $display("FIGURE handshake_misses %0d", misses + timeouts);
    $display("HANDSHAKE DONE");
    $finish;
  end

endmodule
