-- Edge ordering across tia_group and merge4: capture, FIFO, normalizer,
-- restart anchor, group_merge, credits, merge4, stop and restart.

-- Times count capture periods from 0, and the anchor's 1 ps step is one unit.
const
  GROUPS: 2;
  GROUP0_PINS: 1;
  OTHER_PINS: 1;
  LAST_TIME: 2;
  LAST_OFFSET: 2;
  LAST_COUNT: 3;
  FIRST_EDGE: 2;
  FIFO_DEPTH: 3;
  BUFFER_DEPTH: 2;
  CREDITS: 2;
  CHANNEL_DEPTH: 3;
  STARTS: 2;
  OTHER_STARTS: 2;
  SECOND_RESTART: false;
  SHORT_RUNS: false;
  QUEUE_DEPTH: 2;
  NUMBERS: 4;

  -- design choices under test
  STRICT_LOWER_GROUP: true;
  BOUND_UNTIL_DRAINED: true;
  BUFFER_AFTER_DRAINED: true;
  WM_BEHIND_EDGES: true;
  PARTITION_FLOOR: true;
  FLOOR_UNTIL_GATED: true;
  FLOOR_ACROSS_MARKERS: true;
  LOCKSTEP_MARKERS: true;
  HELD_PIN_PASSES: true;
  BOUND_CAPPED_AT_RESTART: true;
  ANCHOR_QUEUE: true;
  NUMBERED_DECISION: true;
  TAG_MATCHES_MARKER: true;
  REPLACE_WITHOUT_MARKER: true;

  TOP_TIME: LAST_TIME + STARTS * (LAST_OFFSET + 1);
  TOP_WM: TOP_TIME + LAST_COUNT + 1;

type
  group_t: 0..GROUPS-1;
  pin_t: 0..1;
  offset_t: 0..LAST_COUNT;
  time_t: 0..TOP_TIME;
  wide_t: 0..TOP_WM;
  mask_t: 0..3;
  number_t: 0..NUMBERS-1;

  -- Words after a restart marker carry only their count since the marker,
  -- because their anchor is settled when the marker leaves the FIFO. The
  -- proposal of the marker's own start goes along for the check only.
  word_t: record
    marker: boolean;
    offset: offset_t;
    number: number_t;
    own: time_t;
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
    next_offset: offset_t;
    fifo: array[pin_t] of fifo_t;
    anchor: array[pin_t] of time_t;
    floor_valid: boolean;
    floor: wide_t;
    decided: boolean;
    settled: time_t;
    taken: array[pin_t] of boolean;
    credits: 0..CREDITS;
    sent_drained: boolean;
    channel: channel_t;
    written: number_t;
    takes: 0..NUMBERS;
  end;

  entry_t: record
    proposal: time_t;
    last: number_t;
  end;

  top_t: record
    buffer: buffer_t;
    has_bound: boolean;
    wm: wide_t;
    count: 0..QUEUE_DEPTH;
    entry: array[0..QUEUE_DEPTH-1] of entry_t;
    head: number_t;
    overrun: boolean;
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

function starts_left(g: group_t): boolean;
begin
  if g = 0 then
    return part[g].starts < STARTS;
  else
    return part[g].starts < OTHER_STARTS;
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
function below_group_bound(t: time_t; g: group_t; bound: wide_t; h: group_t): boolean;
begin
  if STRICT_LOWER_GROUP then
    return t < bound | (t = bound & g < h);
  else
    return t <= bound;
  endif;
end;

function fifo_has_marker(g: group_t; p: pin_t): boolean;
begin
  return exists i: 0..FIFO_DEPTH-1 do
           i < part[g].fifo[p].count & part[g].fifo[p].word[i].marker
         endexists;
end;

function marker_queued(g: group_t): boolean;
begin
  return exists p: pin_t do fifo_has_marker(g, p) endexists;
end;

function head_is_marker(g: group_t; p: pin_t): boolean;
begin
  return part[g].fifo[p].count > 0 & part[g].fifo[p].word[0].marker;
end;

function head_is_word(g: group_t; p: pin_t): boolean;
begin
  return part[g].fifo[p].count > 0 & !part[g].fifo[p].word[0].marker;
end;

function head_number(g: group_t; p: pin_t): number_t;
begin
  return part[g].fifo[p].word[0].number;
end;

function word_time(g: group_t; p: pin_t): wide_t;
begin
  return part[g].anchor[p] + part[g].fifo[p].word[0].offset;
end;

