// Drain read-out of one slot into beats on the drain port.
module staysail_part_drain
  import staysail_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         clear,

  // START AND QUIET CHECK
  input  logic                         start,
  input  logic [SLOT_BITS-1:0]         start_slot,
  output logic [SLOT_BITS-1:0]         slot,
  input  logic                         slot_quiet,      // no accepted add of the slot is queued or in a lane

  // SLOT STATE AT CAPTURE
  output logic                         capture,
  input  logic [7:0][LANES-1:0]        slot_words,
  input  logic                         slot_fp,

  // MACRO READS
  output logic                         read,
  output logic [1:0]                   read_index,
  input  logic [LANES-1:0][63:0]       lane_data,

  // DRAIN PORT
  output logic                         drn_valid,
  input  logic                         drn_ready,
  output logic [CHUNK_BITS-1:0]        drn_chunk,
  output logic [DATA_BITS-1:0]         drn_data,
  output logic [LANES-1:0]             drn_mask,
  output logic                         drn_fp,
  output logic                         drn_last,

  output logic                         busy
);

  logic                  pending;
  logic                  quiet;
  logic                  captured;
  logic [7:0][LANES-1:0] words;
  logic [3:0]            reads_left;
  logic [CHUNK_BITS-1:0] last_chunk;
  logic                  empty_line;
  logic                  in_flight;
  logic [1:0]            flight_index;

  // SECOND BEAT REGISTER
  logic                  next_valid;
  logic [CHUNK_BITS-1:0] next_chunk;
  logic [DATA_BITS-1:0]  next_data;
  logic [LANES-1:0]      next_mask;
  logic                  next_last;

  // CAPTURE
  // The quiet flag is registered, so capture comes one edge after the slot was seen empty of adds. The slot is
  // draining by then, so no new add can enter.
  logic [7:0] chunk_has_word;
  logic [3:0] pair_has_word;
  logic [CHUNK_BITS-1:0] highest_chunk;

  for (genvar c = 0; c < 8; c++) begin : g_chunk
    assign chunk_has_word[c] = slot_words[c] != '0;
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_has_word[p] = chunk_has_word[2*p] || chunk_has_word[2*p+1];
  end

  always_comb begin
    highest_chunk = '0;
    for (int c = 0; c < 8; c++) begin
      if (chunk_has_word[c]) begin
        highest_chunk = CHUNK_BITS'(c);
      end
    end
  end

  assign capture = pending && !captured && quiet;

  // READ SEQUENCE
  // A read goes out only into an empty beat buffer, so its two beats always fit.
  assign read = captured && (reads_left != 4'd0) && !in_flight && !drn_valid;

  always_comb begin
    read_index = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (reads_left[p]) begin
        read_index = 2'(p);
      end
    end
  end

  // BEATS OF THE READ IN FLIGHT
  logic [CHUNK_BITS-1:0] low_chunk;
  logic [CHUNK_BITS-1:0] high_chunk;
  logic [LANES-1:0]      low_mask;
  logic [LANES-1:0]      high_mask;
  logic                  low_present;
  logic                  high_present;
  logic [DATA_BITS-1:0]  low_data;
  logic [DATA_BITS-1:0]  high_data;

  assign low_chunk = {flight_index, 1'b0};
  assign high_chunk = {flight_index, 1'b1};
  assign low_mask = words[low_chunk];
  assign high_mask = words[high_chunk];

  // A slot with no partial still sends one empty beat for chunk 0 with the last flag.
  assign low_present = (low_mask != '0) || empty_line;
  assign high_present = high_mask != '0;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign low_data[32*k +: 32] = lane_data[k][31:0];
    assign high_data[32*k +: 32] = lane_data[k][63:32];
  end

  // CONTROL
  logic finished;

  assign finished = captured && (reads_left == 4'd0) && !in_flight && !drn_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      pending <= 1'b0;
      quiet <= 1'b0;
      captured <= 1'b0;
      in_flight <= 1'b0;
      reads_left <= '0;
    end else begin
      quiet <= pending && slot_quiet;
      if (start) begin
        pending <= 1'b1;
      end else if (finished) begin
        pending <= 1'b0;
      end
      if (capture) begin
        captured <= 1'b1;
        reads_left <= (pair_has_word != 4'd0) ? pair_has_word : 4'b0001;
      end else if (finished) begin
        captured <= 1'b0;
      end
      if (read) begin
        reads_left[read_index] <= 1'b0;
      end
      in_flight <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
    end
    if (capture) begin
      words <= slot_words;
      last_chunk <= highest_chunk;
      empty_line <= chunk_has_word == 8'd0;
    end
    if (read) begin
      flight_index <= read_index;
    end
  end

  // BEAT BUFFER
  // The drain port register is the head and the second register holds the other chunk of a read.
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      drn_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (in_flight) begin
      drn_valid <= low_present || high_present;
      next_valid <= low_present && high_present;
    end else if (drn_valid && drn_ready) begin
      drn_valid <= next_valid;
      next_valid <= 1'b0;
    end
  end

  // The beat fields other than the data are reset, so no control output of the port is unknown after reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drn_chunk <= '0;
      drn_mask <= '0;
      drn_fp <= 1'b0;
      drn_last <= 1'b0;
    end else if (in_flight) begin
      drn_chunk <= low_present ? low_chunk : high_chunk;
      drn_mask <= low_present ? low_mask : high_mask;
      drn_last <= low_present ? (low_chunk == last_chunk) : (high_chunk == last_chunk);
    end else if (drn_valid && drn_ready) begin
      drn_chunk <= next_chunk;
      drn_mask <= next_mask;
      drn_last <= next_last;
    end else if (capture) begin
      drn_fp <= slot_fp;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight) begin
      drn_data <= low_present ? low_data : high_data;
      next_chunk <= high_chunk;
      next_data <= high_data;
      next_mask <= high_mask;
      next_last <= high_chunk == last_chunk;
    end else if (drn_valid && drn_ready) begin
      drn_data <= next_data;
    end
  end

  assign busy = pending || drn_valid;

endmodule
