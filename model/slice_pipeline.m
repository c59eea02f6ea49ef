-- SIZES
const
  KEYS: 2;
  PAGES: 2;
  TAGS: 3;             -- (key, page) pairs offered, key-major
  SETS: 1;             -- set = (page + key) mod SETS
  WAYS: 2;
  WALKS: 2;
  ENTRIES: 2;          -- miss_buffer entries, so requests in flight
  GENS: 2;             -- 3 bits in the design
  SWEEP_PERIOD: 4;     -- 16 in the design

type
  key_t: 0..KEYS-1;
  page_t: 0..PAGES-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  walk_t: 0..WALKS-1;
  entry_t: scalarset(ENTRIES);
  position_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  gen_t: 0..GENS-1;
  sweep_wait_t: 0..SWEEP_PERIOD-1;
  stage_t: 1..4;

  way_entry_t: record
    valid: boolean;
    gen: gen_t;
    key: key_t;
    page: page_t;
    old: boolean;      -- model only: the key was invalidated since this was written
  end;

  way_set_t: array [way_t] of way_entry_t;

  -- PIPELINE SLOTS
  slot_kind_t: enum { EMPTY, LOOKUP, FILL, COMPLETE, SWEEP_READ, SWEEP_WRITE, DESC_READ, DESC_WRITE };
  outcome_t: enum { O_KEY, O_HIT, O_MISS };
  slot_t: record
    kind: slot_kind_t;
    entry: entry_t;      -- request carried by a lookup, fill or completion
    walk: walk_t;
    key: key_t;
    page: page_t;
    set: set_t;
    desc_valid: boolean; -- descriptor as read in S1
    desc_gen: gen_t;
    ways: way_set_t;     -- both ways as read in S1
    forwarded: boolean;  -- a descriptor write of this key passed it
    bump: boolean;       -- a descriptor write that raises the generation
    outcome: outcome_t;
    hit_way: way_t;
    hit: way_entry_t;
    fill_way: way_t;
    fill: way_entry_t;
    wipe: array [way_t] of boolean;
  end;

  -- WALK TABLE AND MISS BUFFER
  walk_state_t: enum { W_FREE, W_RESERVED, W_OUT, W_RETURNED, W_FILLING, W_HIDDEN };
  walk_status_t: enum { WALK_OK, WALK_FAILED };
  walk_entry_t: record
    state: walk_state_t;
    key: key_t;
    page: page_t;
    gen: gen_t;
    stale: boolean;
    status: walk_status_t;
    holder: entry_t;
    old: boolean;        -- model only
  end;

  request_state_t: enum { R_FREE, R_PIPE, R_PARKED, R_COMPLETING, R_WAITING, R_REPLAY };
  request_t: record
    state: request_state_t;
    key: key_t;
    page: page_t;
    walk: walk_t;
  end;

  -- SWEEP AND COMMANDS
  sweep_phase_t: enum { SW_IDLE, SW_READ, SW_WAIT, SW_WRITE, SW_LAST };
  command_state_t: enum { C_IDLE, C_WAIT, C_READ, C_READ_WAIT, C_WRITE, C_DRAIN, C_LAST };

  status_t: enum { OK, KEY, WALK_ERROR };

var
  desc_valid: array [key_t] of boolean;
  desc_gen: array [key_t] of gen_t;
  ways: array [set_t] of way_set_t;
  lru: array [set_t] of way_t;
  pipe: array [stage_t] of slot_t;

  walks: array [walk_t] of walk_entry_t;
  requests: array [entry_t] of request_t;
  waiting: array [position_t] of entry_t;
  waiting_count: entry_count_t;

  sweep_pending: array [key_t] of boolean;
  sweep_active: array [key_t] of boolean;
  sweep_phase: sweep_phase_t;
  sweep_set: set_t;
  sweep_clear: array [way_t] of boolean;
  sweep_wait: sweep_wait_t;

  command_state: command_state_t;
  command_key: key_t;
  command_valid: boolean;   -- descriptor word to write
  command_gen: gen_t;
  command_bump: boolean;

