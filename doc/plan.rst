Hiunchuli-FH specification
==========================

Hiunchuli-FH is the dual-feed market-data arbiter of a trading SmartNIC. It takes
the receive streams of four 25GbE ports, which carry the A and B copies of up to
64 multicast market-data channels, and delivers one event stream in which each
channel's packets appear once and in sequence order, with every gap flagged. It
is built in ASAP7 at a 1.0 GHz core clock.

Ports, registers and the event format are given in *Hiunchuli-FH interface*.
This document gives the behaviour, the structure, and the budgets that the
implementation is held to.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Estimate
     - Start utilization
     - Signal layers
   * - ``fh_lane`` (``u_lane0`` .. ``u_lane3``)
     - crossing FIFO, parser, match table, staging, lane registers
     - 23,000 cells
     - 58%
     - M1-M5
   * - ``fh_top``
     - sequencer, packet buffer, event output, APB bridge, time count, core clock trunk and regional gates, 11 SRAMs
     - 17,000 cells of its own
     - 52%
     - M1-M7

M8 and M9 carry power only. The lane's match-table depth ``MATCH_ENTRIES``
(accepted 16 to 48) sets its size, and the top instantiates the lane without
overrides. The first synthesis of the lane gave these logic cells, buffers and
ties aside:

.. list-table::
   :header-rows: 1

   * - ``MATCH_ENTRIES``
     - 16
     - 20
     - 24
     - 32
     - 48
   * - lane logic cells
     - 21,552
     - 22,650
     - 23,470
     - 26,044
     - 30,563

The default is therefore 20, the nearest to the 23,000-cell estimate, so each
port can join up to 20 channels. The top's own logic (core, registers, bridge)
came to about 24,000 cells in its first synthesis, against the estimate of
17,000. The sequencer subsystem alone is 21,500, of which the link table and
the fine clock gating are the largest parts.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup / hold uncertainty
   * - ``core_clk``
     - 1.000 ns
     - 10 ns
     - 30 / 10 ps
   * - ``rx_clk0`` .. ``rx_clk3`` (``rx_clk`` in a lane)
     - 2.560 ns
     - 10 ns
     - 75 / 10 ps
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - 300 / 10 ps

The three kinds of clock are asynchronous to each other, and so are the four
receive clocks. In ``func`` mode every clock runs at its rated frequency without
stopping. In ``shift`` mode ``scan_en`` is 1, every clock runs at 100 MHz
and every clock gate is held open through its test enable. Each scan chain lies
in one clock domain, so there are no lockup latches, and no chain ends on the
first stage of a synchronizer. At the top the chains are stitched by location
after placement and again once the tree is built, so that the flops of one
leaf net of the tree follow each other and the shift paths need few hold
cells. Timing is signed off at SS (0.63 V, 100 C) with
5% OCV for setup and hold, and at FF for hold.

Resets
------

Each domain has its own active-low reset input. Each is synchronized into its
domain by a two-flop synchronizer and used as a synchronous reset. Every clock
gate's enable is ORed with its domain's synchronized reset, so every region is
clocked throughout a reset.

Every reset must be held low for at least 100 ns with all clocks running,
counted in its own clock: 100 ``core_clk`` cycles, 40 ``rx_clk`` cycles or 10
``apb_clk`` cycles. That covers the longest chain that a reset must clear: the two-flop synchronizer of a
reset into the slowest foreign domain that must see it (30 ns for ``apb_clk``),
the crossing FIFO's handshake (under 20 ns), and the regional gate enables and
pipelines (under 10 ns).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect when asserted alone
   * - ``core_rst_n``
     - Resets the sequencer, packet buffer, event output, top registers, every lane's parser, match table, staging and lane registers, and the read side of every crossing FIFO. Every channel becomes unsynchronized and every parked packet is lost. ``evt_axis_tvalid`` is 0 from the first cycle in which the synchronized reset is active, and an event in progress is cut off without its last beat. Each lane's receive side sees the reset, drops the frame in progress and every frame that starts until the core side is ready again, and counts each in ``RX_DROPPED``. The APB bridge completes every access during the reset with ``apb_pslverr``.
   * - ``rx_rst_nN``
     - Resets lane N's receive side and its crossing FIFO as one unit. The core side sees the reset, ends a packet in progress with ``pld_error`` on a closing beat, and then waits. Frames on port N are ignored until the reset has ended and both sides of the FIFO have seen it end, and the writer then starts at the next frame start. The receive side follows ``tlast`` throughout the reset, so the rest of a frame that started before or during the reset is ignored and not counted. ``RX_FRAMES``, ``RX_DROPPED`` and ``RX_TRUNCATED`` read 0 while the core side sees the reset. The sequencer and other lanes are not affected.
   * - ``apb_rst_n``
     - Resets the APB side of the register bridge. An access in progress is abandoned, and the core side drops its request or its pending response. Core registers keep their values.

