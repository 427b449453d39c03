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
  LATE_LIMIT   : 2;

  -- Rounds that a source may be ahead of the merge, scaled from 255
  AHEAD_LIMIT  : 3;

  -- Faults that a run may inject, the plane that may go down (-1 for any)
  -- and the number of times it may go down
  FAULTS           : 1;
  FAULT_CELL_LOSS  : 1;
  FAULT_PLANE_DOWN : 1;
  FAULT_ROUND_JUMP : 1;
  DOWN_PLANE       : -1;
  DOWN_TIMES       : 1;
  LOSS_TIMES       : 1;

  -- Rounds that a source jumps by, forward (half the modulus reads both ways)
  JUMP_ROUNDS      : 8;

  -- Start as after a core reset: every source unsynchronized and every
  -- first-store bit set (0 to start synchronized with the bits clear)
  START_RESET      : 0;

  -- A resequencing timeout longer than the plane skew, so that no slot is
  -- forced while the cell for it is still on its link (0 for any timeout),
  -- and a timeout of 0, which forces no slot
  LONG_TIMEOUT     : 0;
  NO_TIMEOUT       : 0;

  -- Only the first cell of a source on a plane may be lost on the link
  FIRST_LOSS       : 0;

  -- A failed plane may recover before every source has taken it out of
  -- service, and the sources that still use it keep it
  KEEP_ON_RECOVERY : 0;

  -- A plane may recover before the liveness timer declares it failed
  SHORT_OUTAGE     : 1;

  -- Flags with no cell lost allowed for a source once the merge has passed
  -- its first cell stored after a failover timer ran out, and for each plane
  -- that the source resumes
  OVERFLAG_LIMIT   : 1;
  RESUME_ALLOWANCE : 1;

  -- Mutant that breaks one rule, for the runs that show the checks failing
  -- (0 for the design as it is)
  MUTANT           : 0;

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
  -- resync hold started. One plane is down at a time.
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

  -- The fresh mark stands in the link word that links the entry
  Entry : record
    round    : Round;
    sequence : Sequence;
    fresh    : boolean;
  end;

  -- An empty queue keeps the round of its last cell as head and tail round,
  -- and round 0 from reset
  Queue : record
    cells      : array [0..QUEUE_DEPTH-1] of Entry;
    count      : 0..QUEUE_DEPTH;
    last_round : Round;
  end;

  EventKind : enum { SYNC_STORED, SYNC_DROPPED, LATE, REJOIN, PROOF };

  Event : record
    valid           : boolean;
    kind            : EventKind;
    source          : Source;
    round           : Round;
    before_failover : boolean;
    before_hold     : boolean;
    before_sync     : boolean;
    owed            : boolean;
    proof           : boolean;
    age             : 0..PLANES-1;
  end;

  Failover : enum { IDLE, RUNNING, ARMED };

  PlaneSet : array [Plane] of boolean;

  SourceState : record
    plane      : Plane;
    round      : Round;
    in_service : PlaneSet;
    sent       : Sent;
  end;

  -- Per source and plane at a slice. The old-sequence bit stands for the
  -- synchronization hold and a clear position bit together, because the
  -- model has no other use for the hold. The settling bit covers the edges
  -- from the synchronization broadcast to the settle check.
  SliceSource : record
    fresh         : boolean;
    failure       : boolean;
    resume_wait   : boolean;
    epoch         : boolean;
    store_owed    : boolean;
    old_queue     : boolean;
    late_owed     : boolean;
    left_behind   : boolean;
    old_sequence  : boolean;
    settling      : boolean;
  end;

  MergeState : record
    plane         : Plane;
    round         : Round;
    synchronized  : boolean;
    rejoin        : PlaneSet;
    rejoin_passed : PlaneSet;
    plane_loss    : PlaneSet;
    resume_ahead  : PlaneSet;
    failure_loss  : PlaneSet;
    lost_next     : boolean;
    late_count    : 0..LATE_LIMIT-1;
    lost_pending  : boolean;
    resync_hold   : boolean;
    sync_sent     : boolean;
    proof_armed   : boolean;
    proof_valid   : boolean;
    proof_stale   : 0..2;
    proof_round   : Round;
    proof_plane   : Plane;
    later_valid   : boolean;
    later_round   : Round;
    later_plane   : Plane;
  end;

  -- Position as the slices hold it. The merge keeps at most one broadcast of
  -- a source in flight, so the slices lag it by one change at most.
  SliceView : record
    plane        : Plane;
    round        : Round;
    synchronized : boolean;
  end;

  -- Record of the checks for one source
  Ledger : record
    delivered      : Sent;
    plane_of       : array [Sequence] of Plane;
    deferrable     : array [Sequence] of boolean;
    deferred       : boolean;
    deferred_plane : Plane;
    watch          : boolean;
    first_valid    : boolean;
    first_round    : Round;
    first_plane    : Plane;
    settled        : boolean;
    allowed        : 0..OVERFLAG_LIMIT+PLANES*RESUME_ALLOWANCE;
    overflags      : 0..OVERFLAG_LIMIT+PLANES*RESUME_ALLOWANCE;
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
  last_ended  : PlaneSet;
  queues      : array [Plane] of array [Source] of Queue;
  slices      : array [Plane] of array [Source] of SliceSource;
  events      : array [Plane] of Event;
  merge       : array [Source] of MergeState;
  view        : array [Source] of SliceView;
  ledger      : array [Source] of Ledger;
  faults      : 0..FAULTS;
  downs       : 0..DOWN_TIMES;
  losses      : 0..LOSS_TIMES;
  jumped      : boolean;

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

-- Half the modulus reads both ways and is not behind
function far_behind(d : Distance) : boolean;
begin
  return d < -LATE_SPAN & d != -(ROUNDS/2);
end;

-- Slot (r, e) at or past position (pr, pp) in stripe order
function at_or_past(r : Round; e : Plane; pr : Round; pp : Plane) : boolean;
var d : Distance;
begin
  d := distance(pr, r);
  return d > 0 | (d = 0 & e >= pp);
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

function head_distance(p : Plane; s : Source) : Distance;
begin
  return distance(expected_round(p, s), queues[p][s].cells[0].round);
end;

