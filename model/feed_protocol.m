-- Feed protocol model
--
-- The model holds one channel fed by two lanes, which carry its A and B
-- copies. A lane sends up to two frames, each with any sequence number
-- from 0 to 5, so a copy can be lost, repeated or reordered, and one frame
-- a lane may end bad with any number. The window is 4 bits wide and the
-- packet buffer holds 3 packets of one cell each. Sequence numbers do not
-- wrap, so every offset is exact. Header decisions, steps, payload ends and
-- output beats are atomic messages taken in any order, except that the
-- owed-gap step comes ahead of the other channel's own event. The gap
-- deadline is a free choice, so an armed timer step may fire at any time.
--
-- A second channel is seen only where the two share a resource: the
-- stream-4 event register and the spill register. It sends one event,
-- either a release or gap of its own once the event register is free, or a
-- gap that it owes while the event register or its own channel is busy. An
-- owed gap of its own is held by its flag and, when its count is too wide
-- for the deadline field, in the spill register. That is the smallest
-- traffic at which both channels owe gaps at once, an overrun finds the
-- event register full on a channel that is not busy, or the spill register
-- taken.
--
-- The output is observed where beats win the arbiter (cut-through streams
-- by lane first, then stream 4). Events of the channel must not overlap.
-- Each event must start at the next number not yet delivered good or
-- covered by a gap, so packets come in order, at most once and with every
-- skipped number flagged. A gap must cover no packet delivered good and no
-- packet that a lane is still parking. A cell must be in use exactly while
-- a lane, a window bit or the release reader owns it, and flushing may be
-- set only while packets are parked. The end step of a written packet must
-- be enabled in every state, whatever the output and the other channel
-- hold, so no end step waits. A channel must never owe a second gap. An
-- overrun must never be freed for lack of room unless its count needs the
-- spill register and the other channel holds it, so no hole goes unreported
-- however long the output stalls. A message that the state does not expect
-- is an error. From every state, once the inputs stop, the channel must be
-- able to drain, with every parked packet released or freed, every cell
-- free and no gap owed. Each cover at the end must be reached, which shows
-- that the standby, in-flight and owed-gap rules act.
--
-- Result: 1,547,063 states and no error, in about 22 s on 4 threads, with
-- every cover reached. The run with three frames a lane
-- (FRAMES_PER_LANE=3 and CHECK_LIVENESS=false in model/run_models.sh)
-- gives 24,891,337 states and no error in about 164 s. With the liveness
-- property that size took about 400 s even before the owed flags and the
-- spill register were added, so it is left out there.
--
-- An overrun end step moves the window at its decision. Its gap goes out at
-- once when the channel is not busy and the event register is free, and is
-- owed otherwise. The count of an owed gap waits in the window's deadline
-- field, and its first number is next expected less the count. A count too
-- wide for the field waits in the spill register instead. With six sequence
-- numbers every overrun jumps by exactly 4, so the model takes the fit as a
-- free choice at each overrun end step. While the gap is owed, bit 0 holds
-- the overrun packet, so a copy of next expected is a duplicate, no
-- cut-through starts and the timer does not act. Copies of the numbers in
-- the owed gap are dropped as duplicates before the gap goes out, exactly
-- as if it had gone out at once. A cut-through of the old next expected
-- that is still on the output must leave the moved window alone at its
-- commit (BROKEN_COMMIT_MOVES_REBASED_WINDOW), and a good one must start
-- the owed gap one higher (BROKEN_OWED_GAP_KEEPS_CUT). The owed gap must go
-- out ahead of the release of the overrun packet, so no release of a
-- channel that owes a gap is taken (BROKEN_RELEASE_AHEAD_OF_OWED_GAP). An
-- overrun whose count needs the spill register while the other channel
-- holds it must leave the window alone (BROKEN_OVERRUN_MOVES_WITHOUT_GAP).
-- Under the earlier rule every owed gap of either channel waited in one
-- register, and an overrun that found it taken was freed with its numbers
-- unreported (OWED_ONE_REGISTER).
--
-- A standby copy enters bit 0 while the cut-through of its sequence number
-- is on the output. A good commit then frees it and a bad commit leaves it
-- in bit 0 to be released. The timer does not act while an in-flight
-- register holds next expected, so a standby that is still arriving when a
-- cut-through ends bad cannot be overtaken by a gap and freed as a
-- duplicate.
--
-- The hole that a timer step closes must end at the lowest in-flight
-- sequence number at or above next expected. Taken over every in-flight
-- register, a copy of a number already released that is still being parked
-- ends the hole below next expected (BROKEN_TIMER_STALE_IN_FLIGHT).
--
-- An overrun end step compares the other lanes' in-flight sequence numbers
-- with its own, so a duplicate below next expected that is still being
-- parked also frees the overrun packet. No property fails, but that packet
-- is lost although no gap could have covered the duplicate, and the hole
-- below it is flagged only once a later packet of the channel is parked.
-- An overrun freed because its count needs the spill register and the
-- other channel holds it is lost in the same way.
--
-- Where the rules are silent, the model takes these choices:
-- * After a cut-through a lane takes the next header only once the commit
--   step has run.
-- * Synchronizing writes armed and flushing as well, because the window
--   words of a channel that is not synchronized hold no valid data.
-- * An overrun end step counts every other in-flight packet of the channel
--   below its own sequence number, as the rule reads.
-- * The other channel's release and a release or timer step of this
--   channel go in any order, as the scan and the release picker allow.
-- * The two channels' owed gaps go in either order, although the step
--   takes the lower channel first.
--
-- Left out: more lanes and frames, the other channel's window, the width of
-- the deadline field, the descriptor SRAM, packet lengths, reservations and
-- cell chains (a packet takes one cell, so the cells taken and the
-- reservation agree), the middle beats of an event, deadline values and the
-- expired flag, message counts and the OVERRUNS count, stamps, resets, and
-- all timing, which the pipeline model covers. The liveness property is
-- checked at two frames a lane only.
--
-- Each switch below changes one rule. Set it to true, or run
-- model/run_models.sh --broken NAME, to see the failure written beside it.
-- The shortest traces are these:
-- * END_WAITS_ON_BUSY makes every end step wait while the channel is busy.
--   Lanes 0 and 1 both park 0, and both end good. Lane 0's copy
--   synchronizes the channel and is released, and the end step of lane 1's
--   copy is not enabled while the release is on the output.
-- * END_HELD_WHILE_BUSY holds a gap-raising end step back until busy
--   clears. Lane 0 parks 0 and lane 1 parks 5, both good. 0 synchronizes
--   the channel and is released, and the end step of 5, at offset 4 with an
--   empty bitmap, is not enabled while the release is on the output.
--   With that invariant left out, neither earlier rule fails a safety
--   property at this size. Both miss the owed-gap covers, END_WAITS_ON_BUSY
--   misses the three standby covers as well, and the verifier then gives
--   no liveness result.
-- * OWED_ONE_REGISTER keeps every owed gap in one register, as the earlier
--   rule did. Lane 0 parks 0 and lane 1 parks 5, both good. 0
--   synchronizes the channel and is released, and the other channel owes a
--   gap meanwhile, which takes the register. The end step of 5 finds the
--   channel busy and the register taken, and frees 5 although its count
--   fits the deadline field, so neither 1 to 4 nor 5 is ever reported.
-- * BROKEN_CUT_BUSY_AT_LAST_BEAT clears busy at a cut-through's last beat.
--   Lane 0 parks 0, which synchronizes the channel and is released. Lane 0
--   cuts 1 through and it ends good. Before the commit, lane 1's copy of 1
--   finds offset 0 on a channel that is not busy and is cut through again.
-- * BROKEN_PARK_AT_DECISION sets a parked packet's bit at its decision.
--   Lane 0 parks 0 and synchronizes the channel. Lane 0 parks 1, which sets
--   bit 1 at once, and then ends bad. Its cell is freed while bit 1 still
--   points at it, so a release would send a freed cell.
-- * BROKEN_COMMIT_AT_LANE_END commits when the lane's last beat is taken.
--   The channel is synchronized at 0 and 0 is released. Lane 1 cuts 1
--   through and ends it bad. The commit runs while that last beat still
--   waits at the arbiter, lane 0's copy of 1 is cut through, and its first
--   beat on stream 0 wins over the last beat on stream 1.
-- * BROKEN_END_DURING_CUT_THROUGH lets an overrun end step send its gap at
--   once during a cut-through. Lane 0 parks 0 and lane 1 parks 5, both
--   good. 0 synchronizes the channel and is released. Lane 0 cuts 1
--   through. The end step of 5 finds offset 4, an empty bitmap and nothing
--   in flight below it, and issues a gap for 1 to 4 while 1 is on the
--   output.
-- * BROKEN_TIMER_SEES_LAST_BEAT lets the timer act between a cut-through's
--   last beat and its commit. Lane 0 parks 0 and lane 1 parks 2. 0
--   synchronizes the channel and is released, and 2 waits in bit 1 with the
--   timer armed. Lane 0 cuts 1 through and it ends bad. After the last beat
--   the timer issues a gap for 1, and the commit then finds busy held by the
--   gap. With a good end the same race gives a gap over a delivered packet.
-- * BROKEN_BAD_COMMIT_ADVANCES advances next expected at a bad end. The
--   channel is synchronized at 0 and 0 is released. A cut-through of 1
--   ends bad, a cut-through of 2 follows, and 1 is never delivered and
--   never reported as a gap.
-- * BROKEN_RELEASE_BUSY_AT_READER clears busy when the release reader
--   issues the last beat. 0 synchronizes the channel and is released, and
--   its last beat waits at the arbiter. Lane 0 cuts 1 through, and its first
--   beat on stream 0 wins over the release's last beat on stream 4.
-- * BROKEN_NO_TIMER_ARM leaves the timer disarmed when a packet enters an
--   empty bitmap above bit 0. A packet that arrives two ahead of next
--   expected after the window has emptied is never released once the
--   inputs stop.
-- * BROKEN_COMMIT_KEEPS_STANDBY lets a good commit shift the bitmap without
--   freeing the standby. Lane 0 parks 0 and lane 1 parks 1, both good. 0
--   synchronizes the channel and is released. Lane 0 cuts 1 through and it
--   ends good. The end step of lane 1's 1 runs during the cut-through and
--   enters bit 0 as a standby. The commit shifts it out, and its cell stays
--   in use with no owner.
-- * BROKEN_TIMER_IGNORES_IN_FLIGHT lets the timer ignore in-flight
--   registers. Lane 0 parks 0 and lane 1 parks 1, and lane 1 is still
--   writing 1. 0 synchronizes the channel, lane 0 parks 2 into bit 2, and
--   0 is released. The timer issues a gap for 1 over lane 1's packet.
-- * BROKEN_OVERRUN_IGNORES_IN_FLIGHT lets an overrun end step ignore the
--   other lanes' in-flight registers. Lane 0 parks 0 and lane 1 parks 1,
--   and lane 1 is still writing 1. 0 synchronizes the channel, lane 0 parks
--   5, and 0 is released. The end step of 5 finds offset 4 and an empty
--   bitmap and issues a gap for 1 to 4 over lane 1's packet.
-- * BROKEN_TIMER_STALE_IN_FLIGHT ends the timer's hole at the lowest
--   in-flight sequence number, whatever its offset. Lanes 0 and 1 both park
--   0, and lane 1 is still writing its copy. Lane 0's 0 synchronizes the
--   channel, lane 0 parks 2 into bit 2, and 0 is released. The timer step
--   for the hole at 1 finds lane 1's 0 below next expected and computes a
--   gap whose count is -1.
-- * BROKEN_RELEASE_AHEAD_OF_OWED_GAP lets a release go ahead of the
--   owed-gap step. Lane 0 parks 0 and lane 1 parks 5, both good. 0
--   synchronizes the channel and is released. While the release is on the
--   output, the end step of 5 moves the window to 5 and owes the gap for 1
--   to 4. Once the release ends, 5 is released ahead of the gap.
-- * BROKEN_COMMIT_MOVES_REBASED_WINDOW lets a commit advance a window that
--   an overrun has moved. Lane 0 parks 0 and lane 1 parks 5, both good. 0
--   synchronizes the channel and is released. Lane 0 cuts 1 through and it
--   ends good. The end step of 5 moves the window to 5 and owes the gap for
--   1 to 4. The commit frees 5 as if it were a standby and moves next
--   expected to 6, and the owed gap then covers the delivered 1.
-- * BROKEN_OWED_GAP_KEEPS_CUT leaves the owed gap where it is at a good
--   commit. The trace is that of BROKEN_COMMIT_MOVES_REBASED_WINDOW, except
--   that the commit leaves the window at 5, and the gap for 1 to 4 still
--   covers 1.
-- * BROKEN_OVERRUN_MOVES_WITHOUT_GAP lets an overrun that finds the spill
--   register taken move the window all the same. Lane 0 parks 0 and lane 1
--   parks 5, both good. 0 synchronizes the channel and is released, and the
--   other channel owes a wide gap meanwhile. The end step of 5, with a
--   count too wide for the deadline field, finds the channel busy and the
--   spill register taken, and moves the window to 5 without a gap.
--   The release of 5 follows, ahead of the other channel's gap, and 5
--   starts where 1 was expected.

