const
  SUBS: 2;
  SLOTS: 2;
  LANES: 2;
  BUFFERS: 2;
  CREDITS: 3;
  MAX_RETURN: 3;
  HEADER_LINES: 4;
  CORRECTED_AGE: 4;

type
  sub_t: 0..SUBS-1;
  slot_t: 0..SLOTS-1;
  position_t: 0..SLOTS-1;
  depth_t: 0..SLOTS;
  lane_t: 0..LANES-1;
  buffer_t: 0..BUFFERS-1;
  buffer_count_t: 0..BUFFERS;
  credit_t: 0..CREDITS;
  age_t: 0..CORRECTED_AGE;

  completion_t: record
    valid: boolean;
    slot: slot_t;
  end;

  head_t: record
    valid: boolean;
    slot: slot_t;
  end;

  subchannel_t: record
    free: array[slot_t] of boolean;
    sync_first: completion_t;
    sync_second: completion_t;
    ready_count: depth_t;
    ready: array[position_t] of slot_t;
    head: head_t;
  end;

  line_stage_t: enum { EMPTY, PICKED, CORRECTED, ANNOUNCED };

  line_t: record
    stage: line_stage_t;
    sub: sub_t;
    slot: slot_t;
    lane: lane_t;
    age: age_t;
  end;

  flit_kind_t: enum { HEADER, DATA };

  flit_t: record
    valid: boolean;
    kind: flit_kind_t;
    count: buffer_count_t;
    sub: sub_t;
    slot: slot_t;
  end;

  order_t: record
    count: buffer_count_t;
    entries: array[buffer_t] of buffer_t;
  end;

  expected_t: record
    sub: sub_t;
    slot: slot_t;
  end;

  state_t: record
    subs: array[sub_t] of subchannel_t;
    sub_zero_older: boolean;
    credits: credit_t;
    host_credits: credit_t;
    next_lane: lane_t;
    lines: array[buffer_t] of line_t;
    corrected: order_t;
    announced: order_t;
    flit: flit_t;
    expected_count: buffer_count_t;
    expected: array[buffer_t] of expected_t;
  end;

var
  st: state_t;

procedure push(var order: order_t; b: buffer_t);
begin
  order.entries[order.count] := b;
  order.count := order.count + 1;
end;

procedure pop(var order: order_t);
begin
  for i: buffer_t do
    if i + 1 < order.count then
      order.entries[i] := order.entries[i+1];
    else
      undefine order.entries[i];
    end;
  end;
  order.count := order.count - 1;
end;

procedure clear_line(var line: line_t);
begin
  line.stage := EMPTY;
  undefine line.sub;
  undefine line.slot;
  undefine line.lane;
  undefine line.age;
end;

procedure clear_flit(var flit: flit_t);
begin
  flit.valid := false;
  undefine flit.kind;
  undefine flit.count;
  undefine flit.sub;
  undefine flit.slot;
end;

function lines_used(s: state_t): buffer_count_t;
var n: buffer_count_t;
begin
  n := 0;
  for b: buffer_t do
    if s.lines[b].stage != EMPTY then n := n + 1; end;
  end;
  return n;
end;

function oldest_head(s: state_t; k: sub_t): boolean;
begin
  if !s.subs[k].head.valid then return false; end;
  for other: sub_t do
    if other != k & s.subs[other].head.valid then
      if k = 0 & !s.sub_zero_older then return false; end;
      if k = 1 & s.sub_zero_older then return false; end;
    end;
  end;
  return true;
end;

-- one core cycle