While ``core_rst_n`` and ``rx_rst_nN`` are both asserted, as at power-up, an
idle cycle on port N also ends the frame that the receive side follows, so the
first frame after power-up is taken from any start state. A frame whose beats
pause while both resets are asserted has its rest taken as a new frame.

After ``core_rst_n`` or ``rx_rst_nN`` ends, the lane takes frames again once
its FIFO has finished its handshake, within 25 ns. Beat 6 "leaves the crossing
FIFO" when it leaves the FIFO's storage for its read register. After ``apb_rst_n`` ends, an access
that starts in the first cycle is held with ``apb_pready`` low until the bridge
is out of reset, and then completes.

Lane partition
--------------

A lane processes one port. Its units, in data-flow order:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``fh_lane_rx``
     - Registers the receive stream and writes the crossing FIFO. It follows ``tlast`` on every beat, in reset too, and only a beat outside a frame starts one. A frame that does not fit is dropped whole at its start: at a frame start the writer needs 7 free entries, else the frame is dropped and counted. A frame that fills the FIFO part way is closed in the one entry held back for it, with last and error set, and the rest of the frame up to ``tlast`` is discarded and counted. A receive reset clears the three receive counters from its third ``rx_clk`` edge, two cycles after the FIFO's reset request.
   * - ``fh_cdc_fifo``
     - 16 entries of 74 bits (data, keep, last, error), Gray pointers and two-flop synchronizers. It is reset as one unit: each side's reset is synchronized into the other, both pointers are held at zero until each side has seen the other's reset end, and the writer then restarts at a frame start.
   * - ``fh_lane_parse``
     - Parses Ethernet, an optional 802.1Q tag, IPv4, UDP and the feed header on 64-bit beats, and stamps the frame's first beat with ``time_count``. It holds up to two headers (see `Header wait`_).
   * - ``fh_lane_match``
     - ``MATCH_ENTRIES`` entries of {IPv4 group, UDP port, channel, valid}, compared in parallel once the UDP port is in. The lowest matching index wins, and its channel is registered with the result in the same edge, so a table write after the compare cannot change the frame's channel.
   * - ``fh_lane_stage``
     - Realigns the UDP payload to 128-bit beats, drops Ethernet padding, and holds at least 8 beats until the top takes them. It checks that the frame held the UDP length; a frame that ends short, or with ``tuser``, ends with ``pld_error``. A packet's first beat is offered no earlier than the cycle after its header, so the beats of a packet whose header waits in the parser stay in the stage.
   * - ``fh_lane_regs``
     - Match-table registers and counters on the core-domain configuration bus. The copies of the receive counters are cleared while the core side sees the receive reset, and held while the crossing FIFO's handshake holds its reader.

With or without the VLAN tag, the sequence number and message count end in beat
6 of the frame (bytes 48 to 55), so the lane can offer the header one cycle after
beat 6 leaves the crossing FIFO. The match result is ready by then, because the
UDP port ends in beat 4 or 5.

A minimum-size packet is a 64-byte frame, delivered as 60 bytes in 8 beats. At
line rate a port carries 37.2 million such packets a second, which is one
header every 26.9 core cycles a port, or every 6.7 cycles for four ports. The
receive clock delivers a beat every 2.56 ns, 8 bytes a beat, against 16 bytes a
core cycle on the lane's payload port, so a lane's payload port has 5 times the
port's rate.

