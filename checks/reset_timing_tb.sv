// Times both resets at the top's ports on its RTL, as the interface notes give them (resets).
//
// Core reset, rst_n falling between two clk edges, E1 the next: the core
// still runs at E4, so soft_valid stays high after E1 to E4 under full-rate
// traffic, and soft_valid and soft_qjump are low from E5 while the reset
// lasts. rst_n rising between two edges, E1 the next: a block presented at
// E4 is dropped and one presented at E5 is the first taken.
// Configuration reset, cfg_rst_n falling between two cfg_clk edges, F1 the
// next: a request is still taken at F1 and at F2 and acknowledged in the
// cycle after, and none is taken from F3 while the reset lasts, with
// reg_ack low and reg_rdata 0. cfg_rst_n rising, F1 the next: a request held
// through the reset is taken at F3, not before.
`timescale 1ns/1ps

module reset_timing_tb;

  localparam real CLK_PERIOD = 1.07;
  localparam real CFG_PERIOD = 4.0;
  localparam real RESET_NS   = 48.0;
  localparam int  SETTLE     = 40;         // cfg_clk cycles after the first release
  localparam int  TRAFFIC    = 200;        // clk cycles of traffic before a core reset
  localparam int  HOLD       = 20;         // clk cycles of a core reset
  localparam int  DRAIN      = 100;        // clk cycles watched for outputs after a release
  localparam int  CFG_HOLD   = 8;          // cfg_clk cycles of a configuration reset
  localparam int  ROUNDS     = 8;          // of each sequence; the clocks' phase moves between them

  localparam logic [11:0] ADDR_ID = 12'h000;

  logic           clk       = 1'b0;
  logic           cfg_clk   = 1'b0;
  logic           rst_n     = 1'b0;
  logic           cfg_rst_n = 1'b0;
  logic           eq_valid  = 1'b0;
  logic [511:0]   eq_data   = '0;
  logic           reg_req   = 1'b0;
  logic           reg_write = 1'b0;
  logic [11:0]    reg_addr  = ADDR_ID;
  logic [31:0]    reg_wdata = '0;
  logic           scan_en   = 1'b0;
  logic [131:0]   scan_in   = '0;
  wire            soft_valid;
  wire  [383:0]   soft_data;
  wire            soft_qjump;
  wire            reg_ack;
  wire  [31:0]    reg_rdata;
  wire  [131:0]   scan_out;

  // The self-test's fault: each reset passes one more flop of its own
  // domain before the block, so the block sees it one edge late.
  logic dut_rst_n, dut_cfg_rst_n;
`ifdef RESET_TIMING_LATE
  always @(posedge clk) dut_rst_n <= rst_n;
  always @(posedge cfg_clk) dut_cfg_rst_n <= cfg_rst_n;
`else
  assign dut_rst_n = rst_n;
  assign dut_cfg_rst_n = cfg_rst_n;
`endif

  longan dut (
    .clk        (clk),
    .rst_n      (dut_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (dut_cfg_rst_n),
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

  int misses = 0;
  int checks = 0;

  task automatic expect_that(input bit holds, input string what);
    checks++;
    if (!holds) begin
      misses++;
      $display("RESETTIMING MISS %s at %0.3f ns", what, $realtime);
    end
  endtask

  task automatic random_block();
    for (int word = 0; word < 16; word++) eq_data[word * 32 +: 32] = $urandom;
  endtask

  // CORE RESET
  // Signals are driven and sampled at falling edges, between two rising ones.
  task automatic core_fall();
    eq_valid = 1'b1;
    repeat (TRAFFIC) begin
      @(negedge clk);
      random_block();
    end
    expect_that(soft_valid === 1'b1, "soft_valid high under full-rate traffic before rst_n falls");
    rst_n = 1'b0;
    for (int e = 1; e <= 4; e++) begin
      @(negedge clk);
      random_block();
      expect_that(soft_valid === 1'b1, $sformatf("soft_valid high after E%0d of a falling rst_n", e));
    end
    for (int e = 5; e < HOLD; e++) begin
      @(negedge clk);
      random_block();
      expect_that(soft_valid === 1'b0 && soft_qjump === 1'b0,
                  $sformatf("soft_valid and soft_qjump low after E%0d of a falling rst_n", e));
    end
    eq_valid = 1'b0;
  endtask

  // Releases rst_n with one block presented at edge `pick` after the release
  // and counts the outputs that follow.
  task automatic core_rise(input int pick, input int want);
    int outputs = 0;
    @(negedge clk);
    rst_n = 1'b1;
    for (int e = 1; e <= DRAIN; e++) begin
      eq_valid = (e == pick);
      random_block();
      @(posedge clk);
      #0.001;
      outputs += soft_valid;
      @(negedge clk);
    end
    eq_valid = 1'b0;
    expect_that(outputs == want, $sformatf("%0d outputs from a block presented at E%0d after rst_n rises, want %0d",
                                           outputs, pick, want));
  endtask

  task automatic core_reset(input int pick, input int want);
    core_fall();
    core_rise(pick, want);
  endtask

  // CONFIGURATION RESET
  // A read presented with its first edge at F`first` after cfg_rst_n falls.
  // The host drops a request in the cycle after its acknowledge.
  task automatic cfg_fall(input int first);
    bit ack_seen = 1'b0;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    for (int f = 1; f <= CFG_HOLD; f++) begin
      if (f == first) reg_req = 1'b1;
      @(negedge cfg_clk);
      if (ack_seen) reg_req = 1'b0;
      if (f < first)
        expect_that(reg_ack === 1'b0, $sformatf("no reg_ack after F%0d before the request", f));
      else if (f == first && f <= 2)
        expect_that(reg_ack === 1'b1, $sformatf("reg_ack after F%0d of a falling cfg_rst_n, the request's first edge", f));
      else if (f <= 2)
        expect_that(reg_ack === 1'b0, $sformatf("a single reg_ack, none after F%0d", f));
      else
        expect_that(reg_ack === 1'b0 && reg_rdata === 32'd0,
                    $sformatf("reg_ack low and reg_rdata 0 after F%0d of a falling cfg_rst_n", f));
      ack_seen = (reg_ack === 1'b1);
    end
  endtask

  // Holds a request through the release and checks that F3 takes it.
  task automatic cfg_rise();
    reg_req = 1'b1;
    cfg_rst_n = 1'b1;
    for (int f = 1; f <= 4; f++) begin
      @(negedge cfg_clk);
      expect_that(reg_ack === (f == 3), $sformatf("reg_ack %0s after F%0d of a rising cfg_rst_n",
                                                 f == 3 ? "high" : "low", f));
    end
    reg_req = 1'b0;
    repeat (4) @(negedge cfg_clk);
  endtask

  task automatic cfg_reset(input int first);
    cfg_fall(first);
    cfg_rise();
  endtask

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (SETTLE) @(negedge cfg_clk);
    for (int round = 0; round < ROUNDS; round++) begin
      core_reset(4, 0);
      core_reset(5, 1);
      cfg_reset(1);
      cfg_reset(2);
      cfg_reset(3);
    end
    $display("RESETTIMING %0d expectations, %0d rounds", checks, ROUNDS);
    $display("FIGURE reset_timing_misses %0d", misses);
    $display("RESETTIMING DONE");
    $finish;
  end

endmodule