-- HELPERS
function set_of(k: key_t; p: page_t): set_t;
begin
  return (k + p) % SETS;
end;

function is_visible(w: walk_t): boolean;
begin
  return (walks[w].state = W_OUT | walks[w].state = W_RETURNED | walks[w].state = W_FILLING)
         & !walks[w].stale;
end;

function waiters(w: walk_t): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for e: entry_t do
    if requests[e].state = R_PARKED | requests[e].state = R_COMPLETING then
      if requests[e].walk = w then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function empty_slot(): slot_t;
var s: slot_t;
begin
  undefine s;
  s.kind := EMPTY;
  return s;
end;

procedure free_request(e: entry_t);
begin
  requests[e].state := R_FREE;
  undefine requests[e].key;
  undefine requests[e].page;
  undefine requests[e].walk;
end;

-- Read data held in a slot is stored only while it differs from the SRAM
-- word. This keeps equal states equal and does not change what is checked.
function same_entry(a: way_entry_t; b: way_entry_t): boolean;
begin
  if !a.valid | !b.valid then
    return a.valid = b.valid;
  endif;
  return a.gen = b.gen & a.key = b.key & a.page = b.page & a.old = b.old;
end;

procedure materialize(var s: slot_t);
begin
  if s.kind = LOOKUP | s.kind = SWEEP_READ then
    if isundefined(s.ways[0].valid) then
      s.ways := ways[s.set];
    endif;
  endif;
  if s.kind = LOOKUP | s.kind = DESC_READ then
    if isundefined(s.desc_gen) then
      s.desc_valid := desc_valid[s.key];
      s.desc_gen := desc_gen[s.key];
    endif;
  endif;
end;

procedure canonicalize(var s: slot_t);
var same: boolean;
begin
  if s.kind = LOOKUP | s.kind = SWEEP_READ then
    if !isundefined(s.ways[0].valid) then
      same := true;
      for i: way_t do
        same := same & same_entry(s.ways[i], ways[s.set][i]);
      endfor;
      if same then
        undefine s.ways;
      endif;
    endif;
  endif;
  if s.kind = LOOKUP | s.kind = DESC_READ then
    if !isundefined(s.desc_gen) then
      if s.desc_gen = desc_gen[s.key] then
        if isundefined(s.desc_valid) then
          undefine s.desc_gen;
        elsif s.desc_valid = desc_valid[s.key] then
          undefine s.desc_valid;
          undefine s.desc_gen;
        endif;
      endif;
    endif;
  endif;
end;

-- Only equality and increment of generations matter, so every generation of
-- a key is stored relative to its descriptor's. States that differ by a
-- rotation of one key's generations are then one state.
function shift(g: gen_t; d: gen_t): gen_t;
begin
  return (g + GENS - d) % GENS;
end;

procedure rotate_generations();
var d: gen_t;
begin
  for k: key_t do
    d := desc_gen[k];
    if d != 0 then
      desc_gen[k] := 0;
      for j: set_t do
        for i: way_t do
          if ways[j][i].valid then
            if ways[j][i].key = k then
              ways[j][i].gen := shift(ways[j][i].gen, d);
            endif;
          endif;
        endfor;
      endfor;
      for w: walk_t do
        if walks[w].state != W_FREE & walks[w].state != W_RESERVED then
          if walks[w].key = k then
            walks[w].gen := shift(walks[w].gen, d);
          endif;
        endif;
      endfor;
      for t: stage_t do
        if pipe[t].kind = LOOKUP | pipe[t].kind = DESC_READ | pipe[t].kind = DESC_WRITE then
          if pipe[t].key = k then
            if !isundefined(pipe[t].desc_gen) then
              pipe[t].desc_gen := shift(pipe[t].desc_gen, d);
            endif;
            if !isundefined(pipe[t].hit.gen) then
              pipe[t].hit.gen := shift(pipe[t].hit.gen, d);
            endif;
          endif;
        endif;
        if pipe[t].kind = LOOKUP | pipe[t].kind = SWEEP_READ then
          if !isundefined(pipe[t].ways[0].valid) then
            for i: way_t do
              if pipe[t].ways[i].valid then
                if pipe[t].ways[i].key = k then
                  pipe[t].ways[i].gen := shift(pipe[t].ways[i].gen, d);
                endif;
              endif;
            endfor;
          endif;
        endif;
      endfor;
      if command_state != C_IDLE then
        if command_key = k & !isundefined(command_gen) then
          command_gen := shift(command_gen, d);
        endif;
      endif;
    endif;
  endfor;