Lane port budgets
-----------------

Every lane port toward the top is a register-to-register path on ``core_clk``,
from a lane register to a sequencer capture register 100 to 250 um away, or
back. The lane is given 400 ps of the 1,000 ps period and the top the other
600 ps. In the lane's constraints this is an input and output delay of 600 ps
(minimum 0) against the mean ``core_clk`` arrival at the lane's registers.

.. list-table:: The top's 600 ps at SS with 5% OCV
   :header-rows: 1

   * - Item
     - Allowance
   * - buffered wire, 250 um on M4 and M5, a repeater every 60 um
     - 120 ps
   * - port buffers at both ends of the route
     - 40 ps
   * - launch register's clock to output, for paths into the lane
     - 70 ps
   * - capture register's setup, for paths out of the lane
     - 30 ps
   * - setup uncertainty of ``core_clk``
     - 30 ps
   * - skew between a lane region and the sequencer region (block limit)
     - 100 ps
   * - total
     - 320 ps

That leaves about 280 ps for the top's route detours and any gate in front of
a capture register. The lane's 400 ps holds the launch register's clock to
output, its port buffer and the route to the south pin (up to 95 um), or on
the input side the port buffer and a few gates in front of a capture register.
For hold, each side stands on its own, and the top's flat timing covers the
skew between regions.

The receive stream enters the lane with an input delay of 1,100 ps against
``rx_clk``: the block's 1,000 ps for the MAC plus 100 ps for the top's port
buffer and the short route from the block's north edge to the lane. Scan ports
get half of their chain clock's period on each side.

Sequencer
---------

Window state
~~~~~~~~~~~~

Each channel's window state is held in two 64x64 two-port SRAMs addressed by
channel. ``u_window_seq`` holds the next expected sequence number (NE).
``u_window_state`` holds a 32-bit bitmap (bit i stands for NE + i), a 24-bit gap
deadline, and the flags armed, expired and flushing. While a channel owes a gap
of fewer than 2^24 numbers, its deadline field holds the gap's count instead
(see `Owed gap`_). These flags live in flops, cleared by reset:

.. list-table::
   :header-rows: 1

   * - Flag
     - Meaning
   * - ``synchronized``
     - the channel's SRAM words are valid
   * - ``busy``
     - an event of the channel (cut-through, release or gap) is on the output; a cut-through stays busy until its commit step
   * - ``head``
     - copy of bitmap bit 0, for the release picker
   * - ``owed``
     - the channel owes a gap event (see `Owed gap`_)

The offset of a sequence number s is s - NE, taken as a signed 64-bit number.

Header decisions
~~~~~~~~~~~~~~~~

A header from a lane is decided against the window by the first matching row:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Action
   * - channel not synchronized
     - park
   * - offset negative
     - drop as duplicate
   * - offset 0 to 31, bit set
     - drop as duplicate
   * - offset 0, bit clear, not busy
     - cut through, set ``busy``
   * - offset 0 to 31, bit clear
     - park
   * - offset 32 or more
     - park

A park reserves the packet's cells, ceil((32 + length) / 256), from the free
count. If too few are free, the packet is dropped and counted in
``PARK_DROPS``. The in-flight register keeps both the reservation and the
cells taken so far. A frame that ends bad, or short, puts back exactly the
cells it took and returns its whole reservation to the free count. A parked packet does not enter the window at its decision. Its
lane's in-flight register holds its channel, sequence number, first cell and
cell count while it is written, and the packet enters the window only in its
end step, after its last beat is written and the frame ended good. A parked
frame that ends bad is freed and leaves the window untouched.

This rule is the fix for several faults of the first plan (see *Hiunchuli-FH
design review*): a frame with a corrupted sequence number can no longer
synchronize a channel, raise an overrun or be taken as a duplicate's original,
and a packet is never released or freed while it is still being written.

Steps
~~~~~

