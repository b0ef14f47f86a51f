const
  SUBS: 2;
  SLOTS: 2;
  POINTERS: 4;
  TAGS: 2;
  ADDRS: 2;
  CREDITS: 1;
  BUFFERS: 1;
  LANES: 1;
  CHANNELS: 1;
  RESETS: 2;

type
  sub_t: 0..SUBS-1;
  slot_t: scalarset(SLOTS);
  position_t: 0..SLOTS-1;
  depth_t: 0..SLOTS;
  pointer_t: 0..POINTERS-1;
  tag_t: scalarset(TAGS);
  addr_t: 0..ADDRS-1;
  credit_t: 0..CREDITS;
  buffer_t: scalarset(BUFFERS);
  channel_t: 0..CHANNELS-1;
  rate_t: 0..1;
  config_t: 0..1;

  place_t: enum { FREE, ALLOCATED, SCHEDULED, ISSUED, COMPLETED, POISONED, GRANTED };

  request_t: record
    waiting: boolean;
    addr: addr_t;
    poison_allowed: boolean;
  end;

  slot_rec_t: record
    place: place_t;
    owner: tag_t;
    table_tag: tag_t;
    landing: addr_t;
  end;

  handoff_t: record
    valid: boolean;
    sub: sub_t;
    slot: slot_t;
    addr: addr_t;
  end;

  read_t: record
    slot: slot_t;
    addr: addr_t;
  end;

  scheduler_t: record
    held: array[slot_t] of boolean;
    addr: array[slot_t] of addr_t;
  end;

  dram_t: record
    count: depth_t;
    reads: array[position_t] of read_t;
  end;

  receive_t: record
    drop: boolean;
    count: depth_t;
    tags: array[position_t] of slot_t;
  end;

  queue_t: record
    entries: array[position_t] of slot_t;
    write: pointer_t;
    synced: pointer_t;
    read: pointer_t;
  end;

  line_stage_t: enum { EMPTY, LANE, BUFFER };

  line_t: record
    stage: line_stage_t;
    sub: sub_t;
    slot: slot_t;
    poison: boolean;
    tag: tag_t;
    data: addr_t;
  end;

  ring_state_t: enum { RING_IDLE, RING_DRAIN, RING_RATE, RING_MUX, RING_CONFIG, RING_RECOVER,
                        RING_RELEASE };

var
  host: array[tag_t] of request_t;
  link_request: record valid: boolean; tag: tag_t; addr: addr_t; end;
  credits_to_return: credit_t;
  credits: credit_t;

  slots: array[sub_t] of array[slot_t] of slot_rec_t;
  handoff: handoff_t;
  scheduler: array[sub_t] of scheduler_t;
  dram: array[sub_t] of dram_t;
  receive: array[sub_t] of receive_t;
  queue: array[sub_t] of queue_t;
  lines: array[buffer_t] of line_t;

  memory_reset_pending: boolean;
  flush_wanted: boolean;
  sched_flush: boolean;
  sched_flush_done: boolean;

  drain_request: boolean;
  drain_core: boolean;
  idle: boolean;
  ring_state: ring_state_t;
  resets_left: 0..RESETS;
  switching_rate: boolean;
  config_ring: config_t;
  config_core: config_t;
  rate_sel: rate_t;
  rate_ack: rate_t;
  mux_sel: rate_t;
  mux_source: array[channel_t] of rate_t;

function decode(addr: addr_t; config: config_t): sub_t;
begin
  if config = 0 then
    return 0;
  else
    return addr % SUBS;
  end;
end;

function occupancy(q: queue_t): pointer_t;
begin
  return (q.synced + POINTERS - q.read) % POINTERS;
end;

function lines_in(stage: line_stage_t): 0..BUFFERS;
var n: 0..BUFFERS;
begin
  n := 0;
  for b: buffer_t do
    if lines[b].stage = stage then n := n + 1; end;
  end;
  return n;
end;

function outstanding(p: place_t): boolean;
begin
  return p = ALLOCATED | p = SCHEDULED | p = ISSUED | p = COMPLETED;
end;

function allocation_allowed(): boolean;
begin
  return !sched_flush & !flush_wanted;
end;

function core_drained(): boolean;
begin
  if flush_wanted | sched_flush | sched_flush_done then return false; end;
  if handoff.valid | lines_in(EMPTY) != BUFFERS then return false; end;
  for s: sub_t do
    for t: slot_t do
      if slots[s][t].place != FREE then return false; end;
    end;
  end;
  return true;
