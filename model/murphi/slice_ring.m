-- ============================================================================
-- slice_ring.m   Delay ring insert and drain, cycle by cycle
-- ============================================================================

const
  SLOTS        : 4;       -- tick slots, 16 in the design
  ROWS         : 4;       -- ring rows, 64
  ROW_EVENTS   : 2;       -- positions in a row, 12
  LANES        : 2;       -- expansion and drain lanes, 4
  GROUPS       : 1;       -- ROW_EVENTS / LANES, 3
  CREDITS      : 2;       -- event credits a lane, 6
  TICK_GAP     : 2;       -- fewest cycles between tick advances, 32
  SINCE_MAX    : 1;       -- edges since an advance that the drain must tell
  STEP_KINDS   : 6;       -- 3 slot offsets x LANES lane counts
  TAKE_KINDS   : 3;       -- 2^LANES - 1 lane masks
  TAKE_WITHIN  : 3;       -- ticks within which the core takes an event, 15

  -- rules under test, each set as the specification or the model decides
  OPEN_DELAY   : 2;       -- edges from T advance to the first read of slot T
  BUSY_WAITING : true;    -- a step into a slot that waits for its drain is dropped
  READ_ON_SEND : true;    -- next row is read with the send of the last group
  HEAD_FOLLOWS : true;    -- the drain moves the slot head as rows return
  STALE_FLUSH  : false;   -- top drops buffered events whose slot came round

type
  slot_t   : 0..SLOTS-1;
  row_t    : scalarset(ROWS);
  pos_t    : 0..ROW_EVENTS-1;
  lane_t   : 0..LANES-1;
  group_t  : 0..GROUPS-1;
  count_t  : 0..ROWS*ROW_EVENTS;
  rows_t   : 0..ROWS;
  credit_t : 0..CREDITS;
  entry_t  : 0..CREDITS-1;
  since_t  : 0..SINCE_MAX;
  phase_t  : enum { WAITING, CLOSING, READING };

  -- An event is held as the number of ticks until it is due, negative once
  -- its tick has passed, which names both its slot and its round. Neuron
  -- and weight play no part in the checks.
  due_t    : -SLOTS..SLOTS-1;

  slot_rec : record
    head    : row_t;
    tail    : row_t;
    rows    : rows_t;
    count   : count_t;
    pending : boolean;
  end;

  write_rec : record
    row : row_t;
    pos : pos_t;
    due : due_t;
  end;

  buffer_rec : record
    count : credit_t;
    due   : array [entry_t] of due_t;
    stale : boolean;
  end;

var
  since_tick   : since_t;

  -- ring tables. slot[k] is the slot of tick T + k, and the table turns by
  -- one at each tick advance, so T itself is not kept. Every index below
  -- that names a slot counts from T in the same way.
  slot         : array [slot_t] of slot_rec;
  next_row     : array [row_t] of row_t;
  free_head    : row_t;
  free_tail    : row_t;
  free_count   : rows_t;

  -- ring banks and bank write register
  bank         : array [row_t] of array [pos_t] of due_t;
  bank_write   : array [lane_t] of write_rec;

  -- drain
  drain_slot   : slot_t;
  drain_phase  : phase_t;
  drain_first  : boolean;
  drain_group  : group_t;
  drain_data   : array [pos_t] of due_t;
  drain_next   : row_t;

  -- event lanes to the core, top buffers included
  credit       : array [lane_t] of credit_t;
  lane_buffer  : array [lane_t] of buffer_rec;

-- ============================================================================
-- Functions
-- ============================================================================

function slot_of(due : due_t) : slot_t;
begin
  return (SLOTS + due) % SLOTS;
end;

-- Due value of the events of slot s in the round that is pending now.
function round_due(s : slot_t) : due_t;
begin
  return -((SLOTS - s) % SLOTS);
end;

-- Work measure that every cycle must lower while T holds, no step arrives
-- and the core takes every buffered event. Because it cannot go below zero,
-- the drain then finishes every pending slot.
function work_left() : 0..255;
var
  work : 0..255;
