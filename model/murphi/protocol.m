-- Install, evict, drain, read hold, fence pass, kind hold, resets and power-down
-- between the top, two partitions with their subpartitions and the home bank.

const
  PARTS: 2;
  SLOTS: 1;
  LINES: 2;
  ADDS: 2;                    -- add ids over the whole run
  REQS: 4;                    -- requests over the whole run
  HOMEQ: 4;                   -- writes at the home bank awaiting acknowledge
  EVENTS: 0;                  -- resets and power cycles over the whole run

  -- Rule under test. 0 is the rule set the model must pass. Every other value
  -- puts back one rule as the interface text words it, or drops one rule of the
  -- specification, and must fail.
  VARIANT: 0;
  V_TRAIL_ADD_ACCEPTED: 1;    -- trailing hit add accepted with wait forced
  V_KIND_CLEARED_AT_READ: 2;  -- kind cleared by the drain read
  V_TRAIL_FENCE_PASS: 3;      -- trailing fence behind a fence asks for its own pass
  V_VDDS_KEEPS_HOLD: 4;       -- vdds_rst_n clears holds without sp_release
  V_NO_INSTALL_GUARD: 5;      -- installs while pre-reset writes are unacknowledged
  V_SHORT_RST: 6;             -- rst_n released before the last acknowledge

type
  part_t: scalarset(PARTS);
  slot_t: 0..SLOTS-1;
  line_t: scalarset(LINES);
  add_t: 0..ADDS-1;
  add_count_t: 0..ADDS;
  req_count_t: 0..REQS;
  queue_t: 0..HOMEQ-1;
  queue_count_t: 0..HOMEQ;
  add_set: array[add_t] of boolean;

  kind_t: enum {K_NONE, K_INT, K_FP};
  op_t: enum {OP_IADD, OP_FADD, OP_READ, OP_FENCE, OP_CONFIG};
  copy_state_t: enum {C_FREE, C_HOT, C_DRAIN, C_READOUT};
  master_state_t: enum {T_FREE, T_HOT, T_DRAIN};
  reason_t: enum {R_EVICT, R_RESTORE};
  phase_t: enum {PH_RUN, PH_TOP_RESET, PH_PART_RESET, PH_POWER_DRAIN, PH_ISOLATED, PH_OFF};

  held_t: record
    op: op_t;
    line: line_t;
    pos: add_count_t;         -- adds allocated before this request
    id: add_t;                -- add id of a held add
    accepted: boolean;
  end;

  sub_t: record
    count: 0..2;
    entry: array[0..1] of held_t;
  end;

  copy_t: record
    state: copy_state_t;
    line: line_t;
  end;

  part_rec_t: record
    copy: array[slot_t] of copy_t;
    partial: array[slot_t] of add_set;
    kind: array[slot_t] of kind_t;
    hold: boolean;
    trail: boolean;                       -- one transfer may still trail the hold
    wait_slot: array[slot_t] of boolean;
    wait_fence: boolean;
    hrq_count: 0..2;
    hrq: array[0..1] of slot_t;
    fnc_count: 0..2;
  end;

  write_t: record
    line: line_t;
    adds: add_set;
  end;

var
  -- adds
  add_used: add_count_t;
  add_sub: array[add_t] of part_t;
  add_line: array[add_t] of line_t;
  add_kind: array[add_t] of kind_t;
  accepted: add_set;
  lost: add_set;                          -- discarded by a reset
  exempt: add_set;                        -- inside the unit at a reset
  requests: req_count_t;
  events: 0..EVENTS;

  -- subpartitions and partitions
  sub: array[part_t] of sub_t;
  part: array[part_t] of part_rec_t;

  -- top
  phase: phase_t;
  enable: boolean;
  closed: boolean;                        -- pc_drain_req closed installs
  guard: boolean;                         -- installs wait for pre-reset acknowledges
  master_state: array[slot_t] of master_state_t;
  master_line: array[slot_t] of line_t;
  drain_want: array[slot_t] of boolean;
  drain_active: boolean;
  drain_slot: slot_t;
  drain_reason: reason_t;
  drain_beat: array[part_t] of boolean;
  drain_sent: 0..PARTS;
  drain_acked: 0..HOMEQ;
  fence_pending: array[part_t] of boolean;
  pass_active: boolean;
  pass_part: array[part_t] of boolean;
  pass_slot: array[slot_t] of boolean;
  home_out: queue_count_t;

  -- home bank
  homeq_count: queue_count_t;
  homeq: array[queue_t] of write_t;
  home: array[line_t] of add_set;

