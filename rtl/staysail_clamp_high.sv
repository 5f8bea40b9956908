// Isolation clamp to 1 built from kit OR2 cells.
module staysail_clamp_high #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data,
  input  logic             iso,
  output logic [WIDTH-1:0] clamped
);

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    OR2x2_ASAP7_75t_L u_or (
      .A (data[i]),
      .B (iso),
      .Y (clamped[i])
    );
  end

endmodule
