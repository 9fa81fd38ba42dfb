const
  WAYS: 2;
  KEYS: 2;
  FRAGS: 5;
  WINDOW: 3;
  PARK: 2;
  HISTORY_DEPTH: 8;
  AGE_MAX: 15;
  HOLD_MAX: 7;
  HISTORY_UNTIL_RESOLVED: true;
  PARK_WRITE_QUEUE: true;

type
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  frag_t: 0..FRAGS-1;
  input_t: 0..FRAGS;              -- FRAGS means no descriptor
  lane_t: 0..1;
  park_t: 0..PARK-1;
  window_index_t: 0..WINDOW-1;
  window_count_t: 0..WINDOW;
  history_index_t: 0..HISTORY_DEPTH-1;
  history_count_t: 0..HISTORY_DEPTH;
  park_count_t: 0..PARK;
  age_t: 0..AGE_MAX;
  hold_t: 0..HOLD_MAX;
  stage_t: 1..6;

  ctx_state_t: enum { CTX_FREE, CTX_PENDING, CTX_VALID };
  frag_state_t: enum { FRAG_WAITING, FRAG_IN_PIPE, FRAG_PARKED, FRAG_OUT };
  code_t: enum { XLAT_OWN, XLAT_CONTEXT, XLAT_RELEASED, DROP_NO_ROOM, DROP_PARK_FULL, DROP_AGED };
  phase_t: enum { W_RESERVED, W_FRESH, W_READY, W_WAITED, W_ISSUED };
  bank_op_t: enum { OP_NONE, OP_WRITE, OP_READ };

  content_t: record
    state: ctx_state_t;
    key: key_t;
    head: park_t;
    tail: park_t;
  end;

  row_t: array [way_t] of content_t;

  window_entry_t: record
    phase: phase_t;
    way: way_t;
    content: content_t;
  end;

  history_entry_t: record
    way: way_t;
    content: content_t;
    age: age_t;                 -- cycles since the write landed
  end;

  lane_rec_t: record
    valid: boolean;
    frag: frag_t;
    same_key: boolean;          -- lane 1 resolves from lane 0
    issued: boolean;
    age: age_t;                 -- cycles since the read sampled the row
    snap: row_t;
  end;

  beat_t: record
    valid: boolean;
    reserved: boolean;
    held: hold_t;               -- cycles spent waiting at S2
    lane: array [lane_t] of lane_rec_t;
  end;

  park_entry_t: record
    used: boolean;
    written: boolean;
    frag: frag_t;
    next: park_t;
  end;

  release_list_t: record
    head: park_t;
    tail: park_t;
    key: key_t;
    code: code_t;
  end;

var
  sram: row_t;
  window: array [window_index_t] of window_entry_t;
  window_count: window_count_t;
  history: array [history_index_t] of history_entry_t;
  history_count: history_count_t;
  stage: array [stage_t] of beat_t;          -- beat at S1 .. S6
  bank_op: bank_op_t;                         -- request register at S3
  scrub_stage: 0..4;                          -- 0 idle, 1..4 at S3..S6
  scrub_snap: row_t;
  scrub_age: age_t;
  scrub_way: way_t;
  park: array [park_t] of park_entry_t;
  park_queue: array [park_t] of park_t;       -- write queue of the park macro
  park_queue_count: park_count_t;
  release: array [park_t] of release_list_t;
  release_count: park_count_t;
  frag_state: array [frag_t] of frag_state_t;
  aged: array [key_t] of boolean;
  translated: array [key_t] of boolean;      -- first fragment's context is live
  stale_view: boolean;

-- FRAGMENTS

function key_of(f: frag_t): key_t;
begin
  if f < 3 then
    return 0;
  endif;
  return 1;
end;

function is_first(f: frag_t): boolean;
begin
  return f = 0 | f = 3;
end;

procedure emit(f: frag_t; c: code_t; xlat: key_t);
begin
  assert frag_state[f] != FRAG_OUT "fragment sent twice";
  if c = XLAT_OWN | c = XLAT_CONTEXT | c = XLAT_RELEASED then
    assert xlat = key_of(f) "fragment left with another key's translation";
  endif;
  if (c = DROP_NO_ROOM | c = DROP_PARK_FULL) & !is_first(f) then
    assert !translated[key_of(f)] "later fragment dropped after its first fragment passed";
  endif;
  frag_state[f] := FRAG_OUT;