-- SETS

procedure set_clear(var s: add_set);
begin
  for a: add_t do s[a] := false; end;
end;

procedure set_move(var target: add_set; var source: add_set);
begin
  for a: add_t do
    if source[a] then
      target[a] := true;
      source[a] := false;
    end;
  end;
end;

function set_empty(s: add_set): boolean;
begin
  return forall a: add_t do !s[a] end;
end;

procedure set_lose(var s: add_set);
begin
  for a: add_t do
    if s[a] then
      lost[a] := true;
      s[a] := false;
    end;
  end;
end;

-- TABLE LOOKUP

function hit_slot_exists(p: part_t; l: line_t): boolean;
begin
  return exists s: slot_t do part[p].copy[s].state != C_FREE & part[p].copy[s].line = l end;
end;

function hit_slot(p: part_t; l: line_t): slot_t;
begin
  for s: slot_t do
    if part[p].copy[s].state != C_FREE & part[p].copy[s].line = l then
      return s;
    end;
  end;
  error "hit_slot without a hit";
end;

function line_in_master(l: line_t): boolean;
begin
  return exists s: slot_t do master_state[s] != T_FREE & master_line[s] = l end;
end;

-- HOME BANK CHECKS

procedure home_apply(l: line_t; s: add_set);
begin
  for a: add_t do
    if s[a] then
      assert add_line[a] = l "add applied to another line";
      assert !home[l][a] "add applied twice at the home bank";
      for b: add_t do
        if home[l][b] & b > a & add_sub[b] = add_sub[a] & !exempt[a] & !exempt[b] then
          assert add_kind[a] = add_kind[b] "adds of two kinds from one subpartition applied out of request order";
          assert !(add_kind[a] = K_FP & accepted[a] & accepted[b]) "two FP32 partials of one subpartition applied out of order";
        end;
      end;
    end;
  end;
  for a: add_t do
    if s[a] then
      home[l][a] := true;
    end;
  end;
end;

procedure home_direct(a: add_t);
var single: add_set;
begin
  set_clear(single);
  single[a] := true;
  home_apply(add_line[a], single);
end;

-- Adds are numbered as they transfer and are accepted at once, so every add
-- numbered below pos was accepted or declined before the read.
procedure check_read(p: part_t; l: line_t; pos: add_count_t);
begin
  for a: add_t do
    if a < add_used & add_line[a] = l then
      if add_sub[a] = p & a >= pos then
        assert !home[l][a] "read sees a later add of its own subpartition";
      end;
      if !exempt[a] & a < pos & (add_sub[a] = p | accepted[a]) then
        assert home[l][a] "read released before an earlier add reached the home bank";
      end;
    end;
  end;
end;

procedure check_fence(p: part_t; pos: add_count_t);
begin
  for a: add_t do
    if a < pos & add_sub[a] = p & accepted[a] & !exempt[a] then
      assert home[add_line[a]][a] "fence completed before an earlier accepted add was acknowledged";
    end;
  end;
end;

-- SUBPARTITION

procedure serve_declined(p: part_t; op: op_t; l: line_t; pos: add_count_t; id: add_t);
begin
  switch op
  case OP_IADD, OP_FADD:
    home_direct(id);
  case OP_READ:
    check_read(p, l, pos);
  case OP_FENCE:
    check_fence(p, pos);
  else
  end;