ruleset publish_0: boolean; publish_1: boolean; returned: 0..MAX_RETURN;
        flit_ready: boolean do
  rule "core cycle"
    returned <= st.host_credits
  ==>
  var old: state_t;
      publish: array[sub_t] of boolean;
      grant_sub: sub_t;
      granted: boolean;
      free_line: buffer_t;
      b: buffer_t;
      table_reads: 0..BUFFERS;
      lane_reads: array[lane_t] of 0..BUFFERS;
  begin
    old := st;
    publish[0] := publish_0;
    publish[1] := publish_1;

    -- flit output
    if old.flit.valid & flit_ready then
      if old.flit.kind = DATA then
        if st.expected_count = 0 then
          error "data flit without a header";
        end;
        if st.expected[0].sub != old.flit.sub | st.expected[0].slot != old.flit.slot then
          error "data flit out of header order";
        end;
        for i: buffer_t do
          if i + 1 < st.expected_count then
            st.expected[i] := st.expected[i+1];
          else
            undefine st.expected[i];
          end;
        end;
        st.expected_count := st.expected_count - 1;
        st.host_credits := st.host_credits + 1;
      end;
      clear_flit(st.flit);
    end;

    -- packer loads the flit register
    if !st.flit.valid then
      if old.announced.count > 0 then
        b := old.announced.entries[0];
        if old.lines[b].stage != ANNOUNCED then
          error "data flit of a line that was never announced";
        end;
        st.flit.valid := true;
        st.flit.kind := DATA;
        st.flit.sub := old.lines[b].sub;
        st.flit.slot := old.lines[b].slot;
        pop(st.announced);
        clear_line(st.lines[b]);
      elsif old.corrected.count > 0 then
        st.flit.valid := true;
        st.flit.kind := HEADER;
        st.flit.count := 0;
        for i: buffer_t do
          if i < old.corrected.count & i < HEADER_LINES then
            b := old.corrected.entries[i];
            if old.lines[b].stage != CORRECTED then
              error "header announces a line that is not corrected";
            end;
            st.lines[b].stage := ANNOUNCED;
            push(st.announced, b);
            st.expected[st.expected_count].sub := old.lines[b].sub;
            st.expected[st.expected_count].slot := old.lines[b].slot;
            st.expected_count := st.expected_count + 1;
            st.flit.count := st.flit.count + 1;
          end;
        end;
        for i: buffer_t do
          if i < st.flit.count then pop(st.corrected); end;
        end;
      end;
    end;

    -- lanes, landing reads and tag table reads
    table_reads := 0;
    for l: lane_t do lane_reads[l] := 0; end;
    for i: buffer_t do
      if old.lines[i].stage = PICKED then
        st.lines[i].age := old.lines[i].age + 1;
        switch st.lines[i].age
        case 1:
          lane_reads[old.lines[i].lane] := lane_reads[old.lines[i].lane] + 1;
          table_reads := table_reads + 1;
        case 2:
          lane_reads[old.lines[i].lane] := lane_reads[old.lines[i].lane] + 1;
          st.subs[old.lines[i].sub].free[old.lines[i].slot] := true;
        case CORRECTED_AGE:
          st.lines[i].stage := CORRECTED;
          undefine st.lines[i].lane;
          undefine st.lines[i].age;
          push(st.corrected, i);
        else
        endswitch;
      end;
    end;
    if table_reads > 1 then
      error "two tag table reads in one cycle";
    end;
    for l: lane_t do
      if lane_reads[l] > 1 then
        error "lane overrun";
      end;
    end;

    -- return arbiter
    granted := false;
    if old.credits > 0 & lines_used(old) < BUFFERS then
      for k: sub_t do
        if oldest_head(old, k) then
          grant_sub := k;
          granted := true;
        end;
      end;
    end;
    if granted then
      free_line := 0;
      for i: buffer_t do
        if old.lines[i].stage = EMPTY & st.lines[i].stage = EMPTY then
          free_line := i;
        end;
      end;
      if st.lines[free_line].stage != EMPTY then
        error "line buffer overflow";
      end;
      st.lines[free_line].stage := PICKED;
      st.lines[free_line].sub := grant_sub;
      st.lines[free_line].slot := old.subs[grant_sub].head.slot;
      st.lines[free_line].lane := old.next_lane;
      st.lines[free_line].age := 0;
      st.next_lane := (old.next_lane + 1) % LANES;
      st.credits := st.credits - 1;
      st.subs[grant_sub].head.valid := false;
      undefine st.subs[grant_sub].head.slot;
    end;

    -- heads, synchronisers and new completions
    for k: sub_t do
      if !old.subs[k].head.valid & old.subs[k].ready_count > 0 then
        st.subs[k].head.valid := true;
        st.subs[k].head.slot := old.subs[k].ready[0];
        for i: position_t do
          if i + 1 < old.subs[k].ready_count then
            st.subs[k].ready[i] := old.subs[k].ready[i+1];
          else
            undefine st.subs[k].ready[i];
          end;
        end;
        st.subs[k].ready_count := old.subs[k].ready_count - 1;
      end;

      if old.subs[k].sync_second.valid then
        st.subs[k].ready[st.subs[k].ready_count] := old.subs[k].sync_second.slot;
        st.subs[k].ready_count := st.subs[k].ready_count + 1;
      end;
      st.subs[k].sync_second := old.subs[k].sync_first;
      st.subs[k].sync_first.valid := false;
      undefine st.subs[k].sync_first.slot;

      if publish[k] then
        for t: slot_t do
          if !st.subs[k].sync_first.valid & old.subs[k].free[t] then
            for i: buffer_t do
              if old.lines[i].stage = PICKED & old.lines[i].sub = k & old.lines[i].slot = t
                 & old.lines[i].age < 2 then
                error "slot rewritten before its landing and tag table reads";
              end;
            end;
            st.subs[k].free[t] := false;
            st.subs[k].sync_first.valid := true;
            st.subs[k].sync_first.slot := t;
          end;
        end;
      end;
    end;

    if old.subs[0].head.valid != st.subs[0].head.valid
       | old.subs[1].head.valid != st.subs[1].head.valid then
      if st.subs[0].head.valid & st.subs[1].head.valid then
        st.sub_zero_older := old.subs[0].head.valid | !old.subs[1].head.valid;
      else
        undefine st.sub_zero_older;
      end;
    end;

    -- credits
    if st.credits + returned > CREDITS then
      error "credit counter overflow";
    end;
    st.credits := st.credits + returned;
    st.host_credits := st.host_credits - returned;
  end;
endruleset;

startstate
  for k: sub_t do
    for t: slot_t do
      st.subs[k].free[t] := true;
    end;
    st.subs[k].sync_first.valid := false;
    undefine st.subs[k].sync_first.slot;
    st.subs[k].sync_second.valid := false;
    undefine st.subs[k].sync_second.slot;
    st.subs[k].ready_count := 0;
    undefine st.subs[k].ready;
    st.subs[k].head.valid := false;
    undefine st.subs[k].head.slot;
  end;
  undefine st.sub_zero_older;
  st.credits := 0;
  st.host_credits := CREDITS;
  st.next_lane := 0;
  for b: buffer_t do
    clear_line(st.lines[b]);
  end;
  st.corrected.count := 0;
  undefine st.corrected.entries;
  st.announced.count := 0;
  undefine st.announced.entries;
  clear_flit(st.flit);
  st.expected_count := 0;
  undefine st.expected;
end;

function lines_in(s: state_t; stage: line_stage_t): buffer_count_t;
var n: buffer_count_t;
begin
  n := 0;
  for b: buffer_t do
    if s.lines[b].stage = stage then n := n + 1; end;
  end;
  return n;
end;

invariant "credits are conserved"
  st.credits + st.host_credits + st.expected_count
  + lines_in(st, PICKED) + lines_in(st, CORRECTED) = CREDITS;

liveness "every line is announced and sent"
  lines_used(st) = 0 & !st.flit.valid & st.expected_count = 0;