begin
  work := SINCE_MAX - since_tick;
  if drain_phase = WAITING then
    work := work + 2;
  else
    work := work + 1;
  end;
  for s : slot_t do
    if slot[s].pending then
      work := work + 4 + 2 * slot[s].count;
    end;
  end;
  for l : lane_t do
    work := work + lane_buffer[l].count;
  end;
  return work;
end;

function work_pending() : boolean;
begin
  return exists s : slot_t do slot[s].pending end
    | exists l : lane_t do lane_buffer[l].count > 0 end;
end;

function lane_taken(take : 0..TAKE_KINDS; l : lane_t) : boolean;
var
  mask : 0..TAKE_KINDS;
begin
  mask := take;
  for i : lane_t do
    if i < l then
      mask := mask / 2;
    end;
  end;
  return mask % 2 = 1;
end;

function ages(due : due_t) : due_t;
begin
  if due > -SLOTS then
    return due - 1;
  end;
  return due;
end;

function slot_owns(s : slot_t; r : row_t) : boolean;
var
  walk : row_t;
begin
  if slot[s].rows = 0 then
    return false;
  end;
  walk := slot[s].head;
  for i : 1..ROWS do
    if i <= slot[s].rows then
      if walk = r then
        return true;
      end;
      if i < slot[s].rows then
        walk := next_row[walk];
      end;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Free list
-- ============================================================================

-- The free list is linked through next_row like the slots, so a discarded
-- slot goes back in one cycle. Returned rows lose their contents.
procedure free_push(r : row_t);
begin
  if free_count = 0 then
    free_head := r;
  else
    next_row[free_tail] := r;
  end;
  free_tail := r;
  undefine next_row[r];
  undefine bank[r];
  free_count := free_count + 1;
end;

procedure free_pop(var r : row_t);
begin
  r := free_head;
  if free_count = 1 then
    undefine free_head;
    undefine free_tail;
  else
    free_head := next_row[r];
  end;
  undefine next_row[r];
  free_count := free_count - 1;
end;

procedure free_splice(s : slot_t);
var
  walk : row_t;
begin
  if slot[s].rows > 0 then
    assert free_count + slot[s].rows <= ROWS "discard returns rows that are already free";
    walk := slot[s].head;
    for i : 1..ROWS do
      if i <= slot[s].rows then
        undefine bank[walk];
        if i < slot[s].rows then
          walk := next_row[walk];
        end;
      end;
    end;
    if free_count = 0 then
      free_head := slot[s].head;
    else
      next_row[free_tail] := slot[s].head;
    end;
    free_tail := slot[s].tail;
    free_count := free_count + slot[s].rows;
  end;
  undefine slot[s].head;
  undefine slot[s].tail;
  slot[s].rows := 0;
  slot[s].count := 0;
end;

-- ============================================================================
-- Drain procedures
-- ============================================================================

procedure drain_idle();
begin
  drain_phase := WAITING;
  undefine drain_first;
  undefine drain_group;
  undefine drain_data;
  undefine drain_next;
end;

-- Read the next row of the drain slot into the read register and return the
-- row. landing holds the bank writes sampled at the same edge.
procedure drain_read(landing : array [lane_t] of write_rec; first : boolean);
var
  r : row_t;
begin
  if HEAD_FOLLOWS | first then
    r := slot[drain_slot].head;
  else
    r := drain_next;
  end;

  for l : lane_t do
    if !isundefined(landing[l].row) then
      assert landing[l].row != r "bank read and write meet on one row";
    end;
  end;
  for p : pos_t do
    assert isundefined(drain_data[p]) "read register reloaded while it holds unsent events";
  end;

  if HEAD_FOLLOWS then
    if slot[drain_slot].rows = 1 then
      undefine slot[drain_slot].head;
      undefine slot[drain_slot].tail;
    else
      slot[drain_slot].head := next_row[r];
    end;
    slot[drain_slot].rows := slot[drain_slot].rows - 1;
  else
    if r = slot[drain_slot].tail then
      undefine drain_next;
    else
      drain_next := next_row[r];
    end;
  end;

  drain_data := bank[r];
  free_push(r);
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "core reset"
  since_tick := SINCE_MAX;

  for s : slot_t do
    undefine slot[s].head;
    undefine slot[s].tail;
    slot[s].rows := 0;
    slot[s].count := 0;
    slot[s].pending := false;
  end;
  undefine next_row;
  undefine bank;
  undefine bank_write;
  undefine free_head;
  undefine free_tail;
  free_count := 0;
  for r : row_t do
    free_push(r);
  end;

  drain_slot := 1;
  drain_idle();

  for l : lane_t do
    credit[l] := CREDITS;
    lane_buffer[l].count := 0;
    undefine lane_buffer[l].due;
    lane_buffer[l].stale := false;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- Step 0 leaves the tail-update stage idle. Step k > 0 is a step for slot