end;

procedure sub_hold(p: part_t; op: op_t; l: line_t; pos: add_count_t; id: add_t; acc: boolean);
begin
  assert sub[p].count < 2 "more than two held requests";
  sub[p].entry[sub[p].count].op := op;
  if op != OP_FENCE & op != OP_CONFIG then
    sub[p].entry[sub[p].count].line := l;
  end;
  sub[p].entry[sub[p].count].pos := pos;
  if op = OP_IADD | op = OP_FADD then
    sub[p].entry[sub[p].count].id := id;
  end;
  sub[p].entry[sub[p].count].accepted := acc;
  sub[p].count := sub[p].count + 1;
end;

-- sp_release seen by the subpartition: held requests go on in order
procedure sub_release(p: part_t);
begin
  for i: 0..1 do
    if i < sub[p].count then
      if sub[p].entry[i].accepted then
        if sub[p].entry[i].op = OP_FENCE then
          check_fence(p, sub[p].entry[i].pos);
        end;
      elsif sub[p].entry[i].op = OP_READ then
        check_read(p, sub[p].entry[i].line, sub[p].entry[i].pos);
      else
        home_direct(sub[p].entry[i].id);
      end;
    end;
  end;
  sub[p].count := 0;
  undefine sub[p].entry;
end;

-- PARTITION

procedure part_clear_hold(p: part_t);
begin
  part[p].hold := false;
  part[p].trail := false;
  for s: slot_t do part[p].wait_slot[s] := false; end;
  part[p].wait_fence := false;
end;

procedure part_reset(p: part_t);
begin
  for s: slot_t do
    part[p].copy[s].state := C_FREE;
    undefine part[p].copy[s].line;
    set_lose(part[p].partial[s]);
    part[p].kind[s] := K_NONE;
  end;
  part[p].hrq_count := 0;
  undefine part[p].hrq;
  part[p].fnc_count := 0;
end;

procedure send_hrq(p: part_t; s: slot_t);
begin
  assert part[p].hrq_count < 2 "drain request overflow";
  part[p].hrq[part[p].hrq_count] := s;
  part[p].hrq_count := part[p].hrq_count + 1;
end;

-- TOP

procedure top_clear_engine();
begin
  for s: slot_t do
    master_state[s] := T_FREE;
    undefine master_line[s];
    drain_want[s] := false;
    pass_slot[s] := false;
  end;
  drain_active := false;
  undefine drain_slot;
  undefine drain_reason;
  for p: part_t do
    drain_beat[p] := false;
    fence_pending[p] := false;
    pass_part[p] := false;
  end;
  drain_sent := 0;
  drain_acked := 0;
  pass_active := false;
end;

procedure mark_exempt();
begin
  for a: add_t do
    if a < add_used & accepted[a] & !home[add_line[a]][a] then
      exempt[a] := true;
    end;
  end;
end;

-- Table clear while rst_n is low: every copy emptied, every hold released.
procedure table_clear();
begin
  for p: part_t do
    part_reset(p);
    part_clear_hold(p);
    sub_release(p);
  end;
end;

function table_empty(): boolean;
begin
  return forall s: slot_t do master_state[s] = T_FREE end;
end;

function installs_open(): boolean;
begin
  return phase = PH_RUN & enable & !closed & !guard;
end;

-- REQUESTS

