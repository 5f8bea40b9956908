-- One lane of the partition pipeline, one clock edge per rule firing, with the
-- table copy of one slot and a top that installs, drains and ends drains.

const
  WORDS: 2;                   -- macro words of the slot on this lane
  LINES: 1;
  QDEPTH: 6;                  -- queue entries, the add written at the decision included
  HEAD_WAIT: 3;               -- edges the queue head may stall
  VALUES: 2;                  -- word values are counts of adds modulo this

  -- Rule under test. 0 is the pipeline the model must pass. Every other value
  -- drops one stall, bypass or ordering rule and must fail.
  VARIANT: 0;
  V_NO_W1: 1;                 -- no W+1 forwarding source
  V_FP_STALL_SHORT: 2;        -- FP32 stall looks at P3 and P4 only
  V_DRAIN_SAME_EDGE: 3;       -- drain read while the last update is in W
  V_DRAIN_IGNORES_P2: 4;      -- drain read while an accepted update is in P2
  V_CREDIT_QUEUE_ONLY: 5;     -- ready counts the queue but not the adds ahead of it
  V_RELEASE_LATER_ONLY: 6;    -- a drain that ends at the decision edge releases nothing

type
  word_t: 0..WORDS-1;
  line_t: 0..LINES-1;
  value_t: 0..VALUES-1;
  queue_t: 0..QDEPTH-1;
  queue_count_t: 0..QDEPTH;
  read_index_t: 0..WORDS;

  op_t: enum {OP_NONE, OP_IADD, OP_FADD, OP_READ};
  kind_t: enum {K_NONE, K_INT, K_FP};
  copy_state_t: enum {C_FREE, C_HOT, C_DRAIN, C_READOUT};
  command_t: enum {CMD_NONE, CMD_INSTALL, CMD_DRAIN_EVICT, CMD_DRAIN_RESTORE, CMD_END};

  request_t: record
    valid: boolean;
    op: op_t;
    line: line_t;
    word: word_t;
    hit: boolean;                        -- tag compare of the cycle before the decision
  end;

  update_t: record
    valid: boolean;
    kind: kind_t;
    word: word_t;
  end;

  -- P3 holds the macro read data. From P4 on an integer entry holds its sum
  -- and an FP32 entry its operand base until the sum is formed entering W.
  lane_t: record
    valid: boolean;
    kind: kind_t;
    word: word_t;
    value: value_t;
  end;

  written_t: record
    valid: boolean;
    word: word_t;
    value: value_t;
  end;

  decision_t: record
    accept: boolean;
    wait: boolean;
    wait_slot: boolean;
    drain_request: boolean;
  end;

var
  -- pipeline registers
  ready_reg: boolean;
  p0: request_t;
  p1: request_t;
  p2: update_t;
  queue: array[queue_t] of update_t;
  queue_count: queue_count_t;
  p3: lane_t;
  p4: lane_t;
  p5: lane_t;
  p6: lane_t;
  w: lane_t;
  w1: written_t;

  -- macro and per-word state
  macro: array[word_t] of value_t;
  word_valid: array[word_t] of boolean;
  reference: array[word_t] of value_t;   -- adds accepted since the last drain read

  -- table copy, hold and drain readout
  copy_state: copy_state_t;
  copy_line: line_t;
  copy_kind: kind_t;
  hold: boolean;
  hold_slot: boolean;
  hold_trailing: 0..2;                   -- decisions taken under the hold
  read_index: read_index_t;
  head_wait: 0..HEAD_WAIT;

  -- top
  drain_requested: boolean;
  drain_evict: boolean;
  readout_done: boolean;

-- HELPERS

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.op;
  undefine r.line;
  undefine r.word;
  undefine r.hit;
end;

procedure clear_update(var u: update_t);
begin
  u.valid := false;
  undefine u.kind;
  undefine u.word;
end;

