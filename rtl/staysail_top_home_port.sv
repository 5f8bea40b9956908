// Home write port: two-entry output register and the count of unacknowledged writes.
module staysail_top_home_port
  import staysail_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  push,
  output logic                  push_ready,
  input  logic [LINE_BITS-1:0]  push_addr,
  input  logic [CHUNK_BITS-1:0] push_chunk,
  input  logic [DATA_BITS-1:0]  push_data,
  input  logic [LANES-1:0]      push_mask,
  input  logic                  push_fp,
  output logic                  home_wr_valid,
  input  logic                  home_wr_ready,
  output logic [LINE_BITS-1:0]  home_wr_addr,
  output logic [CHUNK_BITS-1:0] home_wr_chunk,
  output logic [DATA_BITS-1:0]  home_wr_data,
  output logic [LANES-1:0]      home_wr_mask,
  output logic                  home_wr_fp,
  input  logic                  home_ack,
  output logic                  writes_idle,
  output logic                  clock_enable
);

  localparam int WRITE_BITS = LINE_BITS + CHUNK_BITS + DATA_BITS + LANES + 1;
  localparam int COUNT_BITS = 7;

  logic [DATA_BITS-1:0]  push_lanes;
  logic [WRITE_BITS-1:0] push_write;
  logic [WRITE_BITS-1:0] skid_write;
  logic                  skid_valid;
  logic                  pop;
  logic [1:0]            fill_next;
  logic                  ack_seen;
  logic [COUNT_BITS-1:0] outstanding;

  // LANE MASK
  // Lanes outside the mask leave as zeros. Their register-file words may never have been written, and with
  // VDDS off the port would otherwise hold unknown bits.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      push_lanes[lane*WORD_BITS +: WORD_BITS] = push_mask[lane] ? push_data[lane*WORD_BITS +: WORD_BITS] : '0;
    end
  end

  assign push_write = {push_addr, push_chunk, push_lanes, push_mask, push_fp};
  assign pop = home_wr_valid & home_wr_ready;

  // OUTPUT REGISTERS
  // The port is driven straight from the main register, because the home bank budget leaves
  // 450 ps, and home_wr_ready only steers the reload.
  assign fill_next = 2'(home_wr_valid) + 2'(skid_valid) + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      home_wr_valid <= 1'b0;
      skid_valid <= 1'b0;
      push_ready <= 1'b1;
    end else begin
      push_ready <= (fill_next <= 2'd1);
      if (pop) begin
        home_wr_valid <= skid_valid | push;
        skid_valid <= skid_valid & push;
      end else begin
        home_wr_valid <= home_wr_valid | push;
        skid_valid <= skid_valid | (home_wr_valid & push);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      {home_wr_addr, home_wr_chunk, home_wr_data, home_wr_mask, home_wr_fp} <= '0;
    end else if ((pop || !home_wr_valid) && (skid_valid || push)) begin
      {home_wr_addr, home_wr_chunk, home_wr_data, home_wr_mask, home_wr_fp} <= skid_valid ? skid_write : push_write;
    end
    if (push && home_wr_valid && (pop == skid_valid)) begin
      skid_write <= push_write;
    end
  end

  // ACKNOWLEDGE COUNT
  // A write counts from the cycle it enters this port, so the count also covers writes still
  // waiting for home_wr_ready. Only rst_n clears it, since acknowledges of writes sent before
  // vdds_rst_n still arrive after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_seen <= 1'b0;
      outstanding <= '0;
    end else begin
      ack_seen <= home_ack;
      if (push && !(ack_seen && outstanding != '0)) begin
        outstanding <= outstanding + 1'b1;
      end else if (!push && ack_seen && outstanding != '0) begin
        outstanding <= outstanding - 1'b1;
      end
    end
  end

  assign writes_idle = (outstanding == '0);

  // CLOCK ENABLE
  assign clock_enable = rst | push | home_wr_valid | ack_seen | ~writes_idle;

endmodule