end;

procedure clear_way(var x: way_entry_t);
begin
  undefine x;
  x.valid := false;
end;

-- Result at the slice output. Every OK must come from the current descriptor
-- word and from an entry written under it.
procedure result(e: entry_t; status: status_t; k: key_t; g: gen_t; old: boolean);
begin
  if status = OK then
    assert desc_valid[k] & desc_gen[k] = g "OK under an old generation";
    assert !old "OK from an entry whose generation wrapped";
  endif;
  free_request(e);
end;

-- A freed entry goes to the oldest request parked without a walk.
procedure release_walk(w: walk_t);
var e: entry_t;
begin
  undefine walks[w];
  walks[w].state := W_FREE;
  if waiting_count > 0 then
    e := waiting[0];
    for i: position_t do
      if i + 1 < waiting_count then
        waiting[i] := waiting[i + 1];
      else
        undefine waiting[i];
      endif;
    endfor;
    waiting_count := waiting_count - 1;
    walks[w].state := W_RESERVED;
    walks[w].holder := e;
    requests[e].state := R_REPLAY;
    requests[e].walk := w;
  endif;
end;

-- Status of a waiter leaving S4, read from its walk entry in that cycle.
procedure complete_waiter(s: slot_t);
var w: walk_t;
begin
  w := s.walk;
  if s.forwarded | walks[w].stale then
    result(s.entry, KEY, s.key, walks[w].gen, walks[w].old);
  elsif walks[w].status = WALK_FAILED then
    result(s.entry, WALK_ERROR, s.key, walks[w].gen, walks[w].old);
  else
    result(s.entry, OK, s.key, walks[w].gen, walks[w].old);
  endif;
end;

-- S4 of a lookup: hit result, or the in-flight check with merge, allocate or park.
procedure finish_lookup(s: slot_t);
var e: entry_t;
    matches: 0..WALKS;
    match: walk_t;
    free: 0..WALKS;
    slot: walk_t;
    replay: boolean;
    reserved: walk_t;
begin
  e := s.entry;
  replay := !isundefined(requests[e].walk);
  if replay then
    reserved := requests[e].walk;
  endif;

  if s.forwarded | s.outcome = O_KEY then
    result(e, KEY, s.key, s.desc_gen, false);
    if replay then
      release_walk(reserved);
    endif;
  elsif s.outcome = O_HIT then
    result(e, OK, s.key, s.hit.gen, s.hit.old);
    if replay then
      release_walk(reserved);
    endif;
  else
    matches := 0;
    for w: walk_t do
      if is_visible(w) then
        if walks[w].key = s.key & walks[w].page = s.page & walks[w].gen = s.desc_gen then
          matches := matches + 1;
          match := w;
        endif;
      endif;
    endfor;
    assert matches <= 1 "two visible walks for one page";

    free := 0;
    for w: walk_t do
      if walks[w].state = W_FREE then
        free := free + 1;
        slot := w;
      endif;
    endfor;

    if matches = 1 then
      assert !walks[match].old "merge onto a walk of a wrapped generation";
      requests[e].state := R_PARKED;
      requests[e].walk := match;
      if replay then
        release_walk(reserved);
      endif;
    elsif replay | free > 0 then
      if replay then
        slot := reserved;
      endif;
      for i: way_t do
        assert !(ways[s.set][i].valid & ways[s.set][i].key = s.key & ways[s.set][i].page = s.page
                 & ways[s.set][i].gen = s.desc_gen)
          "second walk for a page the cache holds";
      endfor;
      walks[slot].state := W_OUT;
      walks[slot].key := s.key;
      walks[slot].page := s.page;
      walks[slot].gen := s.desc_gen;
      walks[slot].stale := false;
      undefine walks[slot].status;
      undefine walks[slot].holder;
      walks[slot].old := desc_gen[s.key] != s.desc_gen;
      requests[e].state := R_PARKED;
      requests[e].walk := slot;
    else
      requests[e].state := R_WAITING;
      undefine requests[e].walk;
      waiting[waiting_count] := e;
      waiting_count := waiting_count + 1;
    endif;
  endif;