-- T + offset, offset 1 to 3, with 1 to LANES valid lanes. A late step
-- changes no state and is left out. take is the mask of lanes on which the
-- core takes the buffered event in this cycle.
--
-- The core can stall a lane, but takes an event at once when it is
-- TAKE_WITHIN ticks old. T can advance at any edge that the gap allows, and
-- that advance would carry the event past the interface limit.
ruleset step : 0..STEP_KINDS; advance : boolean; take : 0..TAKE_KINDS do
rule "clock edge"
  (!advance | since_tick >= TICK_GAP - 1)
  & forall l : lane_t do
      (lane_taken(take, l) -> lane_buffer[l].count > 0)
      & (lane_buffer[l].count > 0 & lane_buffer[l].due[0] <= -TAKE_WITHIN
         -> lane_taken(take, l))
    end
==>
var
  discard   : boolean;
  held      : boolean;
  empty     : boolean;
  opening   : boolean;
  sending   : boolean;
  carry     : 0..LANES;
  landing   : array [lane_t] of write_rec;
  offset    : 1..SLOTS-1;
  valid     : 1..LANES;
  target    : slot_t;
  fill      : count_t;
  room      : 0..ROW_EVENTS;
  old_tail  : row_t;
  new_row   : row_t;
  written   : 0..LANES;
  event     : due_t;
  turned    : slot_rec;
  quiet     : boolean;
  before    : 0..255;
