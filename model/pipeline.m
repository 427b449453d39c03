-- ============================================================================
-- pipeline.m  Pick to head-ready pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PLANES      : 2;
  PHASES      : 8;
  ADDRESSES   : 2;
  ROUNDS      : 8;
  ACCEPT_SPAN : 3;
  IN_FLIGHT   : 5;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Plane    : 0..PLANES-1;
  Phase    : 0..PHASES-1;
  Address  : 0..ADDRESSES-1;
  Round    : 0..ROUNDS-1;
  Distance : -(ROUNDS/2)..(ROUNDS/2)-1;
  Depth    : 0..ADDRESSES;

  Slot : record
    valid : boolean;
    plane : Plane;
    round : Round;
  end;

  Request : record
    valid : boolean;
    round : Round;
  end;

  Broadcast : record
    valid : boolean;
    plane : Plane;
    round : Round;
  end;

  -- SRAM outputs after the edge that sampled the head address
  ReadStage : record
    valid      : boolean;
    round      : Round;
    cell_round : Round;
    next       : Address;
    next_round : Round;
  end;

  LinkWord : record
    next       : Address;
    next_round : Round;
  end;

  Slice : record
    phase      : Phase;
    request    : Request;
    broadcast  : Broadcast;
    read       : ReadStage;
    expected   : Round;
    valid      : boolean;
    head       : Address;
    tail       : Address;
    head_round : Round;
    tail_round : Round;
    depth      : Depth;
    free       : array [Address] of boolean;
    link       : array [Address] of LinkWord;
    cell_round : array [Address] of Round;
    head_ready : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  phase        : Phase;
  plane        : Plane;
  round        : Round;
  slots        : array [0..IN_FLIGHT-1] of Slot;
  merge_ready  : array [Plane] of boolean;
  slices       : array [Plane] of Slice;

  -- Round of the next cell that each plane brings, in order
  arrival      : array [Plane] of Round;

-- ----------------------------------------------------------------------------
-- Helpers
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

function in_flight(p : Plane) : boolean;
begin
  for i : 0..IN_FLIGHT-1 do
    if slots[i].valid & slots[i].plane = p then
      return true;
    end;
  end;
  return false;
end;

function has_free(p : Plane) : boolean;
begin
  for a : Address do
    if slices[p].free[a] then
      return true;
    end;
  end;
  return false;
end;

function free_count(p : Plane) : Depth;
var count : Depth;
begin
  count := 0;
  for a : Address do
    if slices[p].free[a] then
      count := count + 1;
    end;
  end;
  return count;
end;

function lowest_free(free : array [Address] of boolean) : Address;
begin
  for a : Address do
    if free[a] then
      return a;
    end;
  end;
  error "no free cell address";
end;

-- The write happens at the edge that ends a cycle whose registered phase is p
function writing(p : Plane) : boolean;
begin
  return slices[p].phase = p;
end;

function head_ready_now(p : Plane) : boolean;
var d : Distance;
begin
  if !slices[p].valid then
    return false;
  end;
  d := distance(slices[p].expected, slices[p].head_round);
  return d >= 0 & d < ACCEPT_SPAN;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "after reset"
  phase := 0;
  plane := 0;
  round := 0;
  for i : 0..IN_FLIGHT-1 do
    slots[i].valid := false;
    undefine slots[i].plane;
    undefine slots[i].round;
  end;
  for p : Plane do
    merge_ready[p] := false;
    arrival[p] := 0;
    slices[p].phase := PHASES-1;
    slices[p].request.valid := false;
    undefine slices[p].request.round;
    slices[p].broadcast.valid := false;
    undefine slices[p].broadcast.plane;
    undefine slices[p].broadcast.round;
    slices[p].read.valid := false;
    undefine slices[p].read.round;
    undefine slices[p].read.cell_round;
    undefine slices[p].read.next;
    undefine slices[p].read.next_round;
    slices[p].expected := 0;
    slices[p].valid := false;
    undefine slices[p].head;
    undefine slices[p].tail;
    undefine slices[p].head_round;
    undefine slices[p].tail_round;
    slices[p].depth := 0;
    for a : Address do
      slices[p].free[a] := true;
      undefine slices[p].link[a];
      undefine slices[p].cell_round[a];
    end;
    slices[p].head_ready := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- arrive: the slice that writes at this edge has a staged cell
