-- Atria-ICS lookup pipeline against the engine's tag writes, one rule per clock edge

const
  INTERVAL: 8;
  GUARD: 64;

  -- protocol rules, which the runner clears for its variants
  COMPARE_BYPASS: true;
  BYPASS_CHECKS_SET: true;
  LATEST_RULE: true;
  VALIDATION_LRU_WINS: true;

type
  -- A, B and C hash to set 1, D to set 0
  state_t: enum {A, B, C, D};

  set_t: 0..1;
  way_t: 0..1;
  slot_t: 0..3;
  seq_t: 0..1;
  gap_t: 0..INTERVAL-1;
  guard_t: 0..GUARD-1;
  flush_t: 0..2;

  way_entry: record
    valid: boolean;
    state: state_t;
  end;

  tag_word: array [way_t] of way_entry;

  step_reg: record
    full: boolean;
    state: state_t;
    seq: seq_t;
  end;

  content_kind: enum {Junk, Writing, Inverse};

  content_t: record
    kind: content_kind;
    state: state_t;
  end;

  write_kind: enum {InvalidateWay, ValidateWay, ClearSet};

  tag_write: record
    full: boolean;
    kind: write_kind;
    set: set_t;
    way: way_t;
    state: state_t;
  end;

  engine_phase: enum {Idle, Invalidating, Guarding, Building, Refilling, Validating};

var
  -- tag SRAM, LRU flops and the engine's latest rebuild state
  tags: array [set_t] of tag_word;
  lru: array [set_t] of way_t;
  latest: state_t;

  -- lookup pipeline: input register, SRAM read, raw ways, miss pulse
  input_reg: step_reg;
  read_reg: step_reg;
  sram_out: tag_word;
  raw_reg: step_reg;
  raw_ways: tag_word;
  miss: record
    full: boolean;
    state: state_t;
  end;
  last_write: tag_write;

  gap: gap_t;
  next_seq: seq_t;
  done_seq: seq_t;

  engine: record
    phase: engine_phase;
    state: state_t;
    set: set_t;
    way: way_t;
    guard: guard_t;
  end;
  slot_data: array [slot_t] of content_t;

  flush_running: boolean;
  flush_set: flush_t;

-- Functions

function set_of(s: state_t): set_t;
begin
  if s = D then
    return 0;
  endif;
  return 1;
end;

function compared(set: set_t; way: way_t): boolean;
begin
  return set != 0 | way != 0;
end;

function hit_way(ways: tag_word; s: state_t; w: way_t): boolean;
begin
  return compared(set_of(s), w) & ways[w].valid & ways[w].state = s;
end;

function cached(s: state_t): boolean;
begin
  return exists w: way_t do hit_way(tags[set_of(s)], s, w) end;
end;

function holds(slot: slot_t; s: state_t): boolean;
begin
  if slot_data[slot].kind != Inverse then
    return false;
  endif;
  return slot_data[slot].state = s;
end;

function pipeline_empty(): boolean;
begin
  return !input_reg.full & !read_reg.full & !raw_reg.full & !miss.full;
end;

function may_start(s: state_t): boolean;
begin
  if engine.phase != Idle | flush_running then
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

function is_latest(s: state_t): boolean;
begin
  if isundefined(latest) then
    return false;
  endif;
  return latest = s;
end;

function rebuilding(set: set_t): boolean;
begin
  if engine.phase = Idle then
    return false;
  endif;
  return engine.set = set;
end;

procedure empty_step(var r: step_reg);
begin
  r.full := false;
  undefine r.state;
  undefine r.seq;
end;

procedure clear_engine();
begin
  engine.phase := Idle;
  undefine engine.state;
  undefine engine.set;
  undefine engine.way;
  undefine engine.guard;
end;

-- Start: after the post-reset flush and the fallback build

