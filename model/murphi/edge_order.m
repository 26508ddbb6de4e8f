-- Edge ordering across tia_group and merge4: capture, FIFO, normalizer,
-- group_merge, credits, merge4, stop and restart.

-- Times count capture periods from 0, and the anchor's 1 ps step is one unit.
const
  GROUPS: 2;
  GROUP0_PINS: 1;
  OTHER_PINS: 1;
  LAST_TIME: 4;
  FIRST_EDGE: 2;
  FIFO_DEPTH: 3;
  BUFFER_DEPTH: 2;
  CREDITS: 2;
  CHANNEL_DEPTH: 3;
  STARTS: 2;

  -- design choices under test
  STRICT_LOWER_GROUP: true;
  BOUND_UNTIL_DRAINED: true;
  FROZEN_FROM_PUBLISHED: true;
  BUFFER_KEEPS_FROZEN: true;
  WM_BEHIND_EDGES: true;

type
  group_t: 0..GROUPS-1;
  pin_t: 0..1;
  time_t: 0..LAST_TIME+1;
  wide_t: 0..LAST_TIME+2;
  mask_t: 0..3;

  word_t: record
    marker: boolean;
    time: time_t;
  end;

  fifo_t: record
    count: 0..FIFO_DEPTH;
    word: array[0..FIFO_DEPTH-1] of word_t;
  end;

  edge_t: record
    time: time_t;
    pin: pin_t;
  end;

  message_t: record
    drained: boolean;
    edge: edge_t;
  end;

  channel_t: record
    count: 0..CHANNEL_DEPTH;
    message: array[0..CHANNEL_DEPTH-1] of message_t;
  end;

  buffer_t: record
    count: 0..BUFFER_DEPTH;
    edge: array[0..BUFFER_DEPTH-1] of edge_t;
  end;

  partition_t: record
    running: boolean;
    starts: 0..STARTS;
    next_time: time_t;
    quiet: 0..FIRST_EDGE;
    fifo: array[pin_t] of fifo_t;
    credits: 0..CREDITS;
    sent_drained: boolean;
    channel: channel_t;
  end;

  top_t: record
    buffer: buffer_t;
    has_bound: boolean;
    wm: time_t;
  end;

var
  part: array[group_t] of partition_t;
  top: array[group_t] of top_t;
  released_valid: boolean;
  released_time: time_t;
  released_group: group_t;
  released_pin: pin_t;

-- keys and bounds

function pin_exists(g: group_t; p: pin_t): boolean;
begin
  if g = 0 then
    return p < GROUP0_PINS;
  else
    return p < OTHER_PINS;
  endif;
end;

function mask_has(mask: mask_t; p: pin_t): boolean;
begin
  if p = 0 then
    return mask % 2 = 1;
  else
    return mask / 2 = 1;
  endif;
end;

function key_less(t1: wide_t; g1: group_t; p1: pin_t;
                  t2: wide_t; g2: group_t; p2: pin_t): boolean;
begin
  return t1 < t2 | (t1 = t2 & (g1 < g2 | (g1 = g2 & p1 < p2)));
end;

-- An edge of group g may pass the bound of group h only if no edge of h at
-- that bound could sort before it.
function below_group_bound(t: time_t; g: group_t; bound: time_t; h: group_t): boolean;
begin
  if STRICT_LOWER_GROUP then
    return t < bound | (t = bound & g < h);
  else
    return t <= bound;
  endif;
end;

function head_is_edge(g: group_t; p: pin_t): boolean;
begin
  return part[g].fifo[p].count > 0 & !part[g].fifo[p].word[0].marker;
end;

-- The published bound is the next capture cycle's time, because the count is
-- published only after the FIFO write that covers its cycle.
function partition_wm(g: group_t): time_t;
var m: time_t;
begin
  m := part[g].next_time;
  for p: pin_t do
    for i := 0 to FIFO_DEPTH-1 do
      if i < part[g].fifo[p].count & !part[g].fifo[p].word[i].marker then
        if part[g].fifo[p].word[i].time < m then
          m := part[g].fifo[p].word[i].time;
        endif;
      endif;
    endfor;
  endfor;
  return m;