Slots alternate strictly. Even slots take a lane header, round-robin over the
four capture registers. Odd slots take one step, in this priority:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Action
   * - commit
     - A cut-through packet has ended. Good end: NE advances by one and the bitmap shifts by one. A standby copy in the old bit 0 has its cells freed. Bad end: the window is unchanged, so a standby in bit 0 is released next and a hole stays under the gap timer. Either way ``busy`` is cleared here, together with the window update. If the channel owes a gap, the window has already moved past the packet, so NE and the bitmap are left unchanged and no standby is freed. A good end then lowers the owed count by one, which moves the gap's first number up by one.
   * - end
     - A parked packet has ended good. Not synchronized: the channel is synchronized at the packet's sequence number, NE = s, bitmap = 1. Offset negative or bit set: the packet is freed as a duplicate. Offset 0 to 31, bit clear: the bit is set and the descriptor slot written. Offset 32 or more: if the bitmap is not empty, the channel is set flushing and the packet is freed. If another lane's in-flight register holds a packet of the channel below s (a late duplicate below NE included), the packet is freed. Otherwise NE = s, bitmap = 1, the descriptor slot is written, and a gap covers the old NE to s - 1. The gap event is issued at once if the channel is not busy and the stream-4 event register is free, and the channel is busy for it. Else the window moves all the same and the channel owes the gap. Only an overrun of 2^24 or more numbers that finds the spill register holding another channel's gap leaves the window unchanged, and its packet is freed. An end step never waits.
   * - owed gap
     - The lowest channel that owes a gap and is not busy, picked only while the stream-4 event register is free. The gap event is issued from the channel's deadline field, or from the spill register, which is emptied. The channel's ``owed`` flag is cleared, and the channel is busy for the gap event. NE and the bitmap are unchanged.
   * - release
     - A synchronized channel with bit 0 set, not busy and owing no gap, picked only while the stream-4 event register is free. Its descriptor slot is read, the packet is sent on stream 4, NE advances by one, the bitmap shifts, and the channel is busy until the event's last beat.
   * - timer
     - The scan visits the next channel in every step slot that no other step takes. If its bitmap is empty, flushing is cleared and nothing else happens. If the deadline has passed, the sticky flag expired is set. If the channel is synchronized, either armed and expired or flushing, not busy, bit 0 is clear and no lane's in-flight register holds the channel's NE, a gap event covers the hole from NE up to the first set bit or the lowest sequence number at or above NE held by an in-flight register of the channel, whichever is lower. NE moves there and the channel is busy for the gap event. On an idle sequencer the scan comes round every 128 cycles (64 channels, one step slot in two cycles), so a gap follows its deadline within about 130 cycles. Under load the delay is free.

Whenever NE advances, the timer is restarted with the full timeout (expired
cleared) if the bitmap is still non-empty, and disarmed if it is empty. Any step
whose write-back leaves the bitmap empty clears flushing. The flag expired keeps
a passed deadline through an output stall of any length, because the 24-bit
deadline compare is only valid within 2^23 cycles. A packet set into an empty
bitmap above bit 0 arms the timer. The timer never acts on a busy channel, nor on a hole whose packet is being
parked, so a packet whose header has been decided is never reported missing. A header counts as arrived only
once it is decided. A copy whose header still waits in its lane or in a capture register when the deadline
passes (for example behind a cut-through that an output stall holds on the same lane) can be reported
missing, and it is then dropped as a duplicate and counted in DUPLICATES.

Ordering details
~~~~~~~~~~~~~~~~

The top takes a lane's next header only once the lane's previous packet is
settled: after the commit step of a cut-through, or after the last payload beat
of a park or a drop. A step that cannot act yet (a release or a timer gap
that finds the stream-4 event register full at its decision) does nothing and
is picked again later. ``busy`` of a release or gap clears when the event's last beat wins the
output arbiter. A gap event is stamped with ``time_count`` when the gap event
is issued, which for an owed gap is the decision of the owed-gap step and not
the overrun.

A release and the owed-gap step are both picked only while the stream-4 event
register is free, and the owed-gap step comes ahead of every release. No
release of a channel that owes a gap is picked at all, so a channel's owed gap
always goes out ahead of its next release. A release or owed-gap step picked
in the cycle in which an owed-gap step is decided finds the register taken at
its own decision, does nothing and is picked again later.

