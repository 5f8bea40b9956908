// One read-add-write lane: macro, forwarding select, integer and FP32 add, write-back.
module staysail_lane
  import staysail_pkg::*;
#(
  localparam int ADDR_BITS = SLOT_BITS + 2
) (
  input  logic                 clk,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_address,
  output logic [63:0]          read_data,
  input  logic [4:0]           issue_forward,     // issuing word is in P3, P4, P5, P6 or W for this lane
  input  logic                 issue_word_valid,
  input  logic                 issue_half,
  input  logic                 issue_fp,
  input  logic [31:0]          issue_operand,
  input  logic                 p6_fp,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_address,
  input  logic                 write_half
);

  // FORWARDING SELECT
  // The select is one-hot and registered at issue, youngest source first, so P3 holds only an AND-OR.
  logic select_p4;
  logic select_p5;
  logic select_p6;
  logic select_w;
  logic select_w1;
  logic select_low;
  logic select_high;
  logic select_negative_zero;
  logic forward_none;

  assign forward_none = issue_forward == 5'd0;

  always_ff @(posedge clk) begin
    select_p4 <= issue_forward[0];
    select_p5 <= issue_forward[1] && !issue_forward[0];
    select_p6 <= issue_forward[2] && (issue_forward[1:0] == 2'd0);
    select_w <= issue_forward[3] && (issue_forward[2:0] == 3'd0);
    select_w1 <= issue_forward[4] && (issue_forward[3:0] == 4'd0);
    select_low <= forward_none && issue_word_valid && !issue_half;
    select_high <= forward_none && issue_word_valid && issue_half;
    select_negative_zero <= forward_none && !issue_word_valid && issue_fp;
  end

  // P3 OPERAND
  logic [31:0] operand;

  always_ff @(posedge clk) begin
    operand <= issue_operand;
  end

  // OLD VALUE
  // A word without a partial reads as the identity: 0 for integers, -0.0 for FP32.
  logic [31:0] p4_sum;
  logic [31:0] p5_sum;
  logic [31:0] p6_sum;
  logic [31:0] w_data;
  logic [31:0] w1_data;
  logic [31:0] old_value;

  assign old_value = ({32{select_p4}} & p4_sum)
                   | ({32{select_p5}} & p5_sum)
                   | ({32{select_p6}} & p6_sum)
                   | ({32{select_w}} & w_data)
                   | ({32{select_w1}} & w1_data)
                   | ({32{select_low}} & read_data[31:0])
                   | ({32{select_high}} & read_data[63:32])
                   | {select_negative_zero, 31'd0};

  // INTEGER ADD
  logic [31:0] integer_sum;

  staysail_prefix_adder u_adder (
    .a   (old_value),
    .b   (operand),
    .sum (integer_sum)
  );

  always_ff @(posedge clk) begin
    p4_sum <= integer_sum;
    p5_sum <= p4_sum;
    p6_sum <= p5_sum;
  end

  // FP32 ADD
  logic [31:0] fp_sum;

  staysail_fp32_add u_fp32_add (
    .clk (clk),
    .a   (old_value),
    .b   (operand),
    .sum (fp_sum)
  );

  // WRITE-BACK
  always_ff @(posedge clk) begin
    w_data <= p6_fp ? fp_sum : p6_sum;
    w1_data <= w_data;
  end

  // MACRO
  staysail_ram_1r1w u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({w_data, w_data}),
    .write_mask    (write_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
  );

endmodule
