// Operand isolation: a bus held at zero while its enable is low.
module lgn_isolate #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             enable,
  output logic [WIDTH-1:0] data_out
);

  // Kit AND cells, so that synthesis keeps the isolation at the operand and
  // does not move it behind the logic that it protects.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_L u_and (
      .A (data_in[bit_index]),
      .B (enable),
      .Y (data_out[bit_index])
    );
  end

endmodule