function tail_far_behind(p : Plane; s : Source) : boolean;
begin
  if queues[p][s].count > 0 then
    return far_behind(distance(expected_round(p, s),
                               queues[p][s].cells[queues[p][s].count-1].round));
  end;
  return far_behind(distance(expected_round(p, s), queues[p][s].last_round));
end;

-- Heads stored after a failure, and a reported head that lies ahead, are
-- shown only at the expected round
function head_exact(p : Plane; s : Source) : boolean;
begin
  return (slices[p][s].failure & !slices[p][s].old_queue | slices[p][s].resume_wait)
       & MUTANT != 7;
end;

-- A late drop of the source, owed or in the event register, hides its
-- head. So does a rejoin report loaded at the store, or a proof report of
-- a cell stored as head, which the merge serves before the new head
-- reaches it.
function event_waiting(p : Plane; s : Source) : boolean;
begin
  return slices[p][s].late_owed
       | events[p].valid & events[p].source = s
         & (events[p].kind = LATE | events[p].kind = REJOIN & !events[p].owed
            | events[p].kind = PROOF & queues[p][s].count > 0
              & queues[p][s].cells[0].round = events[p].round);
end;


function late_owed_any(p : Plane) : boolean;
begin
  return exists s : Source do slices[p][s].late_owed endexists;
end;

function head_ready(p : Plane; s : Source) : boolean;
begin
  if queues[p][s].count = 0 | !view[s].synchronized | event_waiting(p, s) then
    return false;
  end;
  if head_exact(p, s) then
    return head_distance(p, s) = 0;
  end;
  return accepted(head_distance(p, s));
end;

function head_hidden(p : Plane; s : Source) : boolean;
begin
  return queues[p][s].count > 0 & view[s].synchronized
       & !event_waiting(p, s)
       & accepted(head_distance(p, s)) & !head_ready(p, s);
end;

function purge_due(p : Plane; s : Source) : boolean;
begin
  return queues[p][s].count > 0 & view[s].synchronized
       & !accepted(head_distance(p, s));
end;

-- A head stored just before an advance passed its plane is purged within a
-- few cycles, before the next event of its source is served
function purge_owed(s : Source) : boolean;
begin
  return exists q : Plane do
           purge_due(q, s) & late(head_distance(q, s))
         endexists;
end;

-- A head behind the late window is purged before the merge moves its
-- source on. The purge takes a few cycles, and the merge needs more than
-- 64 rounds to leave a head that far behind. Without this, the small round
-- modulus would bring the head back into the window.
function purge_far(s : Source) : boolean;
begin
  return exists q : Plane do
           purge_due(q, s) & head_distance(q, s) < -LATE_SPAN
         endexists;
end;

-- Events are served a fixed time after they are loaded, so in load order
procedure load_event(p : Plane);
begin
  events[p].owed := false;
  events[p].proof := false;
  for q : Plane do
    if q != p & events[q].valid then
      events[q].age := events[q].age + 1;
    end;
  end;
  events[p].valid := true;
  events[p].age := 0;
end;

function oldest_event(p : Plane) : boolean;
begin
  return forall q : Plane do
           !(events[q].valid & events[q].age > events[p].age)
         endforall;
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

function rejoin_owed(p : Plane; s : Source) : boolean;
begin
  return !link_failed[p]
       & (slices[p][s].store_owed
          | MUTANT = 11 & slices[p][s].fresh & slices[p][s].failure & head_hidden(p, s));
end;

-- Round of an owed report
function report_round(p : Plane; s : Source) : Round;
begin
  if queues[p][s].count > 0 then
    return queues[p][s].cells[0].round;
  end;
  return queues[p][s].last_round;
end;

procedure pop_head(p : Plane; s : Source);
var i : 0..QUEUE_DEPTH;
    r : Round;
begin
  alias queue : queues[p][s] do
    r := queue.cells[0].round;
    i := 1;
    while i < QUEUE_DEPTH do
      queue.cells[i-1] := queue.cells[i];
      i := i + 1;
    end;
    undefine queue.cells[QUEUE_DEPTH-1];
    queue.count := queue.count - 1;

    -- Removal that reads a fresh mark
    if queue.count = 0 then
      slices[p][s].old_queue := false;
      queue.last_round := r;
    elsif queue.cells[0].fresh then
      queue.cells[0].fresh := false;
      if !link_failed[p] then
        slices[p][s].old_queue := false;
        slices[p][s].store_owed := true;
      end;
    end;
  end;
  slices[p][s].resume_wait := false;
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
function store(p : Plane; c : Cell; fresh : boolean) : boolean;
var d : Distance;
begin
  alias queue : queues[p][c.source] do
    if queue.count = 0 then
      queue.cells[0].round := c.round;
      queue.cells[0].sequence := c.sequence;
      queue.cells[0].fresh := false;
      queue.count := 1;
      undefine queue.last_round;
      return true;
    end;
    d := distance(queue.cells[queue.count-1].round, c.round);
    if d >= 1 & d < ACCEPT_SPAN & queue.count < QUEUE_DEPTH then
      queue.cells[queue.count].round := c.round;
      queue.cells[queue.count].sequence := c.sequence;
      queue.cells[queue.count].fresh := fresh;
      queue.count := queue.count + 1;
      return true;
    end;
    return false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Merge
-- ----------------------------------------------------------------------------

function plain_skip(q : Plane; s : Source) : boolean;
begin
  return (link_failed[q] | merge[s].rejoin[q] | merge[s].resume_ahead[q])
       & !head_ready(q, s);
end;

-- Every plane is skipped while a plane waits for a reported round ahead
function stuck(s : Source) : boolean;
begin
  return MUTANT != 8
       & forall q : Plane do plain_skip(q, s) endforall
       & exists q : Plane do merge[s].resume_ahead[q] endexists;
end;

function skipped(q : Plane; s : Source) : boolean;
begin
  return plain_skip(q, s) & !(merge[s].resume_ahead[q] & stuck(s));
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

