-- Atria-ICS cache protocol between lookup, engine, tag store and partitions

const
  PARTITIONS: 2;
  WORDS: 2;
  OUT_DEPTH: 2;
  SET: 1;

  -- protocol rules, which the runner clears for its variants
  GUARD_WAITS: true;
  VALIDATE_AFTER_WRITES: true;
  READY_AFTER_WRITES: true;
  COMPARE_BYPASS: true;
  LATEST_RULE: true;
  FALLBACK_DRAINS: true;
  DISCARD_FAULTED: true;

type
  -- three switch states that all hash to set 1
  state_t: scalarset(3);

  way_t: 0..1;
  slot_t: 0..3;
  partition_t: 0..PARTITIONS-1;
  progress_t: 0..WORDS;
  sent_t: 0..PARTITIONS*WORDS;
  job_t: 0..OUT_DEPTH-1;
  count_t: 0..OUT_DEPTH;
  seq_t: 0..OUT_DEPTH;

  way_entry: record
    valid: boolean;
    state: state_t;
  end;

  tag_word: array [way_t] of way_entry;

  -- A slot counts as Junk unless every word of every partition holds one
  -- inverse, since nothing may read it in between. Faulted is an inverse
  -- built through a pivot at or below zero.
  content_kind: enum {Junk, Fallback, Inverse, Faulted};

  content_t: record
    kind: content_kind;
    state: state_t;
  end;

  lookup_stage: enum {Empty, Accepted, Read};

  lookup_reg: record
    stage: lookup_stage;
    state: state_t;
    seq: seq_t;
    raw: tag_word;
    guarded: boolean;
  end;

  job_entry: record
    state: state_t;
    slot: slot_t;
    seq: seq_t;
    guarded: boolean;
    read: progress_t;
  end;

  refill_word: record
    full: boolean;
    slot: slot_t;
    current: boolean;
  end;

  engine_phase: enum {Idle, Invalidate, Guard, Build, Refill, Drain, Validate,
                      FallbackBuild, FallbackRefill, FallbackDrain};

var
  tags: tag_word;
  lru: way_t;
  latest: state_t;
  lookup: lookup_reg;
  jobs: array [job_t] of job_entry;
  job_count: count_t;
  next_seq: seq_t;
  out_seq: seq_t;
  bank: array [slot_t] of content_t;
  buffer: array [partition_t] of refill_word;
  engine: record
    phase: engine_phase;
    state: state_t;
    way: way_t;
    sent: sent_t;
    fault: boolean;
  end;
  refill: record
    active: boolean;
    slot: slot_t;
    data: content_t;
    written: sent_t;
  end;
  flush_running: boolean;
  flush_done: boolean;
  fallback_pending: boolean;
  fallback_ready: boolean;
  stamps_changed: boolean;

  -- set by a discarded rebuild until the flush command, for the checks only
  discarded: boolean;

-- Functions

function slot_of(way: way_t): slot_t;
begin
  return 2 * SET + way;
end;

function hit_way(ways: tag_word; s: state_t; w: way_t): boolean;
begin
  return ways[w].valid & ways[w].state = s;
end;

function cached(s: state_t): boolean;
begin
  return exists w: way_t do hit_way(tags, s, w) end;
end;

function miss_phase(): boolean;
begin
  return engine.phase = Invalidate | engine.phase = Guard | engine.phase = Build
       | engine.phase = Refill | engine.phase = Drain | engine.phase = Validate;
end;

function fallback_phase(): boolean;
begin
  return engine.phase = FallbackBuild | engine.phase = FallbackRefill
       | engine.phase = FallbackDrain;
end;

function reading(j: job_t): boolean;
begin
  return jobs[j].read < WORDS;
end;

function solves_drained(): boolean;
begin
  if lookup.stage != Empty then
    return false;
  endif;
  for j: job_t do
    if j < job_count then
      if reading(j) then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function guard_open(): boolean;
begin
  if lookup.stage = Read then
    if lookup.guarded then
      return false;
    endif;
  endif;
  for j: job_t do
    if j < job_count then
      if jobs[j].guarded then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function buffers_empty(): boolean;