end;

-- A fill in S1 replaces the way it writes in a slot of the same set.
procedure forward_fill(var s: slot_t; f: slot_t);
begin
  if f.kind = FILL & !isundefined(f.fill_way) then
    if s.kind = LOOKUP | s.kind = SWEEP_READ then
      if s.set = f.set then
        s.ways[f.fill_way] := f.fill;
      endif;
    endif;
  endif;
end;

-- A descriptor write in S2 turns every slot of its key in S3 and S4 into KEY.
procedure forward_write(var s: slot_t; d: slot_t);
begin
  if d.kind = DESC_WRITE then
    if s.kind = LOOKUP | s.kind = FILL | s.kind = COMPLETE then
      if s.key = d.key then
        s.forwarded := true;
      endif;
    endif;
  endif;
end;

-- S1 SLOT SELECTION
-- Priority: the sweep every SWEEP_PERIOD slots, commands, fills and waiter
-- completions, replays, new requests. The sweep gets no other slot, which is
-- its rate under full load and the slowest it can be.
function sweep_wants(): boolean;
begin
  return sweep_phase = SW_READ | sweep_phase = SW_WRITE;
end;

function command_wants(): boolean;
begin
  return command_state = C_READ | command_state = C_WRITE;
end;

function completion_wanted(): boolean;
begin
  return exists w: walk_t do
    walks[w].state = W_RETURNED
    | ((walks[w].state = W_FILLING | walks[w].state = W_HIDDEN)
       & exists e: entry_t do requests[e].state = R_PARKED & requests[e].walk = w endexists)
  endexists;
end;

function replay_wanted(): boolean;
begin
  return exists e: entry_t do requests[e].state = R_REPLAY endexists;
end;

function free_entry(): boolean;
begin
  return exists e: entry_t do requests[e].state = R_FREE endexists;
end;

procedure select_sweep(var s: slot_t);
begin
  s.kind := (sweep_phase = SW_READ ? SWEEP_READ : SWEEP_WRITE);
  s.set := sweep_set;
  if sweep_phase = SW_READ then
    sweep_phase := SW_WAIT;
  else
    s.wipe := sweep_clear;
    undefine sweep_clear;
    if sweep_set = SETS - 1 then
      sweep_phase := SW_LAST;
    else
      sweep_set := sweep_set + 1;
      sweep_phase := SW_READ;
    endif;
  endif;
  sweep_wait := 0;
end;

procedure select_command(var s: slot_t);
begin
  s.key := command_key;
  if command_state = C_READ then
    s.kind := DESC_READ;
    command_state := C_READ_WAIT;
  else
    s.kind := DESC_WRITE;
    s.desc_valid := command_valid;
    s.desc_gen := command_gen;
    s.bump := command_bump;
    command_state := C_DRAIN;
  endif;
end;

procedure select_completion(var s: slot_t);
var found: boolean;
begin
  found := false;
  for w: walk_t do
    if !found then
      if walks[w].state = W_RETURNED then
        found := true;
        s.kind := FILL;
        s.walk := w;
        s.key := walks[w].key;
        s.page := walks[w].page;
        s.set := set_of(walks[w].key, walks[w].page);
        walks[w].state := W_FILLING;
      elsif walks[w].state = W_FILLING | walks[w].state = W_HIDDEN then
        if exists e: entry_t do requests[e].state = R_PARKED & requests[e].walk = w endexists then
          found := true;
          s.kind := COMPLETE;
          s.walk := w;
          s.key := walks[w].key;
          s.page := walks[w].page;
          s.set := set_of(walks[w].key, walks[w].page);
        endif;
      endif;
    endif;
  endfor;

  -- the fill carries its first waiter, a completion its own
  s.forwarded := false;
  found := false;
  for e: entry_t do
    if !found & requests[e].state = R_PARKED then
      if requests[e].walk = s.walk then
        found := true;
        s.entry := e;
        requests[e].state := R_COMPLETING;
      endif;
    endif;
  endfor;
  assert found "fill or completion without a waiter";