-- Loss flag of a slot on e: lost-next, a passed plane in the failure-loss
-- mask or in the resume-ahead mask without rejoining, a plane-loss mark of
-- e, or the first slot on a rejoining e that a pick has passed
function slot_loss(s : Source; e : Plane) : boolean;
var q : Plane;
begin
  if merge[s].lost_next | merge[s].plane_loss[e] then
    return true;
  end;
  if merge[s].rejoin[e] & merge[s].rejoin_passed[e] & MUTANT != 10 then
    return true;
  end;
  q := merge[s].plane;
  while q != e do
    if merge[s].failure_loss[q]
       | merge[s].resume_ahead[q] & !merge[s].rejoin[q] & MUTANT != 21 then
      return true;
    end;
    q := (q + 1) % PLANES;
  end;
  return false;
end;

-- Rejoining planes passed by a slot on e, and e itself for a forced slot
procedure record_passes(s : Source; e : Plane; forced : boolean);
var q : Plane;
begin
  merge[s].plane_loss[e] := false;
  merge[s].rejoin_passed[e] := false;
  q := merge[s].plane;
  while q != e do
    if merge[s].rejoin[q] then
      merge[s].rejoin_passed[q] := true;
    end;
    q := (q + 1) % PLANES;
  end;
  if forced & merge[s].rejoin[e] then
    merge[s].rejoin_passed[e] := true;
  end;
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

-- An event loaded before the synchronization broadcast reached the slice,
-- or before its settle check, is served inside the sync guard
function before_guard(p : Plane; s : Source) : boolean;
begin
  return stale_hold(s) | slices[p][s].settling;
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

procedure clear_rejoin(s : Source; p : Plane);
begin
  merge[s].rejoin[p] := false;
  merge[s].rejoin_passed[p] := false;
  merge[s].resume_ahead[p] := false;
end;

-- ----------------------------------------------------------------------------
-- Failover proof
-- ----------------------------------------------------------------------------

-- A stale point proves only the planes whose timers ran out before it went
-- stale, and a point made stale twice proves none
function proven(s : Source; q : Plane) : boolean;
begin
  if failover[q] != IDLE then
    return false;
  end;
  if merge[s].proof_stale = 0 | MUTANT = 14 then
    return true;
  end;
  return merge[s].proof_stale = 1 & !last_ended[q];
end;

procedure clear_later(s : Source);
begin
  merge[s].later_valid := false;
  undefine merge[s].later_round;
  undefine merge[s].later_plane;
end;

procedure clear_proof(s : Source);
begin
  merge[s].proof_armed := false;
  merge[s].proof_valid := false;
  merge[s].proof_stale := 0;
  undefine merge[s].proof_round;
  undefine merge[s].proof_plane;
  clear_later(s);
end;

-- The second point, if any, takes the place of the one reached
procedure reach_point(s : Source);
begin
  for q : Plane do
    if proven(s, q) then
      merge[s].failure_loss[q] := false;
    end;
  end;
  merge[s].proof_armed := merge[s].later_valid | merge[s].proof_stale != 0;
  merge[s].proof_valid := merge[s].later_valid;
  merge[s].proof_stale := 0;
  if merge[s].later_valid then
    merge[s].proof_round := merge[s].later_round;
    merge[s].proof_plane := merge[s].later_plane;
  else
    undefine merge[s].proof_round;
    undefine merge[s].proof_plane;
  end;
  clear_later(s);
end;

-- Earliest reported position, and the first one not earlier than a stale
-- point
procedure record_report(s : Source; p : Plane; r : Round);
var earlier : boolean;
    d : Distance;
begin
  earlier := false;
  if merge[s].proof_valid then
    d := distance(merge[s].proof_round, r);
    earlier := d < 0 | d = 0 & p < merge[s].proof_plane;
  end;
  if MUTANT = 6 then
    return;
  end;
  if merge[s].proof_armed & (!merge[s].proof_valid | earlier & MUTANT != 15) then
    merge[s].proof_valid := true;
    merge[s].proof_stale := 0;
    merge[s].proof_round := r;
    merge[s].proof_plane := p;
    clear_later(s);
  elsif merge[s].proof_valid & !earlier & merge[s].proof_stale != 0
        & !merge[s].later_valid & MUTANT != 16 then
    merge[s].later_valid := true;
    merge[s].later_round := r;
    merge[s].later_plane := p;
  end;
end;

-- Old rule: a take cleared the marks of the planes whose timer had run out
procedure take_settles(s : Source);
begin
  for q : Plane do
    if failover[q] = IDLE then
      merge[s].failure_loss[q] := false;
    end;
  end;
  clear_proof(s);
end;

-- ----------------------------------------------------------------------------
-- Output stage and checks
-- ----------------------------------------------------------------------------

-- A cell lost on a rejoining plane may be flagged as late as the next cell
-- of the source from that plane
procedure deliver(s : Source; n : Sequence; plane : Plane; flagged : boolean);
var lost : boolean;
begin
  lost := flagged | merge[s].lost_pending;
  merge[s].lost_pending := false;
  alias book : ledger[s] do
    assert n >= book.delivered "cell out of order or duplicated";
    if lost then
      if book.settled & n = book.delivered & !book.deferred then
        assert book.overflags < book.allowed
          "flag with no cell lost after the first cell stored after the failover";
        book.overflags := book.overflags + 1;
      end;
      book.deferred := false;
    else
      assert !(book.deferred & book.deferred_plane = plane)
        "cell lost on a rejoining plane not flagged by the next cell of that plane";
      for m : Sequence do
        if m >= book.delivered & m < n then
          assert book.deferrable[m] & book.plane_of[m] != plane
            "cell lost without the flag on the next cell";
          book.deferred := true;
          book.deferred_plane := book.plane_of[m];
        end;
      end;
    end;
    book.delivered := n + 1;
  end;
end;

-- A slot without a cell on a rejoining plane without a failure mark passes
-- on only its own flag
procedure empty_slot(s : Source; flagged : boolean; rejoin_slot : boolean;
                     marked : boolean; forced : boolean);
begin
  if rejoin_slot & !marked & !(forced & MUTANT = 9) then
    merge[s].lost_pending := merge[s].lost_pending | flagged;
  else
    merge[s].lost_pending := true;
  end;
end;

