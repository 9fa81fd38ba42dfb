const
  KEYS: 2;
  FRAGS_PER_KEY: 3;
  WAYS: 2;
  PARK: 2;
  PIPE_DEPTH: 2;
  RELEASE_DEPTH: 2;
  SCRUB_CANCEL: true;
  RELEASE_WAITS_FOR_WRITE: true;

type
  key_t: 0..KEYS-1;
  frag_t: 0..KEYS*FRAGS_PER_KEY-1;
  way_t: 0..WAYS-1;
  park_t: 0..PARK-1;
  pipe_index_t: 0..PIPE_DEPTH-1;
  pipe_count_t: 0..PIPE_DEPTH;
  release_index_t: 0..RELEASE_DEPTH-1;
  release_count_t: 0..RELEASE_DEPTH;

  ctx_state_t: enum { CTX_FREE, CTX_PENDING, CTX_VALID };
  frag_state_t: enum { FRAG_WAITING, FRAG_IN_PIPE, FRAG_PARKED, FRAG_OUT };
  park_state_t: enum { PARK_FREE, PARK_WRITING, PARK_HELD };
  code_t: enum { XLAT_OWN, XLAT_CONTEXT, XLAT_RELEASED, DROP_NO_ROOM, DROP_PARK_FULL, DROP_AGED, DROP_FLUSH };
  bist_t: enum { BIST_IDLE, BIST_DRAIN, BIST_FLUSHED };
  message_kind_t: enum { MSG_FRAGMENT, MSG_SCRUB };

  context_t: record
    state: ctx_state_t;
    key: key_t;
    aged: boolean;
    xlat: key_t;         -- translation, valid contexts
    head: park_t;        -- park list, pending contexts
    tail: park_t;
  end;

  park_entry_t: record
    state: park_state_t;
    frag: frag_t;
    next: park_t;
  end;

  release_list_t: record
    head: park_t;
    tail: park_t;
    key: key_t;
    code: code_t;
  end;

  snapshot_t: record
    aged: boolean;
    state: ctx_state_t;
    key: key_t;
    head: park_t;
    tail: park_t;
  end;

  message_t: record
    kind: message_kind_t;
    frag: frag_t;
  end;

var
  ctx: array [way_t] of context_t;
  park: array [park_t] of park_entry_t;
  frag_state: array [frag_t] of frag_state_t;
  pipe: array [pipe_index_t] of message_t;
  pipe_count: pipe_count_t;
  release: array [release_index_t] of release_list_t;
  release_count: release_count_t;
  scrub_snapshot: array [way_t] of snapshot_t;
  scrub_in_pipe: boolean;
  scrub_stale: boolean;
  bist: bist_t;
  translated: array [key_t] of boolean;    -- first fragment's context is live

-- HELPERS

function key_of(f: frag_t): key_t;
begin
  return f / FRAGS_PER_KEY;
end;

function is_first(f: frag_t): boolean;
begin
  return f % FRAGS_PER_KEY = 0;
end;

function is_drop(c: code_t): boolean;
begin
  return c = DROP_NO_ROOM | c = DROP_PARK_FULL | c = DROP_AGED | c = DROP_FLUSH;
end;

procedure emit(f: frag_t; c: code_t; xlat: key_t);
begin
  assert frag_state[f] != FRAG_OUT "fragment sent twice";
  if !is_drop(c) then
    assert xlat = key_of(f) "fragment left with another key's translation";
  endif;
  if (c = DROP_NO_ROOM | c = DROP_PARK_FULL) & !is_first(f) then
    assert !translated[key_of(f)] "later fragment dropped after its first fragment passed";
  endif;
  frag_state[f] := FRAG_OUT;
end;

procedure push_release(head: park_t; tail: park_t; k: key_t; c: code_t);
begin
  assert release_count < RELEASE_DEPTH "release queue overflow";
  if c != XLAT_RELEASED then
    assert !translated[k] "list dropped after its first fragment passed";
  endif;
  release[release_count].head := head;
  release[release_count].tail := tail;
  release[release_count].key := k;
  release[release_count].code := c;
  release_count := release_count + 1;
end;

procedure pop_release();
begin
  for i: release_index_t do
    if i < RELEASE_DEPTH - 1 then
      release[i] := release[i + 1];
    endif;
  end;
  undefine release[RELEASE_DEPTH - 1];
  release_count := release_count - 1;
end;

procedure pop_pipe();
begin
  for i: pipe_index_t do
    if i < PIPE_DEPTH - 1 then
      pipe[i] := pipe[i + 1];
    endif;
  end;
  undefine pipe[PIPE_DEPTH - 1];
  pipe_count := pipe_count - 1;
end;

procedure free_context(w: way_t);
begin
  undefine ctx[w];
  ctx[w].state := CTX_FREE;
end;

function context_count(k: key_t): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: way_t do
    if ctx[w].state != CTX_FREE & ctx[w].key = k then
      n := n + 1;
    endif;
  end;
  return n;
end;

function park_free_count(): 0..PARK;
var n: 0..PARK;
begin
  n := 0;
  for p: park_t do
    if park[p].state = PARK_FREE then
      n := n + 1;
    endif;
  end;
  return n;