const
  -- Sizes
  LANES: 2;
  SEQS: 6;
  WINDOW: 4;
  CELLS: 3;
  FRAMES_PER_LANE: 2;
  BAD_FRAMES_PER_LANE: 1;
  OTHER_CHANNEL_EVENTS: 1;

  -- Cleared for the three-frame run, since liveness is proved on one thread
  CHECK_LIVENESS: true;

  -- Earlier rules, kept for comparison
  END_WAITS_ON_BUSY: false;               -- an end step never waits
  END_HELD_WHILE_BUSY: false;             -- an end step never waits
  OWED_ONE_REGISTER: false;               -- overrun freed with its numbers unreported

  -- Rules broken on purpose
  BROKEN_CUT_BUSY_AT_LAST_BEAT: false;    -- packet delivered twice
  BROKEN_PARK_AT_DECISION: false;         -- a cell is in use exactly while a packet owns it
  BROKEN_COMMIT_AT_LANE_END: false;       -- events of one channel overlap
  BROKEN_END_DURING_CUT_THROUGH: false;   -- events of one channel overlap
  BROKEN_TIMER_SEES_LAST_BEAT: false;     -- commit without a cut-through
  BROKEN_BAD_COMMIT_ADVANCES: false;      -- event out of sequence order
  BROKEN_RELEASE_BUSY_AT_READER: false;   -- events of one channel overlap
  BROKEN_NO_TIMER_ARM: false;             -- every parked packet is released or freed once inputs stop
  BROKEN_COMMIT_KEEPS_STANDBY: false;     -- a cell is in use exactly while a packet owns it
  BROKEN_TIMER_IGNORES_IN_FLIGHT: false;  -- gap over a packet being parked
  BROKEN_OVERRUN_IGNORES_IN_FLIGHT: false; -- gap over a packet being parked
  BROKEN_TIMER_STALE_IN_FLIGHT: false;    -- gap of no sequence numbers
  BROKEN_RELEASE_AHEAD_OF_OWED_GAP: false; -- event out of sequence order
  BROKEN_COMMIT_MOVES_REBASED_WINDOW: false; -- gap over a delivered packet
  BROKEN_OWED_GAP_KEEPS_CUT: false;       -- gap over a delivered packet
  BROKEN_OVERRUN_MOVES_WITHOUT_GAP: false; -- event out of sequence order

