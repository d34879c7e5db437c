-- Sequencer pipeline model
--
-- The model runs the sequencer cycle by cycle. Channel 0 carries the
-- traffic of two lanes, and channel 1 is only visited by the timer scan, to
-- check that forwarding matches the channel. The lanes send three frames
-- between them, each with any sequence number from 0 to 5, and one of the
-- three may end bad. The window is 4 bits wide, the packet buffer holds 2
-- packets, and a descriptor word holds two slots, so its read-modify-write
-- matters.
--
-- Even cycles pick a header, round robin over the capture registers. Odd
-- cycles pick one step: a commit, else an end step, else an owed gap
-- (channel not busy, event register free), else a release (head set, not
-- busy, no gap owed), else a timer step for the next channel of the scan.
-- An operation reads both window SRAMs at the end of its pick cycle,
-- decides in the next cycle, and writes back in the cycle after. The
-- decision takes the results of the two operations ahead, when their
-- channel matches, over the SRAM data, the nearer one first. The
-- synchronized, busy, head and owed flops are written at the end of the
-- decision cycle. An end step tests busy in its decision cycle. An overrun
-- that finds the channel busy moves the window at once and owes its gap,
-- and the owed-gap step sends it later. The gap's count waits in the
-- window's deadline field, and its first number is next expected less the
-- count. A count too wide for the field waits in the spill register
-- instead. With six sequence numbers every overrun jumps by exactly 4, so
-- the model takes the fit as a free choice at each end step decision. A
-- commit on a channel that owes a gap leaves next expected and the bitmap
-- alone, and a good one starts the owed gap one higher. An end step reads
-- its descriptor word at the end of its pick cycle and writes it at the end
-- of its decision cycle. A release, and a commit that frees a standby, read
-- the descriptor at the end of the decision cycle, because the address
-- needs next expected. A timer visit sets expired when the armed deadline
-- has passed, which is a free choice at each visit, and every restart or
-- disarm clears it. The output passes at most one beat a cycle, when ready.
-- Lane inputs land only ahead of odd cycles. An input one cycle earlier
-- would reach the same slot, so no pick or decision order is lost.
--
-- Every decision compares the window it sees with a shadow window that
-- applies the operations one at a time in slot order. The descriptor SRAM
-- must see at most one access a cycle, a release must still be valid at its
-- decision, and head must equal bit 0. Every end step must be decided
-- within 6 cycles of its packet's end, so that no lane's in-flight register
-- waits on the window or the output (HOLD_LIMIT counts the cycles before
-- the decision). A channel must never owe a second gap, and with one
-- channel of traffic an overrun never finds the spill register taken. The
-- checks of the feed protocol model apply as well: no overlap, order and at
-- most once, gaps only over packets never delivered good and never over one
-- being parked, cell ownership, and draining once the inputs stop. Each
-- cover at the end must be reached.
--
-- Result: 816,540 states and no error, in about 18 s on 4 threads, with
-- every cover reached. The run with four frames (FRAMES=4 and
-- CHECK_LIVENESS=false in model/run_models.sh) gives 9,030,076 states and
-- no error in about 54 s. With the liveness property that size took about
-- 200 s, and 270 s with BROKEN_NO_TIMER_ARM, because the property is
-- proved on one thread after the search, so it is left out there.
--
-- The standby rule acts in the pipeline as well. A standby can enter bit 0
-- as late as the cycle in which the cut-through's last beat leaves, and a
-- commit that frees it reads the descriptor in its decision cycle, which no
-- other access needs.
-- With the earlier rule (END_WAITS_ON_BUSY) no safety property fails, but a
-- lane whose parked packet has ended is held for as long as the output
-- stalls any event of its channel. That is the blocking that the revised
-- rule removes.
--
-- The earlier rule held a gap-raising end step on a busy channel in its
-- lane until busy cleared (END_HELD_WHILE_BUSY), and the lane took no
-- header that needed to park meanwhile. Picking the step again at every
-- step slot would have crowded out the other steps, and ending the hold
-- when another operation changes the channel's window or parks a packet
-- of the channel only shortens it, because the cut-through of a long
-- frame keeps the channel busy for hundreds of cycles. So the step no longer
-- waits. The window moves at its decision exactly as it would have with
-- the gap sent, so later packets of the channel park and enter against it
-- as usual, and only the gap event waits.
--
-- An owed gap can wait behind a cut-through of next expected. The commit
-- must then leave the moved window alone and free no standby, because bit
-- 0 now holds the overrun packet (BROKEN_COMMIT_MOVES_REBASED_WINDOW). A
-- good commit must start the owed gap one higher, or the gap covers the
-- packet just delivered (BROKEN_OWED_GAP_KEEPS_CUT), and a bad one leaves
-- it, so the lost number is flagged. No release of the channel may go
-- ahead of its owed gap. The owed-gap step's place ahead of releases, and
-- the release picker passing over a channel that owes, are enough for that
-- (BROKEN_RELEASE_AHEAD_OF_OWED_GAP). The count in the deadline field
-- travels with the window through both forwarding stages, so a commit that
-- lowers it and an owed-gap step decided right after are held to the
-- shadow window like every other field.
--
-- The end step must test busy again in its decision cycle, since a header
-- decided in its pick cycle may have just started a cut-through
-- (BROKEN_END_BUSY_AT_PICK). A release needs no second test, because the
-- only operation between its pick and its decision is a header, which
-- cannot start a cut-through while bit 0 is set. Expired is set while the
-- channel is busy in 80,998 states, so the flag does carry a passed
-- deadline across an event.
--
-- Where the rules are silent, the model takes these choices, besides those
-- of the feed protocol model:
-- * A window SRAM read in the cycle of a write to the same word returns the
--   old word, so the second forwarding stage is needed.
-- * Every decided operation enters the forwarding stages, whether or not it
--   changed the window. An empty header slot leaves a bubble.
-- * The descriptor is read at the end of the pick cycle and written at the
--   end of the decision cycle, an even cycle. This keeps every access in a
--   cycle of its own.
-- * Commit steps come ahead of end steps, and both go by lane number.
-- * The owed-gap step reads the window like any step but changes nothing
--   in it. The count it leaves in the deadline field is idle from then on.
-- * A timer visit sets expired only while the timer is armed.
--
-- Left out: more channels with traffic, more lanes, four frames with the
-- liveness property, more than one bad frame, the spill register's channel
-- compare, owed gaps of other channels and the free of an overrun packet
-- that finds the spill register taken by another channel, the width of the
-- deadline field, packet-buffer banks and beat queues, packet lengths,
-- reservations and cell chains, the hand-over of freed cells, the stream-4
-- event register apart from busy (with one channel they are set and cleared
-- together), stamps, the latency budget, deadline values and their 2^23
-- wrap, and resets.
--
-- Each switch below changes one rule. Set it to true, or run
-- model/run_models.sh --broken NAME, to see the failure written beside it.
-- Cycle 0 is the first cycle after reset and picks a header. Every trace
-- starts alike: lane 0's header 0 is picked in cycle 2 and parked in cycle
-- 3, its frame ends good, its end step is picked in cycle 5 and
-- synchronizes the channel in cycle 6, and the release of 0 is picked in
-- cycle 7 and decided in cycle 8. Unless noted, its first beat leaves in
-- cycle 10 and its last in cycle 12. Two traces run this two cycles later,
-- as noted. The shortest traces then go on as follows:
-- * END_WAITS_ON_BUSY makes every end step wait while the channel is busy.
--   Lane 1's 1 is picked in cycle 6, parked in cycle 7 and ends good. The
--   release decided in cycle 8 sets busy, and the output stalls from cycle
--   9. The end step of 1, at offset 0 and needing no wait, is held for as
--   long as the stall lasts, and in cycle 14 the lane has waited too long.
-- * END_HELD_WHILE_BUSY holds a gap-raising end step in its lane until
--   busy clears. Lane 1's 5 is picked in cycle 6, parked in cycle 7 and
--   ends good. The release decided in cycle 8 sets busy, and the output
--   stalls from then on. The end step of 5 is picked in cycle 9 and in
--   cycle 10 finds offset 4, an empty bitmap and nothing in flight below it
--   on a busy channel, so it waits in the lane, and in cycle 14 the lane
--   has waited too long.
-- * BROKEN_FORWARD_ONE_AHEAD forwards only the nearer operation. Cycle 6
--   has no header. The release picked in cycle 7 reads the window in the
--   cycle of the end step's write and gets the old word, and in cycle 8 it
--   sees a channel that is not synchronized.
-- * BROKEN_FORWARD_ANY_CHANNEL forwards without comparing channels. The
--   start runs two cycles later, so the release is decided in cycle 10. The
--   timer step for channel 1 is picked in cycle 11 and takes channel 0's
--   result from that release.
-- * BROKEN_END_BUSY_AT_PICK tests busy only when an end step is picked.
--   Lane 1's 5 is picked in cycle 10, parked in cycle 11 and ends good.
--   Lane 0's 1 is picked in cycle 12 and cut through in cycle 13. The end
--   step of 5 is picked in cycle 13, before busy is set, and in cycle 14 it
--   finds offset 4 with no parked packet and issues a gap for 1 to 4. Its
--   first beat leaves in cycle 15, while 1 is on the output.
-- * BROKEN_DESCRIPTOR_WRITE_LATE writes the descriptor one cycle after the
--   decision. Lane 1's copy of 0 is parked in cycle 5 and ends good. The end
--   step of lane 0, decided in cycle 6, writes in cycle 7, when the end step
--   of lane 1 reads.
-- * BROKEN_CUT_BUSY_AT_LAST_BEAT clears busy at a cut-through's last beat.
--   Lane 0's 1 is picked in cycle 12 and cut through in cycle 13, and its
--   last beat leaves good in cycle 16. Lane 1's copy of 1 is picked in
--   cycle 16 and decided in cycle 17, when the commit is only being picked,
--   and is cut through again.
-- * BROKEN_COMMIT_AT_LANE_END commits when the lane's last beat is taken.
--   Lane 1's 1 is cut through in cycle 13 and ends bad, and the output
--   stalls in cycles 15 to 17. The commit is picked in cycle 15 and clears
--   busy in cycle 16. Lane 0's copy of 1 is picked in cycle 16 and cut
--   through in cycle 17. In cycle 18 stream 0 wins over stream 1, and the new
--   event starts before the old one's last beat.
-- * BROKEN_TIMER_SEES_LAST_BEAT lets the timer act between a cut-through's
--   last beat and its commit. Lane 1's 2 is picked in cycle 10, parked in
--   cycle 11 and ends good, and its end step enters bit 1 in cycle 14,
--   which arms the timer. Lane 0's 1 is cut through in cycle 13 and ends
--   good, and a timer step is picked in cycle 15. In cycle 16 the last beat
--   of 1 leaves, and the timer step, with its deadline passed, issues a gap
--   for 1 that starts in cycle 17.
-- * BROKEN_BAD_COMMIT_ADVANCES advances next expected at a bad end. Lane
--   0's 1 is cut through in cycle 13 and ends bad, and its commit in cycle
--   18 moves next expected to 2. Lane 1's 2 is cut through in cycle 19 and
--   starts in cycle 20, with 1 neither delivered nor reported as a gap.
-- * BROKEN_PARK_AT_DECISION sets a parked packet's bit at its decision.
--   Lane 1's 1 is parked in cycle 7 and sets bit 1 at once, then ends bad.
--   Its cell is freed while the window still points at it.
-- * BROKEN_NO_TIMER_ARM leaves the timer disarmed when a packet enters an
--   empty bitmap above bit 0. As in the feed protocol model, a packet that
--   arrives two ahead of next expected after the window has emptied is
--   never released once the inputs stop.
-- * BROKEN_COMMIT_KEEPS_STANDBY lets a good commit shift the bitmap without
--   freeing the standby. Lane 0's 1 is picked in cycle 10 and parked in
--   cycle 11 at offset 0, since the release of 0 is still on the output.
--   Lane 1's 1 is picked in cycle 12 and cut through in cycle 13, and both
--   frames end good. The end step of lane 0's 1 is picked in cycle 15 and
--   enters bit 0 as a standby in cycle 16, the cycle in which the
--   cut-through's last beat leaves. The commit is picked in cycle 17 and in
--   cycle 18 advances past the standby without freeing its cell.
-- * BROKEN_TIMER_IGNORES_IN_FLIGHT lets the timer ignore in-flight
--   registers. Lane 1's 2 is picked in cycle 6, parked in cycle 7 and ends
--   good, and its end step enters bit 1 in cycle 10, which arms the timer.
--   The release's first beat leaves in cycle 9 and its last in cycle 11.
--   Lane 0's 1 is picked in cycle 10 and parked in cycle 11 at offset 0. A
--   timer step picked in cycle 11 finds the deadline passed in cycle 12 and
--   issues a gap for 1 over lane 0's packet.
-- * BROKEN_OVERRUN_IGNORES_IN_FLIGHT lets an overrun end step ignore the
--   other lanes' in-flight registers. Lane 1's 5 is picked in cycle 8,
--   parked in cycle 9 and ends good. The release's first beat leaves in
--   cycle 9 and its last in cycle 11. Lane 0's 1 is picked in cycle 10 and
--   parked in cycle 11 at offset 0. The end step of 5 is picked in cycle 11
--   and in cycle 12 finds offset 4 and an empty bitmap, and issues a gap for
--   1 to 4 over lane 0's packet.
-- * BROKEN_RELEASE_AHEAD_OF_OWED_GAP puts releases ahead of the owed-gap
--   step and lets the picker take a channel that owes a gap. Lane 0's 5 is
--   picked in cycle 8, parked in cycle 9 and ends good. The release's
--   first beat leaves in cycle 10. The end step of 5 is picked in cycle 11
--   and in cycle 12 finds the channel still busy, so the window moves to 5
--   and the gap for 1 to 4 is owed. The release's last beat clears busy in
--   that cycle, the release of 5 is picked in cycle 13, and it starts in
--   cycle 15 ahead of the gap.
-- * BROKEN_COMMIT_MOVES_REBASED_WINDOW lets a commit advance a window that
--   an overrun has moved. Lane 1's 5 is picked in cycle 10 and parked in
--   cycle 11, and lane 0's 1 is picked in cycle 12 and cut through in cycle
--   13. Both end good ahead of cycle 15, and the last beat of 1 leaves in
--   cycle 16. The end step of 5 is picked in cycle 15 and in cycle 16, on a
--   channel busy with the cut-through, moves the window to 5 and owes a gap
--   for 1 to 4. The commit in cycle 18 frees 5 as if it were a standby and
--   moves next expected to 6, and the owed gap, decided in cycle 20, starts
--   in cycle 21 over the delivered 1.
-- * BROKEN_OWED_GAP_KEEPS_CUT leaves the owed gap where it is at a good
--   commit. The trace is that of BROKEN_COMMIT_MOVES_REBASED_WINDOW, except
--   that the commit in cycle 18 leaves the window at 5, and the gap for 1
--   to 4 still covers 1.
const
  -- Sizes
  SEQS: 6;
  WINDOW: 4;
  WORD_SLOTS: 2;
  CELLS: 2;
  FRAMES: 3;
  BAD_FRAMES: 1;
  HOLD_LIMIT: 5;

  -- Cleared for the four-frame run, since liveness is proved on one thread
  CHECK_LIVENESS: true;

  -- Earlier rules, kept for comparison
  END_WAITS_ON_BUSY: false;               -- end step held back by a busy channel
  END_HELD_WHILE_BUSY: false;             -- end step held back by a busy channel

  -- Rules broken on purpose
  BROKEN_FORWARD_ONE_AHEAD: false;        -- operation sees a stale window state
  BROKEN_FORWARD_ANY_CHANNEL: false;      -- operation sees a stale window state
  BROKEN_END_BUSY_AT_PICK: false;         -- events of one channel overlap
  BROKEN_DESCRIPTOR_WRITE_LATE: false;    -- two descriptor accesses in one cycle
  BROKEN_CUT_BUSY_AT_LAST_BEAT: false;    -- packet delivered twice
  BROKEN_COMMIT_AT_LANE_END: false;       -- events of one channel overlap
  BROKEN_TIMER_SEES_LAST_BEAT: false;     -- gap over a delivered packet
  BROKEN_BAD_COMMIT_ADVANCES: false;      -- event out of sequence order
  BROKEN_PARK_AT_DECISION: false;         -- a cell is in use exactly while a packet owns it
  BROKEN_NO_TIMER_ARM: false;             -- every parked packet is released or freed once inputs stop
  BROKEN_COMMIT_KEEPS_STANDBY: false;     -- a cell is in use exactly while a packet owns it
  BROKEN_TIMER_IGNORES_IN_FLIGHT: false;  -- gap over a packet being parked
  BROKEN_OVERRUN_IGNORES_IN_FLIGHT: false; -- gap over a packet being parked
  BROKEN_RELEASE_AHEAD_OF_OWED_GAP: false; -- event out of sequence order
  BROKEN_COMMIT_MOVES_REBASED_WINDOW: false; -- gap over a delivered packet
  BROKEN_OWED_GAP_KEEPS_CUT: false;       -- gap over a delivered packet

