-- ============================================================================
-- messages.m  Cells, events and broadcasts of the resequencer
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SOURCES      : 2;
  PLANES       : 3;
  ROUNDS       : 16;
  ACCEPT_SPAN  : 5;
  LATE_SPAN    : 2;
  CELLS        : 4;
  LINK_DEPTH   : 1;
  QUEUE_DEPTH  : 2;
  FAULTS       : 1;
  LATE_LIMIT   : 2;

  -- Fault kinds that a run may inject, and the plane that may go down (-1
  -- for any)
  FAULT_CELL_LOSS  : 1;
  FAULT_PLANE_DOWN : 1;
  FAULT_ROUND_JUMP : 1;
  DOWN_PLANE       : -1;

  -- Rule variants. Zero gives the first rules and one the current rules.
  -- FIX_FAILURE_MARK 2 also sets the lost-next flag when a failover clear
  -- removes a mark. REJOIN_SKIP_LOSS 1 makes a skip of a rejoining plane that
  -- is still in the failure-loss mask a loss.
  FIX_FAILURE_MARK  : 2;
  FIX_RESYNC_HOLD   : 1;
  FIX_UNSYNC_REPORT : 1;
  REJOIN_SKIP_LOSS  : 1;

  -- Flagged skips allowed for a source after the failover timer has run out
  -- and the source has held no cell
  OVERFLAG_CHECK    : 0;
  OVERFLAG_LIMIT    : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Source   : scalarset(SOURCES);
  Plane    : 0..PLANES-1;
  Round    : 0..ROUNDS-1;
  Distance : -(ROUNDS/2)..(ROUNDS/2)-1;
  Sequence : 0..CELLS-1;
  Sent     : 0..CELLS;

  -- The two marks tell which cells were sent before a failover timer or a
  -- resync hold started. At most one plane fails in a run.
  Cell : record
    source          : Source;
    round           : Round;
    sequence        : Sequence;
    before_failover : boolean;
    before_hold     : boolean;
  end;

  Link : record
    cells : array [0..LINK_DEPTH-1] of Cell;
    count : 0..LINK_DEPTH;
  end;

  Entry : record
    round    : Round;
    sequence : Sequence;
  end;

  Queue : record
    cells : array [0..QUEUE_DEPTH-1] of Entry;
    count : 0..QUEUE_DEPTH;
  end;

  EventKind : enum { SYNC_STORED, SYNC_DROPPED, LATE };

  Event : record
    valid           : boolean;
    kind            : EventKind;
    source          : Source;
    round           : Round;
    before_failover : boolean;
    before_hold     : boolean;
  end;

  Failover : enum { IDLE, RUNNING, ARMED, EXPIRED };

  PlaneSet : array [Plane] of boolean;

  SourceState : record
    plane      : Plane;
    round      : Round;
    in_service : PlaneSet;
    sent       : Sent;
  end;

  MergeState : record
    plane         : Plane;
    round         : Round;
    synchronized  : boolean;
    rejoin        : PlaneSet;
    failure_loss  : PlaneSet;
    lost_next     : boolean;
    late_count    : 0..LATE_LIMIT-1;
    lost_pending  : boolean;
    resync_hold   : boolean;
  end;

  -- Position as the slices hold it. The merge keeps at most one broadcast of
  -- a source in flight, so the slices lag it by one change at most.
  SliceView : record
    plane        : Plane;
    round        : Round;
    synchronized : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  sources     : array [Source] of SourceState;
  links       : array [Plane] of Link;
  plane_down  : PlaneSet;
  link_failed : PlaneSet;
  failover    : array [Plane] of Failover;
  queues      : array [Plane] of array [Source] of Queue;
  events      : array [Plane] of Event;
  merge       : array [Source] of MergeState;
  view        : array [Source] of SliceView;
  faults      : 0..FAULTS;
  jumped      : boolean;

  -- Next sequence number that each source may deliver without a loss flag
  delivered   : array [Source] of Sent;

  -- Over-flag count after the failover timer ran out and the source drained
  settled     : array [Source] of boolean;
  overflags   : array [Source] of 0..OVERFLAG_LIMIT;