procedure request(p: part_t; op: op_t; l: line_t; value: boolean);
var trailing: boolean;
var s: slot_t;
var hot: boolean;
var draining: boolean;
var k: kind_t;
var id: add_t;
var pos: add_count_t;
begin
  requests := requests + 1;
  pos := add_used;
  id := 0;
  trailing := part[p].hold;
  part[p].trail := false;
  if op = OP_IADD | op = OP_FADD then
    id := add_used;
    add_used := add_used + 1;
    add_sub[id] := p;
    add_line[id] := l;
    if op = OP_IADD then k := K_INT; else k := K_FP; end;
    add_kind[id] := k;
  end;

  -- clamped: the subpartition sees a decline without wait
  if phase = PH_ISOLATED | phase = PH_OFF then
    if phase = PH_ISOLATED & !part[p].hold & (op = OP_IADD | op = OP_FADD) & hit_slot_exists(p, l) then
      error "add accepted behind the clamp";
    end;
    serve_declined(p, op, l, pos, id);
    return;
  end;

  hot := hit_slot_exists(p, l);
  if hot then
    s := hit_slot(p, l);
    draining := part[p].copy[s].state = C_DRAIN | part[p].copy[s].state = C_READOUT;
  else
    draining := false;
  end;

  switch op
  case OP_IADD, OP_FADD:
    if !hot then
      if trailing then sub_hold(p, op, l, pos, id, false); else home_direct(id); end;
    elsif !draining & (part[p].kind[s] = K_NONE | part[p].kind[s] = k) then
      if trailing & VARIANT != V_TRAIL_ADD_ACCEPTED then
        sub_hold(p, op, l, pos, id, false);
      else
        part[p].partial[s][id] := true;
        part[p].kind[s] := k;
        accepted[id] := true;
        if trailing then sub_hold(p, op, l, pos, id, true); end;
      end;
    elsif !draining then
      part[p].hold := true;
      part[p].wait_slot[s] := true;
      send_hrq(p, s);
      sub_hold(p, op, l, pos, id, false);
    elsif part[p].kind[s] = K_NONE | part[p].kind[s] = k then
      if trailing then sub_hold(p, op, l, pos, id, false); else home_direct(id); end;
    else
      part[p].hold := true;
      part[p].wait_slot[s] := true;
      sub_hold(p, op, l, pos, id, false);
    end;
  case OP_READ:
    if !hot then
      if trailing then sub_hold(p, op, l, pos, id, false); else check_read(p, l, pos); end;
    else
      part[p].hold := true;
      part[p].wait_slot[s] := true;
      if !draining then send_hrq(p, s); end;
      sub_hold(p, op, l, pos, id, false);
    end;
  case OP_FENCE:
    -- A fence decided under the table clear is released by the clear and
    -- asks for no pass.
    if phase != PH_TOP_RESET & (!(trailing & part[p].wait_fence) | VARIANT = V_TRAIL_FENCE_PASS) then
      assert part[p].fnc_count < 2 "fence request overflow";
      part[p].fnc_count := part[p].fnc_count + 1;
    end;
    part[p].hold := true;
    part[p].wait_fence := true;
    sub_hold(p, op, l, pos, id, true);
  case OP_CONFIG:
    if phase != PH_TOP_RESET then enable := value; end;
    if trailing then sub_hold(p, op, l, pos, id, true); end;
  end;

  -- a new hold leaves room for one trailing transfer
  if !trailing & part[p].hold then
    part[p].trail := true;
  end;
end;

startstate
begin
  add_used := 0;
  undefine add_sub;
  undefine add_line;
  undefine add_kind;
  set_clear(accepted);
  set_clear(lost);
  set_clear(exempt);
  requests := 0;
  events := 0;
  for p: part_t do
    sub[p].count := 0;
    undefine sub[p].entry;
    for s: slot_t do
      set_clear(part[p].partial[s]);
    end;
    part_reset(p);
    part_clear_hold(p);
  end;
  phase := PH_RUN;
  enable := true;
  closed := false;
  guard := false;
  top_clear_engine();
  home_out := 0;
  homeq_count := 0;
  undefine homeq;
  for l: line_t do set_clear(home[l]); end;
end;

-- SUBPARTITION REQUESTS