end;

-- LOGICAL TABLE (SRAM under the window writes)

function logical_state(w: way_t): ctx_state_t;
var s: ctx_state_t;
begin
  s := sram[w].state;
  for i: window_index_t do
    if i < window_count then
      if window[i].phase != W_RESERVED & window[i].way = w then
        s := window[i].content.state;
      endif;
    endif;
  end;
  return s;
end;

function logical_key(w: way_t): key_t;
var k: key_t;
begin
  if sram[w].state != CTX_FREE then
    k := sram[w].key;
  endif;
  for i: window_index_t do
    if i < window_count then
      if window[i].phase != W_RESERVED & window[i].way = w & window[i].content.state != CTX_FREE then
        k := window[i].content.key;
      endif;
    endif;
  end;
  return k;
end;

function logical_head(w: way_t): park_t;
var p: park_t;
begin
  if sram[w].state = CTX_PENDING then
    p := sram[w].head;
  endif;
  for i: window_index_t do
    if i < window_count then
      if window[i].phase != W_RESERVED & window[i].way = w & window[i].content.state = CTX_PENDING then
        p := window[i].content.head;
      endif;
    endif;
  end;
  return p;
end;

function logical_tail(w: way_t): park_t;
var p: park_t;
begin
  if sram[w].state = CTX_PENDING then
    p := sram[w].tail;
  endif;
  for i: window_index_t do
    if i < window_count then
      if window[i].phase != W_RESERVED & window[i].way = w & window[i].content.state = CTX_PENDING then
        p := window[i].content.tail;
      endif;
    endif;
  end;
  return p;
end;

function context_count(k: key_t): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if logical_state(w) != CTX_FREE then
      if logical_key(w) = k then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function matches_logical(v: row_t): boolean;
begin
  for w: way_t do
    if v[w].state != logical_state(w) then
      return false;
    endif;
    if v[w].state != CTX_FREE then
      if v[w].key != logical_key(w) then
        return false;
      endif;
    endif;
    if v[w].state = CTX_PENDING then
      if v[w].head != logical_head(w) | v[w].tail != logical_tail(w) then
        return false;
      endif;
    endif;
  end;
  return true;
end;

-- PARK LISTS

function list_holds(head: park_t; tail: park_t; p: park_t): boolean;
var e: park_t;
var steps: 0..PARK;
begin
  e := head;
  steps := 0;
  while steps < PARK do
    if e = p then
      return true;
    endif;
    if e = tail then
      return false;
    endif;
    if isundefined(park[e].next) then
      return false;
    endif;
    e := park[e].next;
    steps := steps + 1;
  end;
  return false;
end;

function list_count(p: park_t): 0..WAYS+PARK;
var n: 0..WAYS+PARK;
begin
  n := 0;
  for w: way_t do
    if logical_state(w) = CTX_PENDING then
      if list_holds(logical_head(w), logical_tail(w), p) then
        n := n + 1;
      endif;
    endif;
  end;
  for i: park_t do
    if i < release_count then
      if list_holds(release[i].head, release[i].tail, p) then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function park_free_count(): park_count_t;
var n: park_count_t;
begin
  n := 0;
  for p: park_t do
    if !park[p].used then
      n := n + 1;
    endif;
  end;
  return n;
end;

procedure push_release(head: park_t; tail: park_t; k: key_t; c: code_t);
begin
  assert release_count < PARK "release queue overflow";
  if c != XLAT_RELEASED then
    assert !translated[k] "list dropped after its first fragment passed";
  endif;
  release[release_count].head := head;
  release[release_count].tail := tail;
  release[release_count].key := k;
  release[release_count].code := c;
  release_count := release_count + 1;
end;

-- PARK MACRO PORT: queued writes first, then one release read