-- ----------------------------------------------------------------------------
-- Round arithmetic
-- ----------------------------------------------------------------------------

function distance(from_round : Round; to_round : Round) : Distance;
var d : 0..ROUNDS-1;
begin
  d := (to_round - from_round + ROUNDS) % ROUNDS;
  if d >= ROUNDS/2 then
    return d - ROUNDS;
  end;
  return d;
end;

function next_round(r : Round) : Round;
begin
  return (r + 1) % ROUNDS;
end;

function accepted(d : Distance) : boolean;
begin
  return d >= 0 & d < ACCEPT_SPAN;
end;

function late(d : Distance) : boolean;
begin
  return d < 0 & d >= -LATE_SPAN;
end;

-- ----------------------------------------------------------------------------
-- Slice state
-- ----------------------------------------------------------------------------

function expected_round(p : Plane; s : Source) : Round;
begin
  if p >= view[s].plane then
    return view[s].round;
  end;
  return next_round(view[s].round);
end;

function head_ready(p : Plane; s : Source) : boolean;
begin
  return queues[p][s].count > 0
       & view[s].synchronized
       & accepted(distance(expected_round(p, s), queues[p][s].cells[0].round));
end;

function ready_elsewhere(p : Plane; s : Source) : boolean;
begin
  for q : Plane do
    if q != p & head_ready(q, s) then
      return true;
    end;
  end;
  return false;
end;

function any_ready(s : Source) : boolean;
begin
  for q : Plane do
    if head_ready(q, s) then
      return true;
    end;
  end;
  return false;
end;

procedure pop_head(var queue : Queue);
var i : 0..QUEUE_DEPTH;
begin
  i := 1;
  while i < QUEUE_DEPTH do
    queue.cells[i-1] := queue.cells[i];
    i := i + 1;
  end;
  undefine queue.cells[QUEUE_DEPTH-1];
  queue.count := queue.count - 1;
end;

procedure pop_link(p : Plane);
var i : 0..LINK_DEPTH;
begin
  i := 1;
  while i < LINK_DEPTH do
    links[p].cells[i-1] := links[p].cells[i];
    i := i + 1;
  end;
  undefine links[p].cells[LINK_DEPTH-1];
  links[p].count := links[p].count - 1;
end;

-- Store if the queue is empty, or the round is after the tail and a place is
-- free. Returns false when the cell is dropped.
function store(p : Plane; c : Cell) : boolean;
var d : Distance;
begin
  alias queue : queues[p][c.source] do
    if queue.count = 0 then
      queue.cells[0].round := c.round;
      queue.cells[0].sequence := c.sequence;
      queue.count := 1;
      return true;
    end;
    d := distance(queue.cells[queue.count-1].round, c.round);
    if d >= 1 & d < ACCEPT_SPAN & queue.count < QUEUE_DEPTH then
      queue.cells[queue.count].round := c.round;
      queue.cells[queue.count].sequence := c.sequence;
      queue.count := queue.count + 1;
      return true;
    end;
    return false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Merge
-- ----------------------------------------------------------------------------

function skipped(q : Plane; s : Source) : boolean;
begin
  return (link_failed[q] | merge[s].rejoin[q]) & !head_ready(q, s);
end;

function has_effective(s : Source) : boolean;
begin
  for q : Plane do
    if !skipped(q, s) then
      return true;
    end;
  end;
  return false;
end;

function effective_plane(s : Source) : Plane;
var q : Plane;
begin
  q := merge[s].plane;
  while skipped(q, s) do
    q := (q + 1) % PLANES;
  end;
  return q;
end;

function effective_round(s : Source; e : Plane) : Round;
begin
  if e < merge[s].plane then
    return next_round(merge[s].round);
  end;
  return merge[s].round;
end;

-- A skipped plane between the current and the effective plane that is still
-- in the failure-loss mask makes the slot a loss
function marked_skip(s : Source; q : Plane) : boolean;
begin
  return merge[s].failure_loss[q]
       & (link_failed[q] | FIX_FAILURE_MARK = 0 | REJOIN_SKIP_LOSS = 1);