end;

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
    e := park[e].next;
    steps := steps + 1;
  end;
  return false;
end;

function list_count(p: park_t): 0..WAYS+RELEASE_DEPTH;
var n: 0..WAYS+RELEASE_DEPTH;
begin
  n := 0;
  for w: way_t do
    if ctx[w].state = CTX_PENDING then
      if list_holds(ctx[w].head, ctx[w].tail, p) then
        n := n + 1;
      endif;
    endif;
  end;
  for i: release_index_t do
    if i < release_count then
      if list_holds(release[i].head, release[i].tail, p) then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- RESOLVE AT S6

procedure resolve_first(f: frag_t);
var k: key_t;
var found: boolean;
var hit: way_t;
var placed: boolean;
begin
  k := key_of(f);
  found := false;
  for w: way_t do
    if ctx[w].state != CTX_FREE & ctx[w].key = k then
      found := true;
      hit := w;
    endif;
  end;

  if found then
    if ctx[hit].state = CTX_PENDING then
      push_release(ctx[hit].head, ctx[hit].tail, k, XLAT_RELEASED);
      undefine ctx[hit].head;
      undefine ctx[hit].tail;
    endif;
    ctx[hit].state := CTX_VALID;
    ctx[hit].xlat := k;
    ctx[hit].aged := false;
    translated[k] := true;
    emit(f, XLAT_OWN, k);
  else
    placed := false;
    for w: way_t do
      if !placed & ctx[w].state = CTX_FREE then
        placed := true;
        ctx[w].state := CTX_VALID;
        ctx[w].key := k;
        ctx[w].xlat := k;
        ctx[w].aged := false;
      endif;
    end;
    if placed then
      translated[k] := true;
      emit(f, XLAT_OWN, k);
    else
      emit(f, DROP_NO_ROOM, k);
    endif;
  endif;
end;

procedure resolve_later(f: frag_t);
var k: key_t;
var found: boolean;
var hit: way_t;
var free_way: boolean;
var way: way_t;
var entry_found: boolean;
var entry: park_t;
begin
  k := key_of(f);
  found := false;
  for w: way_t do
    if ctx[w].state != CTX_FREE & ctx[w].key = k then
      found := true;
      hit := w;
    endif;
  end;

  if found & ctx[hit].state = CTX_VALID then
    emit(f, XLAT_CONTEXT, ctx[hit].xlat);
    return;
  endif;

  entry_found := false;
  for p: park_t do
    if !entry_found & park[p].state = PARK_FREE then
      entry_found := true;
      entry := p;
    endif;
  end;

  if !found then
    free_way := false;
    for w: way_t do
      if !free_way & ctx[w].state = CTX_FREE then
        free_way := true;
        way := w;
      endif;
    end;
    if !free_way then
      emit(f, DROP_NO_ROOM, k);
      return;
    endif;
  endif;

  if !entry_found then
    emit(f, DROP_PARK_FULL, k);
    return;
  endif;

  -- park write is queued at the park macro and lands later
  park[entry].state := PARK_WRITING;
  park[entry].frag := f;
  frag_state[f] := FRAG_PARKED;
  assert !translated[k] "fragment parked although its first fragment passed";

  if found then
    park[ctx[hit].tail].next := entry;
    ctx[hit].tail := entry;
  else
    ctx[way].state := CTX_PENDING;
    ctx[way].key := k;
    ctx[way].aged := false;
    ctx[way].head := entry;
    ctx[way].tail := entry;
  endif;
end;

procedure resolve_scrub();
begin
  if SCRUB_CANCEL & scrub_stale then
    return;
  endif;

  for w: way_t do
    if scrub_snapshot[w].aged then
      if SCRUB_CANCEL then
        assert ctx[w].state = scrub_snapshot[w].state & ctx[w].key = scrub_snapshot[w].key "scrub acted on a changed context";
      endif;
      if scrub_snapshot[w].state = CTX_PENDING then
        push_release(scrub_snapshot[w].head, scrub_snapshot[w].tail, scrub_snapshot[w].key, DROP_AGED);
      endif;
      translated[scrub_snapshot[w].key] := false;
      free_context(w);
    endif;
  end;
end;

-- RULES

ruleset f: frag_t do
  rule "accept fragment"
    bist = BIST_IDLE & frag_state[f] = FRAG_WAITING & pipe_count < PIPE_DEPTH
  ==>
  begin
    pipe[pipe_count].kind := MSG_FRAGMENT;
    pipe[pipe_count].frag := f;
    pipe_count := pipe_count + 1;
    frag_state[f] := FRAG_IN_PIPE;
  end;
end;

rule "scrubber reads the row"
  bist = BIST_IDLE & !scrub_in_pipe & pipe_count < PIPE_DEPTH & exists w: way_t do ctx[w].state != CTX_FREE & ctx[w].aged end