startstate "ready"
begin
  for s: set_t do
    for w: way_t do
      tags[s][w].valid := false;
      undefine tags[s][w].state;
    end;
    lru[s] := 0;
  end;
  undefine latest;
  empty_step(input_reg);
  empty_step(read_reg);
  empty_step(raw_reg);
  undefine sram_out;
  undefine raw_ways;
  miss.full := false;
  undefine miss.state;
  last_write.full := false;
  undefine last_write.kind;
  undefine last_write.set;
  undefine last_write.way;
  undefine last_write.state;
  gap := 0;
  next_seq := 0;
  done_seq := 0;
  clear_engine();
  for s: slot_t do
    slot_data[s].kind := Junk;
    undefine slot_data[s].state;
  end;
  flush_running := false;
  undefine flush_set;
end;

-- One rising edge of clk. The ruleset picks the inputs of the cycle: the
-- step offered, whether the engine's build or refill finishes, and a flush.

ruleset offered: boolean; step: state_t; advance: boolean; flush_command: boolean do
  rule "clock edge"
    (offered | step = A)
    & (advance -> engine.phase = Building | engine.phase = Refilling)
  ==>
  var
    reading: boolean;
    write: tag_write;
    ways: tag_word;
    set: set_t;
    hit: boolean;
    way: way_t;
    hit_lru: boolean;
    next_miss: boolean;
    validated: boolean;
    ready: boolean;
    missed: state_t;
    new_input: step_reg;
  begin
    ready := !flush_running & gap = 0;

    -- Tag port: a lookup address sampled at this edge has priority
    reading := input_reg.full;
    write.full := false;
    undefine write.kind;
    undefine write.set;
    undefine write.way;
    undefine write.state;
    if !reading then
      if flush_running & flush_set < 2 then
        write.full := true;
        write.kind := ClearSet;
        write.set := flush_set;
      elsif engine.phase = Invalidating then
        write.full := true;
        write.kind := InvalidateWay;
        write.set := engine.set;
        write.way := engine.way;
      elsif engine.phase = Validating then
        write.full := true;
        write.kind := ValidateWay;
        write.set := engine.set;
        write.way := engine.way;
        write.state := engine.state;
      endif;
    endif;

    -- Compare stage, using the raw ways and the write of the last edge
    hit := false;
    hit_lru := false;
    next_miss := false;
    if raw_reg.full then
      set := set_of(raw_reg.state);
      ways := raw_ways;
      if COMPARE_BYPASS & last_write.full then
        if last_write.kind = ValidateWay & (!BYPASS_CHECKS_SET | last_write.set = set) then
          ways[last_write.way].valid := true;
          ways[last_write.way].state := last_write.state;
        endif;
      endif;
      for w: way_t do
        if hit_way(ways, raw_reg.state, w) then
          assert !hit "state hits both ways";
          hit := true;
          way := w;
        endif;
      end;
      if hit then
        assert holds(2 * set + way, raw_reg.state)
               "hit reads an invalidated or half-written slot";
        cover !COMPARE_BYPASS | !hit_way(raw_ways, raw_reg.state, way) "hit through the bypass";
        cover !tags[set][way].valid "hit on a way flushed after its tag read";

        -- With steps 8 or more cycles apart, the engine's invalidating write
        -- lands at edge 5 of the missing step, before the next tag read.
        assert tags[set][way].valid | flush_running "invalidating write inside a lookup";
        hit_lru := true;
      else
        next_miss := true;
        missed := raw_reg.state;
      endif;
      assert raw_reg.seq = done_seq "lookups complete out of order";
      done_seq := 1 - done_seq;
    endif;

    -- Engine, seeing the miss pulse registered at the last edge
    validated := false;
    switch engine.phase
    case Idle:
      if miss.full then
        cover !flush_running & is_latest(miss.state) "miss on the latest rebuild state";
        if may_start(miss.state) then
          engine.state := miss.state;
          engine.set := set_of(miss.state);
          if engine.set = 0 then
            engine.way := 1;
          else
            engine.way := lru[engine.set];
          endif;
          latest := miss.state;
          engine.phase := Invalidating;
        endif;
      endif;
    case Invalidating:
      if write.full & !flush_running then
        engine.guard := GUARD - 1;
        engine.phase := Guarding;
      endif;
    case Guarding:
      if engine.guard = 0 then
        undefine engine.guard;
        engine.phase := Building;
      else
        engine.guard := engine.guard - 1;
      endif;
    case Building:
      if advance then
        slot_data[2 * engine.set + engine.way].kind := Writing;
        undefine slot_data[2 * engine.set + engine.way].state;
        engine.phase := Refilling;
      endif;
    case Refilling:
      if advance then
        slot_data[2 * engine.set + engine.way].kind := Inverse;
        slot_data[2 * engine.set + engine.way].state := engine.state;
        engine.phase := Validating;
      endif;
    case Validating:
      if write.full & !flush_running then
        validated := true;
      endif;
    endswitch;

    -- Tag SRAM write
    if write.full then
      switch write.kind
      case ValidateWay:
        tags[write.set][write.way].valid := true;
        tags[write.set][write.way].state := write.state;
      case InvalidateWay:
        tags[write.set][write.way].valid := false;
        undefine tags[write.set][write.way].state;
      case ClearSet:
        for w: way_t do
          tags[write.set][w].valid := false;
          undefine tags[write.set][w].state;
        end;
        flush_set := flush_set + 1;
      endswitch;
    endif;

    -- LRU bits
    if hit_lru & !(validated & VALIDATION_LRU_WINS & engine.set = set) then
      lru[set] := 1 - way;
    endif;
    if validated & !(hit_lru & !VALIDATION_LRU_WINS & engine.set = set) then
      lru[engine.set] := 1 - engine.way;
    endif;
    if validated then
      cover hit_lru & engine.set = set "hit and validation on one LRU bit";
      assert lru[engine.set] != engine.way "LRU names the way just validated";
      clear_engine();
    endif;

    -- Flush
    if flush_running & flush_set = 2 & pipeline_empty() then
      flush_running := false;
      undefine flush_set;
    endif;
    if flush_command then
      cover engine.phase = Validating "flush drops a waiting validation";
      flush_running := true;
      flush_set := 0;
      for s: set_t do
        lru[s] := 0;
      end;
      undefine latest;
      clear_engine();
    endif;

    -- Input register
    new_input.full := false;
    undefine new_input.state;
    undefine new_input.seq;
    if offered & ready then
      new_input.full := true;
      new_input.state := step;
      new_input.seq := next_seq;
      next_seq := 1 - next_seq;
      gap := INTERVAL - 1;
    elsif gap > 0 then
      gap := gap - 1;
    endif;

    -- Pipeline registers
    raw_reg := read_reg;
    raw_ways := sram_out;
    read_reg := input_reg;
    if reading then
      sram_out := tags[set_of(input_reg.state)];
    else
      undefine sram_out;
    endif;
    input_reg := new_input;
    miss.full := next_miss;
    if next_miss then
      miss.state := missed;
    else
      undefine miss.state;
    endif;
    last_write := write;
  end;
end;

-- Checks

invariant "no state in both ways"
  forall s: set_t do
    !(tags[s][0].valid & tags[s][1].valid & tags[s][0].state = tags[s][1].state)
  end;

invariant "fallback way never valid"
  !tags[0][0].valid;

invariant "LRU names the free way of a half-full set"
  !flush_running & !rebuilding(1) & tags[1][0].valid != tags[1][1].valid
  -> tags[1][lru[1]].valid = false;

invariant "latest rebuild state cached while the engine is idle"
  engine.phase = Idle & !isundefined(latest) -> cached(latest);

liveness "flush completes"
  !flush_running;

liveness "rebuild completes"
  engine.phase = Idle;