-- stall: the merge has no credit in this cycle
ruleset arrive : boolean; stall : boolean do
  rule "clock edge"
    !arrive | exists p : Plane do writing(p) & has_free(p) endexists
  ==>
  var old          : array [Plane] of Slice;
      pick         : Slot;
      request      : Request;
      dequeue      : boolean;
      new_address  : Address;
      d            : Distance;
  begin
    old := slices;

    -- Pick
    pick.valid := !stall
                & merge_ready[plane]
                & !in_flight(plane)
                & plane != (phase + 1) % PHASES;
    if pick.valid then
      pick.plane := plane;
      pick.round := round;
    else
      undefine pick.plane;
      undefine pick.round;
    end;

    for p : Plane do
      alias slice : slices[p]; before : old[p] do

        -- Head-ready register from the state before this edge
        slice.head_ready := head_ready_now(p);

        -- Read stage at edge 3
        dequeue := false;
        if before.read.valid then
          assert before.valid & before.head_round = before.read.round
            "read found no cell at the requested round";
          assert !isundefined(before.read.cell_round)
               & before.read.cell_round = before.read.round
            "cell buffer returned the wrong cell";
          dequeue := true;
          if before.depth > 1 then
            assert !isundefined(before.read.next) "stale link word followed";
            assert before.read.next_round = next_round(before.head_round)
                 & before.read.next = before.link[before.head].next
                 & !before.free[before.read.next]
              "stale link word followed";
          end;
        end;

        -- SRAM sample at edge 2
        if before.request.valid then
          assert !writing(p) "read in the write cycle";
          slice.read.valid := true;
          slice.read.round := before.request.round;
          -- An address not written since it was freed reads as undefined
          if before.valid then
            slice.read.cell_round := before.cell_round[before.head];
            if isundefined(before.link[before.head].next) then
              undefine slice.read.next;
              undefine slice.read.next_round;
            else
              slice.read.next := before.link[before.head].next;
              slice.read.next_round := before.link[before.head].next_round;
            end;
          else
            undefine slice.read.cell_round;
            undefine slice.read.next;
            undefine slice.read.next_round;
          end;
        else
          slice.read.valid := false;
          undefine slice.read.round;
          undefine slice.read.cell_round;
          undefine slice.read.next;
          undefine slice.read.next_round;
        end;

        -- Expected round from the broadcast registered at edge 1
        if before.broadcast.valid then
          if p >= before.broadcast.plane then
            slice.expected := before.broadcast.round;
          else
            slice.expected := next_round(before.broadcast.round);
          end;
        end;

        -- Dequeue first, then enqueue at the same edge
        if dequeue then
          slice.free[before.head] := true;
          undefine slice.cell_round[before.head];
          undefine slice.link[before.head];
          if before.depth = 1 then
            slice.valid := false;
            undefine slice.head;
            undefine slice.tail;
            undefine slice.head_round;
            undefine slice.tail_round;
          else
            slice.head := before.read.next;
            slice.head_round := before.read.next_round;
          end;
          slice.depth := before.depth - 1;
        end;

        if arrive & writing(p) then
          d := distance(before.expected, arrival[p]);
          assert d >= 0 & d < ACCEPT_SPAN "arriving cell outside the window";
          -- An address freed at this edge is allocated from the next one on
          new_address := lowest_free(before.free);
          slice.free[new_address] := false;
          slice.cell_round[new_address] := arrival[p];
          if !slice.valid then
            slice.valid := true;
            slice.head := new_address;
            slice.head_round := arrival[p];
          else
            assert distance(before.tail_round, arrival[p]) = 1
              "arriving cell not after the tail";
            slice.link[before.tail].next := new_address;
            slice.link[before.tail].next_round := arrival[p];
          end;
          slice.tail := new_address;
          slice.tail_round := arrival[p];
          slice.depth := slice.depth + 1;
          arrival[p] := next_round(arrival[p]);
        end;

        -- Request, broadcast and phase registered at the pins (edge 1)
        request.valid := slots[0].valid & slots[0].plane = p;
        slice.request.valid := request.valid;
        if request.valid then
          slice.request.round := slots[0].round;
        else
          undefine slice.request.round;
        end;
        slice.broadcast.valid := slots[0].valid;
        if slots[0].valid then
          if slots[0].plane = PLANES-1 then
            slice.broadcast.plane := 0;
            slice.broadcast.round := next_round(slots[0].round);
          else
            slice.broadcast.plane := slots[0].plane + 1;
            slice.broadcast.round := slots[0].round;
          end;
        else
          undefine slice.broadcast.plane;
          undefine slice.broadcast.round;
        end;
        slice.phase := phase;

        -- Merge registers the slice's head-ready bit
        merge_ready[p] := before.head_ready;
      end;
    end;

    -- Advance and slot shift register (edge 0)
    for i : 1..IN_FLIGHT-1 do
      slots[IN_FLIGHT-i] := slots[IN_FLIGHT-i-1];
    end;
    slots[0] := pick;
    if pick.valid then
      if plane = PLANES-1 then
        plane := 0;
        round := next_round(round);
      else
        plane := plane + 1;
      end;
    end;
    phase := (phase + 1) % PHASES;
  end;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "depth matches the free map"
  forall p : Plane do
    slices[p].depth = ADDRESSES - free_count(p)
    & slices[p].valid = (slices[p].depth > 0)
  endforall;

invariant "link word of the head names the tail"
  forall p : Plane do
    slices[p].depth = 2
      -> slices[p].link[slices[p].head].next = slices[p].tail
       & slices[p].link[slices[p].head].next_round = slices[p].tail_round
  endforall;

-- A head behind the expected round with no read of it in flight would be
-- purged, and no cell is lost in this model.
invariant "no head left behind"
  forall p : Plane do
    slices[p].valid & !slices[p].request.valid & !slices[p].read.valid
      -> distance(slices[p].expected, slices[p].head_round) >= 0
  endforall;

liveness "the merge keeps picking"
  slots[0].valid;