procedure park_port();
var p: park_t;
var f: frag_t;
var queued: boolean;
begin
  if park_queue_count > 0 then
    park[park_queue[0]].written := true;
    for i: park_t do
      if i + 1 < park_queue_count then
        park_queue[i] := park_queue[i + 1];
      endif;
    end;
    undefine park_queue[PARK - 1];
    park_queue_count := park_queue_count - 1;
    return;
  endif;

  if release_count = 0 then
    return;
  endif;

  p := release[0].head;
  assert park[p].used "park entry freed twice";
  if !park[p].written then
    queued := false;
    for i: park_t do
      if i < park_queue_count then
        if park_queue[i] = p then
          queued := true;
        endif;
      endif;
    end;
    assert queued "park write lost, release read an unwritten entry";
    return;
  endif;
  f := park[p].frag;
  assert key_of(f) = release[0].key "release list holds another key's fragment";
  assert frag_state[f] = FRAG_PARKED "released fragment was not parked";
  emit(f, release[0].code, release[0].key);

  if p = release[0].tail then
    for i: park_t do
      if i < PARK - 1 then
        release[i] := release[i + 1];
      endif;
    end;
    undefine release[PARK - 1];
    release_count := release_count - 1;
  else
    assert !isundefined(park[p].next) "park list broken";
    release[0].head := park[p].next;
  endif;
  undefine park[p];
  park[p].used := false;
  park[p].written := false;
end;

-- S6 RESOLVE

procedure overlay(var v: row_t);
begin
  for i: history_index_t do
    if i < history_count then
      v[history[i].way] := history[i].content;
    endif;
  end;
  for i: window_index_t do
    if i < window_count then
      if window[i].phase != W_RESERVED then
        v[window[i].way] := window[i].content;
      endif;
    endif;
  end;
end;

function first_reserved(): window_index_t;
begin
  for i: window_index_t do
    if i < window_count then
      if window[i].phase = W_RESERVED then
        return i;
      endif;
    endif;
  end;
  error "no reserved window entry";
end;

procedure give_back(i: window_index_t);
begin
  for j: window_index_t do
    if j >= i & j < WINDOW - 1 then
      window[j] := window[j + 1];
    endif;
  end;
  undefine window[WINDOW - 1];
  window_count := window_count - 1;
end;

procedure park_write(e: park_t; var writes_now: park_count_t);
begin
  if PARK_WRITE_QUEUE then
    park_queue[park_queue_count] := e;
    park_queue_count := park_queue_count + 1;
  else
    -- one write a cycle at the single-port macro, a second one is lost
    if writes_now = 0 then
      park[e].written := true;
    endif;
  endif;
  writes_now := writes_now + 1;
end;

procedure resolve_lane(f: frag_t; var v: row_t; var writes_now: park_count_t);
var k: key_t;
var hits: 0..WAYS;
var hit: way_t;
var free_found: boolean;
var free_way: way_t;
var entry_found: boolean;
var entry: park_t;
var changed: boolean;
var way: way_t;
var c: content_t;
var i: window_index_t;
begin
  k := key_of(f);
  hits := 0;
  free_found := false;
  for w: way_t do
    if v[w].state != CTX_FREE then
      if v[w].key = k then
        hits := hits + 1;
        hit := w;
      endif;
    elsif !free_found then
      free_found := true;
      free_way := w;
    endif;
  end;
  assert hits <= 1 "key with two contexts in the resolve view";
  if !matches_logical(v) then
    stale_view := true;
  endif;

  changed := false;
  undefine c;
  if is_first(f) then
    if hits = 1 then
      if v[hit].state = CTX_PENDING then
        push_release(v[hit].head, v[hit].tail, k, XLAT_RELEASED);
      endif;
      way := hit;
      changed := true;
    elsif free_found then
      way := free_way;
      changed := true;
    endif;
    if changed then
      c.state := CTX_VALID;
      c.key := k;
      aged[k] := false;
      translated[k] := true;
      emit(f, XLAT_OWN, k);
    else
      emit(f, DROP_NO_ROOM, k);
    endif;
  else
    if hits = 1 & v[hit].state = CTX_VALID then
      emit(f, XLAT_CONTEXT, k);
    elsif hits = 0 & !free_found then
      emit(f, DROP_NO_ROOM, k);
    else
      entry_found := false;
      for p: park_t do
        if !entry_found & !park[p].used then
          entry_found := true;
          entry := p;
        endif;
      end;
      if !entry_found then
        emit(f, DROP_PARK_FULL, k);
      else
        assert !translated[k] "fragment parked although its first fragment passed";
        park[entry].used := true;
        park[entry].written := false;
        park[entry].frag := f;
        undefine park[entry].next;
        park_write(entry, writes_now);
        frag_state[f] := FRAG_PARKED;
        c.state := CTX_PENDING;
        c.key := k;
        c.tail := entry;
        if hits = 1 then
          way := hit;
          c.head := v[hit].head;
          park[v[hit].tail].next := entry;
        else
          way := free_way;
          c.head := entry;
          aged[k] := false;
        endif;
        changed := true;
      endif;
    endif;
  endif;

  i := first_reserved();
  if changed then
    window[i].phase := W_FRESH;
    window[i].way := way;
    window[i].content := c;
    v[way] := c;
  else
    give_back(i);
  endif;