type
  lane_t: 0..LANES-1;
  stream_t: 0..LANES;
  seq_t: 0..SEQS-1;
  next_t: 0..SEQS;
  count_t: 1..SEQS;
  offset_t: -SEQS..SEQS;
  bit_t: 0..WINDOW-1;
  cell_t: 0..CELLS-1;
  frames_t: 0..FRAMES_PER_LANE;
  bad_t: 0..BAD_FRAMES_PER_LANE;
  channel_t: 0..1;
  other_t: 0..OTHER_CHANNEL_EVENTS;

  phase_t: enum { IDLE, CUT, PARK, DROP, WRITTEN };
  busy_t: enum { NOT_BUSY, CUT_BUSY, EVENT_BUSY };
  cell_state_t: enum { UNUSED, WRITING, STORED };
  kind_t: enum { CUT_EVENT, RELEASE_EVENT, GAP_EVENT, OTHER_EVENT };
  beat_t: enum { NO_BEAT, FIRST_BEAT, LAST_BEAT };

  lane_r: record
    phase: phase_t;
    seq: seq_t;
    cell: cell_t;
    frames_left: frames_t;
    bad_left: bad_t;
    commit: boolean;
    commit_good: boolean;
  end;

  cell_r: record
    state: cell_state_t;
    seq: seq_t;
  end;

  stream_r: record
    beat: beat_t;
    open: boolean;
    kind: kind_t;
    seq: seq_t;
    count: count_t;
    good: boolean;
    cell: cell_t;
  end;