end;

function channel_edges(g: group_t): 0..CHANNEL_DEPTH;
var n: 0..CHANNEL_DEPTH;
begin
  n := 0;
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < part[g].channel.count & !part[g].channel.message[i].drained then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function partition_empty(g: group_t): boolean;
begin
  return forall p: pin_t do part[g].fifo[p].count = 0 endforall;
end;

function marker_queued(g: group_t): boolean;
begin
  return exists p: pin_t do
           exists i: 0..FIFO_DEPTH-1 do
             i < part[g].fifo[p].count & part[g].fifo[p].word[i].marker
           endexists
         endexists;
end;

function restart_anchor(g: group_t; chip: time_t): wide_t;
var a: wide_t;
var frozen: wide_t;
begin
  a := chip;
  if released_valid & released_time + 1 > a then
    a := released_time + 1;
  endif;

  -- Edges still in merge4's buffer are pending too, so a drained group with
  -- a non-empty buffer keeps its frozen bound in the anchor.
  if top[g].has_bound | (BUFFER_KEEPS_FROZEN & top[g].buffer.count > 0) then
    if FROZEN_FROM_PUBLISHED | !top[g].has_bound then
      frozen := part[g].next_time;
    else
      frozen := top[g].wm;
    endif;
    if frozen + 1 > a then
      a := frozen + 1;
    endif;
  endif;
  return a;
end;

function all_drained(): boolean;
begin
  return forall g: group_t do
           partition_empty(g) & channel_edges(g) = 0 & top[g].buffer.count = 0
         endforall;
end;

-- A stopped group with nothing left anywhere has no use for its count.
procedure forget_idle(g: group_t);
begin
  if !part[g].running & !top[g].has_bound & partition_empty(g)
     & part[g].channel.count = 0 & top[g].buffer.count = 0 then
    undefine part[g].next_time;
  endif;
end;

-- queues

procedure fifo_pop(g: group_t; p: pin_t);
begin
  for i := 0 to FIFO_DEPTH-2 do
    if i + 1 < part[g].fifo[p].count then
      part[g].fifo[p].word[i] := part[g].fifo[p].word[i+1];
    endif;
  endfor;
  part[g].fifo[p].count := part[g].fifo[p].count - 1;
  undefine part[g].fifo[p].word[part[g].fifo[p].count];
end;

procedure fifo_push(g: group_t; p: pin_t; marker: boolean; t: time_t);
begin
  assert part[g].fifo[p].count < FIFO_DEPTH "capture FIFO full";
  part[g].fifo[p].word[part[g].fifo[p].count].marker := marker;
  if !marker then
    part[g].fifo[p].word[part[g].fifo[p].count].time := t;
  endif;
  part[g].fifo[p].count := part[g].fifo[p].count + 1;
end;

procedure channel_push(g: group_t; drained: boolean; t: time_t; p: pin_t);
var n: 0..CHANNEL_DEPTH;
begin
  n := part[g].channel.count;
  assert n < CHANNEL_DEPTH "boundary registers full";
  part[g].channel.message[n].drained := drained;
  if !drained then
    part[g].channel.message[n].edge.time := t;
    part[g].channel.message[n].edge.pin := p;
  endif;
  part[g].channel.count := n + 1;
end;

procedure channel_pop(g: group_t);
begin
  for i := 0 to CHANNEL_DEPTH-2 do
    if i + 1 < part[g].channel.count then
      part[g].channel.message[i] := part[g].channel.message[i+1];
    endif;
  endfor;
  part[g].channel.count := part[g].channel.count - 1;
  undefine part[g].channel.message[part[g].channel.count];
end;

-- Nothing is pending, so the end of time is no deadlock.
rule "everything drained"
  all_drained()
