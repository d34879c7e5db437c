Top, mutant check
=================

The mutant check at the top could not start: with no mutant on, every run of
the bench failed on the RTL as Yosys reads it. Each module was replaced in
turn by its Yosys-written form, and only ``fh_desc`` failed (0 of 12 runs). Its
slot merge, an indexed part select on the left-hand side
(``merged_word[16*read_slot +: 16]``), is written by Yosys as a 128-bit select
from a 16-bit source at a negative base, which Verilator 5.046 reads as zeros.
The merge is now a mask and a shift. A Yosys equivalence check of the old
module against the new one proved all 568 equivalence points, and the bench
passes 12 of 12 on the RTL and on the Yosys-written design.

The first mutant run then caught 24 of 30 over all modules (the bar is 26).
The testbench gained these checks, each seen to catch its mutant:

- the ``apb`` run reads back the match tables of all four lanes, with a value
  of its own in each entry, cleared from the top entry down;
- the ``stalls`` run closes 520 frames early, so that ``RX_TRUNCATED`` passes
  2^9;
- the ``reset_alone`` run reads the receive counters while each lane's receive
  reset is held;
- the ``model_cases`` run adds an overrun 2^19 sequence numbers ahead of a good
  cut-through and expects the owed gap one shorter.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - RTL fixed, earlier bench
     - 24
     - 17
   * - with the new checks (``top_mutants_1``, 246 s)
     - 28
     - 18

Survivors:

- ``fh_first_one`` in the release search, stuck bit: a release on channel 36
  or 38 is delayed by one step or swapped with its neighbour, and the
  interface sets no bound on release order between channels.
- ``core_rst`` stuck at 1 in the enable of ``regions_running``: it shows only
  before the first core reset, which no run judges.
- ``~bitmap_empty`` inverted in ``timer_expire``: the flag matters only once
  the 24-bit deadline comparison wraps, 2^23 cycles after the deadline, beyond
  the bench's time budget.

The lane's check was run again on the same bench (27 of 30 and 20 of 20,
pass). The mutant check now runs in CI with the bench (``make function``).

After the second pipelining pass the draw changed, and the check caught 26 of
30 and 18 of 20. Two new survivors sat in the per-byte borrow of the header
sequence's high bits minus one. The ``gaps`` run gained two boundary cases on
lane 3, a packet one ahead of next expected across 2^29 and across 2^45, and
the check then caught 28 of 30 and 18 of 20 (CI run on commit ``9695f3f``).
The survivors are the release search stuck bit, ``regions_running``'s reset
term, ``timer_expire``'s wrap, and lane 1's read-side handshake
(``far_acknowledge_seen`` stuck at 0), which only lets the first beat after a
core reset leave one or two cycles earlier in a zero-delay simulation.

Survivors judged against the specification
------------------------------------------

Each of the four survivors was applied by hand to a copy of the RTL outside
the repository, and all twelve runs passed on each copy. Each was then judged
against the specification.

The release search stuck bit can be seen. *Hiunchuli-FH interface*, section
*Where requests meet*, says that releases ready on several channels are picked
in round-robin order from the last one released. The ``stalls`` run now holds
the output while the first packets of unsynchronized channels park. The first
two channels carry 400-byte packets, which fill the release reader and the
stream-4 event register, and the other channels' releases become ready behind
them. Once the output is free, the release events must follow the turn. With
channels 36 and 37 behind the first two, the RTL releases 36 and then 37, and
the mutant releases 37 first.

The second case of that check, with ten channels behind the first two, fails
on the RTL::

    BENCH FAIL: releases after a stall left in channel order 22 23 24 26 28 30 16 25 29 17 31 27, expected 22 23 24 25 26 27 28 29 30 31 16 17

The picker moves ``release_turn`` past every channel that it picks. A release
picked in the cycle in which the previous release is decided finds the event
register taken at its own decision and does nothing, as the specification
allows, but the turn has already passed its channel. That channel then waits
for the next round, so with several channels ready every second one is passed
over. The sequencer now passes the turn on only when a release goes
(``release_go``), a change after the RTL freeze whose reason is this failing
check. With it the bench passes 12 of 12 runs, and the two-channel case still
catches the stuck-bit mutant.

``regions_running``'s reset term cannot be seen. The register differs only
before the core's synchronized reset is first active, and from then on it is 1
in both designs. Every region is clocked through that reset by the reset term
of its gate, so nothing from before the reset survives it, and the
specification states nothing of the block before its first reset. With a trace
of every event beat added to a copy of the bench, all twelve runs gave the
same beats in the same cycles on the mutant as on the RTL, the random start of
``reset_min`` included.

