// Counting filter of sampled lines that nominates install candidates.
module staysail_top_filter
  import staysail_pkg::*;
(
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 enable,
  input  logic [3:0]           install_threshold,
  input  logic                 age_tick,
  input  logic                 sample_valid,
  input  logic [LINE_BITS-1:0] sample_line,
  input  logic                 sample_in_table,
  output logic                 candidate_valid,
  output logic [LINE_BITS-1:0] candidate_line,
  output logic                 clock_enable
);

  localparam int HASH_BITS = 8;
  localparam int COUNTERS = 1 << HASH_BITS;

  logic [COUNTERS-1:0][3:0] bank0;
  logic [COUNTERS-1:0][3:0] bank1;
  logic [HASH_BITS-1:0]     index0;
  logic [HASH_BITS-1:0]     index1;
  logic [3:0]               next0;
  logic [3:0]               next1;
  logic [3:0]               smaller;
  logic                     update;
  logic                     reached;

  // HASHES
  // Bank 0 folds the line by XOR of its four bytes and the top two bits. Bank 1 rotates byte k
  // left by 3k bits before the same fold, so two lines that share a bank 0 index seldom share
  // the bank 1 index.
  function automatic logic [HASH_BITS-1:0] fold_plain(input logic [LINE_BITS-1:0] line);
    return line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ {6'd0, line[33:32]};
  endfunction

  function automatic logic [HASH_BITS-1:0] fold_rotated(input logic [LINE_BITS-1:0] line);
    return line[7:0]
         ^ {line[12:8], line[15:13]}
         ^ {line[17:16], line[23:18]}
         ^ {line[30:24], line[31]}
         ^ {2'd0, line[33:32], 4'd0};
  endfunction

  assign index0 = fold_plain(sample_line);
  assign index1 = fold_rotated(sample_line);

  // COUNTER READ
  assign update = sample_valid & enable;
  assign next0 = (bank0[index0] == 4'hF) ? 4'hF : bank0[index0] + 4'd1;
  assign next1 = (bank1[index1] == 4'hF) ? 4'hF : bank1[index1] + 4'd1;
  assign smaller = (next0 < next1) ? next0 : next1;
  assign reached = (smaller >= install_threshold);

  // COUNTER UPDATE
  // Halving takes the cycle and drops a sample that meets it, which only delays that line.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (clear) begin
        bank0[i] <= 4'd0;
        bank1[i] <= 4'd0;
      end else if (age_tick) begin
        bank0[i] <= bank0[i] >> 1;
        bank1[i] <= bank1[i] >> 1;
      end else begin
        if (update && index0 == HASH_BITS'(i)) begin
          bank0[i] <= next0;
        end
        if (update && index1 == HASH_BITS'(i)) begin
          bank1[i] <= next1;
        end
      end
    end
  end

  // CANDIDATE REGISTER
  always_ff @(posedge clk) begin
    if (clear) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= update & reached & ~sample_in_table;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      candidate_line <= sample_line;
    end
  end

  // CLOCK ENABLE
  assign clock_enable = clear | sample_valid | candidate_valid | age_tick;

endmodule
