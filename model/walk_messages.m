-- SIZES
const
  WALKS: 2;            -- walk entries of slice 0
  KEYS: 2;             -- local keys of slice 0
  PAGES: 2;
  REQUESTS: 3;         -- requests of slice 0 in flight
  PORT_CREDITS: 2;     -- walk request buffer per slice in walk_port
  DMA_CREDITS: 2;      -- 16 in the design
  MAX_GEN: 1;          -- invalidations explored per key

type
  walk_t: 0..WALKS-1;
  key_t: scalarset(KEYS);
  page_t: scalarset(PAGES);
  request_t: scalarset(REQUESTS);
  gen_t: 0..MAX_GEN;
  level_t: 0..1;       -- 0 directory, 1 leaf
  slice_t: 0..1;
  count_t: 0..REQUESTS;
  port_count_t: 0..PORT_CREDITS;
  dma_count_t: 0..DMA_CREDITS;

  status_t: enum { OK, KEY, WALK_ERROR };

  -- A frame is named by the key, generation and page it was walked for.
  frame_t: record
    key: key_t;
    gen: gen_t;
    page: page_t;
  end;

  -- WALK PORT MESSAGES
  message_t: record
    slice: slice_t;
    walk: walk_t;
    level: level_t;
    address: frame_t;  -- slice 0 only
  end;

  dma_state_t: enum { D_IDLE, D_QUEUED, D_WORKING };
  dma_entry_t: record
    state: dma_state_t;
    message: message_t;
  end;

  -- SLICE 0 TABLES
  walk_state_t: enum { W_FREE, W_RESERVED, W_ISSUE, W_OUT, W_DONE };
  walk_entry_t: record
    state: walk_state_t;
    level: level_t;
    key: key_t;
    page: page_t;
    gen: gen_t;
    stale: boolean;
    holder: request_t;   -- replay that owns a reserved entry
    leaf: frame_t;       -- leaf table named by the directory return
    status: status_t;
    frame: frame_t;
  end;

  request_state_t: enum { R_IDLE, R_LOOKUP, R_REPLAY, R_PARKED, R_WAITING };
  request_entry_t: record
    state: request_state_t;
    key: key_t;
    page: page_t;
    gen: gen_t;          -- descriptor as read
    valid: boolean;
    walk: walk_t;
  end;

  other_state_t: enum { O_FREE, O_ISSUE, O_OUT };

var
  -- descriptors and commands
  desc_valid: array [key_t] of boolean;
  desc_gen: array [key_t] of gen_t;
  closed_gen: array [key_t] of gen_t;
  command_busy: boolean;
  command_key: key_t;

  -- slice 0
  walks: array [walk_t] of walk_entry_t;
  requests: array [request_t] of request_entry_t;
  waiting: array [0..REQUESTS-1] of request_t;
  waiting_count: count_t;

  -- slice 1, one single-read walk with no waiters
  other_state: other_state_t;

  -- walk_port and DMA engine
  slice_credit: array [slice_t] of port_count_t;
  port_queue: array [slice_t] of array [0..PORT_CREDITS-1] of message_t;
  port_count: array [slice_t] of port_count_t;
  dma_credit: dma_count_t;
  dma_walks: array [walk_t] of dma_entry_t;
  dma_other: dma_entry_t;

-- HELPERS
function is_visible(w: walk_t): boolean;
begin
  return (walks[w].state = W_ISSUE | walks[w].state = W_OUT) & !walks[w].stale;
end;

function waiter_count(w: walk_t): count_t;
var n: count_t;
begin
  n := 0;
  for r: request_t do
    if requests[r].state = R_PARKED then
      if requests[r].walk = w then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function dma_queued(): 0..WALKS+1;
var n: 0..WALKS+1;
begin
  n := 0;
  for w: walk_t do
    if dma_walks[w].state = D_QUEUED then
      n := n + 1;
    endif;
  endfor;
  if dma_other.state = D_QUEUED then
    n := n + 1;
  endif;
  return n;
end;

procedure clear_request(r: request_t);
begin
  requests[r].state := R_IDLE;
  undefine requests[r].key;
  undefine requests[r].page;
  undefine requests[r].gen;
  undefine requests[r].valid;
  undefine requests[r].walk;
end;

procedure clear_walk(w: walk_t);
begin
  walks[w].state := W_FREE;
  undefine walks[w].level;
  undefine walks[w].key;
  undefine walks[w].page;
  undefine walks[w].gen;
  undefine walks[w].stale;
  undefine walks[w].holder;
  undefine walks[w].leaf;
  undefine walks[w].status;
  undefine walks[w].frame;