var
  lanes: array [lane_t] of lane_r;
  cells: array [cell_t] of cell_r;
  streams: array [stream_t] of stream_r;

  -- Window state of the channel
  synchronized: boolean;
  busy: busy_t;
  next_expected: next_t;
  bitmap: array [bit_t] of boolean;
  slots: array [bit_t] of cell_t;
  armed: boolean;
  flushing: boolean;

  -- Owed gap of the channel, its count kept in the window's deadline field
  owed: boolean;
  owed_count: count_t;

  -- Spill register, for a count too wide for the deadline field
  spill_valid: boolean;
  spill_channel: channel_t;
  spill_first: seq_t;
  spill_count: count_t;

  -- Channel 1, seen only on stream 4, in its owed flag and in the spill register
  other_busy: boolean;
  other_owed: boolean;
  other_events_left: other_t;

  -- Output observer
  output_open: boolean;
  output_next: next_t;
  delivered: array [seq_t] of boolean;

-- Window helpers

function bitmap_empty(): boolean;
begin
  for i: bit_t do
    if bitmap[i] then
      return false;
    end;
  end;
  return true;
end;

procedure free_cell(c: cell_t);
begin
  if cells[c].state = UNUSED then
    error "cell freed twice";
  end;
  undefine cells[c];
  cells[c].state := UNUSED;
end;

-- Advance next expected and restart or disarm the timer
procedure advance(distance: count_t);
begin
  for i: bit_t do
    if i + distance < WINDOW then
      bitmap[i] := bitmap[i + distance];
    else
      bitmap[i] := false;
    end;
  end;
  next_expected := next_expected + distance;
  if bitmap_empty() then
    armed := false;
    flushing := false;
  else
    armed := true;
  end;
end;

-- In-flight park registers

function in_flight(l: lane_t): boolean;
begin
  return lanes[l].phase = PARK | lanes[l].phase = WRITTEN;
end;

function in_flight_at(s: next_t): boolean;
begin
  for l: lane_t do
    if in_flight(l) then
      if lanes[l].seq = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function in_flight_below(l: lane_t; s: seq_t): boolean;
begin
  for m: lane_t do
    if m != l & in_flight(m) then
      if lanes[m].seq < s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Event issue

procedure issue_event(x: stream_t; kind: kind_t; s: seq_t);
begin
  if streams[x].beat != NO_BEAT | streams[x].open then
    error "stream already carries an event";
  end;
  streams[x].beat := FIRST_BEAT;
  streams[x].kind := kind;
  streams[x].seq := s;
end;

function event_register_free(): boolean;
begin
  return streams[LANES].beat = NO_BEAT & !streams[LANES].open;
end;

procedure check_gap(s: seq_t; count: offset_t);
begin
  if count < 1 then
    error "gap of no sequence numbers";
  end;
  for l: lane_t do
    if in_flight(l) then
      if lanes[l].seq >= s & lanes[l].seq < s + count then
        error "gap over a packet being parked";
      end;
    end;
  end;
end;

procedure issue_gap(s: seq_t; count: offset_t);
begin
  check_gap(s, count);
  issue_event(LANES, GAP_EVENT, s);
  streams[LANES].count := count;
  busy := EVENT_BUSY;
end;

-- Keep a gap that cannot go out yet, so the window can move at once. Its
-- count waits in the deadline field, or in the spill register when too wide.
procedure owe_gap(s: seq_t; count: offset_t; fits: boolean);
begin
  check_gap(s, count);
  if owed then
    error "second owed gap on one channel";
  end;
  owed := true;
  if fits then
    owed_count := count;
  else
    if spill_valid then
      error "spill register taken";
    end;
    spill_valid := true;
    spill_channel := 0;
    spill_first := s;
    spill_count := count;
  end;