begin
  quiet := !advance & step = 0 & forall l : lane_t do
             lane_taken(take, l) = (lane_buffer[l].count > 0)
           end & work_pending();
  before := work_left();

  -- ------------------------------------------------------------------------
  -- Decisions on the state before the edge
  -- ------------------------------------------------------------------------

  discard := advance & slot[1].pending;

  -- The drain makes no move at an edge that discards its own slot.
  held := discard & drain_slot = 1;

  opening := !held
    & drain_phase = WAITING
    & slot[drain_slot].pending
    & (drain_slot != 0 | since_tick >= OPEN_DELAY - 1);
  empty := slot[drain_slot].count = 0;

  sending := false;
  carry := 0;
  if !held & drain_phase = READING then
    if slot[drain_slot].count < LANES then
      carry := slot[drain_slot].count;
    else
      carry := LANES;
    end;
    sending := true;
    for l : lane_t do
      if l < carry & credit[l] = 0 then
        sending := false;
      end;
      if drain_first & credit[l] != CREDITS then
        sending := false;
      end;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Bank write register lands
  -- ------------------------------------------------------------------------

  landing := bank_write;
  undefine bank_write;
  for l : lane_t do
    if !isundefined(landing[l].row) then
      assert slot_owns(slot_of(landing[l].due), landing[l].row)
        "write lands in a row that its slot does not own";
      assert isundefined(bank[landing[l].row][landing[l].pos])
        "write overwrites a live event";
      bank[landing[l].row][landing[l].pos] := landing[l].due;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Core takes events
  -- ------------------------------------------------------------------------

  for l : lane_t do
    if lane_taken(take, l) then
      event := lane_buffer[l].due[0];
      if !lane_buffer[l].stale then
        assert event <= 0 & event > -SLOTS
          "core accepts an event early or a full ring late";
      end;
      for e : entry_t do
        if e < lane_buffer[l].count - 1 then
          lane_buffer[l].due[e] := lane_buffer[l].due[e + 1];
        end;
      end;
      undefine lane_buffer[l].due[lane_buffer[l].count - 1];
      lane_buffer[l].count := lane_buffer[l].count - 1;
      if lane_buffer[l].count = 0 then
        lane_buffer[l].stale := false;
      end;
      assert credit[l] < CREDITS "credit returns to a full counter";
      credit[l] := credit[l] + 1;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Tail update
  -- ------------------------------------------------------------------------

  if step > 0 then
    offset := (step - 1) / LANES + 1;
    valid := (step - 1) % LANES + 1;
    target := offset;

    if slot[target].pending
       & (BUSY_WAITING | (target = drain_slot & drain_phase != WAITING)) then
      cover "step into a waiting slot dropped behind a stalled drain"
        drain_phase = READING
        & drain_slot = 1
        & target = 2;
    else
      fill := slot[target].count;
      if fill % ROW_EVENTS = 0 then
        room := 0;
      else
        room := ROW_EVENTS - fill % ROW_EVENTS;
      end;

      if slot[target].rows > 0 then
        old_tail := slot[target].tail;
      end;
      written := valid;
      if valid > room then
        if free_count = 0 then
          written := room;
          cover "lanes dropped on an empty free list" true;
        else
          free_pop(new_row);
          if slot[target].rows = 0 then
            slot[target].head := new_row;
          else
            next_row[old_tail] := new_row;
          end;
          slot[target].tail := new_row;
          slot[target].rows := slot[target].rows + 1;
        end;
      end;

      for l : lane_t do
        if l < written then
          if l < room then
            bank_write[l].row := old_tail;
          else
            bank_write[l].row := new_row;
          end;
          bank_write[l].pos := (fill + l) % ROW_EVENTS;
          bank_write[l].due := offset;
        end;
      end;
      slot[target].count := fill + written;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Drain
  -- ------------------------------------------------------------------------

  if !held & drain_phase = CLOSING then
    slot[drain_slot].pending := false;
    drain_slot := (drain_slot + 1) % SLOTS;
    drain_idle();

  elsif opening then
    cover "slot T opened at the earliest edge"
      drain_slot = 0 & since_tick = OPEN_DELAY - 1;
    if empty then
      drain_phase := CLOSING;
    else
      drain_phase := READING;
      drain_group := 0;
      drain_first := true;
      drain_read(landing, true);
    end;

  elsif sending then
    for l : lane_t do
      if l < carry then
        event := drain_data[drain_group * LANES + l];
        assert !isundefined(event) "drain sends an event that was never written";
        assert event = round_due(drain_slot) "drain sends an event of another slot or round";
        lane_buffer[l].due[lane_buffer[l].count] := event;
        lane_buffer[l].count := lane_buffer[l].count + 1;
        credit[l] := credit[l] - 1;
        undefine drain_data[drain_group * LANES + l];
      end;
    end;
    slot[drain_slot].count := slot[drain_slot].count - carry;
    drain_first := false;
    if slot[drain_slot].count = 0 then
      if HEAD_FOLLOWS then
        assert slot[drain_slot].rows = 0 "slot ends its drain still owning rows";
      else
        undefine slot[drain_slot].head;
        undefine slot[drain_slot].tail;
        slot[drain_slot].rows := 0;
      end;
      slot[drain_slot].pending := false;
      drain_slot := (drain_slot + 1) % SLOTS;
      drain_idle();
    elsif drain_group = GROUPS - 1 then
      drain_group := 0;
      drain_read(landing, false);
    else
      drain_group := drain_group + 1;
    end;

  elsif !held & drain_phase = READING & !READ_ON_SEND
        & drain_group = GROUPS - 1 & slot[drain_slot].count > LANES then
    -- next row read in the last group cycle, whether that group is sent or not
    drain_read(landing, false);
    drain_group := 0;
  end;

  -- ------------------------------------------------------------------------
  -- Tick advance
  -- ------------------------------------------------------------------------

  if advance then
    if discard then
      assert drain_slot = 1 "discarded slot is not the drain slot";
      cover "slot discarded in its drain" drain_phase = READING;
      free_splice(1);
      drain_slot := 2;
      drain_idle();
    end;
    slot[1].pending := true;

    if STALE_FLUSH then
      for l : lane_t do
        if lane_buffer[l].count > 0 then
          if slot_of(lane_buffer[l].due[0]) = 1 then
            lane_buffer[l].stale := true;
          end;
        end;
      end;
    end;

    -- every held event is one tick nearer
    for r : row_t do
      for p : pos_t do
        if !isundefined(bank[r][p]) then
          bank[r][p] := ages(bank[r][p]);
        end;
      end;
    end;
    for l : lane_t do
      if !isundefined(bank_write[l].due) then
        bank_write[l].due := ages(bank_write[l].due);
      end;
      for e : entry_t do
        if e < lane_buffer[l].count then
          lane_buffer[l].due[e] := ages(lane_buffer[l].due[e]);
        end;
      end;
    end;
    for p : pos_t do
      if !isundefined(drain_data[p]) then
        drain_data[p] := ages(drain_data[p]);
      end;
    end;

    -- turn the slot table so that slot[0] is the new T
    turned := slot[0];
    for k : slot_t do
      if k < SLOTS - 1 then
        slot[k] := slot[k + 1];
      end;
    end;
    slot[SLOTS - 1] := turned;
    drain_slot := (drain_slot + SLOTS - 1) % SLOTS;
    since_tick := 0;
  elsif since_tick < SINCE_MAX then
    since_tick := since_tick + 1;
  end;

  if quiet then
    assert work_left() < before "drain makes no progress while the core takes every event";
  end;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- One pass over every list, counting each row it meets. A list that does
