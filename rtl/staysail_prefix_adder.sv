// 32-bit Kogge-Stone adder built from generate and propagate cells.
module staysail_prefix_adder (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // The carry out of bit 31 is not needed, so every level stops at bit 30.
  logic [30:0] gen0;
  logic [31:0] prop0;
  logic [30:0] gen1;
  logic [30:2] prop1;
  logic [30:0] gen2;
  logic [30:4] prop2;
  logic [30:0] gen3;
  logic [30:8] prop3;
  logic [30:0] gen4;
  logic [30:16] prop4;
  logic [30:0] carry;

  // BIT CELLS
  assign gen0 = a[30:0] & b[30:0];
  assign prop0 = a ^ b;

  // SPAN 1
  assign gen1[0] = gen0[0];
  for (genvar i = 1; i < 31; i++) begin : g_span1
    assign gen1[i] = gen0[i] | (prop0[i] & gen0[i-1]);
    if (i >= 2) begin : g_prop
      assign prop1[i] = prop0[i] & prop0[i-1];
    end
  end

  // SPAN 2
  for (genvar i = 0; i < 31; i++) begin : g_span2
    if (i < 2) begin : g_pass
      assign gen2[i] = gen1[i];
    end else begin : g_cell
      assign gen2[i] = gen1[i] | (prop1[i] & gen1[i-2]);
    end
    if (i >= 4) begin : g_prop
      assign prop2[i] = prop1[i] & prop1[i-2];
    end
  end

  // SPAN 4
  for (genvar i = 0; i < 31; i++) begin : g_span4
    if (i < 4) begin : g_pass
      assign gen3[i] = gen2[i];
    end else begin : g_cell
      assign gen3[i] = gen2[i] | (prop2[i] & gen2[i-4]);
    end
    if (i >= 8) begin : g_prop
      assign prop3[i] = prop2[i] & prop2[i-4];
    end
  end

  // SPAN 8
  for (genvar i = 0; i < 31; i++) begin : g_span8
    if (i < 8) begin : g_pass
      assign gen4[i] = gen3[i];
    end else begin : g_cell
      assign gen4[i] = gen3[i] | (prop3[i] & gen3[i-8]);
    end
    if (i >= 16) begin : g_prop
      assign prop4[i] = prop3[i] & prop3[i-8];
    end
  end

  // SPAN 16
  for (genvar i = 0; i < 31; i++) begin : g_span16
    if (i < 16) begin : g_pass
      assign carry[i] = gen4[i];
    end else begin : g_cell
      assign carry[i] = gen4[i] | (prop4[i] & gen4[i-16]);
    end
  end

  // SUM
  assign sum = prop0 ^ {carry, 1'b0};

endmodule