Lane 1's read-side handshake cannot be seen either. ``waiting`` is set only
when the read side drops its own request, so the mutant acts only as a core
reset ends. It lets the read side leave its hold before the write side has
seen the request fall. The write pointer is still held at zero then, so no
beat is read early or lost, and at most the first beat of the next frame
leaves the FIFO a cycle or two sooner. A core reset also clears the match
table, and no frame is carried until the table has been written again over
APB, which takes far longer than the handshake. A frame that arrives in those
cycles is discarded either way and counted once in ``PARSE_DISCARDS``. The
traced runs again gave the same beats as the RTL.

``timer_expire``'s wrap can be seen, but only through an output stall of more
than 2^23 cycles. The compare reads a deadline as passed for 2^23 cycles, the
cycle count behind it is cleared only by a core reset, and every arm writes a
new deadline, so neither a register nor a port reaches the wrap sooner. The
new run ``timer_wrap`` holds the output for 2^23 + 4096 cycles over a hole
under the timer and expects the gap once the output is free. It passes on the
RTL and fails on the mutant, where channel 2 shows ``P1000`` alone instead of
``P1000 G1001+1 P1002``. Each took 130 s of CPU time on this machine, against
the 38 s that the sign-off command allows one run and the 19 s that the twelve
runs take together, and the gate-level check would repeat it on two netlists
from four starts each. It is therefore run outside CI with ``make
timer-wrap``, and the mutant stays a survivor of the check.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - bench before these checks (``--only mutants``, 440 s)
     - 28
     - 18
   * - with the new checks, RTL before the picker fix (``--only lock,design,bench,mutants``, 61 s)
     - not counted, the ``stalls`` run fails with no mutant on
     - not counted
   * - with the new checks and the picker fix (``make function``, 403 s for the mutant check)
     - 29
     - 18

With the picker fix the survivors are ``regions_running``'s reset term, lane
1's read-side handshake and ``timer_expire``'s wrap, and ``make coverage``
passes with 99.2% of lines and 98.0% of branches.

Lane survivors
--------------