-- The check starts once the merge has reached the first cell of the source
-- stored after the failover time
procedure note_position(s : Source; r : Round; e : Plane);
begin
  alias book : ledger[s] do
    if book.first_valid & !book.settled
       & at_or_past(r, e, book.first_round, book.first_plane) then
      book.settled := true;
      book.overflags := 0;
    end;
  end;
end;

procedure stop_watch(s : Source);
begin
  ledger[s].watch := false;
  ledger[s].first_valid := false;
  undefine ledger[s].first_round;
  undefine ledger[s].first_plane;
  ledger[s].settled := false;
  ledger[s].allowed := OVERFLAG_LIMIT;
  ledger[s].overflags := 0;
end;

-- ----------------------------------------------------------------------------
-- Link failure seen by the slices and the merge
-- ----------------------------------------------------------------------------

procedure link_declared(p : Plane);
begin
  link_failed[p] := true;
  for s : Source do
    merge[s].failure_loss[p] := true;
    merge[s].resume_ahead[p] := false;
    slices[p][s].fresh := true;
    slices[p][s].failure := true;
    slices[p][s].resume_wait := false;
    slices[p][s].store_owed := false;
    slices[p][s].old_queue := queues[p][s].count > 0 & MUTANT != 11;
    stop_watch(s);
  end;
end;

procedure link_recovered(p : Plane);
begin
  link_failed[p] := false;
  for s : Source do
    merge[s].rejoin[p] := true;
    merge[s].resume_ahead[p] := false;
    if MUTANT = 5 then
      merge[s].rejoin_passed[p] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Failover timer
-- ----------------------------------------------------------------------------

function dropped_by_all(p : Plane) : boolean;
begin
  return forall s : Source do
           sources[s].sent = CELLS | !sources[s].in_service[p]
         endforall;
end;

-- Every source has taken the plane out of service, sent its last cell, or
-- kept the plane because it recovered first
function stopped_using(p : Plane) : boolean;
begin
  return !link_failed[p] | dropped_by_all(p);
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
-- State reduction
-- ----------------------------------------------------------------------------

function has_cells(s : Source) : boolean;
begin
  for p : Plane do
    if events[p].valid & events[p].source = s | queues[p][s].count > 0
       | slices[p][s].late_owed then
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
  merge[s].sync_sent := false;
  clear_proof(s);
  for q : Plane do
    merge[s].rejoin[q] := false;
    merge[s].rejoin_passed[q] := false;
    merge[s].plane_loss[q] := false;
    merge[s].resume_ahead[q] := false;
    merge[s].failure_loss[q] := false;
    slices[q][s].fresh := false;
    slices[q][s].failure := false;
    slices[q][s].resume_wait := false;
    slices[q][s].epoch := false;
    slices[q][s].store_owed := false;
    slices[q][s].old_queue := false;
    slices[q][s].late_owed := false;
    slices[q][s].left_behind := false;
    slices[q][s].old_sequence := false;
    slices[q][s].settling := false;
    queues[q][s].last_round := 0;
  end;
  view[s].plane := 0;
  view[s].round := 0;
  view[s].synchronized := true;
  ledger[s].delivered := 0;
  undefine ledger[s].plane_of;
  undefine ledger[s].deferrable;
  ledger[s].deferred := false;
  undefine ledger[s].deferred_plane;
  stop_watch(s);
end;

procedure collapse();
begin
  -- A left-behind bit clears once the source shows a ready head or the
  -- queue empties
  for p : Plane do
    for s : Source do
      if slices[p][s].left_behind
         & (queues[p][s].count = 0 | head_ready(p, s)) then
        slices[p][s].left_behind := false;
      end;
    end;
  end;

  for s : Source do
    if sources[s].sent = CELLS & !has_cells(s) & in_step(s)
       & !merge[s].resync_hold then
      retire(s);
    end;
  end;

  -- A failover report that can change nothing at the merge, now or later,
  -- is dropped
  if (FAULT_PLANE_DOWN = 0 | downs = DOWN_TIMES | faults = FAULTS)
     & forall q : Plane do
         failover[q] = IDLE & !plane_down[q] & !link_failed[q]
       endforall then
    for p : Plane do
      for s : Source do
        if slices[p][s].epoch & !merge[s].proof_armed
           & !merge[s].rejoin[p] & !merge[s].failure_loss[p] then
          slices[p][s].epoch := false;
        end;
      end;
    end;
  end;

  -- The planes of the last timer to run out matter only to a point made
  -- stale once
  if forall s : Source do merge[s].proof_stale != 1 endforall then
    for q : Plane do
      last_ended[q] := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice and merge steps
-- ----------------------------------------------------------------------------

-- The failover timer outlasts the time the sources take to stop using the
-- plane plus the skew and the event period. It runs out at any time after
-- every source has stopped using the plane and every cell on a link at that
-- moment has arrived and had its event served.
function failover_due(p : Plane) : boolean;
begin
  return failover[p] = ARMED
       & forall q : Plane do
           !(events[q].valid & events[q].before_failover)
           & forall i : 0..LINK_DEPTH-1 do
               !(i < links[q].count & links[q].cells[i].before_failover)
             endforall
         endforall;
end;

-- The merge arms the proof of every source with a failure-loss mark, and
-- its broadcast makes each slice report the next store of every source
procedure failover_runs_out(p : Plane);
begin
  failover[p] := IDLE;
  for q : Plane do
    last_ended[q] := q = p;
  end;
  for s : Source do
    if merge[s].proof_valid then
      if merge[s].proof_stale = 0 then
        merge[s].proof_stale := 1;
      else
        merge[s].proof_stale := 2;
      end;
      clear_later(s);
    else
      merge[s].proof_armed := exists q : Plane do merge[s].failure_loss[q] endexists;
    end;
    if MUTANT = 3 & !any_ready(s) then
      for q : Plane do
        merge[s].failure_loss[q] := false;
      end;
    end;
    for q : Plane do
      slices[q][s].epoch := true;
    end;
    stop_watch(s);
    ledger[s].watch := true;
  end;
end;

procedure load_late(p : Plane; s : Source);
begin
  load_event(p);
  events[p].kind := LATE;
  events[p].source := s;
  undefine events[p].round;
  events[p].before_failover := false;
  events[p].before_hold := stale_hold(s);
  events[p].before_sync := before_guard(p, s);
end;