end;

procedure complete(r: request_t; status: status_t; frame: frame_t);
begin
  if status = OK then
    assert frame.key = requests[r].key & frame.page = requests[r].page & frame.gen = requests[r].gen
      "waiter completed with the frame of another walk";
    assert requests[r].gen >= closed_gen[requests[r].key]
      "OK under a generation whose invalidation is done";
  endif;
  if status = KEY then
    assert !requests[r].valid | !desc_valid[requests[r].key] | desc_gen[requests[r].key] != requests[r].gen
      "KEY for a descriptor that stayed valid";
  endif;
  clear_request(r);
end;

-- A freed entry goes straight to the oldest request parked without a walk.
procedure release_walk(w: walk_t);
var r: request_t;
begin
  clear_walk(w);
  if waiting_count > 0 then
    r := waiting[0];
    for i: 0..REQUESTS-2 do
      if i + 1 < waiting_count then
        waiting[i] := waiting[i + 1];
      else
        undefine waiting[i];
      endif;
    endfor;
    undefine waiting[REQUESTS-1];
    waiting_count := waiting_count - 1;
    walks[w].state := W_RESERVED;
    walks[w].holder := r;
    requests[r].state := R_REPLAY;
    requests[r].gen := desc_gen[requests[r].key];
    requests[r].valid := desc_valid[requests[r].key];
    requests[r].walk := w;
  endif;
end;

procedure push_walk_request(s: slice_t; m: message_t);
begin
  assert slice_credit[s] > 0 "walk request without a credit";
  assert port_count[s] < PORT_CREDITS "walk_port buffer overflow";
  port_queue[s][port_count[s]] := m;
  port_count[s] := port_count[s] + 1;
  slice_credit[s] := slice_credit[s] - 1;
end;

-- Invalidation marks every walk of the key stale, including filled ones whose
-- waiters are still draining, so none of them can finish OK after done.
procedure invalidate(k: key_t);
begin
  desc_gen[k] := desc_gen[k] + 1;
  desc_valid[k] := false;
  for w: walk_t do
    if walks[w].state = W_ISSUE | walks[w].state = W_OUT | walks[w].state = W_DONE then
      if walks[w].key = k then
        walks[w].stale := true;
      endif;
    endif;
  endfor;
end;

-- Return on the broadcast bus. Every slice decodes the tag, and the one it
-- names must be waiting for exactly that read.
procedure deliver(m: message_t; fail: boolean);
var taken: 0..2;
    w: walk_t;
begin
  taken := 0;

  if m.slice = 0 then
    taken := taken + 1;
    w := m.walk;
    if walks[w].state != W_OUT then
      error "return for a walk that is not waiting";
    endif;
    if walks[w].level != m.level then
      error "return of the wrong walk level";
    endif;

    if walks[w].stale then
      walks[w].state := W_DONE;
      walks[w].status := KEY;
    elsif fail then
      walks[w].state := W_DONE;
      walks[w].status := WALK_ERROR;
    elsif m.level = 0 then
      walks[w].state := W_ISSUE;
      walks[w].level := 1;
      walks[w].leaf := m.address;
    else
      walks[w].state := W_DONE;
      walks[w].status := OK;
      walks[w].frame := m.address;
    endif;
  endif;

  if m.slice = 1 then
    taken := taken + 1;
    if other_state != O_OUT | m.level != 0 then
      error "slice 1 got a return it does not expect";
    endif;
    other_state := O_FREE;
  endif;

  assert taken = 1 "return taken by other than one slice";
end;

-- START
startstate "reset"
begin
  for k: key_t do
    desc_valid[k] := true;
    desc_gen[k] := 0;
    closed_gen[k] := 0;
  endfor;
  command_busy := false;
  undefine command_key;

  for w: walk_t do
    clear_walk(w);
  endfor;
  for r: request_t do
    clear_request(r);
  endfor;
  undefine waiting;
  waiting_count := 0;

  other_state := O_FREE;

  for s: slice_t do
    slice_credit[s] := PORT_CREDITS;
    port_count[s] := 0;
  endfor;
  undefine port_queue;
  dma_credit := DMA_CREDITS;
  for w: walk_t do
    dma_walks[w].state := D_IDLE;
    undefine dma_walks[w].message;
  endfor;
  dma_other.state := D_IDLE;
  undefine dma_other.message;
end;