ruleset p: part_t; l: line_t; op: op_t do
  rule "request"
    requests < REQS
    & (phase = PH_RUN | phase = PH_TOP_RESET | phase = PH_POWER_DRAIN | phase = PH_ISOLATED | phase = PH_OFF)
    & (!part[p].hold | part[p].trail | phase = PH_ISOLATED | phase = PH_OFF)
    & (part[p].hold | (part[p].hrq_count = 0 & part[p].fnc_count = 0))
    & (sub[p].count = 0 | part[p].trail)
    & ((op != OP_IADD & op != OP_FADD) | add_used < ADDS)
  ==>
  begin
    request(p, op, l, true);
  end;
end;

ruleset p: part_t; l: line_t do
  rule "config write disables installs"
    requests < REQS & phase = PH_RUN & (!part[p].hold | part[p].trail) & (sub[p].count = 0 | part[p].trail)
    & (part[p].hold | (part[p].hrq_count = 0 & part[p].fnc_count = 0))
  ==>
  begin
    request(p, OP_CONFIG, l, false);
  end;
end;

ruleset p: part_t do
  rule "no trailing request"
    part[p].trail
  ==>
  begin
    part[p].trail := false;
  end;
end;

-- PARTITION

-- The partition reads the slot out and its beats reach the drain merge.
ruleset p: part_t; s: slot_t do
  rule "drain read and beats"
    part[p].copy[s].state = C_DRAIN & homeq_count < HOMEQ & phase != PH_TOP_RESET
  ==>
  begin
    part[p].copy[s].state := C_READOUT;
    if VARIANT = V_KIND_CLEARED_AT_READ then
      part[p].kind[s] := K_NONE;
    end;
    if !drain_active | drain_beat[p] | drain_slot != s then
      error "drain beat that no drain expects";
    end;
    if !set_empty(part[p].partial[s]) then
      homeq[homeq_count].line := master_line[s];
      set_clear(homeq[homeq_count].adds);
      set_move(homeq[homeq_count].adds, part[p].partial[s]);
      homeq_count := homeq_count + 1;
      drain_sent := drain_sent + 1;
      home_out := home_out + 1;
    end;
    drain_beat[p] := true;
  end;
end;

ruleset p: part_t do
  rule "sp_release"
    part[p].hold & !part[p].trail
    & (phase = PH_TOP_RESET
       | (!part[p].wait_fence & forall s: slot_t do !part[p].wait_slot[s] end))
  ==>
  begin
    sub_release(p);
    part_clear_hold(p);
  end;
end;

-- TOP: MESSAGES FROM PARTITIONS

ruleset p: part_t do
  rule "top takes drain request"
    part[p].hrq_count > 0
  ==>
  var s: slot_t;
  begin
    s := part[p].hrq[0];
    if part[p].hrq_count = 2 then
      part[p].hrq[0] := part[p].hrq[1];
    else
      undefine part[p].hrq[0];
    end;
    undefine part[p].hrq[1];
    part[p].hrq_count := part[p].hrq_count - 1;
    -- a draining or freed slot releases the hold by its own free or restore
    if phase != PH_TOP_RESET & master_state[s] = T_HOT then
      drain_want[s] := true;
    end;
  end;

  rule "top takes fence request"
    part[p].fnc_count > 0
  ==>
  begin
    part[p].fnc_count := part[p].fnc_count - 1;
    if phase != PH_TOP_RESET then
      fence_pending[p] := true;
    end;
  end;

end;

-- TOP: TABLE MASTER AND DRAIN ENGINE

ruleset s: slot_t; l: line_t do
  rule "install"
    installs_open() & master_state[s] = T_FREE & !line_in_master(l)
  ==>
  begin
    for i: queue_t do
      if i < homeq_count then
        assert homeq[i].line != l "line installed before the last acknowledge of its drain";
      end;
    end;
    master_state[s] := T_HOT;
    master_line[s] := l;
    for p: part_t do
      if part[p].copy[s].state != C_FREE then
        error "install into a slot that a copy still holds";
      end;
      assert set_empty(part[p].partial[s]) "install over a partial";
      part[p].copy[s].state := C_HOT;
      part[p].copy[s].line := l;
      part[p].kind[s] := K_NONE;
    end;
  end;