A cut-through packet has ended, and its commit step is requested, when its
last beat wins the output arbiter, not when the lane delivers it, so no later
event of the channel on a higher-priority stream can overtake that beat under
a stall. An end step tests ``busy`` in its decision cycle, not only when it is
picked, because a header decided in the pick cycle can have just started a
cut-through of the channel.

A packet refused for lack of cells leaves its hole unmarked. The hole is flagged
by the timer once a later packet of the channel has been parked. If no later
packet of the channel arrives, the hole is never reported.

Owed gap
~~~~~~~~

An overrun end step moves the window at its decision even when its gap event
cannot be issued yet. The lane's in-flight register is then free at once, and
later packets of the channel park and enter against the new window. The
channel then owes the gap, and every channel can owe one gap at the same time,
so no overrun is lost to an output stall, however long. The gap is held in
this state:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - State
     - Bits
     - Meaning
   * - ``owed``
     - 1 per channel, in flops
     - the channel owes a gap
   * - deadline field of ``u_window_state``
     - 24 per channel
     - number of missing sequence numbers, for a gap of fewer than 2^24
   * - ``spill_valid``, ``spill_channel``
     - 1, 6
     - the spill register holds a gap of 2^24 or more, and its channel
   * - ``spill_first``, ``spill_count``
     - 64, 64
     - first missing sequence number and number of missing sequence numbers

An overrun at offset d owes a gap of d numbers, from the old NE up to the
overrun packet's sequence number s less one, and moves NE to s. While the
channel owes, NE stays at s, so the gap always ends at NE - 1 and its first
number is NE less the count. A count below 2^24 is written into the channel's
deadline field by the overrun's own window write, and the owed-gap step reads
it back with the window. The field is free for this because bit 0 holds the
overrun packet. The timer issues no gap while bit 0 is set, and no step
restarts the deadline before NE next advances, at the release of that packet,
which restarts the timer as usual. A count of 2^24 or more does not fit
the field and is kept, with its first number, in the one spill register.

The decision tells the two apart without waiting for the 64-bit subtraction.
It compares bits 63:24 of s with those of NE, or, when bits 23:0 of s are
below those of NE, bits 63:24 of s less one, which is formed when the end step
is loaded. Equal bits mean an offset below 2^24.

While a channel owes a gap, bit 0 of its window holds the overrun packet. A
header at offset 0 is therefore a duplicate and no cut-through can start, the
timer does not act, and another overrun of the channel finds the bitmap not
empty and only sets flushing, so a channel owes at most one gap. Packets at
offsets 1 to 31 still enter the window and leave the deadline field alone,
because the bitmap is not empty. The owed-gap step waits until every earlier
event of the channel has ended and the stream-4 event register is free. No
release of a channel that owes a gap is picked, so the gap is always issued
before the overrun packet.

Owed gaps of several channels go out one at a time, each as soon as the
stream-4 event register is free, ahead of every release. The step takes the
lowest channel that owes a gap and is not busy. A channel can owe again only
after its overrun packet has been released, and no release is picked while an
owed gap is ready, so every owed gap goes out.

When the gap was owed because of a cut-through of NE, the commit of that packet
decides where the gap starts. A good end has delivered NE, so the gap starts at
NE + 1 and is one shorter (31 after an overrun at offset 32). The commit then
writes the count less one into the deadline field, or moves the spill
register's first number up by one and lowers its count. A bad end leaves NE in
the gap. The commit leaves NE and the bitmap alone, because NE already stands
at the overrun packet, and frees no standby, because bit 0 holds the overrun
packet and the bitmap was empty when the window moved.

The spill register holds one gap of 2^24 or more at a time. An overrun of
2^24 or more numbers of another channel that cannot issue its gap at once
while the register is taken is freed, leaves the window unchanged and is
counted in ``OVERRUNS``. Its numbers are reported by a later overrun gap of
that channel, or by the timer once a later packet of the channel has been
parked, as for a packet refused for lack of cells. If no later packet of the
channel arrives, they are never reported. This is the only overrun that is
freed for lack of room, and it needs two overruns of 2^24 (16,777,216) or
more numbers on two channels, the second while the first one's gap is owed.
Whatever the length of an output stall, every overrun of fewer than 2^24
numbers has its gap reported, and so has an overrun of 2^24 or more that
finds the spill register free.