type
  lane_t: 0..1;
  channel_t: 0..1;
  stream_t: 0..2;
  seq_t: 0..SEQS-1;
  next_t: 0..SEQS;
  count_t: 1..SEQS;
  offset_t: -SEQS..SEQS;
  bit_t: 0..WINDOW-1;
  cell_t: 0..CELLS-1;
  word_t: 0..WINDOW/WORD_SLOTS-1;
  slot_t: 0..WORD_SLOTS-1;
  frames_t: 0..FRAMES;
  bad_t: 0..BAD_FRAMES;
  input_t: 0..SEQS+2;
  hold_t: 0..HOLD_LIMIT;

  phase_t: enum { IDLE, OFFERED, CUT, PARK, DROP, WRITTEN };
  busy_t: enum { NOT_BUSY, CUT_BUSY, EVENT_BUSY };
  cell_state_t: enum { UNUSED, WRITING, STORED };
  kind_t: enum { CUT_EVENT, RELEASE_EVENT, GAP_EVENT };
  beat_t: enum { NO_BEAT, FIRST_BEAT, LAST_BEAT };
  op_kind_t: enum { HEADER_OP, COMMIT_OP, END_OP, OWED_OP, RELEASE_OP, TIMER_OP };

  window_r: record
    next_expected: next_t;
    bitmap: array [bit_t] of boolean;
    armed: boolean;
    expired: boolean;
    flushing: boolean;
    owed_count: count_t;
  end;

  descriptor_word_t: array [slot_t] of cell_t;

  op_r: record
    valid: boolean;
    kind: op_kind_t;
    channel: channel_t;
    lane: lane_t;
    busy_at_pick: boolean;
    word: descriptor_word_t;
    data: window_r;
  end;

  result_r: record
    valid: boolean;
    channel: channel_t;
    state: window_r;
  end;

  lane_r: record
    phase: phase_t;
    seq: seq_t;
    cell: cell_t;
    commit: boolean;
    commit_good: boolean;
    blocked: boolean;
    held: hold_t;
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

  late_write_r: record
    valid: boolean;
    word: word_t;
    data: descriptor_word_t;
  end;