-- REQUESTS OF SLICE 0
ruleset r: request_t; k: key_t; p: page_t do
  rule "lookup"
    requests[r].state = R_IDLE
  ==>
  begin
    requests[r].state := R_LOOKUP;
    requests[r].key := k;
    requests[r].page := p;
    requests[r].gen := desc_gen[k];
    requests[r].valid := desc_valid[k];
  end;
end;

-- In-flight check: merge, allocate or park. A descriptor changed since the
-- lookup is forwarded and gives KEY.
ruleset r: request_t do
  rule "in-flight check"
    requests[r].state = R_LOOKUP | requests[r].state = R_REPLAY
  ==>
  var k: key_t;
      p: page_t;
      g: gen_t;
      matches: 0..WALKS;
      match: walk_t;
      free: 0..WALKS;
      slot: walk_t;
      empty: frame_t;
  begin
    k := requests[r].key;
    p := requests[r].page;
    g := requests[r].gen;
    undefine empty;

    if !requests[r].valid | !desc_valid[k] | desc_gen[k] != g then
      if requests[r].state = R_REPLAY then
        slot := requests[r].walk;
        requests[r].state := R_LOOKUP;
        release_walk(slot);
      endif;
      complete(r, KEY, empty);
    else
      matches := 0;
      for w: walk_t do
        if is_visible(w) then
          if walks[w].key = k & walks[w].page = p & walks[w].gen = g then
            matches := matches + 1;
            match := w;
          endif;
        endif;
      endfor;
      assert matches <= 1 "two walks visible for one page";

      free := 0;
      for w: walk_t do
        if walks[w].state = W_FREE then
          free := free + 1;
          slot := w;
        endif;
      endfor;

      if matches = 1 then
        if requests[r].state = R_REPLAY then
          slot := requests[r].walk;
          requests[r].state := R_LOOKUP;
          release_walk(slot);
        endif;
        requests[r].state := R_PARKED;
        requests[r].walk := match;
      elsif requests[r].state = R_REPLAY | free > 0 then
        if requests[r].state = R_REPLAY then
          slot := requests[r].walk;
        endif;
        clear_walk(slot);
        walks[slot].state := W_ISSUE;
        walks[slot].level := 0;
        walks[slot].key := k;
        walks[slot].page := p;
        walks[slot].gen := g;
        walks[slot].stale := false;
        requests[r].state := R_PARKED;
        requests[r].walk := slot;
      else
        requests[r].state := R_WAITING;
        undefine requests[r].walk;
        waiting[waiting_count] := r;
        waiting_count := waiting_count + 1;
      endif;
    endif;
  end;
end;

ruleset r: request_t do
  rule "waiter completion"
    requests[r].state = R_PARKED & walks[requests[r].walk].state = W_DONE
  ==>
  var w: walk_t;
      status: status_t;
  begin
    w := requests[r].walk;
    if walks[w].stale then
      status := KEY;
    else
      status := walks[w].status;
    endif;
    complete(r, status, walks[w].frame);
    if waiter_count(w) = 0 then
      release_walk(w);
    endif;
  end;
end;

-- WALKS OF SLICE 0
ruleset w: walk_t do
  rule "send walk read"
    walks[w].state = W_ISSUE & !walks[w].stale & slice_credit[0] > 0
  ==>
  var m: message_t;
  begin
    m.slice := 0;
    m.walk := w;
    m.level := walks[w].level;
    if walks[w].level = 0 then
      m.address.key := walks[w].key;
      m.address.gen := walks[w].gen;
    else
      m.address.key := walks[w].leaf.key;
      m.address.gen := walks[w].leaf.gen;
    endif;
    m.address.page := walks[w].page;
    push_walk_request(0, m);
    walks[w].state := W_OUT;
  end;

  rule "drop stale walk before its read"
    walks[w].state = W_ISSUE & walks[w].stale
  ==>
  begin
    walks[w].state := W_DONE;
    walks[w].status := KEY;
  end;
end;

-- SLICE 1
rule "slice 1 starts a walk"
  other_state = O_FREE
==>
begin
  other_state := O_ISSUE;
end;

rule "slice 1 sends a walk read"
  other_state = O_ISSUE & slice_credit[1] > 0
==>
var m: message_t;
begin
  m.slice := 1;
  m.walk := 0;
  m.level := 0;
  undefine m.address;
  push_walk_request(1, m);
  other_state := O_OUT;
end;