end;

procedure free_spill();
begin
  spill_valid := false;
  undefine spill_channel;
  undefine spill_first;
  undefine spill_count;
end;

function spill_holds_channel(): boolean;
begin
  if !spill_valid then
    return false;
  end;
  return spill_channel = 0;
end;

-- Output observer

procedure observe_start(x: stream_t);
var
  s: seq_t;
begin
  s := streams[x].seq;
  if output_open then
    error "events of one channel overlap";
  end;
  if streams[x].kind = GAP_EVENT then
    for i: seq_t do
      if i >= s & i < s + streams[x].count then
        assert !delivered[i] "gap over a delivered packet";
      end;
    end;
  else
    assert !delivered[s] "packet delivered twice";
  end;
  if isundefined(output_next) then
    output_next := s;
  end;
  assert s = output_next "event out of sequence order";
  output_open := true;
end;

procedure observe_end(x: stream_t);
var
  s: seq_t;
begin
  s := streams[x].seq;
  output_open := false;
  if streams[x].kind = GAP_EVENT then
    output_next := s + streams[x].count;
  elsif streams[x].good then
    delivered[s] := true;
    output_next := s + 1;
  end;
end;

-- Header decision

procedure lane_idle(l: lane_t);
begin
  lanes[l].phase := IDLE;
  undefine lanes[l].seq;
  undefine lanes[l].cell;
end;

procedure enter_window(s: seq_t; c: cell_t; offset: offset_t);
begin
  if offset > 0 & bitmap_empty() & !BROKEN_NO_TIMER_ARM then
    armed := true;
  end;
  bitmap[offset] := true;
  slots[s % WINDOW] := c;
end;

procedure park(l: lane_t; s: seq_t);
var
  offset: offset_t;
begin
  for c: cell_t do
    if lanes[l].phase = IDLE & cells[c].state = UNUSED then
      cells[c].state := WRITING;
      cells[c].seq := s;
      lanes[l].phase := PARK;
      lanes[l].cell := c;
    end;
  end;

  -- Refuse the park when no cell is free
  if lanes[l].phase = IDLE then
    lanes[l].phase := DROP;
  end;

  if BROKEN_PARK_AT_DECISION & lanes[l].phase = PARK & synchronized then
    offset := s - next_expected;
    if offset >= 0 & offset < WINDOW then
      if !bitmap[offset] then
        enter_window(s, lanes[l].cell, offset);
      end;
    end;
  end;
end;

procedure decide_header(l: lane_t; s: seq_t);
var
  offset: offset_t;
begin
  lanes[l].seq := s;
  if !synchronized then
    park(l, s);
  else
    offset := s - next_expected;
    if offset < 0 then
      lanes[l].phase := DROP;
    elsif offset < WINDOW & bitmap[offset] then
      lanes[l].phase := DROP;
    elsif offset = 0 & busy = NOT_BUSY then
      lanes[l].phase := CUT;
      busy := CUT_BUSY;
      issue_event(l, CUT_EVENT, s);
    else
      park(l, s);
    end;
  end;
end;

-- Steps

function owes_gap(): boolean;
begin
  return owed;
end;

procedure set_commit(l: lane_t; good: boolean);
begin
  if lanes[l].commit then
    error "second commit pending on one lane";
  end;
  lanes[l].commit := true;
  lanes[l].commit_good := good;
end;

procedure commit_step(l: lane_t);
begin
  if !BROKEN_CUT_BUSY_AT_LAST_BEAT then
    if busy != CUT_BUSY then
      error "commit without a cut-through";
    end;
    busy := NOT_BUSY;
  end;

  -- Leave a window that an overrun has moved, and start its owed gap above a good packet
  if owes_gap() & !BROKEN_COMMIT_MOVES_REBASED_WINDOW then
    if lanes[l].commit_good & !BROKEN_OWED_GAP_KEEPS_CUT then
      if spill_holds_channel() then
        spill_first := spill_first + 1;
        spill_count := spill_count - 1;
      else
        owed_count := owed_count - 1;
      end;
    end;

  -- Free a standby copy in the old bit 0 on a good end
  elsif lanes[l].commit_good | BROKEN_BAD_COMMIT_ADVANCES then
    if bitmap[0] & !BROKEN_COMMIT_KEEPS_STANDBY then
      free_cell(slots[next_expected % WINDOW]);
      undefine slots[next_expected % WINDOW];
    end;
    advance(1);
  end;

  lanes[l].commit := false;
  undefine lanes[l].commit_good;
end;

-- An overrun with nothing parked, which raises a gap
function end_raises_gap(l: lane_t): boolean;
var
  s: seq_t;
begin
  s := lanes[l].seq;
  if !synchronized then
    return false;
  end;
  if s - next_expected < WINDOW | !bitmap_empty() then
    return false;
  end;
  return BROKEN_OVERRUN_IGNORES_IN_FLIGHT | !in_flight_below(l, s);
end;

procedure rebase(s: seq_t; c: cell_t);
begin
  next_expected := s;
  bitmap[0] := true;
  slots[s % WINDOW] := c;
  armed := true;
