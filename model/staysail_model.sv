// Transaction-level reference model of the scatter-add privatization unit.
package staysail_model_pkg;

  import staysail_pkg::*;

  typedef struct packed {
    logic [2:0] op;
    logic [LINE_BITS-1:0] addr;
    logic [CHUNK_BITS-1:0] chunk;
    logic [DATA_BITS-1:0] data;
    logic [LANES-1:0] mask;
  } request_t;

  typedef logic [LINE_BITS+CHUNK_BITS+1:0] word_key_t;     // {line, chunk, lane}
  typedef logic [2+LINE_BITS:0] part_line_t;                // {partition, line}

  // FP32 ARITHMETIC

  function automatic logic [31:0] fp32_input(logic [31:0] a);
    if (a[30:23] == 8'hFF && a[22:0] != 23'd0) return FP32_CANONICAL_NAN;
    if (a[30:23] == 8'h00) return {a[31], 31'd0};
    return a;
  endfunction

  // Round to nearest even with an unbounded exponent, then flush results below the normal range.
  function automatic logic [31:0] fp32_add(logic [31:0] x, logic [31:0] y);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] greater;
    logic [31:0] lesser;
    logic [63:0] greater_value;
    logic [63:0] lesser_value;
    logic [63:0] sum;
    logic [63:0] mantissa;
    logic [63:0] remainder;
    logic [63:0] half;
    int exponent_difference;
    int top_bit;
    int shift;
    int exponent;
    a = fp32_input(x);
    b = fp32_input(y);
    if (a == FP32_CANONICAL_NAN || b == FP32_CANONICAL_NAN) return FP32_CANONICAL_NAN;
    if (a[30:23] == 8'hFF && b[30:23] == 8'hFF) return (a[31] == b[31]) ? a : FP32_CANONICAL_NAN;
    if (a[30:23] == 8'hFF) return a;
    if (b[30:23] == 8'hFF) return b;
    if (a[30:0] == 31'd0 && b[30:0] == 31'd0) return {a[31] & b[31], 31'd0};
    if (a[30:0] == 31'd0) return b;
    if (b[30:0] == 31'd0) return a;

    if (a[30:0] >= b[30:0]) begin
      greater = a;
      lesser = b;
    end else begin
      greater = b;
      lesser = a;
    end
    exponent_difference = int'(greater[30:23]) - int'(lesser[30:23]);
    if (exponent_difference > 26) return greater;

    // exact sum, scaled by 2^30
    greater_value = {40'd1, greater[22:0]} << 30;
    lesser_value = ({40'd1, lesser[22:0]} << 30) >> exponent_difference;
    if (greater[31] == lesser[31]) sum = greater_value + lesser_value;
    else sum = greater_value - lesser_value;
    if (sum == 64'd0) return 32'd0;

    top_bit = 0;
    for (int i = 0; i < 64; i++) begin
      if (sum[i]) top_bit = i;
    end
    shift = top_bit - 23;
    exponent = int'(greater[30:23]) + top_bit - 53;
    if (shift > 0) begin
      mantissa = sum >> shift;
      remainder = sum & ((64'd1 << shift) - 64'd1);
      half = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && mantissa[0])) mantissa = mantissa + 64'd1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        exponent = exponent + 1;
      end
    end else begin
      mantissa = sum << (-shift);
    end
    if (exponent >= 255) return {greater[31], 8'hFF, 23'd0};
    if (exponent <= 0) return {greater[31], 31'd0};
    return {greater[31], exponent[7:0], mantissa[22:0]};
  endfunction

  // PARTIALS OF ONE LINE IN ONE PARTITION

  class line_partial;
    bit valid[LANES*8];
    logic [31:0] value[LANES*8];
    longint first_edge[LANES*8];
    bit fp;

    function bit empty();
      foreach (valid[i]) if (valid[i]) return 0;
      return 1;
    endfunction
  endclass

  typedef struct {
    int part;                                   // -1: a partial discarded at a reset
    logic [LINE_BITS-1:0] line;
    bit fp;
    longint first_edge;
    longint cycle;
  } home_write_t;

  typedef struct {
    logic [LINE_BITS-1:0] line;
    logic [CHUNK_BITS-1:0] chunk;
    logic [LANES-1:0] mask;
    bit fp;
    logic [DATA_BITS-1:0] data;
  } chunk_write_t;

  typedef struct {
    longint cycle;
    request_t request;
    bit accept;
    bit hold;
  } history_t;

  class staysail_model;
    line_partial live[part_line_t];
    chunk_write_t discarded[$];
    home_write_t unacked[$];
    logic [31:0] golden[word_key_t];
    logic [31:0] integer_sum[word_key_t];
    bit fp_touched[word_key_t];
    history_t history[PARTS][$];
    longint now;
    int errors;
    int kinds[string];
    longint writes_matched;
    longint writes_discarded;
    longint words_accepted;

    function new();
      now = 0;
      errors = 0;
      writes_matched = 0;
      writes_discarded = 0;
      words_accepted = 0;
    endfunction

    // Print the first few errors of each kind, named by the text ahead of its first comma.
    function void error(string text);
      string kind;
      kind = text;
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == ",") begin
          kind = text.substr(0, i - 1);
          break;
        end
      end
      errors++;
      kinds[kind] = kinds.exists(kind) ? kinds[kind] + 1 : 1;
      if (kinds[kind] <= 3 && errors <= 60) $display("BENCH ERROR cycle %0d: %s", now, text);
    endfunction

    function word_key_t word_key(logic [LINE_BITS-1:0] line, logic [CHUNK_BITS-1:0] chunk, int lane);
      return {line, chunk, 2'(lane)};
    endfunction

    function void record(int part, longint cycle, request_t request, bit accept, bit hold);
      history_t entry;
      entry.cycle = cycle;
      entry.request = request;
      entry.accept = accept;
      entry.hold = hold;
      history[part].push_back(entry);
      if (history[part].size() > 64) void'(history[part].pop_front());
    endfunction

    function void dump_history(int part);
      foreach (history[part][i])
        $display("  sp%0d cycle %0d op %0d line %h chunk %0d mask %b accept %0d wait %0d", part, history[part][i].cycle,
                 history[part][i].request.op, history[part][i].request.addr, history[part][i].request.chunk,
                 history[part][i].request.mask, history[part][i].accept, history[part][i].hold);
    endfunction

    // GOLDEN MEMORY

    function void apply_golden(word_key_t key, logic [31:0] operand, bit fp);
      logic [31:0] old;
      old = golden.exists(key) ? golden[key] : 32'd0;
      golden[key] = fp ? fp32_add(old, operand) : old + operand;
    endfunction

    function void count_operand(word_key_t key, logic [31:0] operand, bit fp);
      if (fp) fp_touched[key] = 1;
      else integer_sum[key] = (integer_sum.exists(key) ? integer_sum[key] : 32'd0) + operand;
    endfunction

    // A declined add as the home bank applies it.
    function void declined_add(request_t request);
      bit fp;
      fp = (request.op == OP_FADD);
      for (int lane = 0; lane < LANES; lane++) begin
        if (request.mask[lane]) begin
          apply_golden(word_key(request.addr, request.chunk, lane), request.data[32*lane +: 32], fp);
          count_operand(word_key(request.addr, request.chunk, lane), request.data[32*lane +: 32], fp);
        end
      end
    endfunction

    // An add that a partition accepted.
    function void accepted_add(int part, request_t request, longint cycle);
      part_line_t key;
      line_partial entry;
      bit fp;
      int word;
      logic [31:0] operand;
      fp = (request.op == OP_FADD);
      key = {3'(part), request.addr};
      if (!live.exists(key)) begin
        entry = new();
        entry.fp = fp;
        live[key] = entry;
      end
      entry = live[key];
      if (entry.empty()) entry.fp = fp;
      else if (entry.fp != fp) error($sformatf("sp%0d add of kind %0d accepted to line %h, which holds a partial of the other kind", part, fp, request.addr));
      for (int lane = 0; lane < LANES; lane++) begin
        if (request.mask[lane]) begin
          word = 4 * request.chunk + lane;
          operand = request.data[32*lane +: 32];
          if (!entry.valid[word]) begin
            entry.valid[word] = 1;
            entry.value[word] = fp ? fp32_input(operand) : operand;
            entry.first_edge[word] = cycle;
          end else begin
            entry.value[word] = fp ? fp32_add(entry.value[word], operand) : entry.value[word] + operand;
          end
          count_operand(word_key(request.addr, request.chunk, lane), operand, fp);
          words_accepted++;
        end
      end
    endfunction

    // HOME WRITES

    // A write must be one partition's chunk: the lanes of its mask hold exactly the partial values.
    function bit chunk_matches(line_partial entry, logic [CHUNK_BITS-1:0] chunk, logic [LANES-1:0] mask, bit fp,
                               logic [DATA_BITS-1:0] data);
      if (entry.empty() || entry.fp != fp) return 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (entry.valid[4*chunk+lane] != mask[lane]) return 0;
        if (mask[lane] && entry.value[4*chunk+lane] !== data[32*lane +: 32]) return 0;
      end
      return 1;
    endfunction

    function void home_write(logic [LINE_BITS-1:0] line, logic [CHUNK_BITS-1:0] chunk, logic [LANES-1:0] mask, bit fp,
                             logic [DATA_BITS-1:0] data, longint cycle);
      home_write_t write;
      line_partial entry;
      part_line_t key;
      int found;
      found = -1;
      write.line = line;
      write.fp = fp;
      write.cycle = cycle;
      write.first_edge = cycle;
      if (mask == 4'd0) error($sformatf("home write to line %h chunk %0d with an empty mask", line, chunk));
      for (int part = 0; part < PARTS && found < 0; part++) begin
        key = {3'(part), line};
        if (live.exists(key) && chunk_matches(live[key], chunk, mask, fp, data)) found = part;
      end
      if (found >= 0) begin
        entry = live[{3'(found), line}];
        for (int lane = 0; lane < LANES; lane++) begin
          if (mask[lane]) begin
            if (entry.first_edge[4*chunk+lane] < write.first_edge) write.first_edge = entry.first_edge[4*chunk+lane];
            entry.valid[4*chunk+lane] = 0;
            apply_golden(word_key(line, chunk, lane), entry.value[4*chunk+lane], fp);
          end
        end
        write.part = found;
        writes_matched++;
      end else begin
        foreach (discarded[i]) begin
          if (found < 0 && discarded[i].line == line && discarded[i].chunk == chunk && discarded[i].mask == mask
              && discarded[i].fp == fp && discarded[i].data == data) begin
            found = i;
          end
        end
        if (found >= 0) begin
          discarded.delete(found);
          for (int lane = 0; lane < LANES; lane++) begin
            if (mask[lane]) begin
              apply_golden(word_key(line, chunk, lane), data[32*lane +: 32], fp);
              count_operand(word_key(line, chunk, lane), data[32*lane +: 32], fp);
            end
          end
          write.part = -1;
          writes_discarded++;
        end else begin
          error($sformatf("home write line %h chunk %0d mask %b fp %0d data %h matches no partial", line, chunk, mask, fp, data));
          for (int part = 0; part < PARTS; part++) begin
            key = {3'(part), line};
            if (live.exists(key) && !live[key].empty()) begin
              $display("  partition %0d holds kind %0d: mask %b%b%b%b values %h %h %h %h", part, live[key].fp,
                       live[key].valid[4*chunk+3], live[key].valid[4*chunk+2], live[key].valid[4*chunk+1], live[key].valid[4*chunk],
                       live[key].value[4*chunk+3], live[key].value[4*chunk+2], live[key].value[4*chunk+1], live[key].value[4*chunk]);
            end
          end
          write.part = -1;
        end
      end
      unacked.push_back(write);
    endfunction

    function void home_ack();
      if (unacked.size() == 0) error("acknowledge with no write outstanding");
      else void'(unacked.pop_front());
    endfunction

    // ORDERING QUERIES

    // Whether an add that a partition accepted to a line limit an cycle is not yet acknowledged.
    // kind: -1 either, 0 integer, 1 FP32.
    function bit pending(int part, logic [LINE_BITS-1:0] line, longint limit, int kind, longint since = 0);
      part_line_t key;
      key = {3'(part), line};
      if (live.exists(key) && (kind < 0 || live[key].fp == kind)) begin
        foreach (live[key].valid[word])
          if (live[key].valid[word] && live[key].first_edge[word] < limit && live[key].first_edge[word] >= since) return 1;
      end
      foreach (unacked[i])
        if (unacked[i].part == part && unacked[i].line == line && unacked[i].first_edge < limit && unacked[i].first_edge >= since
            && (kind < 0 || unacked[i].fp == kind)) return 1;
      return 0;
    endfunction

    // Whether a word of this request still holds such an add in the partition, not yet written to the home bank.
    function bit unwritten(int part, request_t request, longint limit, int kind);
      part_line_t key;
      int word;
      key = {3'(part), request.addr};
      if (!live.exists(key) || !(kind < 0 || live[key].fp == kind)) return 0;
      for (int lane = 0; lane < LANES; lane++) begin
        word = 4 * request.chunk + lane;
        if (request.mask[lane] && live[key].valid[word] && live[key].first_edge[word] < limit) return 1;
      end
      return 0;
    endfunction

    function bit pending_any_line(int part, longint limit);
      foreach (live[key]) begin
        if (key[LINE_BITS +: 3] == part) begin
          foreach (live[key].valid[word])
            if (live[key].valid[word] && live[key].first_edge[word] < limit) return 1;
        end
      end
      foreach (unacked[i])
        if (unacked[i].part == part && unacked[i].first_edge < limit) return 1;
      return 0;
    endfunction

    function bit holds_partial(int part, logic [LINE_BITS-1:0] line, int kind);
      part_line_t key;
      key = {3'(part), line};
      return live.exists(key) && !live[key].empty() && (kind < 0 || live[key].fp == kind);
    endfunction

    function int live_words();
      int count;
      count = 0;
      foreach (live[key])
        foreach (live[key].valid[word]) count += live[key].valid[word];
      return count;
    endfunction

    // RESETS

    // Partials at a reset are lost. Their writes may still be in flight, so they stay matchable.
    function void discard();
      chunk_write_t piece;
      foreach (live[key]) begin
        for (int chunk = 0; chunk < 8; chunk++) begin
          piece.line = key[LINE_BITS-1:0];
          piece.chunk = 3'(chunk);
          piece.fp = live[key].fp;
          piece.mask = '0;
          piece.data = '0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (live[key].valid[4*chunk+lane]) begin
              piece.mask[lane] = 1;
              piece.data[32*lane +: 32] = live[key].value[4*chunk+lane];
              if (!live[key].fp)
                integer_sum[word_key(piece.line, piece.chunk, lane)] = integer_sum[word_key(piece.line, piece.chunk, lane)] - live[key].value[4*chunk+lane];
            end
          end
          if (piece.mask != 4'd0) discarded.push_back(piece);
        end
      end
      live.delete();
    endfunction

    // FINAL COMPARISON

    function void check_word(word_key_t key, logic [31:0] home);
      logic [31:0] expected;
      expected = golden.exists(key) ? golden[key] : 32'd0;
      if (home !== expected)
        error($sformatf("home word line %h chunk %0d lane %0d is %h, the model has %h", key[LINE_BITS+4:5], key[4:2], key[1:0], home, expected));
      if (!fp_touched.exists(key) && integer_sum.exists(key) && home !== integer_sum[key])
        error($sformatf("integer word line %h chunk %0d lane %0d is %h, the operands sent sum to %h", key[LINE_BITS+4:5], key[4:2], key[1:0], home, integer_sum[key]));
    endfunction

    function void check_drained();
      if (live_words() != 0) error($sformatf("%0d partial words were accepted and never reached the home bank", live_words()));
      foreach (live[key]) begin
        if (!live[key].empty()) begin
          $display("  partition %0d line %h still holds a partial", key[LINE_BITS +: 3], key[LINE_BITS-1:0]);
          break;
        end
      end
      if (unacked.size() != 0) error($sformatf("%0d home writes were never acknowledged", unacked.size()));
    endfunction
  endclass

endpackage