Header wait
~~~~~~~~~~~

A header waits in one of two places. A header that must park is taken into the
top's capture register at once, and decided there only once its lane's
in-flight register is free, which is at the end step of the lane's previous
park, or, when that end step freed the packet, once the free engine has taken
its cells. A header after a cut-through stays in the lane's header register
until the cut-through's commit step frees the capture register. While a
header waits, the lane's payload port is stopped for that packet.

The lane holds two headers, the header register and a second one in the
parser's own registers. With one header waiting, the parser reads on through
the next frame, puts that frame's header in the second place at beat 6, and
stops on the frame's last beat. It holds that beat in the crossing FIFO's read
register, so that the frame behind it keeps its first beat, and so its stamp,
in the FIFO. From then on the FIFO fills by one entry every 2.56 ns. It holds
16 entries, one of them kept back to close a frame, a frame that starts with
more than 9 entries used is dropped, and the writer sees the reader's progress
only through the read pointer's synchronizer. Behind a park the header
register is free, so the lane reads one frame further.

.. list-table:: Longest header wait in the lane without loss at line rate
   :header-rows: 1

   * - Frames
     - Lane reads on to
     - Longest wait
   * - 64 bytes (8 beats), one every 10.5 beat times
     - the last beat of the next frame
     - 72 cycles, with a frame lost from 74
   * - 9 beats
     - the last beat of the next frame
     - 75 cycles, with a frame lost from 76
   * - 30 beats
     - the point where the payload stage is full
     - 82 cycles, with a frame lost from 84
   * - 32 and 35 beats
     - the point where the payload stage is full
     - no loss up to 80 cycles, the end of the sweep

The waits are those of the lane testbench's header-wait case (``make
lane-cases``), which holds ``hdr_ready`` low from the cycle in which
``hdr_valid`` rises, with that packet's payload not taken, in steps of 2
cycles (1 cycle from 56 to 80 for 9, 32 and 35 beats). They include the
crossing latency and the writer's lag behind the reader. Over every length
from 8 to 40 beats, and at 60, 100 and 185 beats, the shortest wait with a
loss was 74 cycles (run record *Lane, four defects mended on the RTL*).

The sequencer must therefore decide a waiting header within 60 cycles, which
leaves 12 cycles for taking the header and its payload after the decision. No step waits on
the output, so its share is bounded as follows:

