// Home bank model: reduce-add memory, write back-pressure and in-order acknowledges.
module staysail_tb_home (
  input  logic clk,
  input  logic wr_valid,
  output logic wr_ready,
  output logic ack
);

  import staysail_pkg::*;
  import staysail_model_pkg::*;

  logic [31:0] memory [word_key_t];
  longint due[$];
  longint last_due;
  longint cycle;
  int unsigned state;

  // SETTINGS
  bit enabled;                    // ready stays low until the bench judges the design
  int latency_min;
  int latency_max;
  int ready_mode;                 // 0 always, 1 random, 2 bursts, 3 alternate
  int ready_percent;
  int burst_on;
  int burst_off;

  initial begin
    wr_ready = 1'b0;
    ack = 1'b0;
    enabled = 1'b0;
    last_due = 0;
    cycle = 0;
    state = 32'h1234_5678;
    latency_min = 1;
    latency_max = 8;
    ready_mode = 0;
    ready_percent = 100;
    burst_on = 20;
    burst_off = 200;
  end

  function automatic int unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function void seed(int unsigned value);
    state = value ^ 32'h9E37_79B9;
    if (state == 0) state = 1;
  endfunction

  function void apply(logic [LINE_BITS-1:0] line, logic [CHUNK_BITS-1:0] chunk, logic [LANES-1:0] mask, bit fp,
                      logic [DATA_BITS-1:0] data);
    word_key_t key;
    logic [31:0] old;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane]) begin
        key = {line, chunk, 2'(lane)};
        old = memory.exists(key) ? memory[key] : 32'd0;
        memory[key] = fp ? fp32_add(old, data[32*lane +: 32]) : old + data[32*lane +: 32];
      end
    end
  endfunction

  // A write transferred at this edge, acknowledged after a latency but never ahead of an older one.
  function void written(longint at);
    int latency;
    longint when;
    latency = latency_min + int'(next_random() % (latency_max - latency_min + 1));
    when = at + latency;
    if (when <= last_due) when = last_due + 1;
    due.push_back(when);
    last_due = when;
  endfunction

  function int outstanding();
    return due.size();
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ack && due.size() != 0) void'(due.pop_front());
  end

  // DRIVE FOR THE NEXT EDGE
  always @(negedge clk) begin
    ack = (due.size() != 0) && (due[0] == cycle + 1);
    if (!enabled) wr_ready = 1'b0;
    else case (ready_mode)
      0: wr_ready = 1'b1;
      1: wr_ready = (next_random() % 100) < ready_percent;
      2: wr_ready = ((cycle % (burst_on + burst_off)) < burst_on);
      default: wr_ready = cycle[0];
    endcase
  end

endmodule