-- WALK PORT
ruleset s: slice_t do
  rule "walk_port forwards a read"
    port_count[s] > 0 & dma_credit > 0
  ==>
  var m: message_t;
  begin
    m := port_queue[s][0];
    for i: 0..PORT_CREDITS-2 do
      if i + 1 < port_count[s] then
        port_queue[s][i] := port_queue[s][i + 1];
      else
        undefine port_queue[s][i];
      endif;
    endfor;
    undefine port_queue[s][PORT_CREDITS-1];
    port_count[s] := port_count[s] - 1;
    slice_credit[s] := slice_credit[s] + 1;
    dma_credit := dma_credit - 1;

    if m.slice = 0 then
      assert dma_walks[m.walk].state = D_IDLE "two reads outstanding under one tag";
      dma_walks[m.walk].state := D_QUEUED;
      dma_walks[m.walk].message := m;
    else
      assert dma_other.state = D_IDLE "two reads outstanding under one tag";
      dma_other.state := D_QUEUED;
      dma_other.message := m;
    endif;
  end;
end;

-- DMA ENGINE
ruleset w: walk_t do
  rule "DMA takes a read"
    dma_walks[w].state = D_QUEUED
  ==>
  begin
    dma_walks[w].state := D_WORKING;
    dma_credit := dma_credit + 1;
  end;
end;

rule "DMA takes a read of slice 1"
  dma_other.state = D_QUEUED
==>
begin
  dma_other.state := D_WORKING;
  dma_credit := dma_credit + 1;
end;

ruleset w: walk_t; fail: boolean do
  rule "DMA returns"
    dma_walks[w].state = D_WORKING
  ==>
  var m: message_t;
  begin
    m := dma_walks[w].message;
    dma_walks[w].state := D_IDLE;
    undefine dma_walks[w].message;
    deliver(m, fail);
  end;
end;

ruleset fail: boolean do
  rule "DMA returns to slice 1"
    dma_other.state = D_WORKING
  ==>
  var m: message_t;
  begin
    m := dma_other.message;
    dma_other.state := D_IDLE;
    undefine dma_other.message;
    deliver(m, fail);
  end;
end;

-- COMMANDS
ruleset k: key_t do
  rule "invalidate key"
    !command_busy & desc_gen[k] < MAX_GEN
  ==>
  begin
    invalidate(k);
    command_busy := true;
    command_key := k;
  end;

  rule "write descriptor"
    !command_busy & (!desc_valid[k] | desc_gen[k] < MAX_GEN)
  ==>
  begin
    if desc_valid[k] then
      invalidate(k);
    endif;
    desc_valid[k] := true;
    command_busy := true;
    command_key := k;
  end;
end;

-- Done once every request that read the old descriptor has passed the check.
rule "command done"
  command_busy &
  forall r: request_t do
    (requests[r].state = R_LOOKUP | requests[r].state = R_REPLAY) & requests[r].key = command_key
    -> requests[r].gen = desc_gen[command_key] & requests[r].valid = desc_valid[command_key]
  endforall
==>
begin
  closed_gen[command_key] := desc_gen[command_key];
  command_busy := false;
  undefine command_key;
end;

-- OWNERSHIP
invariant "walk number never reused under a parked waiter"
  forall r: request_t do
    requests[r].state = R_PARKED
    -> (walks[requests[r].walk].state = W_ISSUE
        | walks[requests[r].walk].state = W_OUT
        | walks[requests[r].walk].state = W_DONE)
       & walks[requests[r].walk].key = requests[r].key
       & walks[requests[r].walk].page = requests[r].page
       & walks[requests[r].walk].gen = requests[r].gen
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
    (walks[w].state = W_ISSUE | walks[w].state = W_OUT | walks[w].state = W_DONE)
    -> waiter_count(w) > 0
  endforall;

invariant "reserved entry belongs to its replay"
  forall w: walk_t do
    walks[w].state = W_RESERVED
    -> requests[walks[w].holder].state = R_REPLAY & requests[walks[w].holder].walk = w
  endforall;

invariant "no free entry while a request waits"
  waiting_count > 0 -> forall w: walk_t do walks[w].state != W_FREE endforall;

-- CREDITS
invariant "walk_port credits conserved"
  forall s: slice_t do
    slice_credit[s] + port_count[s] = PORT_CREDITS
  endforall;

invariant "DMA credits conserved"
  dma_credit + dma_queued() = DMA_CREDITS;

-- LIVENESS
ruleset r: request_t do
  liveness "every request completes" requests[r].state = R_IDLE;
end;

liveness "every command finishes" !command_busy;