end;

procedure select_lookup(var s: slot_t; e: entry_t);
begin
  s.kind := LOOKUP;
  s.entry := e;
  s.key := requests[e].key;
  s.page := requests[e].page;
  s.set := set_of(requests[e].key, requests[e].page);
  s.forwarded := false;
  requests[e].state := R_PIPE;
end;

procedure select_replay(var s: slot_t);
var found: boolean;
begin
  found := false;
  for w: walk_t do
    if !found & walks[w].state = W_RESERVED then
      if requests[walks[w].holder].state = R_REPLAY then
        found := true;
        select_lookup(s, walks[w].holder);
      endif;
    endif;
  endfor;
end;

procedure select_new(var s: slot_t; k: key_t; p: page_t);
var found: boolean;
begin
  found := false;
  for i: entry_t do
    if !found & requests[i].state = R_FREE then
      found := true;
      requests[i].key := k;
      requests[i].page := p;
      undefine requests[i].walk;
      select_lookup(s, i);
    endif;
  endfor;
end;

-- START
startstate "after SRAM clear"
begin
  for k: key_t do
    desc_valid[k] := true;
    desc_gen[k] := 0;
    sweep_pending[k] := false;
    sweep_active[k] := false;
  endfor;
  for s: set_t do
    for i: way_t do
      clear_way(ways[s][i]);
    endfor;
    lru[s] := 0;
  endfor;
  for i: stage_t do
    pipe[i] := empty_slot();
  endfor;
  for w: walk_t do
    undefine walks[w];
    walks[w].state := W_FREE;
  endfor;
  for e: entry_t do
    free_request(e);
  endfor;
  undefine waiting;
  waiting_count := 0;
  sweep_phase := SW_IDLE;
  undefine sweep_set;
  undefine sweep_clear;
  sweep_wait := 0;
  command_state := C_IDLE;
  undefine command_key;
  undefine command_valid;
  undefine command_gen;
  undefine command_bump;
end;