.. list-table:: Header wait in the sequencer
   :header-rows: 1

   * - Part
     - Worst case
   * - end step of the lane's previous park: 3 commits and 3 end steps of other lanes ahead, one step every 2 cycles, the request and the decision
     - 16 cycles
   * - free engine, for a freed packet or a standby copy: five requesters (the four lanes and the commit's standby) at fixed priority, lanes 0 to 3 and then the standby. The one served last waits for the walk in progress and four requests of 6 cells, at one cell a cycle.
     - about 32 cycles
   * - the waiting header's own slot: up to 3 other lanes' headers first, one header slot every 2 cycles
     - 8 cycles
   * - total
     - 24 cycles, or 16 + 32 + 8 = 56 after a freed packet or a standby

The release reader takes the link-table port ahead of the free engine, for
about 2 cycles in 16, which brings the worst wait to about 58 cycles. That is
still within the 60-cycle limit.

A header after a cut-through waits for the commit step. The commit is held
while a standby copy's cells wait for the free engine, where the standby
is the requester served last. No commit step is requested while such a
hand-over waits, so held commits take no step slots from the end steps, and
the wait stays within the same limit.

Pipeline
~~~~~~~~

Each decision or step reads both window SRAMs by channel in one cycle, compares,
tests the window and updates the bitmap in the next, and writes back in the
cycle after. Results of the two operations ahead are forwarded, so back-to-back
operations on one channel see each other's state. The check-and-release loop is
one cycle.

Only steps change the window, and slots alternate, so at most one of the two
operations ahead of a decision has written. A step's decision registers its
outcome together with the window it read, and the new window is formed from
these registers in the next cycle, which is the cycle of its write-back. That
window (``window_last_*``) is forwarded whenever its channel matches the
decision's channel, whether the step wrote or not. Any older write is already
in the SRAM by the time the decision reads it. The window test is made against
the SRAM word and the forwarded window side by side, and the forwarding
register only selects the result, so the SRAM data does not wait for the
select. An overrun loads the spill register in the cycle after its decision
as well, and the ``busy``, ``head`` and ``owed`` vectors take every decision's
result in that cycle. Whatever reads them in that cycle takes the new value
through a bypass. A step's ``owed`` flag and its match with the spill
register's channel are looked up when the step is loaded, as its ``busy``
flag is.

The formal proof in ``tests/formal/forwarding`` checks the forwarding on
``fh_seq`` by induction, with free inputs, free clock-gated registers and one
tracked SRAM word whose read returns any value while it is being written. The
same proof must fail without forwarding and with forwarding of the operation
just ahead only. You run it with ``make forwarding-proof``.

The descriptor SRAM has no write mask. Its word ``{channel, seq[4:3]}`` holds
eight 16-bit slots ``{first cell[6:0], cell count[3:0]}`` for ``seq[2:0]``. No
header uses the descriptor SRAM. An end step's read is clocked in at the edge
that ends its pick cycle, one cycle ahead of its window read, and its write at
the edge that ends the cycle after its decision. A release or a commit reads the
slot of bit 0 at that same later edge after its own decision. End-step reads
therefore fall only on edges that end step-decision cycles, and writes and bit-0
reads only on edges that end header-decision cycles, so the port serves at most
one access an edge. A read of a word whose write is still in flight takes the
written data by forwarding.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Latency of an in-order packet without contention (``core_clk`` edges)
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - sequence-number beat (beat 6) leaves the crossing FIFO
   * - 1
     - lane header register (``hdr_*``)
   * - 2
     - header capture register beside the sequencer
   * - 3
     - slot pick, window SRAM read address clocked in
   * - 4
     - decision register
   * - 5
     - event header beat 0
   * - 6
     - output register at the east edge (``evt_axis_*``)
   * - 7
     - reserve, for one slot wait

The limit is 7 cycles. Headers are served once every two cycles, and a header
waits at most one cycle for its slot, against one header every 6.7 cycles at
line rate.

Packet buffer
-------------

The buffer holds 128 cells of 256 bytes in eight 256x128 SRAMs. Beat b (0 to 15)
of cell c lies in bank b mod 8 at address 2c + b / 8. Cells are chained by a
128 x 7-bit link table in flops and taken from a free-cell bitmap. A parked
packet's first cell starts with its two event header beats. Each bank serves
one access a cycle, the reader first, and the writers wait in per-lane beat
queues. The release reader keeps a beat queue ahead of the output and frees each
cell once read. The packet-buffer clock gate is enabled each cycle from
next-cycle occupancy and pending writes, ORed with the synchronized reset.

Event output
------------

The output arbitrates per beat among the four cut-through streams and stream 4,
cut-through first, and feeds a two-entry skid buffer at the east edge, so
``evt_axis_tready`` reaches only that buffer's state flop and select.

Clocking
--------

``core_clk`` enters at the southwest corner. Its trunk is the project's own,
with placed buffers and a double-width, double-spacing rule on M6 and M7. It
runs east along the south band to the centre, where it feeds the sequencer and
packet-buffer gates, and north to an H branch that feeds the four lane gates at
the lanes' south edges. The six regional gates (``fh_clock_gate``, test enable on
``scan_en``) sit at the trunk taps, with delay cells on the short centre branch
so that their trunk arrivals lie within the window below.

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Planned
   * - trunk, pin to any gate
     -
     - 300 ps
   * - regional gate
     -
     - 40 ps
   * - region tree, gate to flop or SRAM pin
     -
     - 180 ps
   * - total insertion, ``core_clk``
     - 600 ps
     - 540 ps
   * - trunk arrivals at the six gates
     - 40 ps
     - 20 ps
   * - gate delay mismatch
     -
     - 10 ps
   * - spread within a region
     - 80 ps
     - 50 ps
   * - skew across the block
     - 100 ps
     - 90 ps (20 + 10 + 50 + margin)
   * - port registers against their clock's mean arrival
     - 30 ps
     -
   * - ``rx_clk`` insertion / skew
     - 350 / 80 ps
     -