var
  -- Slot pick
  header_slot: boolean;
  round_robin: lane_t;
  scan_channel: channel_t;

  lanes: array [lane_t] of lane_r;
  frames_left: frames_t;
  bad_left: bad_t;
  cells: array [cell_t] of cell_r;
  streams: array [stream_t] of stream_r;

  -- Flops of channel 0, since channel 1 never synchronizes
  synchronized: boolean;
  busy: busy_t;
  head: boolean;

  -- Shadow window of channel 0, updated in slot order
  window: window_r;

  -- Owed flag of channel 0, and the spill register for a count too wide for the deadline field
  owed: boolean;
  spill_valid: boolean;
  spill_first: seq_t;
  spill_count: count_t;

  -- Pipeline and SRAMs
  sram: array [channel_t] of window_r;
  descriptor: array [word_t] of descriptor_word_t;
  read_stage: op_r;
  write_stage: result_r;
  bypass_stage: result_r;
  late_write: late_write_r;

  -- Output observer
  output_open: boolean;
  output_next: next_t;
  delivered: array [seq_t] of boolean;

  -- Per-cycle scratch, undefined between cycles
  descriptor_uses: 0..3;
  clear_busy: boolean;

-- Window helpers

function bitmap_empty(): boolean;
begin
  for i: bit_t do
    if window.bitmap[i] then
      return false;
    end;
  end;
  return true;