begin
  return forall p: partition_t do !buffer[p].full end;
end;

function me_ready(): boolean;
begin
  return !flush_running
       & fallback_ready
       & !(fallback_pending & engine.phase = Idle)
       & lookup.stage = Empty
       & job_count < OUT_DEPTH;
end;

function holds(slot: slot_t; s: state_t): boolean;
begin
  if bank[slot].kind != Inverse then
    return false;
  endif;
  return bank[slot].state = s;
end;

function unwritten(slot: slot_t): boolean;
begin
  return exists p: partition_t do buffer[p].full & buffer[p].slot = slot end;
end;

-- A lookup between its tag read and its compare counts as reading the slot
-- it will hit, because nothing can stop that hit any more.
function slot_in_use(slot: slot_t): boolean;
begin
  if lookup.stage = Read then
    for w: way_t do
      if hit_way(lookup.raw, lookup.state, w) & slot_of(w) = slot then
        return true;
      endif;
    end;
  endif;
  for j: job_t do
    if j < job_count then
      if jobs[j].slot = slot & reading(j) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function may_start(s: state_t): boolean;
begin
  if engine.phase != Idle | flush_running | fallback_pending | stamps_changed then
    return false;
  endif;
  if LATEST_RULE then
    if !isundefined(latest) then
      if latest = s then
        return false;
      endif;
    endif;
  endif;
  return true;
end;

procedure clear_engine();
begin
  engine.phase := Idle;
  undefine engine.state;
  undefine engine.way;
  undefine engine.sent;
  undefine engine.fault;
end;

procedure clear_refill();
begin
  refill.active := false;
  undefine refill.slot;
  undefine refill.data;
  undefine refill.written;
end;

procedure clear_lookup();
begin
  lookup.stage := Empty;
  undefine lookup.state;
  undefine lookup.seq;
  undefine lookup.raw;
  undefine lookup.guarded;
end;

procedure clear_buffer(p: partition_t);
begin
  buffer[p].full := false;
  undefine buffer[p].slot;
  undefine buffer[p].current;
end;

-- Words go to the partitions in turn, and every partition gets WORDS of them.
-- Only the words of the latest refill count towards completing its slot.
procedure send_word(slot: slot_t; data: content_t);
var
  p: partition_t;
begin
  if engine.sent = 0 then
    for q: partition_t do
      if buffer[q].full then
        buffer[q].current := false;
      endif;
    end;
    refill.active := true;
    refill.slot := slot;
    refill.data := data;
    refill.written := 0;
  endif;
  p := engine.sent % PARTITIONS;
  buffer[p].full := true;
  buffer[p].slot := slot;
  buffer[p].current := true;
  engine.sent := engine.sent + 1;
end;

-- Start: state after a core reset, with the post-reset flush running

startstate "core reset"
begin
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].state;
  end;
  lru := 0;
  undefine latest;
  clear_lookup();
  undefine jobs;
  job_count := 0;
  next_seq := 0;
  out_seq := 0;
  for s: slot_t do
    bank[s].kind := Junk;
    undefine bank[s].state;
  end;
  for p: partition_t do
    clear_buffer(p);
  end;
  clear_engine();
  clear_refill();
  flush_running := true;
  flush_done := false;
  fallback_pending := false;
  fallback_ready := false;
  stamps_changed := true;
  discarded := false;
end;

-- Model engine and lookup

ruleset s: state_t do
  rule "accept step"
    me_ready()
  ==>
  begin
    lookup.stage := Accepted;
    lookup.state := s;
    lookup.seq := next_seq;
    next_seq := (next_seq + 1) % (OUT_DEPTH + 1);
  end;
end;

rule "tag read"
  lookup.stage = Accepted
==>
begin
  lookup.stage := Read;
  lookup.raw := tags;
  lookup.guarded := false;
end;

rule "compare"
  lookup.stage = Read
==>
var
  s: state_t;
  hit: boolean;
  way: way_t;