-- ONE CORE CYCLE
-- Inputs of the cycle: offer is a new request (0 none, else its tag), ret a
-- walk return (0 none, else walk and error bit), command a descriptor write
-- of key 0. Key 0 is always valid, so every write is an invalidation and a
-- write in one word.
ruleset offer: 0..TAGS; ret: 0..WALKS*2; command: boolean do
  rule "cycle"
    (offer = 0 | free_entry())
    & (ret = 0 | walks[(ret - 1) / 2].state = W_OUT)
    & (!command | command_state = C_IDLE)
  ==>
  var s1, s2, s3, s4: slot_t;
      next: slot_t;
      k: key_t;
      w: walk_t;
  begin
    s1 := pipe[1];
    s2 := pipe[2];
    s3 := pipe[3];
    s4 := pipe[4];
    materialize(s2);
    materialize(s3);
    materialize(s4);

    -- S1 slot for the next cycle, chosen from this cycle's state
    next := empty_slot();
    if sweep_wants() & sweep_wait = SWEEP_PERIOD - 1 then
      select_sweep(next);
    elsif command_wants() then
      select_command(next);
    elsif completion_wanted() then
      select_completion(next);
    elsif replay_wanted() then
      select_replay(next);
    elsif offer != 0 then
      select_new(next, (offer - 1) / PAGES, (offer - 1) % PAGES);
    endif;
    if sweep_wants() & next.kind != SWEEP_READ & next.kind != SWEEP_WRITE & sweep_wait < SWEEP_PERIOD - 1 then
      sweep_wait := sweep_wait + 1;
    endif;

    -- S1: way and LRU choice of a fill
    if s1.kind = FILL then
      w := s1.walk;
      if !walks[w].stale & walks[w].status = WALK_OK then
        s1.fill_way := lru[s1.set];
        s1.fill.valid := true;
        s1.fill.gen := walks[w].gen;
        s1.fill.key := walks[w].key;
        s1.fill.page := walks[w].page;
        s1.fill.old := walks[w].old | desc_gen[walks[w].key] != walks[w].gen;
      endif;
    endif;

    -- S4
    forward_write(s4, s2);
    switch s4.kind
      case LOOKUP:
        if s4.outcome = O_HIT & !s4.forwarded then
          lru[s4.set] := (s4.hit_way = 0 ? 1 : 0);
        endif;
        finish_lookup(s4);
      case FILL:
        complete_waiter(s4);
        w := s4.walk;
        if waiters(w) = 0 then
          release_walk(w);
        else
          walks[w].state := W_HIDDEN;
        endif;
      case COMPLETE:
        complete_waiter(s4);
        w := s4.walk;
        if walks[w].state = W_HIDDEN & waiters(w) = 0 then
          release_walk(w);
        endif;
    endswitch;

    -- S3: checks and tag compare
    forward_fill(s3, s1);
    forward_write(s3, s2);
    switch s3.kind
      case LOOKUP:
        if !s3.desc_valid then
          s3.outcome := O_KEY;
        else
          s3.outcome := O_MISS;
          for i: way_t do
            if s3.ways[i].valid then
              if s3.ways[i].gen = s3.desc_gen & s3.ways[i].key = s3.key & s3.ways[i].page = s3.page then
                assert s3.outcome = O_MISS "page cached in both ways";
                s3.outcome := O_HIT;
                s3.hit_way := i;
                s3.hit := s3.ways[i];
              endif;
            endif;
          endfor;
        endif;
      case SWEEP_READ:
        for i: way_t do
          sweep_clear[i] := false;
          if s3.ways[i].valid then
            sweep_clear[i] := sweep_active[s3.ways[i].key];
          endif;
        endfor;
        sweep_phase := SW_WRITE;
      case DESC_READ:
        command_bump := s3.desc_valid;
        command_valid := true;
        command_gen := (command_bump ? (s3.desc_gen + 1) % GENS : s3.desc_gen);
        command_state := C_WRITE;
    endswitch;

    -- S2: read data registered, with the fill forwarded
    forward_fill(s2, s1);

    -- The descriptor write takes effect with the slot in S2: its walks go
    -- stale and the key joins the next sweep.
    if s2.kind = DESC_WRITE & s2.bump then
      k := s2.key;
      for i: walk_t do
        if walks[i].state != W_FREE & walks[i].state != W_RESERVED then
          if walks[i].key = k then
            walks[i].stale := true;
            walks[i].old := true;
          endif;
        endif;
      endfor;
      for j: set_t do
        for i: way_t do
          if ways[j][i].valid then
            if ways[j][i].key = k then
              ways[j][i].old := true;
            endif;
          endif;
        endfor;
      endfor;
      sweep_pending[k] := true;
    endif;

    -- S1: SRAM access
    switch s1.kind
      case LOOKUP:
        s1.desc_valid := desc_valid[s1.key];
        s1.desc_gen := desc_gen[s1.key];
        s1.ways := ways[s1.set];
      case SWEEP_READ:
        s1.ways := ways[s1.set];
      case DESC_READ:
        s1.desc_valid := desc_valid[s1.key];
        s1.desc_gen := desc_gen[s1.key];
      case FILL:
        if !isundefined(s1.fill_way) then
          ways[s1.set][s1.fill_way] := s1.fill;
          lru[s1.set] := (s1.fill_way = 0 ? 1 : 0);
        endif;
      case SWEEP_WRITE:
        for i: way_t do
          if s1.wipe[i] then
            clear_way(ways[s1.set][i]);
          endif;
        endfor;
        if sweep_phase = SW_LAST then
          for j: key_t do
            sweep_active[j] := false;
          endfor;
          sweep_phase := SW_IDLE;
          undefine sweep_set;
        endif;
      case DESC_WRITE:
        desc_valid[s1.key] := s1.desc_valid;
        desc_gen[s1.key] := s1.desc_gen;
    endswitch;

    -- command progress
    if s4.kind = DESC_WRITE then
      command_state := C_LAST;
    elsif command_state = C_LAST then
      command_state := C_IDLE;
      undefine command_key;
      undefine command_valid;
      undefine command_gen;
      undefine command_bump;
    endif;
    if command then
      command_key := 0;
      command_state := C_WAIT;
    endif;
    if command_state = C_WAIT then
      if !sweep_pending[command_key] & !sweep_active[command_key] then
        command_state := C_READ;
      endif;
    endif;

    -- sweep pass start
    if sweep_phase = SW_IDLE & exists j: key_t do sweep_pending[j] endexists then
      for j: key_t do
        sweep_active[j] := sweep_pending[j];
        sweep_pending[j] := false;
      endfor;
      sweep_phase := SW_READ;
      sweep_set := 0;
      sweep_wait := 0;
    endif;

    -- walk return
    if ret != 0 then
      w := (ret - 1) / 2;
      walks[w].state := W_RETURNED;
      walks[w].status := ((ret - 1) % 2 = 0 ? WALK_OK : WALK_FAILED);
    endif;

    -- drop what later stages do not use
    undefine s3.ways;
    undefine s3.desc_valid;
    undefine s3.hit.valid;
    undefine s3.hit.key;
    undefine s3.hit.page;
    if s3.kind = DESC_READ then
      undefine s3.desc_gen;
    endif;
    undefine s2.bump;
    if s2.kind = DESC_WRITE then
      undefine s2.desc_valid;
      undefine s2.desc_gen;
    endif;
    undefine s1.fill_way;
    undefine s1.fill;
    undefine s1.wipe;

    -- shift
    pipe[4] := s3;
    pipe[3] := s2;
    pipe[2] := s1;
    pipe[1] := next;
    rotate_generations();
    for i: stage_t do
      canonicalize(pipe[i]);
    endfor;
  end;