procedure settle(p : Plane; s : Source);
begin
  slices[p][s].settling := false;
  if !tail_far_behind(p, s) then
    slices[p][s].old_sequence := false;
  end;
end;

-- Classify a cell in the write cycle. An owed late drop displaces the
-- cycle's own outcome: a late arrival is then owed in turn, a first-store
-- report is owed as a rejoin report, a proof report is left to the next
-- store, and a request is not made.
procedure enqueue_cell(p : Plane; displaced : boolean);
var c : Cell;
    d : Distance;
    s : Source;
    stored : boolean;
    as_head : boolean;
    linked_fresh : boolean;
    first_store : boolean;
begin
  c := links[p].cells[0];
  s := c.source;
  pop_link(p);
  if link_failed[p] then
    link_recovered(p);
  end;

  d := distance(expected_round(p, s), c.round);
  as_head := queues[p][s].count = 0;

  -- Old sequence after a forward jump, dropped without an event. The bit
  -- is masked until the settle check.
  if view[s].synchronized & slices[p][s].old_sequence & !slices[p][s].settling
     & far_behind(d) then
    return;
  end;

  -- Cell of the new position
  if view[s].synchronized & (accepted(d) | late(d)) then
    slices[p][s].old_sequence := false;
  end;

  -- First cell stored behind cells queued before the failure
  linked_fresh := !as_head & slices[p][s].fresh & slices[p][s].old_queue;

  if !view[s].synchronized | !(accepted(d) | late(d)) then
    stored := store(p, c, linked_fresh);
    if !displaced then
      load_event(p);
      events[p].source := s;
      events[p].round := c.round;
      events[p].before_failover := c.before_failover;
      events[p].before_hold := c.before_hold | stale_hold(s);
      events[p].before_sync := before_guard(p, s);
      if stored then
        events[p].kind := SYNC_STORED;
      else
        events[p].kind := SYNC_DROPPED;
      end;
    end;
    if stored then
      if slices[p][s].fresh & !slices[p][s].old_queue then
        slices[p][s].store_owed := true;
      end;
      if linked_fresh then
        slices[p][s].fresh := false;
      end;
    end;
  elsif late(d) then
    stored := false;
    if !displaced then
      load_event(p);
      events[p].kind := LATE;
      events[p].source := s;
      events[p].round := c.round;
      events[p].before_failover := c.before_failover;
      events[p].before_hold := c.before_hold | stale_hold(s);
      events[p].before_sync := before_guard(p, s);
    elsif MUTANT != 25 then
      slices[p][s].late_owed := true;
    end;
  else
    stored := store(p, c, linked_fresh);
    first_store := stored & slices[p][s].fresh & as_head;

    -- First head after a failure, with the proof bit while the epoch bit is
    -- set, or any other first store after a failover as a proof report
    if stored & linked_fresh then
      slices[p][s].fresh := false;
    elsif first_store & displaced then
      if MUTANT != 28 then
        slices[p][s].store_owed := true;
      end;
    elsif !displaced & (first_store | stored & slices[p][s].epoch & !slices[p][s].fresh) then
      load_event(p);
      if first_store | MUTANT = 30 then
        events[p].kind := REJOIN;
      else
        events[p].kind := PROOF;
      end;
      events[p].source := s;
      events[p].round := c.round;
      events[p].before_failover := c.before_failover;
      events[p].before_hold := c.before_hold | stale_hold(s);
      events[p].before_sync := before_guard(p, s);
      events[p].proof := slices[p][s].epoch & !(MUTANT = 22 & first_store & d != 0);
      if first_store then
        slices[p][s].fresh := false;
        slices[p][s].failure := false;
        if d != 0 then
          slices[p][s].resume_wait := true;
        end;
      end;
      slices[p][s].epoch := false;
    end;
  end;

  if stored & ledger[s].watch & !ledger[s].first_valid then
    ledger[s].first_valid := true;
    ledger[s].first_round := c.round;
    ledger[s].first_plane := p;
  end;
end;

-- The settle checks follow a broadcast within two edges, so before the
-- slice's next write cycle
procedure settle_all(p : Plane);
begin
  for s : Source do
    if slices[p][s].settling then
      settle(p, s);
    end;
  end;
end;

-- The hold covers every cell of the source still on a link or waiting in
-- another event register
procedure start_hold(s : Source; p : Plane);
begin
  if MUTANT != 1 then
    merge[s].resync_hold := true;
    for q : Plane do
      for i : 0..LINK_DEPTH-1 do
        if i < links[q].count & links[q].cells[i].source = s then
          links[q].cells[i].before_hold := true;
        end;
      end;
      if q != p & events[q].valid & events[q].source = s then
        events[q].before_hold := true;
        events[q].before_sync := true;
      end;
    end;
  end;
end;

-- One event a cycle. The merge holds no broadcast of that source in flight.
function event_servable(p : Plane) : boolean;
begin
  return events[p].valid & oldest_event(p) & in_step(events[p].source)
       & !purge_owed(events[p].source);
end;

-- A report with the proof bit served at the edge at which a pick reaches
-- the point or a timer runs out records nothing
procedure serve_event(p : Plane; keep_proof : boolean);
var s : Source;
    r : Round;
    d : Distance;