==>
begin
end;

ruleset g: group_t do

  -- capture side

  ruleset mask: mask_t do
    -- The last FIFO word is kept for the restart marker.
    rule "capture cycle"
      part[g].running
      & part[g].next_time <= LAST_TIME
      & (mask = 0 | part[g].quiet = 0)
      & forall p: pin_t do
          !mask_has(mask, p)
          | (pin_exists(g, p) & part[g].fifo[p].count < FIFO_DEPTH - 1)
        endforall
    ==>
    begin
      for p: pin_t do
        if mask_has(mask, p) then
          fifo_push(g, p, false, part[g].next_time);
        endif;
      endfor;
      part[g].next_time := part[g].next_time + 1;
      if part[g].quiet > 0 then
        part[g].quiet := part[g].quiet - 1;
      endif;
    end;
  end;

  rule "capture clock stops"
    part[g].running
  ==>
  begin
    part[g].running := false;
    undefine part[g].quiet;
    if !BOUND_UNTIL_DRAINED then
      top[g].has_bound := false;
      undefine top[g].wm;
    endif;
  end;

  -- Start and restart in one step: the sequencer sets the anchor before the
  -- marker can reach a normalizer. A restart with a marker still queued is the
  -- specification's stated limitation and is not taken. Chip time plus OFFSET
  -- may be any value, because the group's own count drifts against it.
  ruleset chip: time_t do
    rule "capture clock restarts"
      !part[g].running
      & part[g].starts < STARTS
      & !marker_queued(g)
      & restart_anchor(g, chip) <= LAST_TIME
    ==>
    var a: time_t;
    var kept: channel_t;
    begin
      a := restart_anchor(g, chip);
      part[g].next_time := a;
      part[g].quiet := FIRST_EDGE;
      part[g].running := true;
      part[g].starts := part[g].starts + 1;
      part[g].sent_drained := false;
      for p: pin_t do
        if pin_exists(g, p) then
          fifo_push(g, p, true, 0);
        endif;
      endfor;

      -- drained falls with the marker write, long before a new stop is seen
      undefine kept;
      kept.count := 0;
      for i := 0 to CHANNEL_DEPTH-1 do
        if i < part[g].channel.count & !part[g].channel.message[i].drained then
          kept.message[kept.count] := part[g].channel.message[i];
          kept.count := kept.count + 1;
        endif;
      endfor;
      part[g].channel := kept;

      if !top[g].has_bound then
        top[g].wm := a;
      endif;
      top[g].has_bound := true;
    end;
  end;

  -- normalizer and group_merge

  ruleset p: pin_t do
    rule "marker reaches normalizer"
      part[g].fifo[p].count > 0 & part[g].fifo[p].word[0].marker
    ==>
    begin
      fifo_pop(g, p);
    end;

    rule "group_merge sends pin head"
      head_is_edge(g, p)
      & part[g].credits > 0
      & part[g].channel.count < CHANNEL_DEPTH
      & forall q: pin_t do
          q = p
          | !pin_exists(g, q)
          | (part[g].fifo[q].count = 0
             & key_less(part[g].fifo[p].word[0].time, g, p, part[g].next_time, g, q))
          | (head_is_edge(g, q)
             & key_less(part[g].fifo[p].word[0].time, g, p,
                        part[g].fifo[q].word[0].time, g, q))
        endforall
    ==>
    begin
      part[g].credits := part[g].credits - 1;
      channel_push(g, false, part[g].fifo[p].word[0].time, p);
      fifo_pop(g, p);
    end;
  end;

  -- boundary

  rule "partition reports drained"
    !part[g].running
    & !part[g].sent_drained
    & partition_empty(g)
    & part[g].channel.count < CHANNEL_DEPTH
  ==>
  begin
    part[g].sent_drained := true;
    channel_push(g, true, 0, 0);
  end;

  rule "top takes boundary message"
    part[g].channel.count > 0
  ==>
  var m: message_t;
  begin
    m := part[g].channel.message[0];
    channel_pop(g);
    if m.drained then
      if part[g].running then
        error "drained report while the group runs";
      endif;
      top[g].has_bound := false;
      undefine top[g].wm;
      forget_idle(g);
    else
      if top[g].buffer.count = BUFFER_DEPTH then
        error "edge arrives at a full buffer";
      endif;
      top[g].buffer.edge[top[g].buffer.count] := m.edge;
      top[g].buffer.count := top[g].buffer.count + 1;
    endif;
  end;

  -- wm_time and the edges cross in the same register stages, so merge4
  -- never sees a wm_time that is newer than the edges it has received.
  rule "merge4 samples wm_time"
    top[g].has_bound
    & (!WM_BEHIND_EDGES | channel_edges(g) = 0)
    & top[g].wm != partition_wm(g)
  ==>
  begin
    top[g].wm := partition_wm(g);
  end;

  -- merge4

  rule "merge4 releases"
    top[g].buffer.count > 0
    & forall h: group_t do
        h = g
        | ((top[h].buffer.count = 0
            | key_less(top[g].buffer.edge[0].time, g, top[g].buffer.edge[0].pin,
                       top[h].buffer.edge[0].time, h, top[h].buffer.edge[0].pin))
           & (!top[h].has_bound
              | below_group_bound(top[g].buffer.edge[0].time, g, top[h].wm, h)))
      endforall
  ==>
  var e: edge_t;
  begin
    e := top[g].buffer.edge[0];
    if released_valid
       & !key_less(released_time, released_group, released_pin, e.time, g, e.pin) then
      error "edge released out of key order or twice";
    endif;
    released_valid := true;
    released_time := e.time;
    released_group := g;
    released_pin := e.pin;

    for i := 0 to BUFFER_DEPTH-2 do
      if i + 1 < top[g].buffer.count then
        top[g].buffer.edge[i] := top[g].buffer.edge[i+1];
      endif;
    endfor;
    top[g].buffer.count := top[g].buffer.count - 1;
    undefine top[g].buffer.edge[top[g].buffer.count];

    -- credit back to the partition
    if part[g].credits = CREDITS then
      error "credit returned above the start value";
    endif;
    part[g].credits := part[g].credits + 1;
    forget_idle(g);
  end;

