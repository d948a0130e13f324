// Runs the bench on the RTL and records the ports of all sixteen tiles.
`timescale 1ns/1ps

`define RECORD_TILE(N) \
  tile_recorder #(.TILE(N)) u_record_``N ( \
    .clk           (bench.clk), \
    .rst_n         (bench.dut.u_tile_``N.rst_n), \
    .in_valid      (bench.dut.u_tile_``N.in_valid), \
    .in_data       (bench.dut.u_tile_``N.in_data), \
    .coef_a_re     (bench.dut.u_tile_``N.coef_a_re), \
    .coef_a_im     (bench.dut.u_tile_``N.coef_a_im), \
    .coef_b_re     (bench.dut.u_tile_``N.coef_b_re), \
    .coef_b_im     (bench.dut.u_tile_``N.coef_b_im), \
    .coef_cos      (bench.dut.u_tile_``N.coef_cos), \
    .coef_sin      (bench.dut.u_tile_``N.coef_sin), \
    .ctl_grad_en   (bench.dut.u_tile_``N.ctl_grad_en), \
    .ctl_phase_en  (bench.dut.u_tile_``N.ctl_phase_en), \
    .win_prev1     (bench.dut.u_tile_``N.win_prev1), \
    .win_prev2     (bench.dut.u_tile_``N.win_prev2), \
    .win_next1     (bench.dut.u_tile_``N.win_next1), \
    .win_next2     (bench.dut.u_tile_``N.win_next2), \
    .scan_en       (bench.dut.u_tile_``N.scan_en), \
    .win_out       (bench.dut.u_tile_``N.win_out), \
    .win_out_early (bench.dut.u_tile_``N.win_out_early), \
    .out_valid     (bench.dut.u_tile_``N.out_valid), \
    .out_data      (bench.dut.u_tile_``N.out_data), \
    .grad_valid    (bench.dut.u_tile_``N.grad_valid), \
    .grad_a_re     (bench.dut.u_tile_``N.grad_a_re), \
    .grad_a_im     (bench.dut.u_tile_``N.grad_a_im), \
    .grad_b_re     (bench.dut.u_tile_``N.grad_b_re), \
    .grad_b_im     (bench.dut.u_tile_``N.grad_b_im), \
    .grad_phase    (bench.dut.u_tile_``N.grad_phase) \
  );

module tile_record_tb;

  longan_tb bench ();

  `RECORD_TILE(0)
  `RECORD_TILE(1)
  `RECORD_TILE(2)
  `RECORD_TILE(3)
  `RECORD_TILE(4)
  `RECORD_TILE(5)
  `RECORD_TILE(6)
  `RECORD_TILE(7)
  `RECORD_TILE(8)
  `RECORD_TILE(9)
  `RECORD_TILE(10)
  `RECORD_TILE(11)
  `RECORD_TILE(12)
  `RECORD_TILE(13)
  `RECORD_TILE(14)
  `RECORD_TILE(15)

endmodule