The lane's mutant check (``signoff run signoff/fh_lane.toml --only
design,bench,mutants``) draws its mutants from the lane's RTL and runs the
same twelve bench runs through the top. On the bench of commit ``9a7fcc6`` it
caught 27 of 30 and 20 of 20. The survivors were the FIFO's reset handshake
(``far_acknowledge_seen`` stuck at 0 in the write side's ``waiting``, the line
judged above in lane 1's read side) and two mutants in the payload stage,
``fh_lane_stage``. Each of the two was applied by hand to a copy of the RTL
outside the repository, in all four lanes, and all twelve runs passed on both
copies.

Mutant 28 holds ``pack_hold`` at 0 where the stage loads a payload word (line
167). The word that completes the payload waits for the frame's end, and on
the mutant a word that the parser forms after it overwrites it. Such a word is
formed only when a frame runs on past its UDP payload, by 19 to 38 bytes
depending on the tag and on where the payload ends, and the bench padded every
frame to 60 bytes and no further. *Hiunchuli-FH interface*, section *Receive
stream*, says that bytes past the UDP length are not carried. The
``bad_frames`` run now sends good frames with 23 to 40 bytes after the
datagram on every lane, cut through and parked. They pass on the RTL. On the
mutant all twelve of them end with trailer bytes in their last payload beat::

    BENCH FAIL: channel 16 packet 301: payload byte 0 is ab, sent 00

Mutant 20 holds the term ``act_emit | act_finish`` at 1 in ``outstanding``
(line 249), so the stage counts a word in flight from the parser when there is
none and stops taking beats one word early. With the payload port stopped it
holds 7 payload beats of 16 bytes instead of 8. This shows only when the
staging fills, and then only in where a frame is closed and which later frames
are dropped. A header wait fills it, but by the count in section *Header wait*
of the specification the mutant's staging and FIFO still absorb about 63
cycles of it at line rate (68 on the RTL), against the 60-cycle limit. That is
an estimate and was not simulated. An output stall during a cut-through fills
it too. In the ``stalls`` run the output is held before the frame starts, and
part of the payload waits in the top's queue ahead of the output, whose depth
the specification does not give. The closed frames came out 16 bytes shorter
on the mutant (282 against 298 bytes), and no check bounds that figure.

The specification does bound it when the whole payload waits in its lane.
*Hiunchuli-FH specification*, section *Lane partition*, says that the staging
holds at least 8 beats, and that a frame that fills the crossing FIFO is closed
in the one entry held back for it. By the close, the 8 staged beats have taken
the payload up to receive beat 21, and the 16 FIFO entries behind them hold
beats 22 to 37, the last one closing the frame. Every byte up to the end of
beat 37 must therefore come out: 258 payload bytes with the VLAN tag and 262
without. The ``stalls`` run now stalls the output during one lane's cut-through
and then sends a 400-byte frame on the next lane, so the second frame's event
cannot start and its payload backs up into its lane from the first beat. The
RTL carries 266 bytes tagged and 270 untagged, 8 more than the bound for the
beat in the FIFO's read register, and the mutant 250 and 254, so the case
fails on every lane::

    stall: lane 0 frame closed after 270 of 400 payload bytes, at least 262 expected
    BENCH FAIL: lane 0: stalled cut-through closed after 254 payload bytes, expected at least 262

Note that the bound counts the closing entry as a beat of the frame, as the
FIFO's entries hold data, keep, last and error. Without it the bound is 8
bytes lower and the mutant meets it exactly. A probe on a scratch copy of the
bench saw 8 beats staged at the close on the RTL and 7 on the mutant, with 15
FIFO entries used before the closing one in both.

The twelve runs take 17 s together on this machine (``bad_frames`` 1.2 s,
``stalls`` 3.5 s).

.. list-table::
   :header-rows: 1

   * - Run
     - Lane, all modules (bar 26 of 30)
     - Lane, control logic (bar 14 of 20)
     - Top, all modules (bar 26 of 30)
     - Top, control logic (bar 14 of 20)
   * - bench of ``9a7fcc6`` (``--only design,bench,mutants -j 1``, 755 s and 1,384 s for the lane's and the top's mutant checks)
     - 27
     - 20
     - 29
     - 18
   * - with the trailer and staging cases (``--only design,bench,mutants -j 2``, 282 s and 711 s)
     - 29
     - 20
     - 29
     - 18

The top's draw holds neither stage mutant, so its figures and its three
survivors, judged above, are unchanged. The lane's one survivor is now the
reset handshake. Its judgement above was made on lane 1's read side, and the
write side's copy, which the lane's draw hit, was not traced again. Gate-level
simulation and coverage were not run on the new bench.

Write-side reset handshake
--------------------------

The lane's survivor holds the write side's ``waiting`` at 0, so ``write_hold``
falls as soon as the write side drops its own request, without waiting for the
read side's acknowledge to fall. The write side raises that request only in
its own reset, so the mutant acts only as a receive reset ends, and a core
reset alone never reaches it. The mutant was applied by hand to a copy of the
RTL outside the repository, in all four lanes, and both copies ran the twelve
runs with every event beat and every APB completion traced. The bench's
receive reset ends 0.1 ns after an ``rx_clk`` edge. The lane's synchronized
reset then ends at the third edge, so the beats taken at the first three edges
are lost. A probe of ``write_hold`` saw it fall at the seventh or eighth edge on
the RTL and at the fourth on the mutant, both well inside the 25 ns that the
specification allows.

On the bench as it was, eleven runs gave the same beats and register reads on
both copies. In ``reset_min`` 16 APB reads and the beats around one cut-through
differed. On the mutant, ``RX_DROPPED`` read one lower in every lane, and one
packet was cut through from lane 1 instead of lane 0. In 15 of the run's 18 receive resets,
the mutant took a beat from the middle of a frame that ran through the reset as
a frame start, and the parser discarded the result. The frame that
``reset_alone`` sends in the first cycle after each receive reset went the same
way. Its beat 3 became a frame start, and its packet was lost on both copies.
The bench accepts a frame either carried or lost for 60 ns after a reset, so
none of these failed.

The difference can be seen. *Hiunchuli-FH specification*, section *Resets*,
says that after a receive reset, frames are ignored until both sides of the
FIFO have seen the reset end, and that the writer then starts at the next frame
start. A frame that starts in the first cycle after ``rx_rst_nN`` rises is
ahead of the lane's own synchronized reset, so none of its bytes may come out.
``reset_alone`` now sends that frame with a header that is not IPv4 and with a
good copy of a fresh packet nested inside it, from beat 3 on lanes 0 and 2,
beat 2 on lane 1 and beat 4 on lane 3. After each round it checks that no event
carries that packet. The RTL passes all twelve runs, and ``reset_alone`` takes
1.1 s on this machine. The mutant copy fails on lanes 0 and 2::

    BENCH FAIL: channel 8 packet 6544039: lane 0 sent no copy
    BENCH FAIL: reset round 0: channel 8 packet 6544039 came out of a frame sent in the first cycle after the reset

.. list-table::
   :header-rows: 1

   * - Run
     - Lane, all modules (bar 26 of 30)
     - Lane, control logic (bar 14 of 20)
     - Top, all modules (bar 26 of 30)
     - Top, control logic (bar 14 of 20)
   * - with the trailer and staging cases (``--only design,bench,mutants -j 2``)
     - 29
     - 20
     - 29
     - 18
   * - with the nested frame after a receive reset (``--only design,bench,mutants -j 2``, 286 s and 677 s)
     - 30
     - 20
     - 29
     - 18

The lane's check caught mutant 7 in ``reset_alone``. The top's survivors are
the three judged above, and lane 1's read-side copy is among them again. The
receive counters are not checked around a receive reset. On the RTL, the tail
of a frame that runs through the reset counts once in ``RX_FRAMES`` and
``RX_DROPPED``, although the frame did not start while the receive side was out
of reset. Gate-level simulation and coverage were not run on the new bench.