begin
  s := events[p].source;
  switch events[p].kind
  case SYNC_STORED, SYNC_DROPPED:
    -- A request far behind the round expected next on the plane is taken
    -- inside the hold too
    r := events[p].round;
    if p < merge[s].plane then
      d := distance(next_round(merge[s].round), r);
    else
      d := distance(merge[s].round, r);
    end;
    if (!merge[s].resync_hold | far_behind(d) & MUTANT != 17)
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
      merge[s].sync_sent := true;

      -- The slices show the hidden heads at the new position or purge them
      -- behind it, so no resume read may follow
      for q : Plane do
        if merge[s].resume_ahead[q] & MUTANT != 19 then
          clear_rejoin(s, q);
        end;
      end;

      if MUTANT = 12 then
        take_settles(s);
      end;
      stop_watch(s);
      start_hold(s, p);
    end;
  case LATE:
    -- The dropped cell may have been sent long before a failure, so it
    -- leaves the failure-loss mark
    if merge[s].synchronized then
      if MUTANT = 23 then
        merge[s].failure_loss[p] := false;
      end;
      if merge[s].rejoin[p] then
        if merge[s].rejoin_passed[p] then
          merge[s].lost_next := true;
        end;
        clear_rejoin(s, p);
      else
        merge[s].resume_ahead[p] := false;
        if !merge[s].resync_hold then
          if merge[s].late_count = LATE_LIMIT-1 then
            merge[s].synchronized := false;
            merge[s].late_count := 0;
            merge[s].sync_sent := true;
            start_hold(s, p);
          else
            merge[s].late_count := merge[s].late_count + 1;
          end;
        end;
      end;
    end;
  case REJOIN:
    -- A report ahead of the round expected next on the plane leaves a
    -- rejoining plane rejoining until the pick reads the reported cell. The
    -- report names the head of the queue, so on a plane that the source
    -- never left the cells before it are lost.
    r := events[p].round;
    if p < merge[s].plane then
      d := distance(next_round(merge[s].round), r);
    else
      d := distance(merge[s].round, r);
    end;
    if d > 0 & merge[s].synchronized & MUTANT != 4 then
      if merge[s].rejoin[p] | MUTANT != 20 then
        merge[s].resume_ahead[p] := true;
      end;
    else
      if merge[s].rejoin[p] & merge[s].rejoin_passed[p]
         & merge[s].synchronized then
        merge[s].plane_loss[p] := true;
      end;
      clear_rejoin(s, p);
      merge[s].failure_loss[p] := false;
    end;
    -- An owed report may name a cell stored before the broadcast
    if events[p].proof & keep_proof then
      record_report(s, p, r);
    end;
  case PROOF:
    if keep_proof then
      record_report(s, p, events[p].round);
    end;
  end;
  undefine events[p];
  events[p].valid := false;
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

function target_round(s : Source) : Round;
begin
  if target_plane(s) < sources[s].plane then
    return next_round(sources[s].round);
  end;
  return sources[s].round;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "empty"
  for s : Source do
    sources[s].plane := 0;
    sources[s].round := 0;
    sources[s].sent := 0;
    for q : Plane do
      sources[s].in_service[q] := true;
      slices[q][s].fresh := false;
      slices[q][s].failure := false;
      slices[q][s].resume_wait := false;
      slices[q][s].epoch := false;
      slices[q][s].store_owed := false;
      slices[q][s].old_queue := false;
      slices[q][s].late_owed := false;
      slices[q][s].left_behind := false;
      slices[q][s].old_sequence := false;
      slices[q][s].settling := false;
    end;
    undefine merge[s];
    retire(s);
    if START_RESET = 1 then
      merge[s].synchronized := false;
      view[s].synchronized := false;
      for q : Plane do
        slices[q][s].fresh := true;
      end;
    end;
  end;
  for p : Plane do
    undefine links[p].cells;
    links[p].count := 0;
    plane_down[p] := false;
    link_failed[p] := false;
    failover[p] := IDLE;
    last_ended[p] := false;
    for s : Source do
      undefine queues[p][s].cells;
      queues[p][s].count := 0;
      queues[p][s].last_round := 0;
    end;
    undefine events[p];
    events[p].valid := false;
  end;
  faults := 0;
  downs := 0;
  losses := 0;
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
    & (jumped | !merge[s].synchronized
       | distance(merge[s].round, target_round(s)) <= AHEAD_LIMIT)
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

    ledger[s].plane_of[sources[s].sent] := p;
    ledger[s].deferrable[sources[s].sent] := merge[s].rejoin[p];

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
      sources[s].sent < CELLS & !link_failed[q] & !plane_down[q]
      & !sources[s].in_service[q]
      & (sources[s].plane = 0
         | forall p : Plane do
             p >= sources[s].plane -> !sources[s].in_service[p]
           endforall)
    ==>
    begin
      if sources[s].plane != 0 then
        sources[s].plane := 0;
        sources[s].round := next_round(sources[s].round);
      end;
      sources[s].in_service[q] := true;
      if ledger[s].watch then
        ledger[s].allowed := ledger[s].allowed + RESUME_ALLOWANCE;
      end;
    end;

  end;

  -- A source that lost step restarts its rounds far from the merge, once in
  -- a run. Cells sent before a forward jump lie far behind the new position.
  rule "fault: source rounds jump"
    FAULT_ROUND_JUMP = 1 & faults < FAULTS & !jumped & sources[s].sent < CELLS
  ==>
  begin
    faults := faults + 1;
    jumped := true;
    sources[s].round := (sources[s].round + JUMP_ROUNDS) % ROUNDS;
  end;

end;

-- ----------------------------------------------------------------------------
-- Planes
-- ----------------------------------------------------------------------------