end;

function reads_in_flight(s: sub_t): boolean;
var busy: boolean;
begin
  busy := dram[s].count > 0;
  for t: slot_t do
    busy := busy | scheduler[s].held[t];
  end;
  return busy;
end;

-- only the distance between pointers matters, so an empty queue is renamed
-- to pointer 0 to keep the state space small
procedure rebase_queue(s: sub_t);
begin
  if queue[s].read = queue[s].write & queue[s].synced = queue[s].write then
    queue[s].read := 0;
    queue[s].synced := 0;
    queue[s].write := 0;
  end;
end;

procedure clear_slot(s: sub_t; t: slot_t);
begin
  slots[s][t].place := FREE;
  undefine slots[s][t].owner;
  undefine slots[s][t].table_tag;
  undefine slots[s][t].landing;
end;

procedure clear_line(b: buffer_t);
begin
  lines[b].stage := EMPTY;
  undefine lines[b].sub;
  undefine lines[b].slot;
  undefine lines[b].poison;
  undefine lines[b].tag;
  undefine lines[b].data;
end;

procedure clear_receive(s: sub_t);
begin
  receive[s].drop := true;
  receive[s].count := 0;
  undefine receive[s].tags;
end;

-- host and link

ruleset g: tag_t; a: addr_t do
  rule "host sends MemRd"
    !host[g].waiting & !link_request.valid
  ==>
    host[g].waiting := true;
    host[g].addr := a;
    host[g].poison_allowed := false;
    link_request.valid := true;
    link_request.tag := g;
    link_request.addr := a;
  end;
endruleset;

ruleset n: 1..CREDITS do
  rule "link returns credits"
    credits_to_return >= n
  ==>
    if credits + n > CREDITS then
      error "credit counter overflow";
    end;
    credits := credits + n;
    credits_to_return := credits_to_return - n;
  end;
endruleset;

-- request unit

ruleset t: slot_t do
  rule "request unit allocates"
    link_request.valid & !drain_core & allocation_allowed() & !handoff.valid
    & slots[decode(link_request.addr, config_core)][t].place = FREE
  ==>
  var s: sub_t;
  begin
    s := decode(link_request.addr, config_core);
    slots[s][t].place := ALLOCATED;
    slots[s][t].owner := link_request.tag;
    slots[s][t].table_tag := link_request.tag;
    handoff.valid := true;
    handoff.sub := s;
    handoff.slot := t;
    handoff.addr := link_request.addr;
    link_request.valid := false;
    undefine link_request.tag;
    undefine link_request.addr;
  end;
endruleset;

-- scheduler

rule "scheduler takes hand-off"
  handoff.valid
==>
var s: sub_t; t: slot_t;
begin
  s := handoff.sub;
  t := handoff.slot;
  if !sched_flush then
    if scheduler[s].held[t] then
      error "slot handed off twice";
    end;
    scheduler[s].held[t] := true;
    scheduler[s].addr[t] := handoff.addr;
    if slots[s][t].place = ALLOCATED then
      slots[s][t].place := SCHEDULED;
    end;
  end;
  handoff.valid := false;
  undefine handoff.sub;
  undefine handoff.slot;
  undefine handoff.addr;
end;

ruleset s: sub_t; t: slot_t do
  rule "scheduler issues read"
    scheduler[s].held[t] & !sched_flush
  ==>
    if dram[s].count = SLOTS then
      error "more reads issued than slots";
    end;
    dram[s].reads[dram[s].count].slot := t;
    dram[s].reads[dram[s].count].addr := scheduler[s].addr[t];
    dram[s].count := dram[s].count + 1;
    if !receive[s].drop then
      if receive[s].count = SLOTS then
        error "tag fifo overflow";
      end;
      receive[s].tags[receive[s].count] := t;
      receive[s].count := receive[s].count + 1;
    end;
    if slots[s][t].place = SCHEDULED then
      slots[s][t].place := ISSUED;
    end;
    scheduler[s].held[t] := false;
    undefine scheduler[s].addr[t];
  end;

  rule "scheduler drops held slot"
    scheduler[s].held[t] & sched_flush
  ==>
    scheduler[s].held[t] := false;
    undefine scheduler[s].addr[t];
  end;
endruleset;

rule "scheduler answers flush"
  sched_flush & !sched_flush_done & !handoff.valid
  & forall s: sub_t do !reads_in_flight(s) endforall