end;

procedure end_step(l: lane_t; fits: boolean);
var
  s: seq_t;
  c: cell_t;
  offset: offset_t;
  in_field: boolean;
begin
  s := lanes[l].seq;
  c := lanes[l].cell;
  if cells[c].state != STORED then
    error "end step without a written packet";
  end;
  assert cells[c].seq = s "end step on another packet's cell";

  if !synchronized then
    synchronized := true;
    next_expected := s;
    for i: bit_t do
      bitmap[i] := false;
    end;
    undefine slots;
    bitmap[0] := true;
    slots[s % WINDOW] := c;
    armed := false;
    flushing := false;
  else
    offset := s - next_expected;
    if offset < 0 then
      free_cell(c);
    elsif offset < WINDOW then
      if bitmap[offset] then
        free_cell(c);
      else
        enter_window(s, c, offset);
      end;
    elsif !bitmap_empty() then
      flushing := true;
      free_cell(c);
    elsif !end_raises_gap(l) then
      free_cell(c);
    else
      -- Overrun with nothing parked: gap first, then the packet at offset 0
      -- The earlier rule kept every owed gap in one register
      in_field := fits & !OWED_ONE_REGISTER;
      if (busy = NOT_BUSY | busy = CUT_BUSY & BROKEN_END_DURING_CUT_THROUGH)
         & event_register_free() then
        issue_gap(next_expected, offset);
        rebase(s, c);
      elsif in_field | !spill_valid then
        owe_gap(next_expected, offset, in_field);
        rebase(s, c);
      elsif BROKEN_OVERRUN_MOVES_WITHOUT_GAP then
        rebase(s, c);
      else
        -- Free the overrun, since the other channel holds the spill register
        if fits then
          error "overrun freed with its numbers unreported";
        end;
        free_cell(c);
      end;
    end;
  end;

  lane_idle(l);
end;

-- The earlier rules held an end step back on a busy channel
function end_may_act(l: lane_t): boolean;
begin
  if END_WAITS_ON_BUSY then
    return busy = NOT_BUSY;
  elsif END_HELD_WHILE_BUSY then
    return busy = NOT_BUSY & event_register_free() | !end_raises_gap(l);
  end;
  return true;
end;

-- The gap owed in the deadline field ends below next expected
procedure owed_gap_step();
begin
  if spill_holds_channel() then
    issue_gap(spill_first, spill_count);
    free_spill();
  else
    issue_gap(next_expected - owed_count, owed_count);
    undefine owed_count;
  end;
  owed := false;
end;

procedure other_owed_gap_step();
begin
  issue_event(LANES, OTHER_EVENT, 0);
  undefine streams[LANES].seq;
  other_busy := true;
  other_owed := false;
  if spill_valid then
    if spill_channel = 1 then
      free_spill();
    end;
  end;
end;

procedure release_step();
var
  c: cell_t;
  index: bit_t;
begin
  index := next_expected % WINDOW;
  if isundefined(slots[index]) then
    error "release of an empty descriptor slot";
  end;
  c := slots[index];
  if cells[c].state = UNUSED then
    error "release of a freed packet";
  end;
  if cells[c].state = WRITING then
    error "release of a packet still being written";
  end;
  assert cells[c].seq = next_expected "descriptor slot holds another packet";

  issue_event(LANES, RELEASE_EVENT, next_expected);
  streams[LANES].cell := c;
  busy := EVENT_BUSY;
  undefine slots[index];
  advance(1);
end;

function first_set(): 0..WINDOW;
begin
  for i: bit_t do
    if bitmap[i] then
      return i;
    end;
  end;
  return WINDOW;
end;

-- End of the hole, in-flight packets included
function timer_first(): offset_t;
var
  first: offset_t;
begin
  first := first_set();
  for l: lane_t do
    if in_flight(l) & !BROKEN_TIMER_IGNORES_IN_FLIGHT then
      if lanes[l].seq - next_expected < first
         & (lanes[l].seq >= next_expected | BROKEN_TIMER_STALE_IN_FLIGHT) then
        first := lanes[l].seq - next_expected;
      end;
    end;
  end;
  return first;
end;

function timer_may_act(): boolean;
begin
  return synchronized
         & event_register_free()
         & (busy = NOT_BUSY
            | busy = CUT_BUSY & BROKEN_TIMER_SEES_LAST_BEAT & exists l: lane_t do lanes[l].commit end)
         & !bitmap[0]
         & (armed | flushing)
         & (BROKEN_TIMER_IGNORES_IN_FLIGHT | !in_flight_at(next_expected));
end;

procedure timer_step();
var
  first: offset_t;
begin
  if bitmap_empty() then
    error "timer step on a window with no parked packet";
  end;
  first := timer_first();
  issue_gap(next_expected, first);
  advance(first);
end;

-- Initial state