begin
  s := lookup.state;
  hit := false;
  for w: way_t do
    if hit_way(lookup.raw, s, w) then
      assert !hit "state hits both ways";
      hit := true;
      way := w;
    endif;
  end;

  assert job_count < OUT_DEPTH "solve without a free output entry";
  jobs[job_count].state := s;
  jobs[job_count].seq := lookup.seq;
  jobs[job_count].guarded := lookup.guarded;
  jobs[job_count].read := 0;

  if hit then
    jobs[job_count].slot := slot_of(way);
    assert bank[slot_of(way)].kind != Faulted
           "hit on an inverse built through a non-positive pivot";
    assert holds(slot_of(way), s) & !unwritten(slot_of(way))
           "hit on a slot that is not completely written";
    cover !tags[way].valid "hit on a way invalidated after its tag read";
    lru := 1 - way;
  else
    jobs[job_count].slot := 0;
    if discarded then
      cover latest = s "miss on the discarded state";
    endif;
    if may_start(s) then
      engine.phase := Invalidate;
      engine.state := s;
      engine.way := lru;
      latest := s;
    endif;
  endif;
  job_count := job_count + 1;

  clear_lookup();
end;

-- Tag store port

-- Every solve already past its tag read is marked. The guard of the real
-- engine outlasts the longest of them, so here it waits for the marks.
rule "invalidating write"
  engine.phase = Invalidate
==>
begin
  tags[engine.way].valid := false;
  undefine tags[engine.way].state;
  if lookup.stage = Read then
    lookup.guarded := true;
  endif;
  for j: job_t do
    if j < job_count then
      jobs[j].guarded := reading(j);
    endif;
  end;
  engine.phase := Guard;
end;

-- A faulted rebuild writes its way invalid again and leaves the LRU bit.
rule "validating write"
  engine.phase = Validate
==>
begin
  if DISCARD_FAULTED & engine.fault then
    stamps_changed := true;
    discarded := true;
  else
    tags[engine.way].valid := true;
    tags[engine.way].state := engine.state;
    lru := 1 - engine.way;
  endif;
  if lookup.stage = Read then
    cover lookup.state = engine.state "validation between the tag read and the compare";
  endif;
  if COMPARE_BYPASS & lookup.stage = Read then
    lookup.raw[engine.way] := tags[engine.way];
  endif;
  clear_engine();
end;

rule "flush write"
  flush_running & !flush_done
==>
begin
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].state;
  end;
  flush_done := true;
end;

-- The real flush writes 64 sets, which outlasts every lookup in flight.
rule "flush ends"
  flush_running & flush_done & lookup.stage = Empty
==>
begin
  flush_running := false;
  flush_done := false;
end;

-- Engine

rule "guard expires"
  engine.phase = Guard & (!GUARD_WAITS | guard_open())
==>
begin
  engine.phase := Build;
end;

ruleset fault: boolean do
  rule "rebuild computed"
    engine.phase = Build
  ==>
  begin
    engine.phase := Refill;
    engine.sent := 0;
    engine.fault := fault;
  end;
end;

-- The engine spaces its words so that a word never meets a full buffer,
-- which the model expresses as a wait.
rule "send rebuild word"
  engine.phase = Refill & !buffer[engine.sent % PARTITIONS].full
==>
var
  data: content_t;
begin
  if engine.fault then
    data.kind := Faulted;
    undefine data.state;
  else
    data.kind := Inverse;
    data.state := engine.state;
  endif;
  send_word(slot_of(engine.way), data);
  if engine.sent = PARTITIONS * WORDS then
    engine.phase := Drain;
  endif;
end;

rule "rebuild words written"
  engine.phase = Drain
  & (!VALIDATE_AFTER_WRITES | !refill.active)
==>
begin
  engine.phase := Validate;
end;

rule "fallback build starts"
  engine.phase = Idle & fallback_pending & (!FALLBACK_DRAINS | solves_drained())
==>
begin
  fallback_pending := false;
  fallback_ready := false;
  engine.phase := FallbackBuild;
end;

rule "fallback computed"
  engine.phase = FallbackBuild