==>
  sched_flush_done := true;
end;

rule "scheduler ends flush"
  !sched_flush & sched_flush_done
==>
  sched_flush_done := false;
end;

-- dfi return and receive port

ruleset s: sub_t do
  rule "burst returns"
    dram[s].count > 0
  ==>
  var read: read_t; t: slot_t;
  begin
    read := dram[s].reads[0];
    for i: position_t do
      if i + 1 < dram[s].count then
        dram[s].reads[i] := dram[s].reads[i+1];
      else
        undefine dram[s].reads[i];
      end;
    end;
    dram[s].count := dram[s].count - 1;

    if mux_source[s / 2] != rate_ack then
      error "burst returned at a rate the port is not clocked for";
    end;

    if !receive[s].drop then
      if receive[s].count = 0 then
        error "burst without a tag";
      end;
      t := receive[s].tags[0];
      for i: position_t do
        if i + 1 < receive[s].count then
          receive[s].tags[i] := receive[s].tags[i+1];
        else
          undefine receive[s].tags[i];
        end;
      end;
      receive[s].count := receive[s].count - 1;

      if t != read.slot then
        error "burst paired with another slot's tag";
      end;
      if slots[s][t].place != ISSUED then
        error "landing write to a slot that is not issued";
      end;
      slots[s][t].landing := read.addr;

      if (queue[s].write + POINTERS - queue[s].read) % POINTERS >= SLOTS then
        error "completion queue overflow";
      end;
      queue[s].entries[queue[s].write % SLOTS] := t;
      queue[s].write := (queue[s].write + 1) % POINTERS;
      slots[s][t].place := COMPLETED;
    end;
  end;

  -- a port leaves drop mode only on a done that answers a flush raised after
  -- the core took the port's own reset, so a stale done is ignored
  rule "receive port sees flush done"
    receive[s].drop & sched_flush & sched_flush_done & !memory_reset_pending
  ==>
    receive[s].drop := false;
  end;

  rule "write pointer synchronised"
    queue[s].synced != queue[s].write
  ==>
    queue[s].synced := (queue[s].synced + 1) % POINTERS;
    rebase_queue(s);
  end;
endruleset;

-- return arbiter, lanes and packer

function grant_possible(): boolean;
begin
  return credits > 0 & lines_in(EMPTY) > 0 & lines_in(LANE) < LANES;
end;

procedure grant(s: sub_t; t: slot_t; poison: boolean);
var b: buffer_t; found: boolean;
begin
  found := false;
  for i: buffer_t do
    if !found & lines[i].stage = EMPTY then
      b := i;
      found := true;
    end;
  end;
  lines[b].stage := LANE;
  lines[b].sub := s;
  lines[b].slot := t;
  lines[b].poison := poison;
  slots[s][t].place := GRANTED;
  credits := credits - 1;
end;

ruleset s: sub_t do
  rule "arbiter grants head"
    occupancy(queue[s]) > 0 & grant_possible() & allocation_allowed()
  ==>
  var t: slot_t;
  begin
    t := queue[s].entries[queue[s].read % SLOTS];
    if slots[s][t].place != COMPLETED then
      error "completion queue head is not a completed slot";
    end;
    undefine queue[s].entries[queue[s].read % SLOTS];
    queue[s].read := (queue[s].read + 1) % POINTERS;
    rebase_queue(s);
    grant(s, t, false);
  end;
endruleset;

ruleset s: sub_t; t: slot_t do
  rule "arbiter grants poisoned slot"
    slots[s][t].place = POISONED & grant_possible()
  ==>
    grant(s, t, true);
  end;
endruleset;

ruleset b: buffer_t do
  rule "lane reads landing and tag table"
    lines[b].stage = LANE
  ==>
  var s: sub_t; t: slot_t;
  begin
    s := lines[b].sub;
    t := lines[b].slot;
    if slots[s][t].table_tag != slots[s][t].owner then
      error "tag table entry belongs to another request";
    end;
    lines[b].tag := slots[s][t].table_tag;
    if !lines[b].poison then
      lines[b].data := slots[s][t].landing;
    end;
    lines[b].stage := BUFFER;
    clear_slot(s, t);
  end;

  rule "packer sends line"
    lines[b].stage = BUFFER
  ==>
  var g: tag_t;
  begin
    g := lines[b].tag;
    if !host[g].waiting then
      error "line delivered to no waiting request";
    end;
    if lines[b].poison then
      if !host[g].poison_allowed then
        error "poisoned line without a memory reset";
      end;
    elsif lines[b].data != host[g].addr then
      error "line carries another address's data";
    end;
    host[g].waiting := false;
    undefine host[g].addr;
    undefine host[g].poison_allowed;
    credits_to_return := credits_to_return + 1;
    clear_line(b);
  end;