startstate "reset"
begin
  for l: lane_t do
    undefine lanes[l];
    lanes[l].phase := IDLE;
    lanes[l].frames_left := FRAMES_PER_LANE;
    lanes[l].bad_left := BAD_FRAMES_PER_LANE;
    lanes[l].commit := false;
  end;
  for c: cell_t do
    undefine cells[c];
    cells[c].state := UNUSED;
  end;
  for x: stream_t do
    undefine streams[x];
    streams[x].beat := NO_BEAT;
    streams[x].open := false;
  end;

  -- Window SRAM words are not valid until the channel synchronizes
  synchronized := false;
  busy := NOT_BUSY;
  undefine next_expected;
  undefine bitmap;
  undefine slots;
  undefine armed;
  undefine flushing;

  owed := false;
  undefine owed_count;
  spill_valid := false;
  undefine spill_channel;
  undefine spill_first;
  undefine spill_count;
  other_busy := false;
  other_owed := false;
  other_events_left := OTHER_CHANNEL_EVENTS;

  output_open := false;
  undefine output_next;
  for s: seq_t do
    delivered[s] := false;
  end;
end;

-- Lane inputs

ruleset l: lane_t; s: seq_t do
  rule "header"
    lanes[l].phase = IDLE
    & !lanes[l].commit
    & lanes[l].frames_left > 0
    & streams[l].beat = NO_BEAT
    & !streams[l].open
  ==>
  begin
    lanes[l].frames_left := lanes[l].frames_left - 1;
    decide_header(l, s);
  end;
end;

ruleset l: lane_t; good: boolean do
  rule "payload ends"
    (lanes[l].phase = CUT & streams[l].open & streams[l].beat = NO_BEAT
     | lanes[l].phase = PARK
     | lanes[l].phase = DROP)
    & (good | lanes[l].bad_left > 0)
  ==>
  begin
    if !good then
      lanes[l].bad_left := lanes[l].bad_left - 1;
    end;

    if lanes[l].phase = CUT then
      streams[l].beat := LAST_BEAT;
      streams[l].good := good;
      if BROKEN_COMMIT_AT_LANE_END then
        set_commit(l, good);
      end;
      lane_idle(l);
    elsif lanes[l].phase = PARK then
      if good then
        cells[lanes[l].cell].state := STORED;
        lanes[l].phase := WRITTEN;
      else
        free_cell(lanes[l].cell);
        lane_idle(l);
      end;
    else
      lane_idle(l);
    end;
  end;
end;

-- Stopping the inputs leaves frames in progress to end
rule "inputs stop"
  exists l: lane_t do lanes[l].frames_left > 0 end
==>
begin
  for l: lane_t do
    lanes[l].frames_left := 0;
  end;
end;

-- Output arbiter: cut-through streams by lane, then stream 4

ruleset x: stream_t do
  rule "output beat"
    streams[x].beat != NO_BEAT
    & forall y: stream_t do y >= x | streams[y].beat = NO_BEAT end
  ==>
  begin
    if streams[x].beat = FIRST_BEAT then
      if streams[x].kind != OTHER_EVENT then
        observe_start(x);
      end;
      streams[x].open := true;
      streams[x].beat := NO_BEAT;
      if streams[x].kind = GAP_EVENT | streams[x].kind = OTHER_EVENT then
        streams[x].beat := LAST_BEAT;
        streams[x].good := true;
      end;
    elsif streams[x].kind = OTHER_EVENT then
      other_busy := false;
      undefine streams[x];
      streams[x].beat := NO_BEAT;
      streams[x].open := false;
    else
      observe_end(x);
      if streams[x].kind = CUT_EVENT then
        if !BROKEN_COMMIT_AT_LANE_END then
          set_commit(x, streams[x].good);
        end;
        if BROKEN_CUT_BUSY_AT_LAST_BEAT then
          busy := NOT_BUSY;
        end;
      elsif !BROKEN_RELEASE_BUSY_AT_READER | streams[x].kind = GAP_EVENT then
        if busy != EVENT_BUSY then
          error "last beat of an event on a channel that is not busy";
        end;
        busy := NOT_BUSY;
      end;
      undefine streams[x];
      streams[x].beat := NO_BEAT;
      streams[x].open := false;
    end;
  end;
end;

-- Release reader frees each cell once read
rule "release read ends"
  streams[LANES].open
  & streams[LANES].beat = NO_BEAT
  & streams[LANES].kind = RELEASE_EVENT
==>
begin
  free_cell(streams[LANES].cell);
  undefine streams[LANES].cell;
  streams[LANES].beat := LAST_BEAT;
  streams[LANES].good := true;
  if BROKEN_RELEASE_BUSY_AT_READER then
    busy := NOT_BUSY;
  end;
end;

-- Sequencer steps

ruleset l: lane_t do
  rule "commit step"
    lanes[l].commit
  ==>
  begin
    commit_step(l);
  end;
end;

-- With six sequence numbers every overrun jumps by exactly 4, so whether
-- its count fits the deadline field is a free choice here
ruleset l: lane_t; fits: boolean do
  rule "end step"
    lanes[l].phase = WRITTEN
    & end_may_act(l)
    & (fits | end_raises_gap(l))
  ==>
  begin
    end_step(l, fits);
  end;
end;

-- An owed gap goes out once its channel and the event register are free
function owed_gap_may_act(): boolean;
begin
  return owed & busy = NOT_BUSY & event_register_free();
end;

function other_owed_gap_may_act(): boolean;
begin
  return other_owed & !other_busy & event_register_free();
end;