end;

function skip_loss(s : Source; e : Plane) : boolean;
var q : Plane;
begin
  q := merge[s].plane;
  while q != e do
    if marked_skip(s, q) then
      return true;
    end;
    q := (q + 1) % PLANES;
  end;
  return false;
end;

-- The slot is flagged by a mark of a plane whose failover timer has run out
function expired_skip_loss(s : Source; e : Plane) : boolean;
var q : Plane;
begin
  q := merge[s].plane;
  while q != e do
    if marked_skip(s, q) & failover[q] = EXPIRED then
      return true;
    end;
    q := (q + 1) % PLANES;
  end;
  return false;
end;

function in_step(s : Source) : boolean;
begin
  return view[s].plane = merge[s].plane
       & view[s].round = merge[s].round
       & view[s].synchronized = merge[s].synchronized;
end;

-- An event that a slice raises before the broadcast of a resynchronization
-- reaches it falls inside the hold too
function stale_hold(s : Source) : boolean;
begin
  return merge[s].resync_hold & !in_step(s);
end;

procedure advance(s : Source; e : Plane; r : Round);
begin
  if e = PLANES-1 then
    merge[s].plane := 0;
    merge[s].round := next_round(r);
  else
    merge[s].plane := e + 1;
    merge[s].round := r;
  end;
  merge[s].lost_next := false;
  merge[s].late_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Output stage and checks
-- ----------------------------------------------------------------------------

procedure deliver(s : Source; n : Sequence; slot_loss : boolean);
var lost : boolean;
begin
  lost := slot_loss | merge[s].lost_pending;
  merge[s].lost_pending := false;
  assert n >= delivered[s] "cell out of order or duplicated";
  assert lost | n = delivered[s] "cell lost without the flag on the next cell";
  delivered[s] := n + 1;
end;

procedure empty_slot(s : Source; slot_loss : boolean; rejoin_slot : boolean;
                     marked : boolean);
begin
  if rejoin_slot & !(FIX_FAILURE_MARK >= 1 & marked) then
    merge[s].lost_pending := merge[s].lost_pending | slot_loss;
  else
    merge[s].lost_pending := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Link failure seen by the merge
-- ----------------------------------------------------------------------------

procedure link_recovered(p : Plane);
begin
  link_failed[p] := false;
  for s : Source do
    if FIX_FAILURE_MARK = 0 then
      merge[s].failure_loss[p] := false;
    end;
    merge[s].rejoin[p] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Failover timer
-- ----------------------------------------------------------------------------

function stopped_using(p : Plane) : boolean;
begin
  return forall s : Source do
           sources[s].sent = CELLS | !sources[s].in_service[p]
         endforall;
end;

-- Once every source has stopped using a failed plane, mark every cell still
-- on a link or waiting in an event register. Marking at the earliest moment
-- allows every expiry that a later moment would.
procedure arm_when_stopped();
begin
  for p : Plane do
    if failover[p] = RUNNING & stopped_using(p) then
      failover[p] := ARMED;
      for q : Plane do
        for i : 0..LINK_DEPTH-1 do
          if i < links[q].count then
            links[q].cells[i].before_failover := true;
          end;
        end;
        if events[q].valid then
          events[q].before_failover := true;
        end;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Over-flag count
-- ----------------------------------------------------------------------------

function has_cells(s : Source) : boolean;
begin
  for p : Plane do
    if events[p].valid & events[p].source = s | queues[p][s].count > 0 then
      return true;
    end;
    for i : 0..LINK_DEPTH-1 do
      if i < links[p].count & links[p].cells[i].source = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A source that has sent its last cell and holds none has nothing left to
-- check
procedure retire(s : Source);
begin
  merge[s].plane := 0;
  merge[s].round := 0;
  merge[s].synchronized := true;
  merge[s].lost_next := false;
  merge[s].late_count := 0;
  merge[s].lost_pending := false;
  merge[s].resync_hold := false;
  for q : Plane do
    merge[s].rejoin[q] := false;
    merge[s].failure_loss[q] := false;
  end;
  view[s].plane := 0;
  view[s].round := 0;
  view[s].synchronized := true;
  delivered[s] := 0;
  settled[s] := false;
  overflags[s] := 0;