endruleset;

-- resets and flush

rule "core reset"
  resets_left > 0
==>
  resets_left := resets_left - 1;
  for g: tag_t do
    host[g].waiting := false;
    undefine host[g].addr;
    undefine host[g].poison_allowed;
  end;
  link_request.valid := false;
  undefine link_request.tag;
  undefine link_request.addr;
  credits_to_return := CREDITS;
  credits := 0;

  for s: sub_t do
    for t: slot_t do
      clear_slot(s, t);
    end;
    clear_receive(s);
    queue[s].write := 0;
    queue[s].synced := 0;
    queue[s].read := 0;
    undefine queue[s].entries;
  end;
  handoff.valid := false;
  undefine handoff.sub;
  undefine handoff.slot;
  undefine handoff.addr;
  for b: buffer_t do
    clear_line(b);
  end;

  memory_reset_pending := false;
  sched_flush := false;
  flush_wanted := true;
  -- the core leaves reset drained until it samples the request low
  drain_core := true;
  idle := false;
end;

-- the completion write pointer keeps its value, because a pointer cleared
-- under the running core would be read as new entries
rule "memory reset"
  resets_left > 0
==>
  resets_left := resets_left - 1;
  for s: sub_t do
    clear_receive(s);
  end;
  for g: tag_t do
    if host[g].waiting then
      host[g].poison_allowed := true;
    end;
  end;
  memory_reset_pending := true;
end;

rule "core detects memory reset"
  memory_reset_pending
==>
  for s: sub_t do
    for t: slot_t do
      if outstanding(slots[s][t].place) then
        slots[s][t].place := POISONED;
      end;
    end;
  end;
  for g: tag_t do
    if host[g].waiting then
      host[g].poison_allowed := true;
    end;
  end;
  memory_reset_pending := false;
  flush_wanted := true;
end;

-- a reset can fall between sched_flush falling and sched_flush_done falling,
-- so a new flush waits for done low
rule "core raises sched_flush"
  flush_wanted & !sched_flush & !sched_flush_done
==>
  sched_flush := true;
  flush_wanted := false;
end;

-- allocation resumes only when every port has left drop mode and the pointer
-- has settled, and the read pointer then jumps to the write pointer
rule "core lowers sched_flush"
  sched_flush & sched_flush_done
  & forall s: sub_t do queue[s].synced = queue[s].write & !receive[s].drop endforall
==>
  for s: sub_t do
    while queue[s].read != queue[s].write do
      undefine queue[s].entries[queue[s].read % SLOTS];
      queue[s].read := (queue[s].read + 1) % POINTERS;
    end;
    rebase_queue(s);
  end;
  sched_flush := false;
end;

-- drain, rate switch and configuration

rule "core samples drain request"
  drain_core != drain_request
==>
  drain_core := drain_request;

  -- idle falls in the cycle the drain ends, so the ring never sees a stale idle
  if !drain_request then
    idle := false;
  end;
end;

rule "core updates idle"
  drain_core & idle != core_drained()
==>
  idle := core_drained();
end;

ruleset r: boolean do
  rule "ring starts drain"
    ring_state = RING_IDLE
  ==>
    switching_rate := r;
    if !r then
      config_ring := 1 - config_core;
    end;
    drain_request := true;
    ring_state := RING_DRAIN;
  end;
endruleset;

rule "ring sees idle"
  ring_state = RING_DRAIN & idle
==>
  if switching_rate then
    rate_sel := 1 - rate_sel;
    ring_state := RING_RATE;
  else
    ring_state := RING_CONFIG;
  end;
end;

rule "phy follows rate_sel"
  rate_ack != rate_sel
==>
  for s: sub_t do
    if reads_in_flight(s) then
      error "rate changed with reads in flight";
    end;
  end;
  rate_ack := rate_sel;
end;

rule "ring switches muxes"
  ring_state = RING_RATE & rate_ack = rate_sel
==>
  mux_sel := rate_sel;
  ring_state := RING_MUX;
end;

