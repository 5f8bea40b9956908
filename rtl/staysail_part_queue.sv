// Queue of accepted adds between the decision and the lane issue.
module staysail_part_queue
  import staysail_pkg::*;
#(
  parameter int DEPTH = 8,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  flush,

  // TAIL
  input  logic                  write,            // tail entry takes the inputs
  input  logic                  push,             // the written entry becomes valid
  input  logic [SLOT_BITS-1:0]  in_slot,
  input  logic [CHUNK_BITS-1:0] in_chunk,
  input  logic [DATA_BITS-1:0]  in_data,
  input  logic [LANES-1:0]      in_mask,
  input  logic                  in_fp,

  // HEAD
  input  logic                  pop,
  output logic [COUNT_BITS-1:0] count,
  output logic [SLOT_BITS-1:0]  head_slot,
  output logic [CHUNK_BITS-1:0] head_chunk,
  output logic [DATA_BITS-1:0]  head_data,
  output logic [LANES-1:0]      head_mask,
  output logic                  head_fp,

  // SLOT SEARCH
  input  logic [SLOT_BITS-1:0]  query_slot,
  output logic                  query_hit
);

  logic [DEPTH-1:0][SLOT_BITS-1:0]  entry_slot;
  logic [DEPTH-1:0][CHUNK_BITS-1:0] entry_chunk;
  logic [DEPTH-1:0][DATA_BITS-1:0]  entry_data;
  logic [DEPTH-1:0][LANES-1:0]      entry_mask;
  logic [DEPTH-1:0]                 entry_fp;
  logic [DEPTH-1:0]                 entry_valid;
  logic [POINTER_BITS-1:0]          head;
  logic [POINTER_BITS-1:0]          tail;

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write && (tail == POINTER_BITS'(e))) begin
        entry_slot[e] <= in_slot;
        entry_chunk[e] <= in_chunk;
        entry_data[e] <= in_data;
        entry_mask[e] <= in_mask;
        entry_fp[e] <= in_fp;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      entry_valid <= '0;
    end else begin
      if (push) begin
        tail <= (tail == POINTER_BITS'(DEPTH - 1)) ? '0 : tail + POINTER_BITS'(1);
      end
      if (pop) begin
        head <= (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + POINTER_BITS'(1);
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      for (int e = 0; e < DEPTH; e++) begin
        if (push && (tail == POINTER_BITS'(e))) begin
          entry_valid[e] <= 1'b1;
        end else if (pop && (head == POINTER_BITS'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // HEAD READ
  assign head_slot = entry_slot[head];
  assign head_chunk = entry_chunk[head];
  assign head_data = entry_data[head];
  assign head_mask = entry_mask[head];
  assign head_fp = entry_fp[head];

  // SLOT SEARCH
  always_comb begin
    query_hit = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (entry_valid[e] && (entry_slot[e] == query_slot)) begin
        query_hit = 1'b1;
      end
    end
  end

endmodule