ruleset p : Plane do

  rule "fault: cell lost on the link"
    FAULT_CELL_LOSS = 1 & faults < FAULTS & losses < LOSS_TIMES
    & links[p].count > 0
    & (FIRST_LOSS = 0
       | forall m : Sequence do
           m < links[p].cells[0].sequence
           -> ledger[links[p].cells[0].source].plane_of[m] != p
         endforall)
  ==>
  begin
    faults := faults + 1;
    losses := losses + 1;
    pop_link(p);
    collapse();
  end;

  rule "fault: plane goes down"
    FAULT_PLANE_DOWN = 1 & (DOWN_PLANE < 0 | p = DOWN_PLANE)
    & faults < FAULTS & downs < DOWN_TIMES & !plane_down[p]
    & (DOWN_PLANE >= 0 | forall q : Plane do !plane_down[q] endforall)
  ==>
  begin
    faults := faults + 1;
    downs := downs + 1;
    plane_down[p] := true;
    undefine links[p].cells;
    links[p].count := 0;
    collapse();
  end;

  -- The liveness timer outlasts the event period, so the event register of
  -- the plane has been served. It also outlasts a broadcast, the purge of a
  -- head that an advance passed and the report of its late drop.
  rule "liveness timer declares the plane failed"
    plane_down[p] & !link_failed[p] & !events[p].valid
    & forall s : Source do
        in_step(s) & !purge_owed(s)
        & forall q : Plane do !(slices[q][s].late_owed & MUTANT != 24) endforall
      endforall
  ==>
  begin
    link_declared(p);
    failover[p] := RUNNING;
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
    arm_when_stopped();
    collapse();
  end;

  rule "failover timer runs out"
    failover_due(p)
  ==>
  begin
    failover_runs_out(p);
    collapse();
  end;

  -- The fabric restores a plane only after every source has stopped using
  -- it, unless the outage was too short to be declared or the sources keep
  -- it. The first keepalive clears link_failed at once, before any source
  -- resumes the plane.
  rule "plane repaired"
    plane_down[p]
    & (!link_failed[p] & SHORT_OUTAGE = 1
       | link_failed[p] & (dropped_by_all(p) | KEEP_ON_RECOVERY = 1))
  ==>
  begin
    plane_down[p] := false;
    if link_failed[p] then
      link_recovered(p);
    end;
    arm_when_stopped();
  end;

  -- Enqueue in the write cycle. The merge has served the previous event of
  -- this slice by then, because it samples every slice once a period.
  rule "slice enqueues a cell"
    links[p].count > 0 & !events[p].valid & (!late_owed_any(p) | MUTANT = 24)
  ==>
  begin
    enqueue_cell(p, false);
    settle_all(p);
    collapse();
  end;

  ruleset s : Source do

    -- A head that an advance passed is reported as a late drop, unless a
    -- synchronization left it behind
    rule "slice purges a head outside the window"
      purge_due(p, s)
    ==>
    var passed : boolean;
    begin
      passed := late(head_distance(p, s)) & !slices[p][s].left_behind;
      pop_head(p, s);
      if passed then
        slices[p][s].late_owed := true;
      end;
      collapse();
    end;

    -- An owed late drop goes out in the next write cycle, whether or not a
    -- cell arrives in it
    rule "slice reports an owed late drop"
      !events[p].valid & slices[p][s].late_owed
    ==>
    begin
      slices[p][s].late_owed := false;
      load_late(p, s);
      collapse();
    end;

    rule "slice reports an owed late drop ahead of an arriving cell"
      MUTANT != 24
      & links[p].count > 0 & !events[p].valid & slices[p][s].late_owed
    ==>
    begin
      slices[p][s].late_owed := false;
      enqueue_cell(p, true);
      load_late(p, s);
      settle_all(p);
      collapse();
    end;

    -- In a write cycle without an event of its own, a slice reports a queued
    -- cell of an unsynchronized source as a resynchronization request
    rule "slice reports a queued cell of an unsynchronized source"
      MUTANT != 2
      & queues[p][s].count > 0 & !events[p].valid & !view[s].synchronized
      & !late_owed_any(p)
    ==>
    begin
      load_event(p);
      events[p].kind := SYNC_STORED;
      events[p].source := s;
      events[p].round := queues[p][s].cells[0].round;
      events[p].before_failover := false;
      events[p].before_hold := stale_hold(s);
      events[p].before_sync := before_guard(p, s);
    end;

    -- An owed rejoin report carries the head round. With mutant 18 an
    -- emptied queue gives any round, as a head loaded from the last link
    -- word would.
    ruleset r : Round do
      rule "slice reports an owed rejoin"
        !events[p].valid & rejoin_owed(p, s)
        & !slices[p][s].late_owed & (!late_owed_any(p) | MUTANT = 24)
        & (MUTANT = 18 & queues[p][s].count = 0 | r = report_round(p, s))
      ==>
      begin
        if head_hidden(p, s) then
          slices[p][s].resume_wait := true;
        end;
        slices[p][s].fresh := false;
        slices[p][s].failure := false;
        slices[p][s].store_owed := false;
        load_event(p);
        events[p].kind := REJOIN;
        events[p].owed := true;
        events[p].source := s;
        events[p].round := r;
        events[p].before_failover := false;
        events[p].before_hold := stale_hold(s);
        events[p].before_sync := before_guard(p, s);
        collapse();
      end;
    end;

  end;

  rule "merge serves a slice event"
    event_servable(p)
  ==>
  begin
    serve_event(p, true);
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

    -- A synchronization that sets the source clears the position bit and
    -- starts the slice's hold. Heads behind the new position are left
    -- behind.
    if merge[s].sync_sent then
      merge[s].sync_sent := false;
      for q : Plane do
        slices[q][s].resume_wait := false;
        slices[q][s].old_sequence := view[s].synchronized & MUTANT != 29;
        slices[q][s].settling := view[s].synchronized & MUTANT != 29;
        slices[q][s].left_behind := view[s].synchronized & purge_due(q, s);
      end;
    end;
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

  -- Two edges after the broadcast, in every slice at once. A plane whose
  -- tail lies far behind the new position has carried only the sequence
  -- from before a forward jump.
  rule "slices make the settle check"
    exists p : Plane do slices[p][s].settling endexists
  ==>
  begin
    for p : Plane do
      if slices[p][s].settling then
        settle(p, s);
      end;
    end;
  end;

  -- The slices' holds start together and cover the skew, so they may end
  -- once the cells of the source that were on a link when the request was
  -- taken have arrived. The model keeps a hold only while the old-sequence
  -- bit is set.
  rule "slice synchronization holds end"
    exists p : Plane do slices[p][s].old_sequence endexists
    & forall p : Plane do
        !slices[p][s].settling
        & forall i : 0..LINK_DEPTH-1 do
            !(i < links[p].count & links[p].cells[i].source = s
              & links[p].cells[i].before_hold)
          endforall
      endforall
  ==>
  begin
    for p : Plane do
      slices[p][s].old_sequence := false;
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Pick, read and output
-- ----------------------------------------------------------------------------

-- Slot of source s on its effective plane. A read finds the cell or a gap.
-- The slot takes its marks before the pick changes any.
procedure make_slot(s : Source; forced : boolean);
var e : Plane;
    r : Round;
    flagged : boolean;
    rejoin_slot : boolean;
    marked : boolean;
    resume_read : boolean;
    found : boolean;
    n : Sequence;