==>
begin
  for w: way_t do
    undefine scrub_snapshot[w];
    scrub_snapshot[w].aged := ctx[w].state != CTX_FREE & ctx[w].aged;
    if scrub_snapshot[w].aged then
      scrub_snapshot[w].state := ctx[w].state;
      scrub_snapshot[w].key := ctx[w].key;
      if ctx[w].state = CTX_PENDING then
        scrub_snapshot[w].head := ctx[w].head;
        scrub_snapshot[w].tail := ctx[w].tail;
      endif;
    endif;
  end;
  scrub_in_pipe := true;
  scrub_stale := false;
  pipe[pipe_count].kind := MSG_SCRUB;
  undefine pipe[pipe_count].frag;
  pipe_count := pipe_count + 1;
end;

rule "resolve oldest message"
  pipe_count > 0
==>
var f: frag_t;
begin
  if pipe[0].kind = MSG_SCRUB then
    resolve_scrub();
    scrub_in_pipe := false;
    undefine scrub_snapshot;
    undefine scrub_stale;
  else
    f := pipe[0].frag;
    if context_count(key_of(f)) > 1 then
      error "key with two contexts";
    endif;
    if is_first(f) then
      resolve_first(f);
    else
      resolve_later(f);
    endif;
    if scrub_in_pipe then
      scrub_stale := true;
    endif;
  endif;
  pop_pipe();
end;

ruleset w: way_t do
  rule "context ages out"
    ctx[w].state != CTX_FREE & !ctx[w].aged
  ==>
  begin
    ctx[w].aged := true;
  end;
end;

ruleset p: park_t do
  rule "park write lands"
    park[p].state = PARK_WRITING
  ==>
  begin
    park[p].state := PARK_HELD;
  end;
end;

rule "release engine sends one fragment"
  release_count > 0 & (park[release[0].head].state != PARK_WRITING | !RELEASE_WAITS_FOR_WRITE)
==>
var p: park_t;
var f: frag_t;
begin
  p := release[0].head;
  if park[p].state = PARK_FREE then
    error "park entry freed twice";
  endif;
  if park[p].state = PARK_WRITING then
    error "release read a park entry before its write landed";
  endif;
  f := park[p].frag;
  if key_of(f) != release[0].key then
    error "release list holds another key's fragment";
  endif;
  if frag_state[f] != FRAG_PARKED then
    error "released fragment was not parked";
  endif;
  emit(f, release[0].code, release[0].key);

  if p = release[0].tail then
    pop_release();
  else
    release[0].head := park[p].next;
  endif;
  undefine park[p];
  park[p].state := PARK_FREE;
end;

rule "BIST start"
  bist = BIST_IDLE
==>
begin
  bist := BIST_DRAIN;
end;

rule "BIST flushes pending lists"
  bist = BIST_DRAIN & pipe_count = 0
==>
begin
  for w: way_t do
    if ctx[w].state = CTX_PENDING then
      push_release(ctx[w].head, ctx[w].tail, ctx[w].key, DROP_FLUSH);
      free_context(w);
    endif;
  end;
  bist := BIST_FLUSHED;
end;

rule "BIST runs and sweeps"
  bist = BIST_FLUSHED & release_count = 0
==>
begin
  if park_free_count() != PARK then
    error "BIST started with a parked fragment";
  endif;
  for w: way_t do
    free_context(w);
  end;
  for k: key_t do
    translated[k] := false;
  end;
  bist := BIST_IDLE;
end;

-- START

startstate
begin
  for w: way_t do
    free_context(w);
  end;
  for p: park_t do
    undefine park[p];
    park[p].state := PARK_FREE;
  end;
  for f: frag_t do
    frag_state[f] := FRAG_WAITING;
  end;
  undefine pipe;
  pipe_count := 0;
  undefine release;
  release_count := 0;
  undefine scrub_snapshot;
  scrub_in_pipe := false;
  undefine scrub_stale;
  bist := BIST_IDLE;
  for k: key_t do
    translated[k] := false;
  end;
end;

-- PROPERTIES

invariant "every parked fragment is on exactly one list"
  forall f: frag_t do
    frag_state[f] = FRAG_PARKED ->
      exists p: park_t do park[p].state != PARK_FREE & park[p].frag = f end
  end;

invariant "every used park entry is on exactly one list"
  forall p: park_t do
    park[p].state != PARK_FREE -> list_count(p) = 1
  end;

invariant "no key has two contexts"
  forall k: key_t do context_count(k) <= 1 end;

invariant "every used park entry holds a parked fragment"
  forall p: park_t do
    park[p].state != PARK_FREE -> frag_state[park[p].frag] = FRAG_PARKED
  end;

cover "park buffer full"
  park_free_count() = 0;

cover "two-entry list released"
  release_count > 0 & release[0].head != release[0].tail;

cover "aged list waits for release while its key is translated again"
  release_count > 0 & release[0].code = DROP_AGED & translated[release[0].key];

cover "release waits for a park write"
  release_count > 0 & park[release[0].head].state = PARK_WRITING;

cover "scrub in flight and stale"
  scrub_in_pipe & scrub_stale;

liveness "every fragment leaves"
  pipe_count = 0 & release_count = 0 & forall f: frag_t do frag_state[f] = FRAG_OUT end;
