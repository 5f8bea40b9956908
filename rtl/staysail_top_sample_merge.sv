// Round-robin merge of the eight sample streams into one filter update per cycle.
module staysail_top_sample_merge
  import staysail_pkg::*;
#(
  parameter int HASH_BITS = 8
) (
  input  logic                                 clk,
  input  logic                                 clear,
  input  logic [PARTS-1:0]                     smp_valid,
  input  logic [PARTS-1:0][LINE_BITS-1:0]      smp_line,
  input  logic [PARTS-1:0]                     smp_hit,
  input  logic [PARTS-1:0][SLOT_BITS-1:0]      smp_slot,
  output logic                                 sample_valid,
  output logic [LINE_BITS-1:0]                 sample_line,
  output logic                                 sample_hit,
  output logic [SLOT_BITS-1:0]                 sample_slot,
  output logic [HASH_BITS-1:0]                 sample_index0,
  output logic [HASH_BITS-1:0]                 sample_index1,
  output logic                                 clock_enable
);

  localparam int PART_BITS = $clog2(PARTS);

  logic [PARTS-1:0]                buffer_valid;
  logic [PARTS-1:0][LINE_BITS-1:0] buffer_line;
  logic [PARTS-1:0]                buffer_hit;
  logic [PARTS-1:0][SLOT_BITS-1:0] buffer_slot;
  logic [PART_BITS-1:0]            last_pick;
  logic [PART_BITS-1:0]            pick;
  logic                            pick_valid;

  // ONE-ENTRY BUFFERS
  // A new sample overwrites a waiting one, since the filter only needs a fair share of them.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (clear) begin
        buffer_valid[p] <= 1'b0;
      end else if (smp_valid[p]) begin
        buffer_valid[p] <= 1'b1;
      end else if (pick_valid && pick == PART_BITS'(p)) begin
        buffer_valid[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (smp_valid[p]) begin
        buffer_line[p] <= smp_line[p];
        buffer_hit[p] <= smp_hit[p];
        buffer_slot[p] <= smp_slot[p];
      end
    end
  end

  // ROUND ROBIN
  always_comb begin
    pick = last_pick;
    pick_valid = 1'b0;
    for (int k = 1; k <= PARTS; k++) begin
      if (!pick_valid && buffer_valid[last_pick + PART_BITS'(k)]) begin
        pick = last_pick + PART_BITS'(k);
        pick_valid = 1'b1;
      end
    end
  end

  // FILTER HASHES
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

  // FILTER UPDATE REGISTER
  always_ff @(posedge clk) begin
    if (clear) begin
      sample_valid <= 1'b0;
      last_pick <= '0;
    end else begin
      sample_valid <= pick_valid;
      if (pick_valid) begin
        last_pick <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      sample_line <= buffer_line[pick];
      sample_hit <= buffer_hit[pick];
      sample_slot <= buffer_slot[pick];
      sample_index0 <= fold_plain(buffer_line[pick]);
      sample_index1 <= fold_rotated(buffer_line[pick]);
    end
  end

  // CLOCK ENABLE
  assign clock_enable = clear | (|smp_valid) | (|buffer_valid) | sample_valid;

endmodule
