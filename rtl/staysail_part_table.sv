// Table copy, tag compare, and the per-slot partial state of the partition.
module staysail_part_table
  import staysail_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // TABLE BUS
  input  logic [2:0]                    command,
  input  logic [SLOT_BITS-1:0]          command_slot,
  input  logic [LINE_BITS-1:0]          command_line,
  input  logic                          clear,

  // TAG COMPARE
  input  logic [LINE_BITS-1:0]          lookup_line,
  output logic [HOT_LINES-1:0]          lookup_hit,

  // SLOT STATE
  output logic [HOT_LINES-1:0]          line_valid,
  output logic [HOT_LINES-1:0]          line_draining,
  output logic [HOT_LINES-1:0]          partial_held,
  output logic [HOT_LINES-1:0]          partial_fp,
  input  logic [HOT_LINES-1:0]          accept_slot,     // one-hot, an add is accepted
  input  logic                          accept_fp,

  // WORD VALID BITS
  input  logic                          write_valid,
  input  logic [SLOT_BITS-1:0]          write_slot,
  input  logic [CHUNK_BITS-1:0]         write_chunk,
  input  logic [LANES-1:0]              write_lanes,
  input  logic [SLOT_BITS-1:0]          issue_slot,
  input  logic [CHUNK_BITS-1:0]         issue_chunk,
  output logic [LANES-1:0]              issue_word_valid,
  input  logic                          drain_capture,
  input  logic [SLOT_BITS-1:0]          drain_slot,
  output logic [7:0][LANES-1:0]         drain_words,
  output logic                          drain_fp
);

  logic [HOT_LINES-1:0][LINE_BITS-1:0] line_address;
  logic [HOT_LINES-1:0][7:0][LANES-1:0] word_valid;

  // TAG COMPARE
  for (genvar s = 0; s < HOT_LINES; s++) begin : g_compare
    assign lookup_hit[s] = line_valid[s] && (line_address[s] == lookup_line);
  end

  // COMMAND DECODE
  logic [HOT_LINES-1:0] command_onehot;
  logic [HOT_LINES-1:0] drain_onehot;
  logic [HOT_LINES-1:0] install_slots;
  logic [HOT_LINES-1:0] drain_slots;
  logic [HOT_LINES-1:0] free_slots;
  logic [HOT_LINES-1:0] restore_slots;
  logic [HOT_LINES-1:0] empty_slots;
  logic [HOT_LINES-1:0] settled_slots;

  for (genvar s = 0; s < HOT_LINES; s++) begin : g_decode
    assign command_onehot[s] = command_slot == SLOT_BITS'(s);
    assign drain_onehot[s] = drain_slot == SLOT_BITS'(s);
  end

  assign install_slots = command_onehot & {HOT_LINES{command == TBL_INSTALL}};
  assign drain_slots = command_onehot & {HOT_LINES{command == TBL_DRAIN}};
  assign free_slots = command_onehot & {HOT_LINES{command == TBL_FREE}};
  assign restore_slots = command_onehot & {HOT_LINES{command == TBL_RESTORE}};

  // Word valid bits go when the slot is read out for a drain. The held and kind bits stay until the drain
  // completes, so an add of the other kind is still held back while the partial is on its way home.
  assign empty_slots = {HOT_LINES{clear}} | install_slots | (drain_onehot & {HOT_LINES{drain_capture}});
  assign settled_slots = {HOT_LINES{clear}} | install_slots | free_slots | restore_slots;

  // TABLE COPY
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      line_valid <= '0;
      line_draining <= '0;
    end else begin
      line_valid <= (line_valid | install_slots) & ~free_slots;
      line_draining <= (line_draining | drain_slots) & ~(free_slots | restore_slots | install_slots);
    end
  end

  for (genvar s = 0; s < HOT_LINES; s++) begin : g_line
    always_ff @(posedge clk) begin
      if (install_slots[s]) begin
        line_address[s] <= command_line;
      end
    end
  end

  // PARTIAL HELD AND KIND
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_held <= '0;
      partial_fp <= '0;
    end else begin
      partial_held <= (partial_held | accept_slot) & ~settled_slots;
      partial_fp <= ((partial_fp & ~accept_slot) | (accept_slot & {HOT_LINES{accept_fp}})) & ~settled_slots;
    end
  end

  // WORD VALID BITS
  for (genvar s = 0; s < HOT_LINES; s++) begin : g_valid_slot
    for (genvar c = 0; c < 8; c++) begin : g_valid_chunk
      logic set_here;

      assign set_here = write_valid && (write_slot == SLOT_BITS'(s)) && (write_chunk == CHUNK_BITS'(c));

      always_ff @(posedge clk) begin
        if (!reset_n || empty_slots[s]) begin
          word_valid[s][c] <= '0;
        end else if (set_here) begin
          word_valid[s][c] <= word_valid[s][c] | write_lanes;
        end
      end
    end
  end

  // LOOKUPS
  logic [HOT_LINES*8*LANES-1:0] word_valid_bits;

  assign word_valid_bits = word_valid;
  assign issue_word_valid = word_valid_bits[{issue_slot, issue_chunk}*LANES +: LANES];
  assign drain_words = word_valid_bits[drain_slot*8*LANES +: 8*LANES];
  assign drain_fp = partial_fp[drain_slot];

endmodule