end;

-- Called after every step that can remove a cell. It sets state that no
-- later step reads to one value, so that such states collapse.
procedure collapse();
begin
  for s : Source do
    if sources[s].sent = CELLS & !has_cells(s) & in_step(s)
       & !merge[s].resync_hold then
      retire(s);
    end;
  end;

  -- A failover timer that no mark depends on any more is of no interest
  if OVERFLAG_CHECK = 0 then
    for p : Plane do
      if failover[p] != IDLE
         & forall s : Source do !merge[s].failure_loss[p] endforall then
        failover[p] := IDLE;
        for q : Plane do
          for i : 0..LINK_DEPTH-1 do
            if i < links[q].count then
              links[q].cells[i].before_failover := false;
            end;
          end;
          if events[q].valid then
            events[q].before_failover := false;
          end;
        end;
      end;
    end;
  end;

  -- A source that holds no cell after a failover timer ran out has drained
  if OVERFLAG_CHECK = 1 then
    for s : Source do
      if !settled[s] & !has_cells(s)
         & exists q : Plane do failover[q] = EXPIRED endexists then
        settled[s] := true;
      end;
    end;
  end;
end;

procedure count_overflag(s : Source; flagged : boolean);
begin
  if OVERFLAG_CHECK = 1 & settled[s] & flagged then
    assert overflags[s] < OVERFLAG_LIMIT
      "plane skipped with a loss after its failover and the source's drain";
    overflags[s] := overflags[s] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Sources
-- ----------------------------------------------------------------------------

function target_plane(s : Source) : Plane;
var p : Plane;
begin
  p := sources[s].plane;
  while !sources[s].in_service[p] do
    p := (p + 1) % PLANES;
  end;
  return p;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "synchronized and empty"
  for s : Source do
    sources[s].plane := 0;
    sources[s].round := 0;
    sources[s].sent := 0;
    for q : Plane do
      sources[s].in_service[q] := true;
      merge[s].rejoin[q] := false;
      merge[s].failure_loss[q] := false;
    end;
    merge[s].plane := 0;
    merge[s].round := 0;
    merge[s].synchronized := true;
    merge[s].lost_next := false;
    merge[s].late_count := 0;
    merge[s].lost_pending := false;
    merge[s].resync_hold := false;
    view[s].plane := 0;
    view[s].round := 0;
    view[s].synchronized := true;
    delivered[s] := 0;
    settled[s] := false;
    overflags[s] := 0;
  end;
  for p : Plane do
    undefine links[p].cells;
    links[p].count := 0;
    plane_down[p] := false;
    link_failed[p] := false;
    failover[p] := IDLE;
    for s : Source do
      undefine queues[p][s].cells;
      queues[p][s].count := 0;
    end;
    undefine events[p];
    events[p].valid := false;
  end;
  faults := 0;
  jumped := false;
end;

-- ----------------------------------------------------------------------------
-- Sources
-- ----------------------------------------------------------------------------