-- A pin whose FIFO holds no marker works in the current run, so its next
-- capture cycle is the pin's anchor plus the count since the marker.
function next_capture(g: group_t; p: pin_t): wide_t;
begin
  return part[g].anchor[p] + part[g].next_offset;
end;

-- anchor_time is the head entry's proposal, the single proposal in the
-- scheme without a queue.
function anchor_time(g: group_t): time_t;
begin
  return top[g].entry[0].proposal;
end;

-- wm_time: every pending edge of known time, the next capture cycle, and
-- anchor_time while a marker waits. Anchors never fall from one marker to the
-- next, so every waiting marker settles at or above anchor_time.
function partition_wm(g: group_t): wide_t;
var m: wide_t;
var before_marker: boolean;
begin
  m := TOP_WM;
  for p: pin_t do
    if pin_exists(g, p) then
      if fifo_has_marker(g, p) then
        if anchor_time(g) < m then
          m := anchor_time(g);
        endif;
      elsif !isundefined(part[g].next_offset) & next_capture(g, p) < m then
        m := next_capture(g, p);
      endif;

      before_marker := true;
      for i := 0 to FIFO_DEPTH-1 do
        if i < part[g].fifo[p].count then
          if part[g].fifo[p].word[i].marker then
            before_marker := false;
          elsif before_marker & part[g].anchor[p] + part[g].fifo[p].word[i].offset < m then
            m := part[g].anchor[p] + part[g].fifo[p].word[i].offset;
          endif;
        endif;
      endfor;
    endif;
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

-- the top's proposal
function propose(g: group_t; chip: time_t): wide_t;
var a: wide_t;
begin
  a := chip;
  if released_valid & released_time + 1 > a then
    a := released_time + 1;
  endif;

  -- The buffer is in time order, so its last entry is its latest edge.
  if top[g].buffer.count > 0 & (BUFFER_AFTER_DRAINED | top[g].has_bound) then
    if top[g].buffer.edge[top[g].buffer.count-1].time + 1 > a then
      a := top[g].buffer.edge[top[g].buffer.count-1].time + 1;
    endif;
  endif;
  return a;
end;

-- The partition's anchor is the later of the proposal and the floor, which is
-- the latest edge normalized since the previous marker plus 1, or the previous
-- anchor when there was none. Gating clears the floor, and nothing is
-- normalized between gating and the next marker.
function anchor_from(g: group_t; proposal: time_t): wide_t;
var a: wide_t;
begin
  a := proposal;
  if PARTITION_FLOOR & part[g].floor_valid & part[g].floor > a then
    a := part[g].floor;
  endif;
  return a;
end;

-- The number that the start's marker will carry. Markers are numbered from
-- 0 here, so it is the count of markers written. The alternative tags one
-- above it.
function start_number(g: group_t): number_t;
begin
  if TAG_MATCHES_MARKER then
    return part[g].written;
  else
    return (part[g].written + 1) % NUMBERS;
  endif;
end;

-- The partition decides only on the markers whose number is anchor_number.
-- The alternative decides on any markers.
function markers_match(g: group_t): boolean;
begin
  return !ANCHOR_QUEUE | !NUMBERED_DECISION
         | (top[g].count > 0
            & forall p: pin_t do
                !pin_exists(g, p) | head_number(g, p) = top[g].head
              endforall);
end;

-- anchor_taken touches only the sequencer's queue, which the capture side,
-- group_merge, the boundary, merge4 and the other groups never read. Those
-- wait while a pulse is in flight, which drops only interleavings that end in
-- the same states.
function no_take_in_flight(): boolean;
begin
  return forall g: group_t do part[g].takes = 0 endforall;
end;

function no_other_take(g: group_t): boolean;
begin
  return forall h: group_t do h = g | part[h].takes = 0 endforall;
end;

function all_drained(): boolean;
begin
  return forall g: group_t do
           partition_empty(g) & channel_edges(g) = 0 & top[g].buffer.count = 0
         endforall;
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

procedure fifo_push(g: group_t; p: pin_t; offset: offset_t);
begin
  assert part[g].fifo[p].count < FIFO_DEPTH "capture FIFO full";
  part[g].fifo[p].word[part[g].fifo[p].count].marker := false;
  part[g].fifo[p].word[part[g].fifo[p].count].offset := offset;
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

