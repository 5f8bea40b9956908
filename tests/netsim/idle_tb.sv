`timescale 1ns/1ps
// Netlist bench for the activity of an idle unit with every line hot.
module staysail_idle_tb;

  localparam int PARTS = 8;
  localparam int LINES = 16;                    // half integer, half FP32, as in the workload run
  localparam int WARM_ROUNDS = 12;
  localparam int QUIET_CYCLES = 1000;

  localparam logic [2:0] OP_IADD = 3'd0;
  localparam logic [2:0] OP_FADD = 3'd1;
  localparam logic [2:0] OP_CONFIG = 3'd7;

  // CLOCK
  logic clk;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // DESIGN PORTS
  logic [PARTS-1:0] req_valid;
  wire [PARTS-1:0] req_ready;
  logic [33:0] req_addr [0:PARTS-1];
  logic [2:0] req_op [0:PARTS-1];
  logic [2:0] req_chunk [0:PARTS-1];
  logic [127:0] req_data [0:PARTS-1];
  logic [3:0] req_mask [0:PARTS-1];
  wire [PARTS-1:0] dec_accept;
  wire [PARTS-1:0] dec_wait;
  wire [PARTS-1:0] release_pulse;

  wire home_wr_valid;
  logic home_wr_ready;
  wire [33:0] home_wr_addr;
  wire [2:0] home_wr_chunk;
  wire [127:0] home_wr_data;
  wire [3:0] home_wr_mask;
  wire home_wr_fp;
  logic home_ack;

  logic rst_n;
  logic vdds_rst_n;
  logic pc_drain_req;
  wire pc_drain_done;
  logic pc_iso_en;
  logic scan_en;
  logic scan_mode;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

`include "seq_dut.svh"

  // RANDOM NUMBERS
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [31:0] random_float();
    logic [31:0] value;
    value = next_random();
    value[30:23] = 8'd120 + 8'(next_random() % 16);
    return value;
  endfunction

  // STIMULUS QUEUES
  localparam int DEPTH = 2048;
  logic [2:0] queue_op [0:PARTS-1][0:DEPTH-1];
  logic [33:0] queue_addr [0:PARTS-1][0:DEPTH-1];
  logic [2:0] queue_chunk [0:PARTS-1][0:DEPTH-1];
  logic [127:0] queue_data [0:PARTS-1][0:DEPTH-1];
  logic [3:0] queue_mask [0:PARTS-1][0:DEPTH-1];
  int queue_head [0:PARTS-1];
  int queue_tail [0:PARTS-1];
  logic [33:0] line [0:LINES-1];

  task automatic push(int part, logic [2:0] op, logic [33:0] address, logic [3:0] mask);
    bit fp;
    fp = op == OP_FADD;
    queue_op[part][queue_tail[part]] = op;
    queue_addr[part][queue_tail[part]] = address;
    queue_chunk[part][queue_tail[part]] = 3'(next_random());
    for (int lane = 0; lane < 4; lane++)
      queue_data[part][queue_tail[part]][32*lane +: 32] = fp ? random_float() : next_random();
    queue_mask[part][queue_tail[part]] = mask;
    queue_tail[part] = (queue_tail[part] + 1) % DEPTH;
  endtask

  task automatic push_config(logic [3:0] index, logic [31:0] value);
    logic [33:0] address;
    address = {next_random(), 2'b00};
    address[3:0] = index;
    push(0, OP_CONFIG, address, 4'h1);
    queue_data[0][(queue_tail[0] + DEPTH - 1) % DEPTH] = {96'd0, value};
  endtask

  function automatic bit queues_empty();
    for (int part = 0; part < PARTS; part++)
      if (queue_head[part] != queue_tail[part] || req_valid[part]) return 0;
    return 1;
  endfunction

  // DRIVERS
  // A transfer is seen at the edge and the request is taken off at the next falling edge, so that the
  // design's input registers never race the bench.
  bit taken [0:PARTS-1];

  always @(negedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (req_valid[part] && taken[part]) req_valid[part] = 1'b0;
      taken[part] = 1'b0;
      if (!req_valid[part] && queue_head[part] != queue_tail[part]) begin
        req_op[part] = queue_op[part][queue_head[part]];
        req_addr[part] = queue_addr[part][queue_head[part]];
        req_chunk[part] = queue_chunk[part][queue_head[part]];
        req_data[part] = queue_data[part][queue_head[part]];
        req_mask[part] = queue_mask[part][queue_head[part]];
        req_valid[part] = 1'b1;
        queue_head[part] = (queue_head[part] + 1) % DEPTH;
      end
    end
  end

  // HOME BANK
  // Acknowledges come 8 to 24 cycles after each write and in order, as in the workload run.
  longint due [0:255];
  int due_head;
  int due_tail;
  longint last_due;

  always @(negedge clk) begin
    home_ack = (due_head != due_tail) && (due[due_head] == cycle + 1);
    home_wr_ready = 1'b1;
  end

  // EVERY EDGE
  longint accepted_words;
  longint declined_adds;
  bit in_flight [0:PARTS-1][0:7];
  logic [3:0] mask_at [0:PARTS-1][0:7];
  bit is_add_at [0:PARTS-1][0:7];

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (home_ack) due_head = (due_head + 1) % 256;
    if (home_wr_valid && home_wr_ready) begin
      due[due_tail] = cycle + 8 + longint'(next_random() % 17);
      if (due[due_tail] <= last_due) due[due_tail] = last_due + 1;
      last_due = due[due_tail];
      due_tail = (due_tail + 1) % 256;
    end
    for (int part = 0; part < PARTS; part++) begin
      if (in_flight[part][(cycle + 5) % 8] && is_add_at[part][(cycle + 5) % 8]) begin
        if (dec_accept[part])
          for (int lane = 0; lane < 4; lane++) accepted_words += longint'(mask_at[part][(cycle + 5) % 8][lane]);
        else declined_adds++;
      end
      in_flight[part][cycle % 8] = req_valid[part] && req_ready[part];
      mask_at[part][cycle % 8] = req_mask[part];
      is_add_at[part][cycle % 8] = req_op[part] == OP_IADD || req_op[part] == OP_FADD;
      if (req_valid[part] && req_ready[part]) taken[part] = 1'b1;
    end
  end

  // STEPS
  task automatic step(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic settle(int limit);
    int waited;
    waited = 0;
    while (!(queues_empty() && due_head == due_tail) && waited < limit) begin
      step(1);
      waited++;
    end
    if (waited == limit) begin
      $display("IDLE POWER BENCH ERROR: traffic did not finish within %0d cycles", limit);
      $finish;
    end
    step(8);
  endtask

  // Every line from every subpartition until a whole round is accepted, so that all lines are hot.
  task automatic warm_up();
    longint round_start;
    for (int round = 0; round < WARM_ROUNDS; round++) begin
      round_start = accepted_words;
      for (int part = 0; part < PARTS; part++)
        for (int k = 0; k < LINES; k++) push(part, (k + part) % LINES >= LINES / 2 ? OP_FADD : OP_IADD, line[(k + part) % LINES], 4'hF);
      settle(20000);
      $display("idle bench: warm-up round %0d, %0d of %0d words accepted", round, accepted_words - round_start, PARTS * LINES * 4);
      if (accepted_words - round_start == PARTS * LINES * 4) return;
    end
    $display("IDLE POWER BENCH ERROR: the lines were not all installed after %0d rounds", WARM_ROUNDS);
    $finish;
  endtask

  // SEQUENCE
  initial begin
    string mode;
    int window;
    longint words_before;
    longint start_cycle;
    if (!$value$plusargs("mode=%s", mode)) mode = "idle";
    if (!$value$plusargs("window=%d", window)) window = 1000;
    random_state = 32'h5EED_1234;
    cycle = 0;
    accepted_words = 0;
    declined_adds = 0;
    due_head = 0;
    due_tail = 0;
    last_due = 0;
    home_ack = 1'b0;
    home_wr_ready = 1'b1;
    for (int part = 0; part < PARTS; part++) begin
      queue_head[part] = 0;
      queue_tail[part] = 0;
      req_valid[part] = 1'b0;
      taken[part] = 1'b0;
      req_op[part] = 3'd0;
      req_addr[part] = '0;
      req_chunk[part] = 3'd0;
      req_data[part] = '0;
      req_mask[part] = 4'd0;
      for (int k = 0; k < 8; k++) in_flight[part][k] = 1'b0;
    end
    for (int k = 0; k < LINES; k++) line[k] = {next_random(), 2'(next_random())};

    rst_n = 1'b0;
    vdds_rst_n = 1'b0;
    pc_drain_req = 1'b0;
    pc_iso_en = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    step(80);
    rst_n = 1'b1;
    vdds_rst_n = 1'b1;
    step(4);

    // configuration of the workload run
    push_config(4'd0, 32'd1);
    push_config(4'd1, 32'd1);
    push_config(4'd2, 32'd2);
    settle(1000);
    warm_up();
    step(QUIET_CYCLES);

    // the window whose activity is dumped
    words_before = accepted_words;
    start_cycle = cycle;
    if (mode == "busy") begin
      for (int part = 0; part < PARTS; part++)
        for (int k = 0; k < window / 4; k++) push(part, OP_IADD, line[int'(next_random() % (LINES / 2))], 4'hF);
    end
    $dumpfile("activity.saif");
    $dumpvars(0, dut);
    step(window);
    $display("idle bench: mode %s, window of %0d cycles from cycle %0d, %0d requests offered, %0.3f word updates per cycle",
             mode, window, start_cycle, mode == "busy" ? PARTS * (window / 4) : 0,
             real'(accepted_words - words_before) / real'(window));
    $display("IDLE POWER BENCH DONE");
    $finish;
  end

endmodule
