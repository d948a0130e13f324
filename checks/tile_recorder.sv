// Writes one tile's ports on every falling clock edge, for replay on its netlist.
module tile_recorder
  import lgn_pkg::*;
#(
  parameter int TILE = 0
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   in_valid,
  input logic [31:0]            in_data,
  input logic [COEF_W-1:0]      coef_a_re,
  input logic [COEF_W-1:0]      coef_a_im,
  input logic [COEF_W-1:0]      coef_b_re,
  input logic [COEF_W-1:0]      coef_b_im,
  input logic [COEF_W-1:0]      coef_cos,
  input logic [COEF_W-1:0]      coef_sin,
  input logic                   ctl_grad_en,
  input logic [TEST_PHASES-1:0] ctl_phase_en,
  input logic [WIN_W-1:0]       win_prev1,
  input logic [WIN_W-1:0]       win_prev2,
  input logic [WIN_W-1:0]       win_next1,
  input logic [WIN_W-1:0]       win_next2,
  input logic                   scan_en,
  input logic [WIN_W-1:0]       win_out,
  input logic [WIN_W-1:0]       win_out_early,
  input logic                   out_valid,
  input logic [23:0]            out_data,
  input logic                   grad_valid,
  input logic [GRAD_W-1:0]      grad_a_re,
  input logic [GRAD_W-1:0]      grad_a_im,
  input logic [GRAD_W-1:0]      grad_b_re,
  input logic [GRAD_W-1:0]      grad_b_im,
  input logic [GRAD_W-1:0]      grad_phase
);

  int    inputs_file;
  int    outputs_file;
  string folder;

  initial begin
    if (!$value$plusargs("record_dir=%s", folder)) begin
      $display("RECORD FAIL: no +record_dir=FOLDER given");
      $finish;
    end
    inputs_file = $fopen($sformatf("%s/tile_%0d_in.hex", folder, TILE), "w");
    outputs_file = $fopen($sformatf("%s/tile_%0d_out.hex", folder, TILE), "w");
    if (inputs_file == 0 || outputs_file == 0) begin
      $display("RECORD FAIL: cannot write into %s", folder);
      $finish;
    end
    if (TILE == 0)
      write_ports();
  end

  // Names and widths of the recorded ports, most significant first
  task automatic write_ports();
    int ports_file;

    ports_file = $fopen($sformatf("%s/ports.txt", folder), "w");
    $fdisplay(ports_file, "in rst_n %0d", $bits(rst_n));
    $fdisplay(ports_file, "in in_valid %0d", $bits(in_valid));
    $fdisplay(ports_file, "in in_data %0d", $bits(in_data));
    $fdisplay(ports_file, "in coef_a_re %0d", $bits(coef_a_re));
    $fdisplay(ports_file, "in coef_a_im %0d", $bits(coef_a_im));
    $fdisplay(ports_file, "in coef_b_re %0d", $bits(coef_b_re));
    $fdisplay(ports_file, "in coef_b_im %0d", $bits(coef_b_im));
    $fdisplay(ports_file, "in coef_cos %0d", $bits(coef_cos));
    $fdisplay(ports_file, "in coef_sin %0d", $bits(coef_sin));
    $fdisplay(ports_file, "in ctl_grad_en %0d", $bits(ctl_grad_en));
    $fdisplay(ports_file, "in ctl_phase_en %0d", $bits(ctl_phase_en));
    $fdisplay(ports_file, "in win_prev1 %0d", $bits(win_prev1));
    $fdisplay(ports_file, "in win_prev2 %0d", $bits(win_prev2));
    $fdisplay(ports_file, "in win_next1 %0d", $bits(win_next1));
    $fdisplay(ports_file, "in win_next2 %0d", $bits(win_next2));
    $fdisplay(ports_file, "in scan_en %0d", $bits(scan_en));
    $fdisplay(ports_file, "out win_out %0d", $bits(win_out));
    $fdisplay(ports_file, "out win_out_early %0d", $bits(win_out_early));
    $fdisplay(ports_file, "out out_valid %0d", $bits(out_valid));
    $fdisplay(ports_file, "out out_data %0d", $bits(out_data));
    $fdisplay(ports_file, "out grad_valid %0d", $bits(grad_valid));
    $fdisplay(ports_file, "out grad_a_re %0d", $bits(grad_a_re));
    $fdisplay(ports_file, "out grad_a_im %0d", $bits(grad_a_im));
    $fdisplay(ports_file, "out grad_b_re %0d", $bits(grad_b_re));
    $fdisplay(ports_file, "out grad_b_im %0d", $bits(grad_b_im));
    $fdisplay(ports_file, "out grad_phase %0d", $bits(grad_phase));
    $fclose(ports_file);
  endtask

  always @(negedge clk) begin
    $fdisplay(inputs_file, "%h", {rst_n, in_valid, in_data, coef_a_re, coef_a_im, coef_b_re, coef_b_im,
                                  coef_cos, coef_sin, ctl_grad_en, ctl_phase_en,
                                  win_prev1, win_prev2, win_next1, win_next2, scan_en});
    $fdisplay(outputs_file, "%h", {win_out, win_out_early, out_valid, out_data,
                                   grad_valid, grad_a_re, grad_a_im, grad_b_re, grad_b_im, grad_phase});
  end

  final begin
    $fclose(inputs_file);
    $fclose(outputs_file);
  end

endmodule