end;

function word_of(s: seq_t): word_t;
begin
  return (s % WINDOW) / WORD_SLOTS;
end;

function slot_of(s: seq_t): slot_t;
begin
  return s % WORD_SLOTS;
end;

procedure use_descriptor_port();
begin
  descriptor_uses := descriptor_uses + 1;
  if descriptor_uses > 1 then
    error "two descriptor accesses in one cycle";
  end;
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
      window.bitmap[i] := window.bitmap[i + distance];
    else
      window.bitmap[i] := false;
    end;
  end;
  window.next_expected := window.next_expected + distance;
  window.armed := !bitmap_empty();
  window.expired := false;
  if bitmap_empty() then
    window.flushing := false;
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

-- The one end step that must wait for busy to clear
function end_raises_gap(l: lane_t): boolean;
var
  s: seq_t;
begin
  s := lanes[l].seq;
  if !synchronized then
    return false;
  end;
  if s - window.next_expected < WINDOW | !bitmap_empty() then
    return false;
  end;
  return BROKEN_OVERRUN_IGNORES_IN_FLIGHT | !in_flight_below(l, s);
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

procedure check_gap_range(s: seq_t; count: count_t);
begin
  for l: lane_t do
    if in_flight(l) then
      if lanes[l].seq >= s & lanes[l].seq < s + count then
        error "gap over a packet being parked";
      end;
    end;
  end;