end;

ruleset s: slot_t; r: reason_t do
  rule "drain starts"
    !drain_active & master_state[s] = T_HOT
    & ((r = R_EVICT
        & (phase = PH_POWER_DRAIN
           | (installs_open() & !exists i: slot_t do master_state[i] = T_FREE end
              & exists l: line_t do !line_in_master(l) end)))
       | (r = R_RESTORE & phase != PH_POWER_DRAIN & (drain_want[s] | pass_slot[s])))
    & (phase = PH_RUN | phase = PH_POWER_DRAIN)
  ==>
  begin
    master_state[s] := T_DRAIN;
    drain_active := true;
    drain_slot := s;
    drain_reason := r;
    drain_want[s] := false;
    for p: part_t do drain_beat[p] := false; end;
    drain_sent := 0;
    drain_acked := 0;
    for p: part_t do
      if part[p].copy[s].state != C_HOT then
        error "drain of a slot that a copy does not hold hot";
      end;
      part[p].copy[s].state := C_DRAIN;
    end;
  end;
end;

rule "drain completes"
  drain_active & (forall p: part_t do drain_beat[p] end) & drain_acked = drain_sent
==>
var s: slot_t;
begin
  s := drain_slot;
  for p: part_t do
    if part[p].copy[s].state != C_READOUT then
      error "free or restore before the copy read out";
    end;
    if drain_reason = R_EVICT then
      part[p].copy[s].state := C_FREE;
      undefine part[p].copy[s].line;
    else
      part[p].copy[s].state := C_HOT;
    end;
    part[p].kind[s] := K_NONE;
    part[p].wait_slot[s] := false;
  end;
  if drain_reason = R_EVICT then
    master_state[s] := T_FREE;
    undefine master_line[s];
  else
    master_state[s] := T_HOT;
  end;
  pass_slot[s] := false;
  drain_active := false;
  undefine drain_slot;
  undefine drain_reason;
  for p: part_t do drain_beat[p] := false; end;
  drain_sent := 0;
  drain_acked := 0;
end;

rule "fence pass starts"
  !pass_active & (exists p: part_t do fence_pending[p] end)
  & phase != PH_TOP_RESET & phase != PH_PART_RESET & phase != PH_OFF
==>
begin
  pass_active := true;
  for p: part_t do
    pass_part[p] := fence_pending[p];
    fence_pending[p] := false;
  end;
  for s: slot_t do
    pass_slot[s] := master_state[s] != T_FREE;
  end;
end;

rule "fence pass completes"
  pass_active & (forall s: slot_t do !pass_slot[s] end)
==>
begin
  for p: part_t do
    if pass_part[p] then
      if part[p].wait_fence then
        part[p].wait_fence := false;
      elsif VARIANT = 0 then
        error "fnc_release with no fence waiting";
      end;
    end;
    pass_part[p] := false;
  end;
  pass_active := false;
end;

-- HOME BANK

rule "home bank applies and acknowledges"
  homeq_count > 0
==>
begin
  home_apply(homeq[0].line, homeq[0].adds);
  for i: queue_t do
    if i + 1 < homeq_count then
      homeq[i] := homeq[i + 1];
    end;
  end;
  homeq_count := homeq_count - 1;
  undefine homeq[homeq_count];
  if phase != PH_TOP_RESET then
    if home_out = 0 then
      error "acknowledge with no home write outstanding";
    end;
    home_out := home_out - 1;
    if drain_active then
      drain_acked := drain_acked + 1;
    end;
    if home_out = 0 then
      guard := false;
    end;
  end;
end;

-- RESETS AND POWER

rule "rst_n asserted"
  phase = PH_RUN & events < EVENTS