-- The two channels' owed gaps go in either order
rule "owed gap step"
  owed_gap_may_act()
==>
begin
  owed_gap_step();
end;

rule "other channel owed gap step"
  other_owed_gap_may_act()
==>
begin
  other_owed_gap_step();
end;

-- Channel 1 sends a release or gap of its own, or owes a gap
rule "other channel event"
  other_events_left > 0
  & !other_busy
  & event_register_free()
  & !owed_gap_may_act()
==>
begin
  other_events_left := other_events_left - 1;
  issue_event(LANES, OTHER_EVENT, 0);
  undefine streams[LANES].seq;
  other_busy := true;
end;

-- A wide gap of channel 1 takes the spill register, as every gap did under the earlier rule
ruleset wide: boolean do
  rule "other channel owes a gap"
    other_events_left > 0
    & (other_busy | !event_register_free())
    & (wide | !OWED_ONE_REGISTER)
    & (!wide | !spill_valid)
  ==>
  begin
    other_events_left := other_events_left - 1;
    other_owed := true;
    if wide then
      spill_valid := true;
      spill_channel := 1;
    end;
  end;
end;

-- A channel that owes a gap has no release picked
rule "release step"
  synchronized
  & busy = NOT_BUSY
  & event_register_free()
  & bitmap[0]
  & (!owes_gap() | BROKEN_RELEASE_AHEAD_OF_OWED_GAP)
==>
begin
  release_step();
end;

-- The deadline is a free choice, so the step may fire at any time once armed
rule "timer step"
  timer_may_act()
==>
begin
  timer_step();
end;

-- Properties

function quiet(): boolean;
begin
  for l: lane_t do
    if lanes[l].phase != IDLE | lanes[l].commit then
      return false;
    end;
  end;
  for x: stream_t do
    if streams[x].beat != NO_BEAT | streams[x].open then
      return false;
    end;
  end;
  for c: cell_t do
    if cells[c].state != UNUSED then
      return false;
    end;
  end;
  if synchronized then
    if !bitmap_empty() then
      return false;
    end;
  end;
  return busy = NOT_BUSY & !owed & !other_owed & !spill_valid & !other_busy;
end;

function cell_owned(c: cell_t): boolean;
begin
  for l: lane_t do
    if in_flight(l) then
      if lanes[l].cell = c then
        return true;
      end;
    end;
  end;
  if synchronized then
    for i: bit_t do
      if bitmap[i] then
        if slots[(next_expected + i) % WINDOW] = c then
          return true;
        end;
      end;
    end;
  end;
  if (streams[LANES].beat = FIRST_BEAT | streams[LANES].open & streams[LANES].beat = NO_BEAT)
     & streams[LANES].kind = RELEASE_EVENT then
    if streams[LANES].cell = c then
      return true;
    end;
  end;
  return false;
end;

invariant "a cell is in use exactly while a packet owns it"
  forall c: cell_t do
    (cells[c].state = UNUSED) = !cell_owned(c)
  end;

invariant "an end step never waits"
  forall l: lane_t do
    lanes[l].phase = WRITTEN -> end_may_act(l)
  end;

invariant "flushing only while packets are parked"
  synchronized -> (flushing -> !bitmap_empty());

liveness "every parked packet is released or freed once inputs stop"
  !CHECK_LIVENESS | quiet();

-- Cases that must be reached

cover "a standby copy enters bit 0 during a cut-through"
  synchronized & busy = CUT_BUSY & bitmap[0];

cover "a good commit finds a standby copy in bit 0"
  exists l: lane_t do lanes[l].commit & lanes[l].commit_good & bitmap[0] end;

cover "a bad commit leaves a standby copy in bit 0"
  exists l: lane_t do lanes[l].commit & !lanes[l].commit_good & bitmap[0] end;

cover "an overrun end step is freed for a packet being parked below it"
  exists l: lane_t do
    lanes[l].phase = WRITTEN & synchronized
    & lanes[l].seq - next_expected >= WINDOW & bitmap_empty() & in_flight_below(l, lanes[l].seq)
  end;

cover "a gap stops short at a packet being parked"
  timer_may_act() & timer_first() < first_set();

cover "an overrun owes its gap behind a cut-through"
  owes_gap() & busy = CUT_BUSY;

cover "an overrun owes its gap behind a released packet"
  owes_gap() & busy = EVENT_BUSY;

cover "an overrun owes its gap behind another channel's event"
  owes_gap() & busy = NOT_BUSY & !event_register_free();

cover "a good commit starts an owed gap one higher"
  owes_gap() & exists l: lane_t do lanes[l].commit & lanes[l].commit_good end;

cover "a bad commit leaves an owed gap in place"
  owes_gap() & exists l: lane_t do lanes[l].commit & !lanes[l].commit_good end;

cover "two channels owe gaps at once"
  owed & other_owed;

cover "a good commit starts a spilled gap one higher"
  spill_holds_channel() & exists l: lane_t do lanes[l].commit & lanes[l].commit_good end;

cover "an overrun is freed for a spill register taken by another channel"
  spill_valid & spill_channel = 1
  & (busy != NOT_BUSY | !event_register_free())
  & exists l: lane_t do lanes[l].phase = WRITTEN & end_raises_gap(l) end;