end;

procedure issue_gap(s: seq_t; count: count_t);
begin
  check_gap_range(s, count);
  issue_event(2, GAP_EVENT, s);
  streams[2].count := count;
  busy := EVENT_BUSY;
end;

-- Keep a gap that cannot go out yet, so the window can move at once. Its
-- count waits in the deadline field, or in the spill register when too wide.
procedure owe_gap(s: seq_t; count: count_t; spill: boolean);
begin
  check_gap_range(s, count);
  if owed then
    error "second owed gap on one channel";
  end;
  owed := true;
  if spill then
    if spill_valid then
      error "spill register taken";
    end;
    spill_valid := true;
    spill_first := s;
    spill_count := count;
  else
    window.owed_count := count;
  end;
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

-- Lanes

procedure lane_idle(l: lane_t);
begin
  lanes[l].phase := IDLE;
  undefine lanes[l].seq;
  undefine lanes[l].cell;
  undefine lanes[l].blocked;
  undefine lanes[l].held;
end;

procedure set_commit(l: lane_t; good: boolean);
begin
  if lanes[l].commit then
    error "second commit pending on one lane";
  end;
  lanes[l].commit := true;
  lanes[l].commit_good := good;
end;

-- Decisions

procedure enter_window(s: seq_t; c: cell_t; offset: offset_t);
begin
  if offset > 0 & bitmap_empty() & !BROKEN_NO_TIMER_ARM then
    window.armed := true;
    window.expired := false;
  end;
  window.bitmap[offset] := true;
end;

procedure park(l: lane_t; s: seq_t);
var
  offset: offset_t;
begin
  for c: cell_t do
    if lanes[l].phase = OFFERED & cells[c].state = UNUSED then
      cells[c].state := WRITING;
      cells[c].seq := s;
      lanes[l].phase := PARK;
      lanes[l].cell := c;
    end;
  end;

  -- Refuse the park when no cell is free
  if lanes[l].phase = OFFERED then
    lanes[l].phase := DROP;
  end;

  if BROKEN_PARK_AT_DECISION & lanes[l].phase = PARK & synchronized then
    offset := s - window.next_expected;
    if offset >= 0 & offset < WINDOW then
      if !window.bitmap[offset] then
        enter_window(s, lanes[l].cell, offset);
        descriptor[word_of(s)][slot_of(s)] := lanes[l].cell;
        use_descriptor_port();
      end;
    end;
  end;
end;

procedure decide_header(l: lane_t);
var
  s: seq_t;
  offset: offset_t;
begin
  s := lanes[l].seq;
  if !synchronized then
    park(l, s);
  else
    offset := s - window.next_expected;
    if offset < 0 then
      lanes[l].phase := DROP;
    elsif offset < WINDOW & window.bitmap[offset] then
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

procedure decide_commit(l: lane_t);
var
  s: seq_t;
begin
  if !BROKEN_CUT_BUSY_AT_LAST_BEAT then
    if busy != CUT_BUSY then
      error "commit without a cut-through";
    end;
    busy := NOT_BUSY;
  end;

  -- Leave a window that an overrun has moved, and start its owed gap above a good packet
  if owed & !BROKEN_COMMIT_MOVES_REBASED_WINDOW then
    if lanes[l].commit_good & !BROKEN_OWED_GAP_KEEPS_CUT then
      if spill_valid then
        spill_first := spill_first + 1;
        spill_count := spill_count - 1;
      else
        window.owed_count := window.owed_count - 1;
      end;
    end;

  -- Free a standby copy in the old bit 0 on a good end
  elsif lanes[l].commit_good | BROKEN_BAD_COMMIT_ADVANCES then
    if window.bitmap[0] & !BROKEN_COMMIT_KEEPS_STANDBY then
      s := window.next_expected;
      use_descriptor_port();
      free_cell(descriptor[word_of(s)][slot_of(s)]);
    end;
    advance(1);
  end;

  lanes[l].commit := false;
  undefine lanes[l].commit_good;
end;

procedure write_descriptor(s: seq_t; c: cell_t; word: descriptor_word_t);
var
  merged: descriptor_word_t;
begin
  merged := word;
  merged[slot_of(s)] := c;
  if BROKEN_DESCRIPTOR_WRITE_LATE then
    late_write.valid := true;
    late_write.word := word_of(s);
    late_write.data := merged;
  else
    use_descriptor_port();
    descriptor[word_of(s)] := merged;
  end;
end;

procedure decide_end(l: lane_t; word: descriptor_word_t; busy_at_pick: boolean; spill: boolean);
var
  s: seq_t;
  c: cell_t;
  offset: offset_t;
  channel_busy: boolean;