end;

procedure resolve_beat(var writes_now: park_count_t);
var v: row_t;
var v0: row_t;
begin
  if stage[6].lane[0].valid then
    v0 := stage[6].lane[0].snap;
    overlay(v0);
    resolve_lane(stage[6].lane[0].frag, v0, writes_now);
  endif;
  if stage[6].lane[1].valid then
    if stage[6].lane[1].same_key then
      v := v0;
    else
      v := stage[6].lane[1].snap;
      overlay(v);
    endif;
    resolve_lane(stage[6].lane[1].frag, v, writes_now);
  endif;
end;

procedure resolve_scrub();
var cancel: boolean;
var i: window_index_t;
var c: content_t;
begin
  cancel := history_count > 0;
  for j: window_index_t do
    if j < window_count then
      if window[j].phase != W_RESERVED then
        cancel := true;
      endif;
    endif;
  end;
  for s: stage_t do
    if s >= 2 then
      for l: lane_t do
        if stage[s].valid & stage[s].lane[l].valid & (s >= 3 | stage[s].lane[l].issued) then
          cancel := true;
        endif;
      end;
    endif;
  end;

  i := first_reserved();
  if cancel then
    give_back(i);
    return;
  endif;

  if !matches_logical(scrub_snap) then
    stale_view := true;
  endif;
  c := scrub_snap[scrub_way];
  if c.state = CTX_PENDING then
    push_release(c.head, c.tail, c.key, DROP_AGED);
  endif;
  translated[c.key] := false;
  undefine c;
  c.state := CTX_FREE;
  window[i].phase := W_FRESH;
  window[i].way := scrub_way;
  window[i].content := c;
end;

-- ONE CORE CYCLE

function lane_wants_read(b: beat_t; l: lane_t): boolean;
begin
  return b.lane[l].valid & !b.lane[l].same_key & !b.lane[l].issued;
end;