end;

startstate
begin
  released_valid := false;
  undefine released_time;
  undefine released_group;
  undefine released_pin;
  for g: group_t do
    part[g].running := false;
    part[g].starts := 0;
    undefine part[g].next_time;
    undefine part[g].quiet;
    for p: pin_t do
      part[g].fifo[p].count := 0;
      undefine part[g].fifo[p].word;
    endfor;
    part[g].credits := CREDITS;
    part[g].sent_drained := true;
    part[g].channel.count := 0;
    undefine part[g].channel.message;
    top[g].buffer.count := 0;
    undefine top[g].buffer.edge;
    top[g].has_bound := false;
    undefine top[g].wm;
  endfor;
end;

-- properties

invariant "credits conserved"
  forall g: group_t do
    part[g].credits + top[g].buffer.count + channel_edges(g) = CREDITS
  endforall;

-- merge4's copy of a group's bound must not pass an edge that has not
-- reached its buffer yet, or that the running capture side can still make.
invariant "merge4 bound below every edge still to come"
  forall g: group_t do
    !top[g].has_bound
    | ((!part[g].running | top[g].wm <= part[g].next_time)
       & forall p: pin_t do
           forall i: 0..FIFO_DEPTH-1 do
             i >= part[g].fifo[p].count | part[g].fifo[p].word[i].marker
             | top[g].wm <= part[g].fifo[p].word[i].time
           endforall
         endforall
       & forall i: 0..CHANNEL_DEPTH-1 do
           i >= part[g].channel.count | part[g].channel.message[i].drained
           | top[g].wm <= part[g].channel.message[i].edge.time
         endforall)
  endforall;
