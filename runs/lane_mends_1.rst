Lane, four defects mended on the RTL
====================================

Four lane defects were mended in one change of the RTL (commits ``65d754f``,
``b168d35``, ``f61f824`` and ``ae3f902``), each shown by a lane case (``make lane-cases``) that fails
on the RTL before it, ``d95a17b``, and passes after. The same change times the
MAC inputs from the ``rx_clkN`` edge at the block's pin in flat timing; that
part is shown only by ``make flat-timing`` on a routed top, which had not run
when this record was written.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - ``d95a17b``
     - ``ae3f902``
   * - ``match_race``: one ``MATCH_CTRL[0]`` write swept over 60 half-cycles of beats 4 to 6 of a frame's parse, 720 frames
     - 94 frames offered on channel 50, the new entry's channel with the old entry's match
     - none; 402 on channel 10, 318 without a header
   * - ``rx_reset_boundary``: a 1,472-byte frame running through a receive reset, then 3 frames (input a); a discarded frame whose tail is a good frame, cut by a reset between its beats (input b)
     - a: ``RX_FRAMES`` 4 and ``RX_DROPPED`` 1 in 8 of 8; b: the inner frame's header offered
     - a: 3 and 0; b: no header; the first frame after reset taken in 3 of 3
   * - ``header_wait``: 64-byte frames at line rate, ``hdr_ready`` held low for W cycles with the payload not taken
     - a frame lost from W = 54 or 56, longest wait without loss 52 to 54 cycles
     - longest wait without loss 72 cycles on 64-byte frames, 75 on 9-beat, 82 on 30-beat, over 80 on 32- and 35-beat frames
   * - ``counter_reset``: a receive reset while the core side samples ``RX_FRAMES`` every cycle, Gray bits up to 900 ps apart, ten core clock phases
     - values that never existed at 8 of 10 phases (count 1,000) and 9 of 10 (count 10,922)
     - none

The block bench adds the match-table rewrite of feed A's entry during one of
its frames (``apb`` run) and inputs a and b on lane 0 (``reset_alone`` run).
At ``d95a17b`` the first gave 7 of 24 raced frames on channel 50 and a gap
of 1,099,511,626,772 numbers there, the second ``RX_FRAMES`` 4 and a packet
from a frame that the lane must ignore.

Causes and fixes
----------------

The match table registered each entry's hit at the compare, but the pick
tree took the channel from the live table at beat 6. The compare and the
pick now run in the compare cycle and the lane registers the result and its
channel together. No other table field is read after the compare.

The receive side reset its frame state to idle, where every valid beat
starts a frame. It now follows ``tlast`` on every beat, in reset too. While
the core reset is also seen, an idle cycle ends the frame, so the first
frame after power-up is taken from any start state.

The receive counters cleared every set Gray bit in one edge of the receive
reset. They now clear two ``rx_clk`` cycles after the FIFO's reset request,
and the core side clears its copies while it sees the request, so no copy
takes a partly cleared code.

The lane stopped reading at beat 6 of the next frame while a header waited,
and the beats already in the crossing FIFO and the pointer synchronizer's
lag left it short of the specification's figure. Two forms were tried:

.. list-table::
   :header-rows: 1

   * - Form
     - Longest wait, 64-byte frames
     - Lane cells at floorplan
   * - before (``d95a17b``)
     - 52 to 54 cycles
     - 3,807.6 um2, start utilization 58.4%
   * - a second 161-bit header register behind the first
     - 80 cycles
     - not built: about 60 um2 more, past the 58.5% that the fixed outline allows
   * - the second header in the parser's own registers (group field and unused sequence bytes), the parser stopping on that frame's last beat
     - 72 cycles
     - 3,788.3 um2, 58.1%, with the other mends (``make floorplan-check``)

A sweep of frame lengths on the second form then showed 32- and 33-beat
frames losing from 64 cycles, since the parser waited for room for two
payload words on every beat. It now asks for room only for the words a beat
brings (``b168d35``). That left 9-beat frames as the worst length: behind two
held headers the FIFO held a whole 9-beat frame, 9 entries, when the next
one started, and the start rule of 8 entries used dropped it. A frame now
starts with up to 9 entries used (``f61f824``). Sweep of 8 to 40 beats and
longer frames, 8 holds a wait, lane-alone harness outside the repository:

.. list-table::
   :header-rows: 1

   * - Frames
     - First wait with a loss, ``65d754f``
     - ``b168d35`` (steps of 1)
     - ``f61f824`` and ``ae3f902``, the same (steps of 2, 62 to 76)
   * - 8 beats (64 bytes)
     - 74 (steps of 2)
     - 73
     - 74
   * - 9 beats
     - 66 (steps of 2)
     - 66
     - over 76
   * - 10 beats
     - not run
     - 71
     - 74
   * - 32, 33 and 34 beats
     - 64, 64 and 66 (steps of 2)
     - over 76
     - over 76
   * - 35 to 38 beats
     - 68 to 70 (steps of 2, 35 and 36)
     - 70, 72, 74, 75
     - over 76, 74, 76, 76
   * - 11 to 31, 39, 40 beats, and 50 to 185 beats
     - not all run
     - over 76
     - over 76 (60, 100 and 185 beats run)

The lane case's own sweep on ``f61f824`` agrees: 8 beats 72, 9 beats 76, 30
beats 82 and 32 and 35 beats over 80 cycles without loss, against the limit
of 65. On ``b168d35`` it had read 61 cycles for 9-beat frames.

The lane's sign-off in ``make signoff 6`` on ``f61f824`` then missed setup by
0.5 ps at SS on ``hdr_ready`` to ``u_parse.hdr_seq[10]``, with the next
header endpoints within 4.1 ps. ``hdr_ready`` has 400 ps of the period
inside the lane, and it selected the load of all 161 header bits when the
second header moved up as the first was taken. A header now enters the
header register only in a cycle in which it is empty (``ae3f902``), one cycle
later than before when two are queued. The lane case then read 8 beats 72,
9 beats 75, 30 beats 82 and 32 and 35 beats over 80 cycles.

Checks on ``ae3f902``
---------------------

``make lane-cases`` and ``make xcheck`` pass. ``signoff run
signoff/fh_top.toml --only lock,design,bench`` passes 20 of 20 bench items.
Its mutant check passes with survivors 27, 97 and 99, all listed before. The
lane's mutant check passes with survivor 7, listed before, and 19, the
stage's room count one word high.

On ``65d754f`` and ``b168d35`` the mutant checks also left 100 and 103 (the
clear of ``hdr_valid`` and ``header_free``) and 24 and 91 (the stall of a
closing beat 6 behind a held header). The block bench had hidden a lost
header on one lane behind the other feed's copy and seldom held a header in
a lane. The ``stalls`` run now starts with held headers on feed A alone, and
each of the four, applied by hand to lane 1 and to every lane, fails it with
33 to 41 failure lines.

Survivor 19 counts one word more in the stage than it holds, so the parser
waits for room a cycle or two longer. Its only effect is a shorter wait that
the lane absorbs. Applied by hand, the lane case read 8 beats 72, 9 beats 76,
30 beats 78, 32 beats 78 and 35 beats 67 cycles, still above the limit of 65,
so it passes there too. No case separates it without a limit tighter than
the specification's, and it stays a listed survivor.

Not run
-------

- Flat timing of the MAC inputs from the pin edge, which needs a routed top.
- The sweep harness is not part of the repository; the lane cases cover 8-
  and 30-beat frames.