ruleset s : Source do

  -- Stripe the next cell onto the next plane in service
  rule "source sends a cell"
    sources[s].sent < CELLS
    & exists q : Plane do sources[s].in_service[q] endexists
    & (plane_down[target_plane(s)] | links[target_plane(s)].count < LINK_DEPTH)
  ==>
  var p : Plane;
      r : Round;
  begin
    p := sources[s].plane;
    r := sources[s].round;
    while !sources[s].in_service[p] do
      if p = PLANES-1 then
        p := 0;
        r := next_round(r);
      else
        p := p + 1;
      end;
    end;

    if !plane_down[p] then
      links[p].cells[links[p].count].source := s;
      links[p].cells[links[p].count].round := r;
      links[p].cells[links[p].count].sequence := sources[s].sent;
      links[p].cells[links[p].count].before_failover := false;
      links[p].cells[links[p].count].before_hold := false;
      links[p].count := links[p].count + 1;
    end;

    sources[s].sent := sources[s].sent + 1;
    if sources[s].sent = CELLS then
      undefine sources[s].plane;
      undefine sources[s].round;
      undefine sources[s].in_service;
      arm_when_stopped();
    elsif p = PLANES-1 then
      sources[s].plane := 0;
      sources[s].round := next_round(r);
    else
      sources[s].plane := p + 1;
      sources[s].round := r;
    end;
  end;

  ruleset q : Plane do

    rule "source takes a failed plane out of service"
      sources[s].sent < CELLS & link_failed[q] & sources[s].in_service[q]
    ==>
    begin
      sources[s].in_service[q] := false;
      arm_when_stopped();
    end;

    -- Resume only at a round boundary of the source
    rule "source resumes a recovered plane"
      sources[s].sent < CELLS & !plane_down[q] & !sources[s].in_service[q]
      & forall p : Plane do
          p >= sources[s].plane -> !sources[s].in_service[p]
        endforall
    ==>
    begin
      if sources[s].plane != 0 then
        sources[s].plane := 0;
        sources[s].round := next_round(sources[s].round);
      end;
      sources[s].in_service[q] := true;
    end;

  end;

  -- A source that lost step restarts its rounds far from the merge, once in
  -- a run
  rule "fault: source rounds jump"
    FAULT_ROUND_JUMP = 1 & faults < FAULTS & !jumped & sources[s].sent < CELLS
  ==>
  begin
    faults := faults + 1;
    jumped := true;
    sources[s].round := (sources[s].round + ROUNDS/2) % ROUNDS;
  end;

end;

-- ----------------------------------------------------------------------------
-- Planes
-- ----------------------------------------------------------------------------