-- The anchor is settled once per restart, and it is the floor of the next
-- run until that run has an edge. The alternative leaves a run without edges
-- without a floor.
procedure settle(g: group_t; own: time_t);
begin
  if top[g].count = 0 then
    error "decision with no proposal";
  endif;
  part[g].settled := anchor_from(g, anchor_time(g));

  -- A full queue times an older run with a later start's proposal, which may
  -- be lower than its own, so after an overrun only the order is checked.
  if !top[g].overrun & part[g].settled != anchor_from(g, own) then
    error "run not timed with its own proposal";
  endif;

  if FLOOR_ACROSS_MARKERS then
    part[g].floor_valid := true;
    part[g].floor := part[g].settled;
  else
    part[g].floor_valid := false;
    undefine part[g].floor;
  endif;
end;

-- The decision is done once both markers have left.
procedure send_taken(g: group_t);
begin
  if ANCHOR_QUEUE then
    if part[g].takes = NUMBERS then
      error "too many anchor_taken pulses in flight";
    endif;
    part[g].takes := part[g].takes + 1;
  endif;
end;

-- After the last marker the single proposal has no further use.
procedure forget_proposal(g: group_t);
begin
  if !ANCHOR_QUEUE & !marker_queued(g) & !part[g].decided then
    top[g].count := 0;
    undefine top[g].entry;
  endif;
end;

-- The sequencer's push at a start. The single proposal of the alternative is
-- overwritten by every start. A newest entry that already has the start's
-- number belongs to a run without marker, and the alternative keeps it.
procedure push_proposal(g: group_t; a: time_t);
var t: number_t;
var n: 0..QUEUE_DEPTH;
begin
  t := start_number(g);
  n := top[g].count;
  if !ANCHOR_QUEUE then
    top[g].count := 1;
    top[g].entry[0].proposal := a;
  elsif REPLACE_WITHOUT_MARKER & n > 0 & top[g].entry[n-1].last = t then
    top[g].entry[n-1].proposal := a;
  elsif n = QUEUE_DEPTH then
    top[g].entry[n-1].proposal := a;
    top[g].entry[n-1].last := t;
    top[g].overrun := true;
  else
    top[g].entry[n].proposal := a;
    top[g].entry[n].last := t;
    top[g].count := n + 1;
    if n = 0 then
      top[g].head := t;
    endif;
  endif;
end;

procedure marker_push(g: group_t; p: pin_t; own: time_t);
begin
  assert part[g].fifo[p].count < FIFO_DEPTH "capture FIFO full";
  part[g].fifo[p].word[part[g].fifo[p].count].marker := true;
  part[g].fifo[p].word[part[g].fifo[p].count].number := part[g].written;
  part[g].fifo[p].word[part[g].fifo[p].count].own := own;
  part[g].fifo[p].count := part[g].fifo[p].count + 1;
end;