ruleset c: channel_t do
  rule "mux reports new source"
    mux_source[c] != mux_sel
  ==>
    if reads_in_flight(2 * c) | reads_in_flight(2 * c + 1) then
      error "clock switched with reads in flight";
    end;
    mux_source[c] := mux_sel;
  end;
endruleset;

rule "ring sees muxes switched"
  (ring_state = RING_MUX | ring_state = RING_RECOVER) & rate_ack = rate_sel
  & forall c: channel_t do mux_source[c] = mux_sel endforall
==>
  rate_sel := 0;
  rate_ack := 0;
  mux_sel := 0;
  for c: channel_t do
    mux_source[c] := 0;
  end;
  drain_request := false;
  ring_state := RING_RELEASE;
  undefine switching_rate;
end;

rule "core acknowledges configuration"
  ring_state = RING_CONFIG & drain_core & core_drained()
==>
  config_core := config_ring;
  drain_request := false;
  ring_state := RING_RELEASE;
  undefine switching_rate;
end;

rule "ring sees release"
  ring_state = RING_RELEASE & !idle
==>
  ring_state := RING_IDLE;
end;

-- rate_sel returns to the mux select, and the drain is held until the PHY and
-- both muxes agree with it, because a switch stopped after rate_sel moved
-- would otherwise release traffic with the PHY and the muxes at different rates
rule "ring reset"
  resets_left > 0 & ring_state != RING_IDLE & ring_state != RING_RELEASE
  & ring_state != RING_RECOVER
==>
  resets_left := resets_left - 1;
  rate_sel := mux_sel;
  config_ring := config_core;
  ring_state := RING_RECOVER;
  undefine switching_rate;
end;

-- start state

startstate
  for g: tag_t do
    host[g].waiting := false;
    undefine host[g].addr;
    undefine host[g].poison_allowed;
  end;
  link_request.valid := false;
  undefine link_request.tag;
  undefine link_request.addr;
  credits_to_return := CREDITS;
  credits := 0;

  for s: sub_t do
    for t: slot_t do
      clear_slot(s, t);
      scheduler[s].held[t] := false;
      undefine scheduler[s].addr[t];
    end;
    dram[s].count := 0;
    undefine dram[s].reads;
    clear_receive(s);
    receive[s].drop := false;
    queue[s].write := 0;
    queue[s].synced := 0;
    queue[s].read := 0;
    undefine queue[s].entries;
  end;
  handoff.valid := false;
  undefine handoff.sub;
  undefine handoff.slot;
  undefine handoff.addr;
  for b: buffer_t do
    clear_line(b);
  end;

  memory_reset_pending := false;
  flush_wanted := false;
  sched_flush := false;
  sched_flush_done := false;

  drain_request := false;
  drain_core := false;
  idle := false;
  ring_state := RING_IDLE;
  resets_left := RESETS;
  undefine switching_rate;
  config_ring := 1;
  config_core := 1;
  rate_sel := 0;
  rate_ack := 0;
  mux_sel := 0;
  for c: channel_t do
    mux_source[c] := 0;
  end;
end;

-- properties

invariant "every slot has one owner"
  forall s: sub_t do forall t: slot_t do
    (slots[s][t].place = ALLOCATED -> handoff.valid & handoff.sub = s & handoff.slot = t)
    & (slots[s][t].place = SCHEDULED -> scheduler[s].held[t])
    & (slots[s][t].place = FREE & allocation_allowed() & !memory_reset_pending ->
         !scheduler[s].held[t]
         & forall i: position_t do i < dram[s].count -> dram[s].reads[i].slot != t endforall)
  endforall endforall;

invariant "each slot is a different request's"
  forall s: sub_t do forall t: slot_t do
    slots[s][t].place != FREE ->
      host[slots[s][t].owner].waiting
      & forall s2: sub_t do forall t2: slot_t do
          (s2 != s | t2 != t) & slots[s2][t2].place != FREE -> slots[s2][t2].owner != slots[s][t].owner
        endforall endforall
  endforall endforall;

invariant "idle only while drained"
  idle -> drain_core;

invariant "credits are conserved"
  credits + credits_to_return + (BUFFERS - lines_in(EMPTY)) <= CREDITS;

liveness "every request is answered"
  ring_state = RING_IDLE & !link_request.valid
  & forall g: tag_t do !host[g].waiting endforall
  & core_drained() & !sched_flush & !flush_wanted & !memory_reset_pending
  & forall s: sub_t do !reads_in_flight(s) endforall;
