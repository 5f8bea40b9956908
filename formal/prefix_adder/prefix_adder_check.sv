// Property wrapper: the prefix adder matches the built-in addition for every input.
module prefix_adder_check (
  input logic [31:0] a,
  input logic [31:0] b
);

  logic [31:0] sum;

  staysail_prefix_adder u_adder (
    .a   (a),
    .b   (b),
    .sum (sum)
  );

  always_comb begin
    assert (sum == a + b);
  end

endmodule