procedure drop_floor(g: group_t);
begin
  part[g].floor_valid := false;
  undefine part[g].floor;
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
      no_take_in_flight()
      & part[g].running
      & part[g].next_offset < LAST_COUNT
      & (mask = 0 | (part[g].next_offset >= FIRST_EDGE & part[g].next_offset <= LAST_OFFSET))
      & forall p: pin_t do
          !mask_has(mask, p)
          | (pin_exists(g, p) & part[g].fifo[p].count < FIFO_DEPTH - 1)
        endforall
    ==>
    begin
      for p: pin_t do
        if mask_has(mask, p) then
          fifo_push(g, p, part[g].next_offset);
        endif;
      endfor;
      part[g].next_offset := part[g].next_offset + 1;
    end;
  end;

  rule "capture clock stops"
    no_take_in_flight()
    & part[g].running
  ==>
  begin
    part[g].running := false;
    if !BOUND_UNTIL_DRAINED then
      top[g].has_bound := false;
      undefine top[g].wm;
    endif;
  end;

  -- Chip time plus OFFSET may be any value at a restart, because the group's
  -- own count drifts against it and OFFSET can be rewritten. The sequencer
  -- pushes the proposal before the marker can leave a FIFO. A run that stops
  -- before its capture reset is released writes no marker and no edge.
  ruleset chip: 0..LAST_TIME; with_marker: boolean do
    rule "capture clock restarts"
      no_other_take(g)
      & !part[g].running
      & starts_left(g)
      & (SECOND_RESTART | !marker_queued(g))
      & (with_marker | SHORT_RUNS)
      & propose(g, chip) <= LAST_TIME
      & forall p: pin_t do
          !pin_exists(g, p) | part[g].fifo[p].count < FIFO_DEPTH
        endforall
    ==>
    var a: time_t;
    var kept: channel_t;
    begin
      a := propose(g, chip);
      cover "a start replaces the entry of a run without marker"
        !SHORT_RUNS
        | (ANCHOR_QUEUE & top[g].count > 0
           & top[g].entry[top[g].count-1].last = start_number(g));
      cover "a start finds the anchor queue full"
        !SECOND_RESTART | STARTS <= QUEUE_DEPTH | top[g].count = QUEUE_DEPTH;
      cover "a restart while a marker waits behind an edge"
        !SECOND_RESTART
        | exists p: pin_t do head_is_word(g, p) & fifo_has_marker(g, p) endexists;
      push_proposal(g, a);
      part[g].starts := part[g].starts + 1;
      part[g].sent_drained := false;
      if with_marker then
        part[g].next_offset := 0;
        part[g].running := true;
        for p: pin_t do
          if pin_exists(g, p) then
            marker_push(g, p, a);
          endif;
        endfor;
        part[g].written := (part[g].written + 1) % NUMBERS;
      endif;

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

      -- merge4 bounds the group by the proposal until wm_time follows the restart
      if !top[g].has_bound then
        top[g].wm := a;
      elsif BOUND_CAPPED_AT_RESTART & a < top[g].wm then
        top[g].wm := a;
      endif;
      top[g].has_bound := true;
    end;
  end;

  -- restart anchor

  rule "both markers leave with the settled anchor"
    no_other_take(g)
    & LOCKSTEP_MARKERS
    & forall p: pin_t do !pin_exists(g, p) | head_is_marker(g, p) endforall
    & markers_match(g)
  ==>
  begin
    for p: pin_t do
      if pin_exists(g, p) & head_number(g, p) != head_number(g, 0) then
        error "the pins decide on markers of different starts";
      endif;
    endfor;
    cover "a run is decided while a later start's proposal waits"
      !SECOND_RESTART
      | (top[g].count = QUEUE_DEPTH
         & top[g].entry[top[g].count-1].proposal != top[g].entry[0].proposal);
    settle(g, part[g].fifo[0].word[0].own);
    for p: pin_t do
      if pin_exists(g, p) then
        fifo_pop(g, p);
        part[g].anchor[p] := part[g].settled;
      endif;
    endfor;
    undefine part[g].settled;
    send_taken(g);
    forget_proposal(g);
  end;

  ruleset p: pin_t do
    -- The first pin at its marker settles the anchor for both.
    rule "marker leaves alone"
      no_other_take(g)
      & !LOCKSTEP_MARKERS
      & pin_exists(g, p)
      & head_is_marker(g, p)
      & (part[g].decided
         | !ANCHOR_QUEUE | !NUMBERED_DECISION
         | (top[g].count > 0 & head_number(g, p) = top[g].head))
    ==>
    begin
      if !part[g].decided then
        settle(g, part[g].fifo[p].word[0].own);
        part[g].decided := true;
        for q: pin_t do
          part[g].taken[q] := false;
        endfor;
      endif;
      fifo_pop(g, p);
      part[g].anchor[p] := part[g].settled;
      part[g].taken[p] := true;
      if forall q: pin_t do !pin_exists(g, q) | part[g].taken[q] endforall then
        part[g].decided := false;
        undefine part[g].settled;
        undefine part[g].taken;
        send_taken(g);
      endif;
      forget_proposal(g);
    end;

    -- normalizer and group_merge in one step

    rule "group_merge sends pin head"
      no_take_in_flight()
      & head_is_word(g, p)
      & part[g].credits > 0
      & part[g].channel.count < CHANNEL_DEPTH
      & forall q: pin_t do
          q = p
          | !pin_exists(g, q)
          | (head_is_word(g, q)
             & key_less(word_time(g, p), g, p, word_time(g, q), g, q))
          | (part[g].fifo[q].count = 0
             & key_less(word_time(g, p), g, p, next_capture(g, q), g, q))
          | (HELD_PIN_PASSES & head_is_marker(g, q))
        endforall
    ==>
    var t: time_t;
    begin
      t := word_time(g, p);
      fifo_pop(g, p);
      if !part[g].floor_valid | part[g].floor <= t then
        part[g].floor_valid := true;
        part[g].floor := t + 1;
      endif;
      part[g].credits := part[g].credits - 1;
      channel_push(g, false, t, p);
    end;
  end;

  -- boundary

  rule "partition reports drained"
    no_take_in_flight()
    & !part[g].running
    & !part[g].sent_drained
    & partition_empty(g)
    & part[g].channel.count < CHANNEL_DEPTH
  ==>
  begin
    part[g].sent_drained := true;
    channel_push(g, true, 0, 0);
    if !FLOOR_UNTIL_GATED then
      drop_floor(g);
    endif;
  end;

  -- The top removes the bound and gates the core clock in one step. A
  -- restart in between would still see the floor, which only raises it.
  rule "top takes boundary message"
    no_take_in_flight()
    & part[g].channel.count > 0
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
      drop_floor(g);
      undefine part[g].next_offset;
      undefine part[g].anchor;
    else
      if top[g].buffer.count = BUFFER_DEPTH then
        error "edge arrives at a full buffer";
      endif;
      top[g].buffer.edge[top[g].buffer.count] := m.edge;
      top[g].buffer.count := top[g].buffer.count + 1;
    endif;
  end;

  -- anchor_taken reaches the sequencer some cycles after the decision.
  rule "sequencer takes anchor_taken"
    part[g].takes > 0
  ==>
  begin
    part[g].takes := part[g].takes - 1;
    if top[g].count = 0 then
      error "anchor_taken with the anchor queue empty";
    endif;
    if top[g].head = top[g].entry[0].last then
      for i := 0 to QUEUE_DEPTH-2 do
        if i + 1 < top[g].count then
          top[g].entry[i] := top[g].entry[i+1];
        endif;
      endfor;
      top[g].count := top[g].count - 1;
      undefine top[g].entry[top[g].count];
    endif;
    if top[g].count = 0 then
      undefine top[g].head;
    else
      top[g].head := (top[g].head + 1) % NUMBERS;
    endif;
  end;

  -- wm_time and the edges cross in the same register stages, so merge4
  -- never sees a wm_time that is newer than the edges it has received.
  rule "merge4 samples wm_time"
    (no_take_in_flight() | (no_other_take(g) & marker_queued(g)))
    & top[g].has_bound
    & (!WM_BEHIND_EDGES | channel_edges(g) = 0)
    & top[g].wm != partition_wm(g)
  ==>
  begin
    top[g].wm := partition_wm(g);
  end;

  -- merge4

  -- A group's bound is its buffer head while it has one, since the partition
  -- sends in order, and else its wm_time.
  rule "merge4 releases"
    no_take_in_flight()
    & top[g].buffer.count > 0
    & forall h: group_t do
        h = g
        | (top[h].buffer.count > 0
           & key_less(top[g].buffer.edge[0].time, g, top[g].buffer.edge[0].pin,
                      top[h].buffer.edge[0].time, h, top[h].buffer.edge[0].pin))
        | (top[h].buffer.count = 0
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
    undefine part[g].next_offset;
    for p: pin_t do
      part[g].fifo[p].count := 0;
      undefine part[g].fifo[p].word;
    endfor;
    undefine part[g].anchor;
    drop_floor(g);
    part[g].decided := false;
    undefine part[g].settled;
    undefine part[g].taken;
    part[g].credits := CREDITS;
    part[g].sent_drained := true;
    part[g].channel.count := 0;
    undefine part[g].channel.message;
    top[g].buffer.count := 0;
    undefine top[g].buffer.edge;
    top[g].has_bound := false;
    undefine top[g].wm;
    top[g].count := 0;
    undefine top[g].entry;
    undefine top[g].head;
    top[g].overrun := false;
    part[g].written := 0;
    part[g].takes := 0;
  endfor;
end;

-- properties

invariant "credits conserved"
  forall g: group_t do
    part[g].credits + top[g].buffer.count + channel_edges(g) = CREDITS
  endforall;

-- merge4's copy of a group's bound must not pass an edge whose time is known
-- and that has not reached its buffer, nor the next edge that a running group
-- can capture.
invariant "merge4 bound below every timed edge still to come"
  forall g: group_t do
    !top[g].has_bound
    | ((!part[g].running | marker_queued(g)
        | forall p: pin_t do
            !pin_exists(g, p)
            | top[g].wm <= next_capture(g, p)
            | (part[g].next_offset < FIRST_EDGE
               & top[g].wm <= part[g].anchor[p] + FIRST_EDGE)
          endforall)
       & forall p: pin_t do
           forall i: 0..FIFO_DEPTH-1 do
               i >= part[g].fifo[p].count
               | exists j: 0..FIFO_DEPTH-1 do j <= i & part[g].fifo[p].word[j].marker endexists
               | top[g].wm <= part[g].anchor[p] + part[g].fifo[p].word[i].offset
             endforall
         endforall
       & forall i: 0..CHANNEL_DEPTH-1 do
           i >= part[g].channel.count | part[g].channel.message[i].drained
           | top[g].wm <= part[g].channel.message[i].edge.time
         endforall)
  endforall;