procedure clear_lane(var s: lane_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.word;
  undefine s.value;
end;

function plus_one(v: value_t): value_t;
begin
  return (v + 1) % VALUES;
end;

function is_add(op: op_t): boolean;
begin
  return op = OP_IADD | op = OP_FADD;
end;

function kind_of(op: op_t): kind_t;
begin
  if op = OP_IADD then return K_INT; else return K_FP; end;
end;

function lane_has(s: lane_t; k: kind_t; x: word_t): boolean;
begin
  return s.valid & s.kind = k & s.word = x;
end;

function slot_busy(): boolean;
begin
  return (p2.valid & VARIANT != V_DRAIN_IGNORES_P2)
       | queue_count > 0
       | p3.valid | p4.valid | p5.valid | p6.valid
       | (w.valid & VARIANT != V_DRAIN_SAME_EDGE);
end;

function word_busy(x: word_t): boolean;
begin
  return (p2.valid & p2.word = x)
       | (exists i: queue_t do i < queue_count & queue[i].word = x end)
       | (p3.valid & p3.word = x) | (p4.valid & p4.word = x) | (p5.valid & p5.word = x)
       | (p6.valid & p6.word = x) | (w.valid & w.word = x);
end;

-- DECISION AT P2

-- The decision takes the hit of the tag compare one cycle earlier and checks
-- it again against the slot state of its own cycle. A command at the same
-- edge as the decision is not seen by it.
function decide(r: request_t; trailing: boolean): decision_t;
var d: decision_t;
var hit: boolean;
var draining: boolean;
var k: kind_t;
begin
  d.accept := false;
  d.wait := trailing;
  d.wait_slot := false;
  d.drain_request := false;
  hit := r.hit & copy_state != C_FREE;
  draining := copy_state = C_DRAIN | copy_state = C_READOUT;
  if !hit then
    return d;
  end;
  if r.op = OP_READ then
    d.wait := true;
    d.wait_slot := true;
    d.drain_request := !draining;
    return d;
  end;
  k := kind_of(r.op);
  if copy_kind = K_NONE | copy_kind = k then
    if !draining & !trailing then
      d.accept := true;
    end;
  else
    d.wait := true;
    d.wait_slot := true;
    d.drain_request := !draining;
  end;
  return d;
end;

-- Every add that can still reach the queue is counted: the queue, the add
-- being decided, the one in P0, the one the current ready admits and the one
-- the next ready would admit.
function credit(): boolean;
var pending: 0..QDEPTH + 5;
begin
  if VARIANT = V_CREDIT_QUEUE_ONLY then
    return queue_count + 1 < QDEPTH;
  end;
  pending := queue_count + 1;
  if p2.valid then pending := pending + 1; end;
  if p1.valid & is_add(p1.op) then pending := pending + 1; end;
  if p0.valid & is_add(p0.op) then pending := pending + 1; end;
  if ready_reg then pending := pending + 1; end;
  return pending <= QDEPTH;
end;

-- Hold guess from the tag compare of the request in P0. The kind includes
-- the add that is decided at this edge.
function hold_guess(accept_kind: kind_t): boolean;
var hit: boolean;
var k: kind_t;
begin
  if !p0.valid then
    return false;
  end;
  hit := copy_state != C_FREE & copy_line = p0.line;
  if !hit then
    return false;
  end;
  if p0.op = OP_READ then
    return true;
  end;
  k := copy_kind;
  if accept_kind != K_NONE then
    k := accept_kind;
  end;
  return k != K_NONE & k != kind_of(p0.op);
end;

-- FORWARDING AT P3

-- Youngest first. Integer sums are ready from P4 on, FP32 sums from W on.
function operand_base(): value_t;
begin
  if p3.kind = K_INT then
    if lane_has(p4, K_INT, p3.word) then return p4.value; end;
    if lane_has(p5, K_INT, p3.word) then return p5.value; end;
    if lane_has(p6, K_INT, p3.word) then return p6.value; end;
  else
    assert !(lane_has(p4, K_FP, p3.word) | lane_has(p5, K_FP, p3.word) | lane_has(p6, K_FP, p3.word))
      "FP32 update issued while an FP32 sum of its word is unfinished";
  end;
  if w.valid & w.word = p3.word then return w.value; end;
  if w1.valid & w1.word = p3.word & VARIANT != V_NO_W1 then return w1.value; end;
  return p3.value;
end;

-- The word as it stands after every older update of it has written, taken
-- from the lanes and the macro as they are now.
function settled_base(): value_t;
begin
  if lane_has(p4, K_INT, p3.word) then return p4.value; end;
  if lane_has(p5, K_INT, p3.word) then return p5.value; end;
  if lane_has(p6, K_INT, p3.word) then return p6.value; end;
  if w.valid & w.word = p3.word then return w.value; end;
  if word_valid[p3.word] then return macro[p3.word]; end;
  return 0;
end;

startstate
begin
  ready_reg := false;
  clear_request(p0);
  clear_request(p1);
  clear_update(p2);
  for i: queue_t do clear_update(queue[i]); end;
  queue_count := 0;
  clear_lane(p3);
  clear_lane(p4);
  clear_lane(p5);
  clear_lane(p6);
  clear_lane(w);
  w1.valid := false;
  undefine w1.word;
  undefine w1.value;
  for x: word_t do
    macro[x] := 0;
    word_valid[x] := false;
    reference[x] := 0;
  end;
  copy_state := C_FREE;
  undefine copy_line;
  copy_kind := K_NONE;
  hold := false;
  hold_slot := false;
  hold_trailing := 0;
  read_index := 0;
  head_wait := 0;
  drain_requested := false;
  undefine drain_evict;
  readout_done := false;
end;

-- CLOCK EDGE

ruleset op: op_t; line: line_t; word: word_t; command: command_t; install_line: line_t do
  rule "edge"
    (op = OP_NONE | ready_reg)
    & ((op != OP_NONE & op != OP_READ) | word = 0)
    & (op != OP_NONE | line = 0)
    & (command = CMD_INSTALL | install_line = 0)
    & (command != CMD_INSTALL | copy_state = C_FREE)
    & ((command != CMD_DRAIN_EVICT & command != CMD_DRAIN_RESTORE) | copy_state = C_HOT)
    & (command != CMD_END | (copy_state = C_READOUT & readout_done))
  ==>
  var d: decision_t;
  var issue: update_t;
  var from_queue: boolean;
  var stall: boolean;
  var drain_read: boolean;
  var written: written_t;
  var next_p3: lane_t;
  var next_p4: lane_t;
  var next_w: lane_t;
  var x: word_t;
  var k: kind_t;
  var ended: boolean;
  var hold_before: boolean;
  var credit_before: boolean;
  var guess: boolean;
  var hit_now: boolean;
  begin
    hold_before := hold;
    credit_before := credit();
    hit_now := p0.valid & copy_state != C_FREE & copy_line = p0.line;

    -- decision of the request in P1
    d.accept := false;
    d.wait := false;
    d.wait_slot := false;
    d.drain_request := false;
    if p1.valid then
      d := decide(p1, hold);
      if hold then
        assert hold_trailing = 0 "two requests decided behind one hold";
        hold_trailing := 1;
      end;
    end;

    -- drain readout, one word per edge once no update of the slot is left
    drain_read := copy_state = C_DRAIN & read_index < WORDS & !slot_busy();
    if drain_read then
      x := read_index;
      if word_valid[x] then
        assert macro[x] = reference[x] "drain read misses an accepted add";
      else
        assert reference[x] = 0 "drain read misses an accepted add";
      end;
      reference[x] := 0;
    end;

    -- issue to P3 from the queue head, else straight from P2
    clear_update(issue);
    from_queue := queue_count > 0;
    if from_queue then
      issue := queue[0];
    elsif p2.valid then
      issue := p2;
    end;
    stall := false;
    if issue.valid & issue.kind = K_FP then
      stall := lane_has(p3, K_FP, issue.word) | lane_has(p4, K_FP, issue.word)
             | (lane_has(p5, K_FP, issue.word) & VARIANT != V_FP_STALL_SHORT);
    end;
    clear_lane(next_p3);
    if issue.valid & !stall & !drain_read then
      next_p3.valid := true;
      next_p3.kind := issue.kind;
      next_p3.word := issue.word;
      -- read before write: the write of this edge is not seen
      if word_valid[issue.word] then
        next_p3.value := macro[issue.word];
      else
        next_p3.value := 0;
      end;
      if from_queue then
        head_wait := 0;
        for i: queue_t do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        queue_count := queue_count - 1;
        clear_update(queue[queue_count]);
      end;
    end;
    if from_queue & !next_p3.valid then
      assert head_wait < HEAD_WAIT "queue head stalled past the FP32 latency";
      head_wait := head_wait + 1;
    end;
    if p2.valid & !(next_p3.valid & !from_queue) then
      queue[queue_count] := p2;
      queue_count := queue_count + 1;
    end;

    -- lanes
    clear_lane(next_p4);
    if p3.valid then
      assert operand_base() = settled_base() "forwarding picks a stale value";
      next_p4 := p3;
      if p3.kind = K_INT then
        next_p4.value := plus_one(operand_base());
      else
        next_p4.value := operand_base();
      end;
    end;
    next_w := p6;
    if p6.valid & p6.kind = K_FP then
      next_w.value := plus_one(p6.value);
    end;

    -- write-back at W
    written.valid := false;
    undefine written.word;
    undefine written.value;
    if w.valid then
      if copy_state = C_FREE | copy_state = C_READOUT then
        error "add written to a free or read-out slot";
      end;
      macro[w.word] := w.value;
      word_valid[w.word] := true;
      written.valid := true;
      written.word := w.word;
      written.value := w.value;
    end;
    if drain_read then
      word_valid[x] := false;
      read_index := read_index + 1;
      if read_index = WORDS then
        copy_state := C_READOUT;
        readout_done := true;
      end;
    end;

    w1 := written;
    w := next_w;
    p6 := p5;
    p5 := p4;
    p4 := next_p4;
    p3 := next_p3;

    -- accepted update into P2
    clear_update(p2);
    if d.accept then
      k := kind_of(p1.op);
      p2.valid := true;
      p2.kind := k;
      p2.word := p1.word;
      copy_kind := k;
      reference[p1.word] := plus_one(reference[p1.word]);
    end;

    -- hold opened or widened by the decision
    ended := command = CMD_END;
    if d.wait & !hold then
      hold := true;
      hold_trailing := 0;
    end;
    if VARIANT = V_RELEASE_LATER_ONLY then
      hold_slot := (hold_slot & !ended) | d.wait_slot;
    else
      hold_slot := (hold_slot | d.wait_slot) & !ended;
    end;
    if d.drain_request then
      drain_requested := true;
    end;

    -- table bus command
    switch command
    case CMD_INSTALL:
      copy_state := C_HOT;
      copy_line := install_line;
      copy_kind := K_NONE;
    case CMD_DRAIN_EVICT, CMD_DRAIN_RESTORE:
      copy_state := C_DRAIN;
      drain_evict := command = CMD_DRAIN_EVICT;
      drain_requested := false;
      read_index := 0;
      readout_done := false;
    case CMD_END:
      if drain_evict then
        copy_state := C_FREE;
        undefine copy_line;
      else
        copy_state := C_HOT;
      end;
      copy_kind := K_NONE;
      undefine drain_evict;
      readout_done := false;
      read_index := 0;
    else
    end;
    if copy_state != C_HOT then
      drain_requested := false;
    end;

    -- sp_release once the trailing request is decided and the slot is back
    if hold & !hold_slot & !p0.valid then
      hold := false;
      hold_trailing := 0;
    end;

    -- ready register, back one cycle after a release
    if d.accept then
      guess := hold_guess(kind_of(p1.op));
    else
      guess := hold_guess(K_NONE);
    end;
    ready_reg := credit_before & !guess & !hold_before & !hold;

    -- requests move on, P0 through the tag compare
    p1 := p0;
    if p0.valid then
      p1.hit := hit_now;
    end;
    if op = OP_NONE then
      clear_request(p0);
    else
      p0.valid := true;
      p0.op := op;
      p0.line := line;
      undefine p0.hit;
      if op = OP_READ then
        undefine p0.word;
      else
        p0.word := word;
      end;
    end;
    assert queue_count + (p2.valid ? 1 : 0) <= QDEPTH "queue overflow";
  end;
end;

-- PROPERTIES

invariant "every idle word holds the sum of its accepted adds"
  forall x: word_t do
    word_busy(x) | (word_valid[x] & macro[x] = reference[x]) | (!word_valid[x] & reference[x] = 0)
  end;

invariant "a slot wait has a drain under way or asked for"
  !hold_slot | copy_state = C_DRAIN | copy_state = C_READOUT | drain_requested;

invariant "kinds never mix in the lanes"
  forall x: word_t do
    !((lane_has(p3, K_INT, x) | lane_has(p4, K_INT, x) | lane_has(p5, K_INT, x) | lane_has(p6, K_INT, x))
      & (lane_has(p3, K_FP, x) | lane_has(p4, K_FP, x) | lane_has(p5, K_FP, x) | lane_has(p6, K_FP, x)))
  end;

invariant "a hold without a slot wait only awaits its trailing decision"
  !hold | hold_slot | p1.valid;
