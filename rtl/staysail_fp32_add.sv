// Three-stage FP32 adder with round to nearest even and subnormals flushed to zero.
module staysail_fp32_add
  import staysail_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // INPUT REGISTERS
  logic [31:0] in_a;
  logic [31:0] in_b;

  always_ff @(posedge clk) begin
    in_a <= a;
    in_b <= b;
  end

  // STAGE 1: CLASSIFY, ORDER AND ALIGN
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        swap;
  logic [30:0] big_magnitude;
  logic [30:0] small_magnitude;
  logic [23:0] big_mantissa;
  logic [23:0] small_mantissa;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  exponent_difference;
  logic [4:0]  align_shift;
  logic [50:0] small_wide;
  logic [26:0] small_aligned;

  assign a_nan = (in_a[30:23] == 8'hFF) && (in_a[22:0] != 23'd0);
  assign b_nan = (in_b[30:23] == 8'hFF) && (in_b[22:0] != 23'd0);
  assign a_inf = (in_a[30:23] == 8'hFF) && (in_a[22:0] == 23'd0);
  assign b_inf = (in_b[30:23] == 8'hFF) && (in_b[22:0] == 23'd0);

  // A zero exponent flushes the operand to a zero of its own sign.
  assign a_magnitude = (in_a[30:23] == 8'd0) ? 31'd0 : in_a[30:0];
  assign b_magnitude = (in_b[30:23] == 8'd0) ? 31'd0 : in_b[30:0];

  assign swap = b_magnitude > a_magnitude;
  assign big_magnitude = swap ? b_magnitude : a_magnitude;
  assign small_magnitude = swap ? a_magnitude : b_magnitude;

  assign big_mantissa = {big_magnitude[30:23] != 8'd0, big_magnitude[22:0]};
  assign small_mantissa = {small_magnitude[30:23] != 8'd0, small_magnitude[22:0]};

  // Both differences are formed beside the magnitude compare, which keeps the subtraction off the swap path.
  assign a_minus_b = a_magnitude[30:23] - b_magnitude[30:23];
  assign b_minus_a = b_magnitude[30:23] - a_magnitude[30:23];
  assign exponent_difference = swap ? b_minus_a : a_minus_b;

  // Shifts of 27 and more leave only the sticky bit.
  assign align_shift = (exponent_difference > 8'd27) ? 5'd27 : exponent_difference[4:0];
  assign small_wide = {small_mantissa, 27'd0} >> align_shift;
  assign small_aligned = {small_wide[50:25], small_wide[24:0] != 25'd0};

  // STAGE 1 REGISTERS
  logic        s1_sign;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_big;
  logic [26:0] s1_small;
  logic        s1_subtract;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_sign <= swap ? in_b[31] : in_a[31];
    s1_exponent <= big_magnitude[30:23];
    s1_big <= big_mantissa;
    s1_small <= small_aligned;
    s1_subtract <= in_a[31] ^ in_b[31];
    s1_nan <= a_nan || b_nan || (a_inf && b_inf && (in_a[31] != in_b[31]));
    s1_inf <= a_inf || b_inf;
    s1_inf_sign <= a_inf ? in_a[31] : in_b[31];
  end

  // STAGE 2: ADD AND COUNT LEADING ZEROS
  logic [27:0] big_extended;
  logic [27:0] small_extended;
  logic [27:0] raw_sum;
  logic [4:0]  leading_zeros;

  assign big_extended = {1'b0, s1_big, 3'b000};
  assign small_extended = {1'b0, s1_small};
  // One adder serves both signs: a subtraction adds the complement and a carry in.
  assign raw_sum = big_extended + (small_extended ^ {28{s1_subtract}}) + {27'd0, s1_subtract};

  always_comb begin
    leading_zeros = 5'd0;
    for (int i = 0; i <= 26; i++) begin
      if (raw_sum[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  // STAGE 2 REGISTERS
  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_sum;
  logic [4:0]  s2_leading_zeros;
  logic        s2_subtract;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_exponent <= s1_exponent;
    s2_sum <= raw_sum;
    s2_leading_zeros <= leading_zeros;
    s2_subtract <= s1_subtract;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // STAGE 3: NORMALIZE, ROUND AND PACK
  logic [26:0] normalized;
  logic signed [9:0] normalized_exponent;
  logic        round_up;
  logic [24:0] rounded;
  logic signed [9:0] final_exponent;
  logic [22:0] final_fraction;

  always_comb begin
    if (s2_sum[27]) begin
      normalized = {s2_sum[27:2], s2_sum[1] | s2_sum[0]};
      normalized_exponent = $signed({2'b00, s2_exponent}) + 10'sd1;
    end else begin
      normalized = s2_sum[26:0] << s2_leading_zeros;
      normalized_exponent = $signed({2'b00, s2_exponent}) - $signed({5'd0, s2_leading_zeros});
    end
  end

  assign round_up = normalized[2] && (normalized[1] || normalized[0] || normalized[3]);
  assign rounded = {1'b0, normalized[26:3]} + {24'd0, round_up};
  assign final_exponent = normalized_exponent + $signed({9'd0, rounded[24]});
  assign final_fraction = rounded[24] ? rounded[23:1] : rounded[22:0];

  always_comb begin
    if (s2_nan) begin
      sum = FP32_CANONICAL_NAN;
    end else if (s2_inf) begin
      sum = {s2_inf_sign, 8'hFF, 23'd0};
    end else if (s2_sum == 28'd0) begin
      sum = {s2_sign && !s2_subtract, 31'd0};
    end else if (final_exponent >= 10'sd255) begin
      sum = {s2_sign, 8'hFF, 23'd0};
    end else if (final_exponent <= 10'sd0) begin
      sum = {s2_sign, 31'd0};
    end else begin
      sum = {s2_sign, final_exponent[7:0], final_fraction};
    end
  end

endmodule
