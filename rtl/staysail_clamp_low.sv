// Isolation clamp to 0 built from kit AND2 cells.
module staysail_clamp_low #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data,
  input  logic             iso,
  output logic [WIDTH-1:0] clamped
);

  logic iso_n;

  assign iso_n = ~iso;

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    AND2x2_ASAP7_75t_L u_and (
      .A (data[i]),
      .B (iso_n),
      .Y (clamped[i])
    );
  end

endmodule