-- not reach its tail in its own count of rows fails here as well.
function ownership_ok() : boolean;
var
  seen  : array [row_t] of 0..1;
  walk  : row_t;
begin
  for r : row_t do
    seen[r] := 0;
  end;

  if free_count > 0 then
    walk := free_head;
    for i : 1..ROWS do
      if i <= free_count then
        if isundefined(walk) then return false; end;
        if seen[walk] = 1 then return false; end;
        seen[walk] := 1;
        if i < free_count then
          walk := next_row[walk];
        elsif walk != free_tail then
          return false;
        end;
      end;
    end;
  end;

  for s : slot_t do
    if !HEAD_FOLLOWS & s = drain_slot & drain_phase = READING then
      -- the drain's own pointer to the tail holds what the slot still owns
      if !isundefined(drain_next) then
        walk := drain_next;
        for i : 1..ROWS do
          if !isundefined(walk) then
            if seen[walk] = 1 then return false; end;
            seen[walk] := 1;
            if walk = slot[s].tail then
              undefine walk;
            else
              walk := next_row[walk];
            end;
          end;
        end;
      end;
    elsif slot[s].rows > 0 then
      walk := slot[s].head;
      for i : 1..ROWS do
        if i <= slot[s].rows then
          if isundefined(walk) then return false; end;
          if seen[walk] = 1 then return false; end;
          seen[walk] := 1;
          if i < slot[s].rows then
            walk := next_row[walk];
          elsif walk != slot[s].tail then
            return false;
          end;
        end;
      end;
    end;
  end;

  for r : row_t do
    if seen[r] = 0 then return false; end;
  end;
  return true;
end;

function one_tick_at_core() : boolean;
var
  found : boolean;
  due   : due_t;
begin
  found := false;
  for l : lane_t do
    for e : entry_t do
      if e < lane_buffer[l].count then
        if !found then
          due := lane_buffer[l].due[e];
          found := true;
        elsif lane_buffer[l].due[e] != due then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "every row has exactly one owner"
  ownership_ok();

-- Outside its drain a slot holds exactly the rows its count needs.
invariant "slot rows match its count"
  forall s : slot_t do
    (s != drain_slot | drain_phase = WAITING)
    -> slot[s].rows = (slot[s].count + ROW_EVENTS - 1) / ROW_EVENTS
  end;

-- The pending slots run from the drain slot to T, or none is pending and
-- the drain waits for T + 1.
invariant "drain serves the oldest pending slot"
  (drain_slot = 1
   & forall s : slot_t do !slot[s].pending end)
  | forall s : slot_t do
      slot[s].pending
      = ((s + SLOTS - drain_slot) % SLOTS <= (SLOTS - drain_slot) % SLOTS)
    end;

invariant "drain works only on a pending slot"
  drain_phase != WAITING -> slot[drain_slot].pending;

invariant "core sees one tick at a time"
  one_tick_at_core();

invariant "credits match the top buffers"
  forall l : lane_t do credit[l] + lane_buffer[l].count = CREDITS end;
