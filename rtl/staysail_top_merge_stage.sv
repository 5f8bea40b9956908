// One row of the drain merge chain: 3:1 round robin into a two-entry output register.
module staysail_top_merge_stage
  import staysail_pkg::*;
#(
  parameter int BEAT_BITS = CHUNK_BITS + DATA_BITS + LANES + 2
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 above_valid,
  output logic                 above_ready,
  input  logic [BEAT_BITS-1:0] above_beat,
  input  logic                 left_valid,
  output logic                 left_ready,
  input  logic [BEAT_BITS-1:0] left_beat,
  input  logic                 right_valid,
  output logic                 right_ready,
  input  logic [BEAT_BITS-1:0] right_beat,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [BEAT_BITS-1:0] out_beat,
  output logic                 clock_enable
);

  // Inputs in round-robin order; bit 0 of a beat is its last flag
  localparam int ABOVE = 0;
  localparam int LEFT = 1;
  localparam int RIGHT = 2;

  logic [2:0]           grant;
  logic [2:0]           grant_next;
  logic [2:0]           request;
  logic [1:0]           last_grant;
  logic [1:0]           candidate;
  logic                 push;
  logic                 pop;
  logic [BEAT_BITS-1:0] push_beat;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_beat;
  logic [1:0]           fill_next;
  logic                 room;

  // INPUT SELECT
  assign above_ready = grant[ABOVE];
  assign left_ready = grant[LEFT];
  assign right_ready = grant[RIGHT];
  assign push = |(grant & {right_valid, left_valid, above_valid});
  assign push_beat = ({BEAT_BITS{grant[ABOVE]}} & above_beat)
                   | ({BEAT_BITS{grant[LEFT]}} & left_beat)
                   | ({BEAT_BITS{grant[RIGHT]}} & right_beat);
  assign pop = out_valid & out_ready;

  // GRANT
  // Ready is a registered grant, so no ready path runs through the chain. A grant is given
  // only when the two entries can take a beat at the next edge without a pop, and a partition
  // that is passing its last beat now is not counted as still asking.
  assign request[ABOVE] = above_valid;
  assign request[LEFT] = left_valid & ~(grant[LEFT] & left_beat[0]);
  assign request[RIGHT] = right_valid & ~(grant[RIGHT] & right_beat[0]);

  assign fill_next = 2'(out_valid) + 2'(skid_valid) + 2'(push) - 2'(pop);
  assign room = (fill_next <= 2'd1);

  always_comb begin
    grant_next = '0;
    candidate = last_grant;
    for (int k = 0; k < 3; k++) begin
      candidate = (candidate == 2'd2) ? 2'd0 : candidate + 2'd1;
      if (grant_next == '0 && request[candidate]) begin
        grant_next[candidate] = 1'b1;
      end
    end
    if (!room) begin
      grant_next = '0;
    end
  end

  // TWO-ENTRY OUTPUT
  // The output beat always comes from the main register, and the skid entry takes a beat
  // that arrives while the main one waits.
  always_ff @(posedge clk) begin
    if (clear) begin
      grant <= '0;
      last_grant <= 2'd2;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      grant <= grant_next;
      if (grant_next[ABOVE]) begin
        last_grant <= 2'd0;
      end else if (grant_next[LEFT]) begin
        last_grant <= 2'd1;
      end else if (grant_next[RIGHT]) begin
        last_grant <= 2'd2;
      end
      if (pop) begin
        out_valid <= skid_valid | push;
        skid_valid <= skid_valid & push;
      end else begin
        out_valid <= out_valid | push;
        skid_valid <= skid_valid | (out_valid & push);
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((pop || !out_valid) && (skid_valid || push)) begin
      out_beat <= skid_valid ? skid_beat : push_beat;
    end
    if (push && out_valid && (pop == skid_valid)) begin
      skid_beat <= push_beat;
    end
  end

  // CLOCK ENABLE
  assign clock_enable = clear | above_valid | left_valid | right_valid | out_valid | (|grant);

endmodule