ruleset p : Plane do

  rule "fault: cell lost on the link"
    FAULT_CELL_LOSS = 1 & faults < FAULTS & links[p].count > 0
  ==>
  begin
    faults := faults + 1;
    pop_link(p);
    collapse();
  end;

  rule "fault: plane goes down"
    FAULT_PLANE_DOWN = 1 & (DOWN_PLANE < 0 | p = DOWN_PLANE)
    & faults < FAULTS & !plane_down[p]
  ==>
  begin
    faults := faults + 1;
    plane_down[p] := true;
    undefine links[p].cells;
    links[p].count := 0;
    collapse();
  end;

  rule "liveness timer declares the plane failed"
    plane_down[p] & !link_failed[p]
  ==>
  begin
    link_failed[p] := true;
    for s : Source do
      merge[s].failure_loss[p] := true;
      settled[s] := false;
      overflags[s] := 0;
    end;
    if FIX_FAILURE_MARK >= 1 then
      failover[p] := RUNNING;
      arm_when_stopped();
    end;
    collapse();
  end;

  -- The failover timer outlasts the time the sources take to stop using the
  -- plane plus the skew and the event period. It runs out at any time after
  -- every source has stopped using the plane and every cell on a link at that
  -- moment has arrived and had its event served.
  rule "failover timer runs out"
    failover[p] = ARMED
    & forall q : Plane do
        !(events[q].valid & events[q].before_failover)
        & forall i : 0..LINK_DEPTH-1 do
            !(i < links[q].count & links[q].cells[i].before_failover)
          endforall
      endforall
  ==>
  begin
    failover[p] := EXPIRED;
    collapse();
  end;

  -- The fabric restores a plane only after every source has stopped using it,
  -- unless the outage was too short to be declared. The first keepalive
  -- clears link_failed at once, before any source resumes the plane.
  rule "plane repaired"
    plane_down[p] & (!link_failed[p] | stopped_using(p))
  ==>
  begin
    plane_down[p] := false;
    if link_failed[p] then
      link_recovered(p);
    end;
  end;

  -- Enqueue in the write cycle. The merge has served the previous event of
  -- this slice by then, because it samples every slice once a period.
  rule "slice enqueues a cell"
    links[p].count > 0 & !events[p].valid
  ==>
  var c : Cell;
      d : Distance;
      stored : boolean;
  begin
    c := links[p].cells[0];
    pop_link(p);
    if link_failed[p] then
      link_recovered(p);
    end;

    d := distance(expected_round(p, c.source), c.round);
    if !view[c.source].synchronized | !(accepted(d) | late(d)) then
      stored := store(p, c);
      events[p].valid := true;
      events[p].source := c.source;
      events[p].round := c.round;
      events[p].before_failover := c.before_failover;
      events[p].before_hold := c.before_hold | stale_hold(c.source);
      if stored then
        events[p].kind := SYNC_STORED;
      else
        events[p].kind := SYNC_DROPPED;
      end;
    elsif late(d) then
      events[p].valid := true;
      events[p].kind := LATE;
      events[p].source := c.source;
      events[p].round := c.round;
      events[p].before_failover := c.before_failover;
      events[p].before_hold := c.before_hold | stale_hold(c.source);
    else
      stored := store(p, c);
    end;
    collapse();
  end;

  ruleset s : Source do

    rule "slice purges a head outside the window"
      queues[p][s].count > 0 & !events[p].valid
      & view[s].synchronized
      & !accepted(distance(expected_round(p, s), queues[p][s].cells[0].round))
    ==>
    begin
      pop_head(queues[p][s]);
      collapse();
    end;

    -- In a write cycle without an event of its own, a slice reports a queued
    -- cell of an unsynchronized source as a resynchronization request
    rule "slice reports a queued cell of an unsynchronized source"
      FIX_UNSYNC_REPORT = 1
      & queues[p][s].count > 0 & !events[p].valid & !view[s].synchronized
    ==>
    begin
      events[p].valid := true;
      events[p].kind := SYNC_STORED;
      events[p].source := s;
      events[p].round := queues[p][s].cells[0].round;
      events[p].before_failover := false;
      events[p].before_hold := stale_hold(s);
    end;

  end;

  -- One event a cycle. The merge holds no broadcast of that source in flight.
  rule "merge serves a slice event"
    events[p].valid & in_step(events[p].source)
  ==>
  var s : Source;
      r : Round;
  begin
    s := events[p].source;
    r := events[p].round;
    switch events[p].kind
    case SYNC_STORED, SYNC_DROPPED:
      if !merge[s].resync_hold
         & (!merge[s].synchronized | !any_ready(s)) then
        if events[p].kind = SYNC_STORED then
          merge[s].plane := p;
          merge[s].round := r;
        elsif p = PLANES-1 then
          merge[s].plane := 0;
          merge[s].round := next_round(r);
        else
          merge[s].plane := p + 1;
          merge[s].round := r;
        end;
        merge[s].synchronized := true;
        merge[s].lost_next := true;
        merge[s].late_count := 0;
        if FIX_RESYNC_HOLD = 1 then
          merge[s].resync_hold := true;
          for q : Plane do
            for i : 0..LINK_DEPTH-1 do
              if i < links[q].count & links[q].cells[i].source = s then
                links[q].cells[i].before_hold := true;
              end;
            end;
            if q != p & events[q].valid & events[q].source = s then
              events[q].before_hold := true;
            end;
          end;
        end;
      end;
    case LATE:
      if FIX_FAILURE_MARK >= 1 then
        merge[s].failure_loss[p] := false;
      end;
      if merge[s].rejoin[p] then
        merge[s].rejoin[p] := false;
        merge[s].lost_next := true;
      end;
      if merge[s].late_count = LATE_LIMIT-1 then
        merge[s].synchronized := false;
        merge[s].late_count := 0;
      else
        merge[s].late_count := merge[s].late_count + 1;
      end;
    end;
    undefine events[p];
    events[p].valid := false;
    collapse();
  end;

end;

-- ----------------------------------------------------------------------------
-- Broadcast
-- ----------------------------------------------------------------------------

ruleset s : Source do

  rule "broadcast reaches the slices"
    !in_step(s)
  ==>
  begin
    view[s].plane := merge[s].plane;
    view[s].round := merge[s].round;
    view[s].synchronized := merge[s].synchronized;
    collapse();
  end;