The flow builds the trunk as placed buffers before the tree builder runs, and
builds trees only below the six gates. Because the top's region trees came
out deeper than a lane's own tree, each lane's clock passes a few delay
buffers after its gate, chosen so that the lane's registers are clocked at the
top registers' mean arrival, and the packet-buffer SRAMs hang on the leaves of
their region's register tree. The sequencer's SRAMs keep their own, earlier
tree, which gives their read paths into the decision time. The region trees
do not yet meet the 600 ps insertion and the 80 ps region spread; the run
record *Top, clock trunk and region trees* gives the figures.

Only the packet-buffer gate switches in normal operation. The lane and
sequencer gates act as the regions' clock roots with the scan and reset terms.
Their enable is a register on the ungated trunk that the first core reset sets
and nothing clears (``regions_running``), so they are open in every cycle from
the first reset. The enable is not tied high, because OpenSTA passes no rising
edge through an ICG whose enable is a constant, and the flow's timing repair
would then leave the sequencer and the lanes untimed. The packet-buffer gate's enable is
launched from a register in the sequencer region, whose gate is always open, so
the enable never stops its own clock, and the reset synchronizer that is ORed
into every gate sits on the ungated trunk. A region flop is clocked one gate
delay and one region tree after its gate's trunk arrival, and the gates'
arrivals differ by up to 20 ps. The enable must arrive before the packet-buffer
gate's clock rises. The enable therefore has the period less the region tree, the 20 ps
window, setup and uncertainty: about 660 ps at SS with OCV. Only the OR with the
scan and reset terms may follow the enable's register.

Floorplan
---------

The outline is twice as wide as tall. The four lanes sit in a row along the
north edge, at most 12 um apart, under a strip that holds the receive ports'
input buffers. The SRAMs lie in a band along the south edge. APB, the time count
and the trunk root lie at the west end, the event output at the east edge.

The plan first turned the 256x128 SRAMs to R90 and R270 (84 x 16.72 um) to fit
an 82 um band. A single turned macro, routed alone, got no pin access at either
orientation (see the run record *Turned SRAM trial*): every pin is a 24 nm M4
square on the macro's outline, the M4 tracks run along the pin edge once turned,
and the router keeps no V4 access point whose M5 pad overhangs the outline. The
SRAMs therefore stay at R0 and MY, 16.72 x 84 um, in an 84 um band flush with
the south core edge. Four banks lie west and four east of the centre, as facing
R0/MY pairs across 10 um channels, and ``u_desc`` and the two window register
files sit in the centre under the lanes' buses. The die grows to about
353 x 177 um, and the top's start utilization falls below its 52% target, which
stays a listed miss.

The lane's outline is 79.056 x 86.94 um (core 76.896 x 84.78 um), sized from
its synthesis at 20 match entries to 57.9% start utilization with scan flops.
It is the shortest lane that still fits four across the top with channels of
at most 12 um.

The outlines were fixed at RTL freeze as goals on the die area: at most
6,920 um2 for a lane (6,873 um2 drawn) and at most 63,600 um2 for the top
(355.86 x 177.93 um, 63,318 um2 drawn).

Utilization is the project's own figure. A lane's is its cells over its core.
The top's is its own standard cells and SRAMs over the die area outside the
lane outlines.

Power
-----

The lanes' grid runs on M1 to M5 with pins on M5. The top adds M6 and M7 straps
and an M8 and M9 mesh fed from bumps on a 50 um pitch per rail. The static drop
limit of 3% is shared as 0.5% in a lane and 2.5% in the top, a split that
follows the drops of the routed lane (0.36%) and top, with 4 mW per 256x128
and 1.5 mW per 64x64 macro. SLVT is at most 28% of cells.