begin
  e := effective_plane(s);
  r := effective_round(s, e);
  flagged := slot_loss(s, e);
  rejoin_slot := merge[s].rejoin[e];
  marked := merge[s].failure_loss[e];
  resume_read := !forced & merge[s].resume_ahead[e];
  found := !forced & queues[e][s].count > 0;
  if found then
    found := queues[e][s].cells[0].round = r;
  end;
  record_passes(s, e, forced);

  if found then
    n := queues[e][s].cells[0].sequence;
    pop_head(e, s);
    deliver(s, n, e, flagged);
  else
    empty_slot(s, flagged, rejoin_slot, marked, forced);
  end;

  if resume_read then
    clear_rejoin(s, e);
    merge[s].failure_loss[e] := false;
  end;

  -- A gap read on a rejoin slot
  if !forced & !found & rejoin_slot then
    if merge[s].rejoin[e] then
      merge[s].rejoin_passed[e] := true;
    elsif merge[s].synchronized then
      merge[s].plane_loss[e] := true;
    end;
  end;

  -- Failover proof reached
  if merge[s].proof_valid
     & at_or_past(r, e, merge[s].proof_round, merge[s].proof_plane) then
    reach_point(s);
  end;

  note_position(s, r, e);
  advance(s, e, r);
end;

-- The sync guard holds the source back until every slice has made its
-- settle check and served the event that it loaded before then
function guarded(s : Source) : boolean;
begin
  return exists p : Plane do
           events[p].valid & events[p].source = s & events[p].before_sync
           | slices[p][s].settling
         endexists;
end;

function ready_pick(s : Source) : boolean;
begin
  return merge[s].synchronized & in_step(s) & !guarded(s) & !purge_far(s)
       & has_effective(s) & head_ready(effective_plane(s), s);
end;

-- A cell that the slot would read is still on its link
function cell_on_link(s : Source) : boolean;
var e : Plane;
begin
  e := effective_plane(s);
  return exists i : 0..LINK_DEPTH-1 do
           i < links[e].count & links[e].cells[i].source = s
           & distance(effective_round(s, e), links[e].cells[i].round) <= 0
         endexists;
end;

-- Any timeout value: the slot is forced whenever the timer could run. The
-- shortest timeout (16 cycles) outlasts the event period, so no event of
-- the source is still waiting or owed. Mutant 24 lets an owed late drop
-- wait, so the slot does not wait for it.
function forced_pick(s : Source) : boolean;
begin
  return merge[s].synchronized & in_step(s) & !guarded(s) & !purge_far(s)
       & has_effective(s) & !(LONG_TIMEOUT = 1 & cell_on_link(s))
       & forall p : Plane do
           !(events[p].valid & events[p].source = s)
           & !(slices[p][s].late_owed & MUTANT != 24)
         endforall
       & !head_ready(effective_plane(s), s)
       & (ready_elsewhere(effective_plane(s), s)
          | MUTANT != 13 & exists q : Plane do merge[s].resume_ahead[q] endexists);
end;

-- A source whose every plane is skipped while a plane waits for a reported
-- round ahead is stepped over those planes by forced slots
function step_pick(s : Source) : boolean;
begin
  return merge[s].synchronized & in_step(s) & !guarded(s) & !purge_far(s)
       & stuck(s) & !(LONG_TIMEOUT = 1 & cell_on_link(s));
end;

function reaches_point(s : Source) : boolean;
var e : Plane;
begin
  if !merge[s].proof_valid | !has_effective(s) then
    return false;
  end;
  e := effective_plane(s);
  return at_or_past(effective_round(s, e), e,
                    merge[s].proof_round, merge[s].proof_plane);
end;

ruleset s : Source do

  rule "merge picks a ready source"
    ready_pick(s)
  ==>
  begin
    make_slot(s, false);
    collapse();
  end;

  rule "merge forces a slot after the timeout"
    NO_TIMEOUT = 0 & forced_pick(s)
  ==>
  begin
    make_slot(s, true);
    collapse();
  end;

  rule "merge steps a stuck source"
    step_pick(s)
  ==>
  begin
    make_slot(s, true);
    collapse();
  end;

end;

-- ----------------------------------------------------------------------------
-- Steps that share an edge
-- ----------------------------------------------------------------------------

-- A report with the proof bit served at the edge at which a failover timer
-- runs out records nothing. The failover broadcast that follows makes the
-- slices report the source again.
ruleset p : Plane; q : Plane do

  rule "failover timer runs out as a report with the proof bit is served"
    failover_due(p) & event_servable(q)
    & events[q].proof
  ==>
  begin
    serve_event(q, false);
    failover_runs_out(p);
    collapse();
  end;

end;

-- A pick reaches the proof point one edge after it is made, and a report
-- of the source with the proof bit served at that edge records nothing, with
-- no broadcast to follow. A reach and a timer that run out at one edge act
-- as the pick followed by the timer, so they need no rule of their own.
-- Mutants 26 and 27 restore the old edge.
ruleset s : Source; p : Plane do

  rule "merge reaches the proof point as a report with the proof bit is served"
    events[p].valid & events[p].source = s
    & events[p].proof & event_servable(p)
    & (ready_pick(s) | step_pick(s)) & reaches_point(s)
  ==>
  begin
    make_slot(s, !ready_pick(s));
    serve_event(p, false);
    collapse();
  end;

  rule "merge reaches the proof point as a failover timer runs out"
    (MUTANT = 26 | MUTANT = 27)
    & failover_due(p) & (ready_pick(s) | forced_pick(s) | step_pick(s))
    & reaches_point(s)
  ==>
  var kept : MergeState;
  begin
    kept := merge[s];
    if MUTANT = 26 then
      failover[p] := IDLE;
    end;
    make_slot(s, !ready_pick(s));
    failover[p] := ARMED;
    if MUTANT = 27 then
      merge[s].proof_armed := kept.proof_armed;
      merge[s].proof_valid := kept.proof_valid;
      merge[s].proof_stale := kept.proof_stale;
      if kept.proof_valid then
        merge[s].proof_round := kept.proof_round;
        merge[s].proof_plane := kept.proof_plane;
      end;
      clear_later(s);
      if kept.later_valid then
        merge[s].later_valid := true;
        merge[s].later_round := kept.later_round;
        merge[s].later_plane := kept.later_plane;
      end;
    end;
    failover_runs_out(p);
    collapse();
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
      if queues[p][s].count > 0 | slices[p][s].late_owed then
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