begin
  s := lanes[l].seq;
  c := lanes[l].cell;
  if cells[c].state != STORED then
    error "end step without a written packet";
  end;
  assert cells[c].seq = s "end step on another packet's cell";

  -- Test busy again, since a header decided in the pick cycle may have started a cut-through
  if BROKEN_END_BUSY_AT_PICK then
    channel_busy := busy_at_pick;
  else
    channel_busy := busy != NOT_BUSY;
  end;

  if END_WAITS_ON_BUSY & channel_busy then
    return;
  end;

  if !synchronized then
    synchronized := true;
    window.next_expected := s;
    for i: bit_t do
      window.bitmap[i] := false;
    end;
    window.bitmap[0] := true;
    window.armed := false;
    window.expired := false;
    window.flushing := false;
    write_descriptor(s, c, word);
  else
    offset := s - window.next_expected;
    if offset < 0 then
      free_cell(c);
    elsif offset < WINDOW then
      if window.bitmap[offset] then
        free_cell(c);
      else
        enter_window(s, c, offset);
        write_descriptor(s, c, word);
      end;
    elsif !bitmap_empty() then
      window.flushing := true;
      free_cell(c);
    elsif !end_raises_gap(l) then
      free_cell(c);
    elsif channel_busy & END_HELD_WHILE_BUSY then
      -- Hold the step back until busy clears, so it takes no step slot meanwhile
      lanes[l].blocked := true;
      return;
    else
      -- Overrun with nothing parked: gap first, then the packet at offset 0
      if channel_busy then
        owe_gap(window.next_expected, offset, spill);
      else
        issue_gap(window.next_expected, offset);
      end;
      window.next_expected := s;
      window.bitmap[0] := true;
      window.armed := true;
      window.expired := false;
      write_descriptor(s, c, word);
    end;
  end;

  lane_idle(l);
end;

procedure decide_release();
var
  c: cell_t;
  s: seq_t;
begin
  if !synchronized | busy != NOT_BUSY then
    error "release picked on stale flags";
  end;
  if !window.bitmap[0] then
    error "release picked on stale flags";
  end;

  s := window.next_expected;
  use_descriptor_port();
  if isundefined(descriptor[word_of(s)][slot_of(s)]) then
    error "release of an empty descriptor slot";
  end;
  c := descriptor[word_of(s)][slot_of(s)];
  if cells[c].state = UNUSED then
    error "release of a freed packet";
  end;
  if cells[c].state = WRITING then
    error "release of a packet still being written";
  end;
  assert cells[c].seq = s "descriptor slot holds another packet";

  issue_event(2, RELEASE_EVENT, s);
  streams[2].cell := c;
  busy := EVENT_BUSY;
  advance(1);
end;

-- The gap owed in the deadline field ends below next expected
procedure decide_owed();
begin
  if !owed | busy != NOT_BUSY then
    error "owed gap picked on stale flags";
  end;
  if spill_valid then
    issue_gap(spill_first, spill_count);
    spill_valid := false;
    undefine spill_first;
    undefine spill_count;
  else
    issue_gap(window.next_expected - window.owed_count, window.owed_count);
    undefine window.owed_count;
  end;
  owed := false;
end;

-- End of the hole, in-flight packets included
function timer_first(): 0..WINDOW;
begin
  for i: bit_t do
    if i > 0 then
      if window.bitmap[i] then
        return i;
      end;
      if !BROKEN_TIMER_IGNORES_IN_FLIGHT & in_flight_at(window.next_expected + i) then
        return i;
      end;
    end;
  end;
  return 0;
end;

function timer_may_act(): boolean;
begin
  if !synchronized then
    return false;
  end;
  return (busy = NOT_BUSY
          | busy = CUT_BUSY & BROKEN_TIMER_SEES_LAST_BEAT & exists l: lane_t do lanes[l].commit end)
         & !window.bitmap[0]
         & (window.armed & window.expired | window.flushing)
         & (BROKEN_TIMER_IGNORES_IN_FLIGHT | !in_flight_at(window.next_expected));
end;

procedure decide_timer(deadline_passed: boolean);
var
  first: 0..WINDOW;
begin
  if !synchronized then
    return;
  end;

  -- An empty window only clears flushing
  if bitmap_empty() then
    window.flushing := false;
    return;
  end;

  if window.armed & deadline_passed then
    window.expired := true;
  end;

  if timer_may_act() then
    first := timer_first();
    if first = 0 then
      error "timer step on a window with no parked packet";
    end;
    issue_gap(window.next_expected, first);
    advance(first);
  end;
end;

procedure decide(op: op_r; deadline_passed: boolean; spill: boolean);
var
  view: window_r;
  never_written: window_r;
begin
  -- Forward the results of the two operations ahead
  view := op.data;
  if bypass_stage.valid & !BROKEN_FORWARD_ONE_AHEAD then
    if bypass_stage.channel = op.channel | BROKEN_FORWARD_ANY_CHANNEL then
      view := bypass_stage.state;
    end;
  end;
  if write_stage.valid then
    if write_stage.channel = op.channel | BROKEN_FORWARD_ANY_CHANNEL then
      view := write_stage.state;
    end;
  end;

  -- Scan steps on the idle channel find nothing to do
  if op.channel = 1 then
    undefine never_written;
    if view != never_written then
      error "operation sees a stale window state";
    end;
    return;
  end;

  if view != window then
    error "operation sees a stale window state";
  end;

  switch op.kind
  case HEADER_OP:
    decide_header(op.lane);
  case COMMIT_OP:
    decide_commit(op.lane);
  case END_OP:
    decide_end(op.lane, op.word, op.busy_at_pick, spill);
  case OWED_OP:
    decide_owed();
  case RELEASE_OP:
    decide_release();
  case TIMER_OP:
    decide_timer(deadline_passed);
  end;

  if synchronized then
    head := window.bitmap[0];
  end;
end;

-- Slot pick from the registered state

function end_wanted(l: lane_t): boolean;
begin
  if lanes[l].phase != WRITTEN then
    return false;
  end;
  if END_WAITS_ON_BUSY then
    return busy = NOT_BUSY;
  end;
  return !lanes[l].blocked | busy = NOT_BUSY;