==>
begin
  events := events + 1;
  phase := PH_TOP_RESET;
  mark_exempt();
  table_clear();
  top_clear_engine();
  home_out := 0;
  guard := false;
  enable := false;
  closed := false;
end;

-- The configuration is written again at once, so enable comes back set.
rule "rst_n released"
  phase = PH_TOP_RESET & (homeq_count = 0 | VARIANT = V_SHORT_RST)
  & forall p: part_t do part[p].hrq_count = 0 & part[p].fnc_count = 0 & !part[p].hold end
==>
begin
  phase := PH_RUN;
  enable := true;
end;

rule "vdds_rst_n asserted"
  phase = PH_RUN & events < EVENTS
==>
begin
  events := events + 1;
  phase := PH_PART_RESET;
  mark_exempt();
  for p: part_t do
    part_reset(p);
    part_clear_hold(p);
    if VARIANT != V_VDDS_KEEPS_HOLD then
      sub_release(p);
    end;
  end;
  top_clear_engine();
  guard := home_out > 0 & VARIANT != V_NO_INSTALL_GUARD;
end;

rule "vdds_rst_n released"
  phase = PH_PART_RESET
==>
begin
  phase := PH_RUN;
  closed := false;
end;

rule "pc_drain_req raised"
  phase = PH_RUN & events < EVENTS
==>
begin
  events := events + 1;
  phase := PH_POWER_DRAIN;
  closed := true;
end;

-- The clamps force sp_release high, so every held request goes on.
rule "pc_drain_done, pc_iso_en raised"
  phase = PH_POWER_DRAIN & table_empty() & home_out = 0 & !drain_active
==>
begin
  phase := PH_ISOLATED;
  for p: part_t do
    sub_release(p);
  end;
end;

rule "VDDS off"
  phase = PH_ISOLATED
==>
begin
  phase := PH_OFF;
  mark_exempt();
  for p: part_t do
    part_reset(p);
    part_clear_hold(p);
  end;
  top_clear_engine();
  guard := home_out > 0;
end;

rule "VDDS on, pc_iso_en and vdds_rst_n released"
  phase = PH_OFF
==>
begin
  phase := PH_RUN;
  closed := false;
end;

-- CONSERVATION

function places(a: add_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for p: part_t do
    for s: slot_t do
      if part[p].partial[s][a] then n := n + 1; end;
    end;
    for i: 0..1 do
      if i < sub[p].count then
        if !sub[p].entry[i].accepted & (sub[p].entry[i].op = OP_IADD | sub[p].entry[i].op = OP_FADD)
           & sub[p].entry[i].id = a then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i: queue_t do
    if i < homeq_count then
      if homeq[i].adds[a] then n := n + 1; end;
    end;
  end;
  for l: line_t do
    if home[l][a] then n := n + 1; end;
  end;
  if lost[a] then n := n + 1; end;
  return n;
end;

-- PROPERTIES

invariant "every add is in exactly one place"
  forall a: add_t do a >= add_used | places(a) = 1 end;

invariant "copies agree with the table master"
  forall s: slot_t do forall p: part_t do
    (master_state[s] = T_FREE) = (part[p].copy[s].state = C_FREE)
    & (master_state[s] = T_FREE | part[p].copy[s].line = master_line[s])
  end end;

invariant "every accepted add is home or discarded once isolated"
  phase != PH_ISOLATED
  | forall a: add_t do a >= add_used | !accepted[a] | home[add_line[a]][a] | lost[a] end;

-- One property keeps the liveness proof to one constraint per state.
liveness "every held request is released and the drain engine goes idle"
  (forall p: part_t do sub[p].count = 0 end)
  & !drain_active & !pass_active & homeq_count = 0
  & (forall p: part_t do part[p].hrq_count = 0 & part[p].fnc_count = 0 & !fence_pending[p] end)
  & (forall s: slot_t do !drain_want[s] end);