function lanes_needed(b: beat_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for l: lane_t do
    if b.lane[l].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

function history_needed(a: age_t): boolean;
begin
  -- a read misses a landed write when it sampled the row before the write landed
  for s: stage_t do
    if s >= 2 then
      for l: lane_t do
        if stage[s].valid & stage[s].lane[l].valid & stage[s].lane[l].issued & !stage[s].lane[l].same_key then
          if stage[s].lane[l].age >= a then
            return true;
          endif;
        endif;
      end;
    endif;
  end;
  if scrub_stage > 0 then
    if scrub_age >= a then
      return true;
    endif;
  endif;
  return false;
end;

procedure clock(in0: input_t; in1: input_t; scrub_try: boolean);
var writes_now: park_count_t;
var window_free: window_count_t;
var oldest: window_count_t;
var oldest_found: boolean;
var granted: boolean;
var b: beat_t;
var moves: boolean;
var k: 0..HISTORY_DEPTH;
var aged_found: boolean;
var keep: boolean;
begin
  window_free := WINDOW - window_count;
  writes_now := 0;

  -- park macro port
  park_port();

  -- S6 resolve
  if stage[6].valid then
    resolve_beat(writes_now);
  endif;
  if scrub_stage = 4 then
    resolve_scrub();
    scrub_stage := 0;
    undefine scrub_snap;
    undefine scrub_age;
    undefine scrub_way;
  endif;

  -- S3 request lands at the SRAM
  if bank_op = OP_WRITE then
    assert window[0].phase = W_ISSUED "landed write is not the oldest window entry";
    assert history_count < HISTORY_DEPTH "history overflow";
    sram[window[0].way] := window[0].content;
    history[history_count].way := window[0].way;
    history[history_count].content := window[0].content;
    history[history_count].age := 0;
    history_count := history_count + 1;
    give_back(0);
  endif;
  bank_op := OP_NONE;

  -- ages of landed writes and of reads in flight
  for i: history_index_t do
    if i < history_count then
      assert history[i].age < AGE_MAX "history age overflow";
      history[i].age := history[i].age + 1;
    endif;
  end;
  for s: stage_t do
    if s >= 2 & s <= 5 then
      for l: lane_t do
        if stage[s].valid & stage[s].lane[l].valid & !stage[s].lane[l].same_key then
          if stage[s].lane[l].issued then
            assert stage[s].lane[l].age < AGE_MAX "read age overflow";
            stage[s].lane[l].age := stage[s].lane[l].age + 1;
          endif;
        endif;
      end;
    endif;
  end;
  if scrub_stage > 0 then
    scrub_stage := scrub_stage + 1;
    scrub_age := scrub_age + 1;
  endif;

  -- S2 window reservation, from the count at the start of the cycle
  if stage[2].valid & !stage[2].reserved then
    if lanes_needed(stage[2]) <= window_free then
      for l: lane_t do
        if stage[2].lane[l].valid then
          window[window_count].phase := W_RESERVED;
          window_count := window_count + 1;
          window_free := window_free - 1;
        endif;
      end;
      stage[2].reserved := true;
    endif;
  endif;

  -- S2 bank arbitration: waited write, lane reads, new write, scrubber
  oldest_found := false;
  for i: window_index_t do
    if !oldest_found & i < window_count then
      if window[i].phase = W_READY | window[i].phase = W_WAITED | window[i].phase = W_FRESH then
        oldest_found := true;
        oldest := i;
      endif;
    endif;
  end;
  granted := false;
  if oldest_found then
    if window[oldest].phase = W_WAITED then
      window[oldest].phase := W_ISSUED;
      bank_op := OP_WRITE;
      granted := true;
    endif;
  endif;
  if !granted & stage[2].valid & stage[2].reserved then
    for l: lane_t do
      if !granted & lane_wants_read(stage[2], l) then
        stage[2].lane[l].issued := true;
        stage[2].lane[l].age := 0;
        stage[2].lane[l].snap := sram;
        bank_op := OP_READ;
        granted := true;
      endif;
    end;
  endif;
  if !granted & oldest_found then
    if window[oldest].phase = W_READY then
      window[oldest].phase := W_ISSUED;
      bank_op := OP_WRITE;
      granted := true;
    endif;
  endif;
  if !granted & scrub_try & scrub_stage = 0 & window_free > 0 & !stage[2].valid then
    aged_found := false;
    for w: way_t do
      if !aged_found & sram[w].state != CTX_FREE then
        if aged[sram[w].key] then
          aged_found := true;
          scrub_way := w;
        endif;
      endif;
    end;
    if aged_found then
      window[window_count].phase := W_RESERVED;
      window_count := window_count + 1;
      scrub_stage := 1;
      scrub_snap := sram;
      scrub_age := 0;
      bank_op := OP_READ;
      granted := true;
    endif;
  endif;

  -- window writes become eligible, and a losing eligible write has waited
  for i: window_index_t do
    if i < window_count then
      if window[i].phase = W_READY & oldest_found & i = oldest then
        window[i].phase := W_WAITED;
      elsif window[i].phase = W_FRESH then
        window[i].phase := W_READY;
      endif;
    endif;
  end;

  -- pipeline advance
  moves := false;
  if stage[2].valid then
    moves := stage[2].reserved & !lane_wants_read(stage[2], 0) & !lane_wants_read(stage[2], 1);
  endif;
  stage[6] := stage[5];
  stage[5] := stage[4];
  stage[4] := stage[3];
  undefine stage[3];
  stage[3].valid := false;
  if moves then
    stage[3] := stage[2];
    undefine stage[2];
    stage[2].valid := false;
  elsif stage[2].valid & stage[2].held < HOLD_MAX then
    stage[2].held := stage[2].held + 1;
  endif;
  if !stage[2].valid & stage[1].valid then
    stage[2] := stage[1];
    undefine stage[1];
    stage[1].valid := false;
  endif;
  if !stage[1].valid & in0 != FRAGS then
    undefine b;
    b.valid := true;
    b.reserved := false;
    b.held := 0;
    for l: lane_t do
      b.lane[l].valid := false;
    end;
    b.lane[0].valid := true;
    b.lane[0].frag := in0;
    b.lane[0].same_key := false;
    b.lane[0].issued := false;
    frag_state[in0] := FRAG_IN_PIPE;
    if in1 != FRAGS then
      b.lane[1].valid := true;
      b.lane[1].frag := in1;
      b.lane[1].same_key := key_of(in0) = key_of(in1);
      b.lane[1].issued := false;
      frag_state[in1] := FRAG_IN_PIPE;
    endif;
    stage[1] := b;
  endif;

  -- landed-write history
  k := 0;
  for i: history_index_t do
    if i < history_count then
      if HISTORY_UNTIL_RESOLVED then
        keep := history_needed(history[i].age);
      else
        keep := history[i].age <= 3;
      endif;
      if keep then
        history[k] := history[i];
        k := k + 1;
      endif;
    endif;
  end;
  for i: history_index_t do
    if i >= k then
      undefine history[i];
    endif;
  end;
  history_count := k;
end;

-- RULES

function scrub_may_issue(): boolean;
begin
  if scrub_stage != 0 | stage[2].valid then
    return false;
  endif;
  return exists k: key_t do aged[k] end;
end;

ruleset in0: input_t; in1: input_t; scrub_try: boolean do
  rule "core cycle"
    ((in0 = FRAGS & in1 = FRAGS) |
     (in0 != FRAGS & frag_state[in0] = FRAG_WAITING &
      (in1 = FRAGS | (in1 != in0 & frag_state[in1] = FRAG_WAITING)))) &
    (!scrub_try | scrub_may_issue())
  ==>
  begin
    clock(in0, in1, scrub_try);
  end;
end;

ruleset k: key_t do
  rule "timestamp passes the age limit"
    !aged[k] & context_count(k) > 0
  ==>
  begin
    aged[k] := true;
  end;
end;

-- START

startstate
begin
  for w: way_t do
    undefine sram[w];
    sram[w].state := CTX_FREE;
  end;
  undefine window;
  window_count := 0;
  undefine history;
  history_count := 0;
  undefine stage;
  for s: stage_t do
    stage[s].valid := false;
  end;
  bank_op := OP_NONE;
  scrub_stage := 0;
  undefine scrub_snap;
  undefine scrub_age;
  undefine scrub_way;
  undefine park;
  for p: park_t do
    park[p].used := false;
    park[p].written := false;
  end;
  undefine park_queue;
  park_queue_count := 0;
  undefine release;
  release_count := 0;
  for f: frag_t do
    frag_state[f] := FRAG_WAITING;
  end;
  for k: key_t do
    aged[k] := false;
    translated[k] := false;
  end;
  stale_view := false;
end;

-- PROPERTIES

invariant "no key has two contexts"
  forall k: key_t do context_count(k) <= 1 end;

invariant "every used park entry is on exactly one list"
  forall p: park_t do park[p].used -> list_count(p) = 1 end;

invariant "every parked fragment holds a park entry"
  forall f: frag_t do
    frag_state[f] = FRAG_PARKED -> exists p: park_t do park[p].used & park[p].frag = f end
  end;

invariant "every resolve saw the current row"
  !stale_view;

cover "window full"
  window_count = WINDOW;

cover "park buffer full"
  park_free_count() = 0;

cover "two park writes queued at one macro"
  park_queue_count = 2;

cover "release waits for a park write"
  release_count > 0 & park_queue_count > 0;

cover "beat held at S2 for more than 3 cycles"
  exists s: stage_t do stage[s].valid & stage[s].held > 3 end;

cover "history entry kept past 3 cycles"
  exists i: history_index_t do i < history_count & history[i].age > 3 end;

cover "aged pending list released as drops"
  exists i: park_t do i < release_count & release[i].code = DROP_AGED end;

liveness "every fragment leaves"
  (forall f: frag_t do frag_state[f] = FRAG_OUT end) &
  (forall s: stage_t do !stage[s].valid end) &
  window_count = 0 & release_count = 0 & park_queue_count = 0 & scrub_stage = 0;