==>
begin
  engine.phase := FallbackRefill;
  engine.sent := 0;
end;

rule "send fallback word"
  engine.phase = FallbackRefill & !buffer[engine.sent % PARTITIONS].full
==>
var
  data: content_t;
begin
  data.kind := Fallback;
  undefine data.state;
  send_word(0, data);
  if engine.sent = PARTITIONS * WORDS then
    engine.phase := FallbackDrain;
  endif;
end;

-- The variant takes the flag from the write of the last word sent, which
-- leaves the other partitions' last words out.
rule "fallback words written"
  engine.phase = FallbackDrain
  & (READY_AFTER_WRITES -> !refill.active)
  & (!READY_AFTER_WRITES -> !buffer[PARTITIONS - 1].full)
==>
begin
  fallback_ready := true;
  clear_engine();
end;

-- Partitions

ruleset p: partition_t do
  rule "bank write"
    buffer[p].full
  ==>
  var
    slot: slot_t;
  begin
    slot := buffer[p].slot;
    assert !slot_in_use(slot) "refill write to a slot that a solve reads";
    assert slot = 0 | !tags[slot - 2 * SET].valid "refill write to a slot with a valid tag";
    bank[slot].kind := Junk;
    undefine bank[slot].state;
    if buffer[p].current then
      refill.written := refill.written + 1;
      if refill.written = PARTITIONS * WORDS then
        bank[slot] := refill.data;
        clear_refill();
      endif;
    endif;
    clear_buffer(p);
  end;
end;

-- Every partition reads the same word of a solve in the same cycle.
ruleset j: job_t do
  rule "bank read"
    j < job_count & reading(j) & (j = 0 | !reading(j - 1))
  ==>
  begin
    if jobs[j].slot = 0 then
      assert bank[0].kind = Fallback "miss read an incomplete fallback inverse";
    else
      assert holds(jobs[j].slot, jobs[j].state) "hit read a slot without its inverse";
    endif;
    jobs[j].read := jobs[j].read + 1;
    if !reading(j) then
      jobs[j].guarded := false;
    endif;
  end;
end;

-- Output buffer

rule "result taken"
  job_count > 0 & !reading(0)
==>
begin
  assert jobs[0].seq = out_seq "result out of order";
  out_seq := (out_seq + 1) % (OUT_DEPTH + 1);
  for j: job_t do
    if j + 1 < job_count then
      jobs[j] := jobs[j + 1];
    endif;
  end;
  job_count := job_count - 1;
  undefine jobs[job_count];
end;

-- Ring commands

rule "stamp write"
  engine.phase != Build & engine.phase != FallbackBuild
==>
begin
  stamps_changed := true;
end;

-- Words already sent by a cancelled rebuild are still written, to a slot
-- whose tag stays invalid.
rule "flush command"
  true
==>
begin
  flush_running := true;
  flush_done := false;
  lru := 0;
  undefine latest;
  stamps_changed := false;
  discarded := false;
  cover miss_phase() & !buffers_empty() "flush cancels a rebuild with words in flight";
  if miss_phase() then
    for p: partition_t do
      if buffer[p].full then
        buffer[p].current := false;
      endif;
    end;
    clear_refill();
    clear_engine();
  endif;
end;

rule "fallback build command"
  true
==>
begin
  fallback_pending := true;
end;

-- Checks

invariant "no state in both ways"
  !(tags[0].valid & tags[1].valid & tags[0].state = tags[1].state);

invariant "no rebuild during a flush"
  flush_running -> !miss_phase();

invariant "latest rebuild state cached while the engine is idle"
  engine.phase = Idle & !isundefined(latest) & !discarded -> cached(latest);

invariant "no rebuild between a discard and the flush command"
  discarded -> stamps_changed & !miss_phase();

cover "guard waits for a solve"
  engine.phase = Guard & !guard_open();

cover "fallback build waits for a solve"
  engine.phase = Idle & fallback_pending & !solves_drained();

-- Progress

liveness "flush completes"
  !flush_running;

liveness "fallback build completes"
  !fallback_pending & !fallback_phase();