end;

-- An owed gap goes out once its channel and the event register are free
function owed_wanted(): boolean;
begin
  return owed & busy = NOT_BUSY & streams[2].beat = NO_BEAT & !streams[2].open;
end;

procedure pick(var op: op_r);
var
  l: lane_t;
begin
  undefine op;
  op.valid := false;
  op.channel := 0;

  if header_slot then
    for i: lane_t do
      l := (round_robin + i) % 2;
      if !op.valid & lanes[l].phase = OFFERED then
        op.valid := true;
        op.kind := HEADER_OP;
        op.lane := l;
      end;
    end;
    if op.valid then
      round_robin := 1 - op.lane;
    end;
    return;
  end;

  for i: lane_t do
    if !op.valid & lanes[i].commit then
      op.valid := true;
      op.kind := COMMIT_OP;
      op.lane := i;
    end;
  end;
  for i: lane_t do
    if !op.valid & end_wanted(i) then
      op.valid := true;
      op.kind := END_OP;
      op.lane := i;
      op.busy_at_pick := busy != NOT_BUSY;
    end;
  end;
  if !op.valid & owed_wanted() & !BROKEN_RELEASE_AHEAD_OF_OWED_GAP then
    op.valid := true;
    op.kind := OWED_OP;
  end;
  if !op.valid & synchronized & head & busy = NOT_BUSY & (!owed | BROKEN_RELEASE_AHEAD_OF_OWED_GAP) then
    op.valid := true;
    op.kind := RELEASE_OP;
  end;
  if !op.valid & owed_wanted() then
    op.valid := true;
    op.kind := OWED_OP;
  end;
  if !op.valid then
    op.valid := true;
    op.kind := TIMER_OP;
    op.channel := scan_channel;
    scan_channel := 1 - scan_channel;
  end;
end;

-- Output arbiter: cut-through streams by lane, then stream 4

procedure output_beat();
var
  chosen: boolean;
begin
  chosen := false;
  for x: stream_t do
    if !chosen & streams[x].beat != NO_BEAT then
      chosen := true;
      if streams[x].beat = FIRST_BEAT then
        observe_start(x);
        streams[x].open := true;
        streams[x].beat := NO_BEAT;
        if streams[x].kind = GAP_EVENT then
          streams[x].beat := LAST_BEAT;
          streams[x].good := true;
        end;
      else
        observe_end(x);
        if streams[x].kind = CUT_EVENT then
          if !BROKEN_COMMIT_AT_LANE_END then
            set_commit(x, streams[x].good);
          end;
          if BROKEN_CUT_BUSY_AT_LAST_BEAT then
            clear_busy := true;
          end;
        else
          if busy != EVENT_BUSY then
            error "last beat of an event on a channel that is not busy";
          end;
          clear_busy := true;
        end;
        undefine streams[x];
        streams[x].beat := NO_BEAT;
        streams[x].open := false;
      end;
    end;
  end;
end;

-- Count the cycles that each lane waits for the end step of its parked packet
procedure count_holds();
begin
  for l: lane_t do
    if lanes[l].phase = WRITTEN then
      if isundefined(lanes[l].held) then
        lanes[l].held := 1;
      elsif lanes[l].held = HOLD_LIMIT then
        error "end step held back by a busy channel";
      else
        lanes[l].held := lanes[l].held + 1;
      end;
    else
      undefine lanes[l].held;
    end;
  end;
end;

-- Lane inputs: 0 none, 1 to SEQS a header for sequence number input - 1, then a good and a bad end

function input_allowed(l: lane_t; input: input_t): boolean;
begin
  if input = 0 then
    return true;
  elsif input <= SEQS then
    return lanes[l].phase = IDLE
           & !lanes[l].commit
           & frames_left > 0
           & streams[l].beat = NO_BEAT
           & !streams[l].open;
  else
    return (lanes[l].phase = CUT & streams[l].open & streams[l].beat = NO_BEAT
            | lanes[l].phase = PARK
            | lanes[l].phase = DROP)
           & (input = SEQS + 1 | bad_left > 0);
  end;
end;

procedure lane_input(l: lane_t; input: input_t);
var
  good: boolean;
begin
  if input = 0 then
    return;
  end;

  if input <= SEQS then
    frames_left := frames_left - 1;
    lanes[l].phase := OFFERED;
    lanes[l].seq := input - 1;
    return;
  end;

  good := input = SEQS + 1;
  if !good then
    bad_left := bad_left - 1;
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
      lanes[l].blocked := false;
    else
      free_cell(lanes[l].cell);
      lane_idle(l);
    end;
  else
    lane_idle(l);
  end;
end;

-- Initial state

startstate "reset"
begin
  header_slot := true;
  round_robin := 0;
  scan_channel := 0;

  for l: lane_t do
    undefine lanes[l];
    lanes[l].phase := IDLE;
    lanes[l].commit := false;
  end;
  frames_left := FRAMES;
  bad_left := BAD_FRAMES;
  for c: cell_t do
    undefine cells[c];
    cells[c].state := UNUSED;
  end;
  for x: stream_t do
    undefine streams[x];
    streams[x].beat := NO_BEAT;
    streams[x].open := false;
  end;

  synchronized := false;
  busy := NOT_BUSY;
  head := false;
  owed := false;
  spill_valid := false;
  undefine spill_first;
  undefine spill_count;

  -- SRAM contents are not valid until the channel synchronizes
  undefine window;
  undefine sram;
  undefine descriptor;

  undefine read_stage;
  read_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  undefine bypass_stage;
  bypass_stage.valid := false;
  undefine late_write;
  late_write.valid := false;

  output_open := false;
  undefine output_next;
  for s: seq_t do
    delivered[s] := false;
  end;

  undefine descriptor_uses;
  undefine clear_busy;