end;

-- OWNERSHIP
invariant "walk number never reused under a parked waiter"
  forall e: entry_t do
    (requests[e].state = R_PARKED | requests[e].state = R_COMPLETING)
    -> walks[requests[e].walk].state != W_FREE & walks[requests[e].walk].state != W_RESERVED
       & walks[requests[e].walk].key = requests[e].key
       & walks[requests[e].walk].page = requests[e].page
  endforall;

invariant "one visible walk per key, page and generation"
  forall w1: walk_t do
    forall w2: walk_t do
      w1 != w2 & is_visible(w1) & is_visible(w2)
      -> !(walks[w1].key = walks[w2].key & walks[w1].page = walks[w2].page & walks[w1].gen = walks[w2].gen)
    endforall
  endforall;

invariant "a walk in use has a waiter"
  forall w: walk_t do
    walks[w].state != W_FREE & walks[w].state != W_RESERVED -> waiters(w) > 0
  endforall;

invariant "reserved entry belongs to its replay"
  forall w: walk_t do
    walks[w].state = W_RESERVED
    -> (requests[walks[w].holder].state = R_REPLAY | requests[walks[w].holder].state = R_PIPE)
       & requests[walks[w].holder].walk = w
  endforall;

invariant "no free walk entry while a request waits"
  waiting_count > 0 -> forall w: walk_t do walks[w].state != W_FREE endforall;

-- CACHE
invariant "a page cached once per generation"
  forall j: set_t do
    (ways[j][0].valid & ways[j][1].valid)
    -> !(ways[j][0].key = ways[j][1].key & ways[j][0].page = ways[j][1].page & ways[j][0].gen = ways[j][1].gen)
  endforall;

-- LIVENESS
ruleset e: entry_t do
  liveness "every request completes" requests[e].state = R_FREE;
end;

liveness "every command finishes" command_state = C_IDLE;

liveness "every sweep finishes" sweep_phase = SW_IDLE;