end;

-- The hold after a resynchronization outlasts the plane skew and the event
-- period. It ends at any time after every cell of the source that was on a
-- link when the request was taken has arrived and had its event served.
ruleset s : Source do

  rule "resynchronization hold ends"
    merge[s].resync_hold & in_step(s)
    & forall p : Plane do
        !(events[p].valid & events[p].source = s & events[p].before_hold)
        & forall i : 0..LINK_DEPTH-1 do
            !(i < links[p].count & links[p].cells[i].source = s
              & links[p].cells[i].before_hold)
          endforall
      endforall
  ==>
  begin
    merge[s].resync_hold := false;
    collapse();
  end;

end;

-- ----------------------------------------------------------------------------
-- Pick, read and output
-- ----------------------------------------------------------------------------

ruleset s : Source do

  rule "merge picks a ready source"
    merge[s].synchronized & in_step(s) & has_effective(s)
    & head_ready(effective_plane(s), s)
  ==>
  var e : Plane;
      r : Round;
      slot_loss : boolean;
      rejoin_slot : boolean;
      only_ready : boolean;
      marked : boolean;
      n : Sequence;
  begin
    e := effective_plane(s);
    r := effective_round(s, e);
    slot_loss := merge[s].lost_next | skip_loss(s, e);
    rejoin_slot := merge[s].rejoin[e];
    marked := merge[s].failure_loss[e];
    only_ready := !ready_elsewhere(e, s);
    count_overflag(s, expired_skip_loss(s, e)
                      | rejoin_slot & marked & failover[e] = EXPIRED
                        & queues[e][s].cells[0].round != r);

    -- The slot takes its marks before this pick clears any
    if queues[e][s].cells[0].round = r then
      n := queues[e][s].cells[0].sequence;
      pop_head(queues[e][s]);
      deliver(s, n, slot_loss);
      if rejoin_slot then
        merge[s].rejoin[e] := false;
      end;
      if FIX_FAILURE_MARK >= 1 then
        merge[s].failure_loss[e] := false;
      end;
      if only_ready & FIX_FAILURE_MARK = 0 then
        for q : Plane do
          merge[s].failure_loss[q] := false;
        end;
      end;
    else
      empty_slot(s, slot_loss, rejoin_slot, marked);
    end;

    advance(s, e, r);

    -- Failover clear: the timer of q has run out and the picked cell was the
    -- source's only ready cell
    if FIX_FAILURE_MARK >= 1 & only_ready then
      for q : Plane do
        if failover[q] = EXPIRED & merge[s].failure_loss[q] then
          merge[s].failure_loss[q] := false;
          if FIX_FAILURE_MARK = 2 then
            merge[s].lost_next := true;
          end;
        end;
      end;
    end;
    collapse();
  end;

  -- Any timeout value: the slot is forced whenever the timer could run. The
  -- shortest timeout (16 cycles) outlasts the event period, so no event of
  -- the source is still waiting.
  rule "merge forces a slot after the timeout"
    merge[s].synchronized & in_step(s) & has_effective(s)
    & forall p : Plane do !(events[p].valid & events[p].source = s) endforall
    & !head_ready(effective_plane(s), s)
    & ready_elsewhere(effective_plane(s), s)
  ==>
  var e : Plane;
      r : Round;
  begin
    e := effective_plane(s);
    r := effective_round(s, e);
    count_overflag(s, expired_skip_loss(s, e));
    empty_slot(s, merge[s].lost_next | skip_loss(s, e), false, false);
    advance(s, e, r);
  end;

end;

-- ----------------------------------------------------------------------------
-- End of traffic
-- ----------------------------------------------------------------------------

function drained() : boolean;
begin
  for p : Plane do
    if links[p].count > 0 | events[p].valid then
      return false;
    end;
    for s : Source do
      if queues[p][s].count > 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Every other state with no rule enabled is a deadlock
rule "idle after the last cell"
  drained()
==>
begin
end;