end;

-- Let a deadline pass only at an armed timer step of channel 0
function deadline_may_pass(): boolean;
begin
  if !read_stage.valid | !synchronized then
    return false;
  end;
  if read_stage.kind != TIMER_OP | read_stage.channel != 0 then
    return false;
  end;
  return window.armed & !window.expired;
end;

-- With six sequence numbers every overrun jumps by exactly 4, so whether
-- its count fits the deadline field is a free choice at each end step
function spill_may_choose(): boolean;
begin
  if !read_stage.valid then
    return false;
  end;
  return read_stage.kind = END_OP;
end;

-- One core clock cycle

ruleset ready: boolean; deadline_passed: boolean; read_done: boolean; spill: boolean do
  rule "clock"
    (!ready | exists x: stream_t do streams[x].beat != NO_BEAT end)
    & (!deadline_passed | deadline_may_pass())
    & (!read_done | streams[2].open & streams[2].beat = NO_BEAT & streams[2].kind = RELEASE_EVENT)
    & (!spill | spill_may_choose())
  ==>
  var
    picked: op_r;
    decided: result_r;
  begin
    descriptor_uses := 0;
    clear_busy := false;

    -- Pick this cycle's operation
    pick(picked);
    if picked.valid & picked.kind = END_OP then
      use_descriptor_port();
      picked.word := descriptor[word_of(lanes[picked.lane].seq)];
    end;

    -- Write a late descriptor word
    if late_write.valid then
      use_descriptor_port();
      descriptor[late_write.word] := late_write.data;
      undefine late_write;
      late_write.valid := false;
    end;

    -- Pass one output beat
    if ready then
      output_beat();
    end;

    -- Decide the operation picked last cycle
    undefine decided;
    decided.valid := false;
    if read_stage.valid then
      decide(read_stage, deadline_passed, spill);
      decided.valid := true;
      decided.channel := read_stage.channel;
      if read_stage.channel = 0 then
        decided.state := window;
      end;
    end;

    -- Release reader frees each cell once read
    if read_done then
      free_cell(streams[2].cell);
      undefine streams[2].cell;
      streams[2].beat := LAST_BEAT;
      streams[2].good := true;
    end;

    if clear_busy then
      busy := NOT_BUSY;
    end;

    -- Read before write: a read of the word being written returns the old word
    if picked.valid then
      picked.data := sram[picked.channel];
    end;
    if write_stage.valid then
      sram[write_stage.channel] := write_stage.state;
    end;

    bypass_stage := write_stage;
    write_stage := decided;
    read_stage := picked;
    header_slot := !header_slot;
    count_holds();

    undefine descriptor_uses;
    undefine clear_busy;
  end;
end;

-- Lane inputs land before step slots only, which changes no pick or decision order
ruleset l: lane_t; input: input_t do
  rule "lane input"
    !header_slot
    & input != 0
    & input_allowed(l, input)
  ==>
  begin
    lane_input(l, input);
  end;
end;

-- Stopping the inputs leaves frames in progress to end
rule "inputs stop"
  frames_left > 0
==>
begin
  frames_left := 0;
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
  return busy = NOT_BUSY & !owed & !spill_valid;
end;

function cell_owned(c: cell_t): boolean;
var
  s: next_t;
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
      if window.bitmap[i] then
        s := window.next_expected + i;
        if descriptor[word_of(s)][slot_of(s)] = c then
          return true;
        end;
      end;
    end;
  end;
  if (streams[2].beat = FIRST_BEAT | streams[2].open & streams[2].beat = NO_BEAT)
     & streams[2].kind = RELEASE_EVENT then
    if streams[2].cell = c then
      return true;
    end;
  end;
  return false;
end;

function standby_at_commit(good: boolean): boolean;
begin
  if !synchronized then
    return false;
  end;
  return window.bitmap[0] & exists l: lane_t do lanes[l].commit & lanes[l].commit_good = good end;
end;

invariant "a cell is in use exactly while a packet owns it"
  late_write.valid
  | forall c: cell_t do
      (cells[c].state = UNUSED) = !cell_owned(c)
    end;

invariant "head copies bit 0 of the window"
  head = (synchronized & window.bitmap[0]);

invariant "flushing only while packets are parked"
  synchronized -> (window.flushing -> !bitmap_empty());

liveness "every parked packet is released or freed once inputs stop"
  !CHECK_LIVENESS | quiet();

-- Cases that must be reached

cover "a standby copy enters bit 0 during a cut-through"
  busy = CUT_BUSY & head;

cover "a good commit finds a standby copy in bit 0"
  standby_at_commit(true);

cover "a bad commit leaves a standby copy in bit 0"
  standby_at_commit(false);

cover "an overrun owes its gap behind a cut-through"
  owed & busy = CUT_BUSY;

cover "an overrun owes its gap behind a released packet"
  owed & busy = EVENT_BUSY;

cover "a good commit starts an owed gap one higher"
  owed & !spill_valid & exists l: lane_t do lanes[l].commit & lanes[l].commit_good end;

cover "a good commit starts a spilled gap one higher"
  spill_valid & exists l: lane_t do lanes[l].commit & lanes[l].commit_good end;

cover "expired is kept while the channel is busy"
  synchronized & busy != NOT_BUSY & window.expired;
