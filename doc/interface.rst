Hiunchuli-FH interface
======================

This document gives what you see at the ports and registers of Hiunchuli-FH, at
the block (``fh_top``) and at the lane partition (``fh_lane``). A testbench can be
written from it and the specification (*Hiunchuli-FH specification*) alone. Where two
requests can meet on one address or resource, the outcome is stated, or it is
stated that the order is free.

Block ports
-----------

Every input is sampled on the rising edge of its clock. The receive, event and
time ports are timed against the mean clock arrival at their registers.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - core clock, 1.0 GHz, southwest corner
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     -
     - receive clock of port n, 390.625 MHz, north edge above lane n
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - async
     - receive reset of port n, active low
   * - ``apb_clk``
     - in
     -
     - register bus clock, 100 MHz, west edge
   * - ``apb_rst_n``
     - in
     - async
     - register bus reset, active low
   * - ``rxN_axis_tdata[63:0]``
     - in
     - ``rx_clkN``
     - receive data, byte 0 of the beat in bits 7:0
   * - ``rxN_axis_tkeep[7:0]``
     - in
     - ``rx_clkN``
     - valid bytes; all ones except on the last beat, which holds 1 to 8 valid bytes, contiguous from byte 0
   * - ``rxN_axis_tvalid``
     - in
     - ``rx_clkN``
     - beat valid; there is no ready, so every valid beat is taken
   * - ``rxN_axis_tlast``
     - in
     - ``rx_clkN``
     - last beat of the frame
   * - ``rxN_axis_tuser``
     - in
     - ``rx_clkN``
     - frame error, read on the last beat only
   * - ``evt_axis_tdata[127:0]``
     - out
     - ``core_clk``
     - event data
   * - ``evt_axis_tkeep[15:0]``
     - out
     - ``core_clk``
     - valid bytes of the beat
   * - ``evt_axis_tlast``
     - out
     - ``core_clk``
     - last beat of an event
   * - ``evt_axis_tid[2:0]``
     - out
     - ``core_clk``
     - stream: 0 to 3 cut-through from lane 0 to 3, 4 released packets and gap events
   * - ``evt_axis_tuser``
     - out
     - ``core_clk``
     - on a last beat: the packet's frame turned out bad after it started
   * - ``evt_axis_tvalid``
     - out
     - ``core_clk``
     - beat valid
   * - ``evt_axis_tready``
     - in
     - ``core_clk``
     - consumer ready; may be held low for any time
   * - ``time_count[63:0]``
     - in
     - ``core_clk``
     - chip time count, used for arrival stamps
   * - ``apb_paddr[15:0]``
     - in
     - ``apb_clk``
     - byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``apb_clk``
     - APB control
   * - ``apb_pwdata[31:0]``
     - in
     - ``apb_clk``
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - ``apb_clk``
     - read data, valid while ``apb_pready`` is high in the access phase, else 0
   * - ``apb_pready``
     - out
     - ``apb_clk``
     - access complete
   * - ``apb_pslverr``
     - out
     - ``apb_clk``
     - access refused (unmapped address, or core in reset)
   * - ``scan_en``
     - in
     - every clock
     - scan shift enable; holds every clock gate open
   * - ``scan_in[11:0]``
     - in
     - see below
     - scan chain inputs
   * - ``scan_out[11:0]``
     - out
     - see below
     - scan chain outputs

Scan chains, one clock domain each:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
   * - 0, 2, 4, 6
     - ``core_clk``
     - lane 0, 1, 2, 3 core side (lane chain 0)
   * - 1, 3, 5, 7
     - ``rx_clk0`` .. ``rx_clk3``
     - lane 0, 1, 2, 3 receive side (lane chain 1)
   * - 8, 9, 10
     - ``core_clk``
     - top core logic
   * - 11
     - ``apb_clk``
     - APB side of the register bridge

In functional use ``scan_en`` is 0 and ``scan_in`` is don't-care. The chains are
stitched after placement, so in the RTL every ``scan_out`` bit is 0.

Receive stream
--------------

A frame is a run of beats ending with ``tlast``. Beats may have idle cycles
between them. A frame is carried when it is an Ethernet II frame holding IPv4 to
a multicast group, with or without one 802.1Q tag (TPID 0x8100), IHL 5, no
fragment (MF 0 and offset 0), protocol 17, a UDP length of 24 to 1,480 bytes
(16 to 1,472 bytes of payload), and an IPv4 group and UDP port that match a
valid entry of the lane's match table. Every other frame is discarded by the
lane and counted in ``PARSE_DISCARDS``. A frame shorter than 7 beats is
discarded the same way. A frame that ends inside its feed header is carried and
ends bad, and the missing bytes of its sequence number and message count are
free. The IPv4 header checksum is not checked. Bytes past the
UDP length (Ethernet padding) are not carried.

The UDP payload begins with the feed header:

.. list-table::
   :header-rows: 1

   * - Payload bytes
     - Field
   * - 0 to 7
     - packet sequence number, big-endian
   * - 8 to 9
     - message count, big-endian
   * - 10 to 15
     - session tag, not used

Event stream
------------

Every event starts with two header beats. Packet events continue with the UDP
payload, the feed header included, 16 bytes a beat, byte 0 in bits 7:0. Header
beats have ``tkeep`` all ones. Payload beats have ``tkeep`` all ones except the
last, whose valid bytes are contiguous from byte 0.

.. list-table:: Header beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - type: 0 cut-through packet, 1 released packet, 2 gap
   * - 15:8
     - lane that received the packet (0 to 3); 0 for a gap
   * - 21:16
     - channel
   * - 31:22
     - 0
   * - 47:32
     - message count (0 for a gap)
   * - 58:48
     - payload length in bytes (0 for a gap)
   * - 63:59
     - 0
   * - 127:64
     - sequence number; for a gap, the first missing sequence number

.. list-table:: Header beat 1
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - arrival stamp: ``time_count`` when the frame's first beat left the lane's crossing FIFO, seen through two register stages; for a gap, ``time_count`` when the gap event is issued. A stamp is never below the count at the pins when the frame's first beat entered the block, and never above the count when its header beat 0 leaves
   * - 127:64
     - for a gap, the number of missing sequence numbers; else 0

A gap event is two beats, with ``tlast`` on beat 1. ``evt_axis_tuser`` is 0 on
every beat but the last beat of a packet whose frame ended bad. On that last
beat the 1 to 16 valid bytes are free.

Beats of different ``tid`` interleave freely. Within one ``tid`` an event's
beats are contiguous. For each channel the events appear in sequence order,
never overlap, and each sequence number appears at most once in a good packet
or a gap, with these exceptions: a packet that ends with ``tuser`` set does not
count as delivered, and its sequence number later appears again, as a good
copy or inside a gap.

Registers
---------

Registers are 32 bits wide and word aligned. An access to a top register
completes in about 5 ``apb_clk`` cycles from its setup phase, and a lane
register takes a few ``core_clk`` cycles more. Reads of unused bits return 0.
Writes to read-only registers are ignored. An access to an address outside
the map completes with ``apb_pslverr`` set and read data 0. Top offsets without
a register (0x000C and 0x0030 to 0x0FFC) are outside the map. Counters wrap.
The top counters and the lane's core-side counters are 32 bits and are cleared
by ``core_rst_n``. The receive-side counters (``RX_FRAMES``, ``RX_DROPPED`` and
``RX_TRUNCATED``) are 16 bits and are cleared by their port's ``rx_rst_nN``
only.

.. list-table:: Top registers (``apb_paddr`` 0x0000 to 0x0FFF, core domain)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 0x46480001
     - block identification
   * - 0x0004
     - ``GAP_TIMEOUT``
     - RW
     - 0x00002000
     - bits 22:0: gap timeout in core cycles, 16 to 2^23 - 1. A value below 16 in bits 22:0 sets 16, and bits 31:23 are ignored. A write applies to deadlines set after it.
   * - 0x0008
     - ``FREE_CELLS``
     - RO
     - 128
     - bits 7:0: packet-buffer cells not reserved
   * - 0x0010
     - ``CUT_THROUGH``
     - RO
     - 0
     - cut-through decisions
   * - 0x0014
     - ``PARKED``
     - RO
     - 0
     - parked packets entered into the window; a standby copy that a good commit frees counts here and in ``DUPLICATES``
   * - 0x0018
     - ``RELEASED``
     - RO
     - 0
     - released packets
   * - 0x001C
     - ``GAPS``
     - RO
     - 0
     - gap events
   * - 0x0020
     - ``DUPLICATES``
     - RO
     - 0
     - headers and parked packets dropped as duplicates
   * - 0x0024
     - ``OVERRUNS``
     - RO
     - 0
     - parked packets that ended good at offset 32 or more, both those that moved the window and those that were freed (bitmap not empty, a lower packet of the channel still being parked, or an offset of 2^24 or more while the gap of another channel's overrun at such an offset is still owed)
   * - 0x0028
     - ``PARK_DROPS``
     - RO
     - 0
     - parks refused for lack of free cells
   * - 0x002C
     - ``BAD_ENDS``
     - RO
     - 0
     - cut-through and parked packets whose frame ended bad

Each lane's registers lie at 0x1000 + 0x1000 x n for lane n, and take the low
12 address bits:

.. list-table:: Lane registers (offset within the lane's 4 KB)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000 + 8 x i
     - ``MATCH_GROUP[i]``
     - RW
     - 0
     - IPv4 destination group of entry i, first address byte in bits 31:24
   * - 0x004 + 8 x i
     - ``MATCH_CTRL[i]``
     - RW
     - 0
     - bits 15:0 UDP destination port, bits 21:16 channel, bit 31 valid
   * - 0x800
     - ``RX_FRAMES``
     - RO
     - 0
     - frames started while the receive side is out of reset, dropped frames included. Only a beat outside a frame starts one, so the rest of a frame that a receive reset cut off is not counted.
   * - 0x804
     - ``RX_DROPPED``
     - RO
     - 0
     - frames dropped whole at their start (crossing FIFO short of room, or started while the crossing FIFO's reset handshake holds the writer), or cut off by a core reset
   * - 0x808
     - ``RX_TRUNCATED``
     - RO
     - 0
     - frames closed early because the crossing FIFO filled
   * - 0x80C
     - ``PARSE_DISCARDS``
     - RO
     - 0
     - frames that the parser did not carry, and frames cut off by a receive reset before their header
   * - 0x810
     - ``HEADERS``
     - RO
     - 0
     - headers sent to the sequencer
   * - 0x814
     - ``MATCH_ENTRIES``
     - RO
     - 20
     - number of match-table entries

Entries i from ``MATCH_ENTRIES`` to 255 and other unused offsets read 0 and
ignore writes, without an error. The receive-side counters are 16 bits wide,
held in Gray code in the receive domain, and read through synchronizers, so a
read may return a value up to 4 counts old. They read 0 while the core side
sees the port's receive reset. While the crossing FIFO's reset handshake holds
its reader, as during a core reset and until the handshake ends, they keep
their last value, and the frames counted meanwhile appear once it ends.

When two valid entries match one frame, the lowest index wins. A write to the
table while frames flow takes effect between frames or within one, so a frame
may be classified by the old or the new entry; the order is free. A channel may
appear in several entries. The A and B copies of a channel reach the block on
different lanes, each lane mapping its own group and port to the channel.

Lane partition ports
--------------------

All lane ports toward the top are on ``core_clk`` and are launched from, or
captured by, registers in the lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - core clock and raw core reset; the lane synchronizes the reset itself
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - receive clock and raw receive reset
   * - ``rx_axis_tdata[63:0]``, ``rx_axis_tkeep[7:0]``, ``rx_axis_tvalid``, ``rx_axis_tlast``, ``rx_axis_tuser``
     - in
     - receive stream, as at the block
   * - ``hdr_valid``, ``hdr_ready``
     - out, in
     - header request handshake; a header moves when both are high
   * - ``hdr_channel[5:0]``, ``hdr_seq[63:0]``, ``hdr_count[15:0]``, ``hdr_length[10:0]``
     - out
     - channel, sequence number, message count, payload length in bytes
   * - ``hdr_stamp[63:0]``
     - out
     - ``time_count`` when the frame's first beat left the crossing FIFO
   * - ``pld_valid``, ``pld_ready``
     - out, in
     - payload handshake
   * - ``pld_data[127:0]``, ``pld_bytes[4:0]``
     - out
     - payload beat and its byte count (1 to 16)
   * - ``pld_last``, ``pld_error``
     - out
     - last payload beat; on it, the frame ended bad or was truncated
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - configuration request, one cycle
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - one-cycle acknowledge with read data, 1 to 4 cycles after the request
   * - ``time_count[63:0]``
     - in
     - the top's registered copy of the time count
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - chain 0 on ``core_clk``, chain 1 on ``rx_clk``

A packet's header is offered before its first payload beat, and every carried
frame gives one header and at least one payload beat. The header of the next
packet may be offered while payload beats of the previous one are still
pending. The top must send no new ``cfg_req`` until the ``cfg_ack`` of the previous
one, and sends none while the lane's core side is in reset, which it does not
acknowledge. The lane's core side leaves reset within four ``core_clk`` edges
after ``core_rst_n`` rises, and the top sends no ``cfg_req`` before the fifth.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two lanes' headers for one channel in one cycle
     - They are decided in round-robin order in successive header slots. The second sees the first's result. Two copies at offset 0 of an idle channel: the first is cut through, the second is parked and later freed as a duplicate once the first commits, or released if the first ends bad.
   * - A park and a release of one window slot
     - A parked packet enters the window only at its end step, and a release needs the slot's bit set, so they cannot meet. A park that ends on a set bit is freed as a duplicate.
   * - Overruns of several channels that cannot issue their gaps at once
     - Each overrun moves its channel's window, and its gap event is issued later, whatever the length of the output stall. Every channel can owe one gap at a time, and a channel's overrun packet and later packets always follow its gap on stream 4. Owed gaps are issued one at a time once the output takes events again and their channel's earlier events have ended. The order of owed gaps and releases across channels is free.
   * - Overruns of 2^24 or more numbers on two channels that cannot issue their gaps at once
     - The gap of one such overrun can be owed at a time. The first overrun is treated as above. While its gap is owed, an overrun of 2^24 or more numbers of another channel that cannot issue its gap at once is freed, its window is left unchanged and it is counted in ``OVERRUNS``. Its numbers are reported only by a later gap of the channel (an overrun, or the timer once a later packet of the channel has parked), or never if no later packet of the channel comes. An overrun of up to 2^24 - 1 numbers is never freed in this way.
   * - An overrun during a cut-through of next expected (NE)
     - The overrun moves the window past NE at once. The channel is busy, so its gap is owed, and the cut-through's commit sets where it starts. After a good commit the gap starts at NE + 1 and is one shorter. After a bad commit it includes NE. A good copy of NE that arrives after the overrun is dropped as a duplicate and counted in ``DUPLICATES``, so after a bad commit NE is reported only in the gap. The gap comes ahead of the overrun packet on stream 4.
   * - A descriptor word written while read
     - A read of a word whose write is still in flight takes the written data by forwarding, so every read sees the last write.
   * - A packet-buffer bank wanted by the reader and a writer
     - The reader wins. The writer's beat waits in its lane's queue.
   * - Two lanes' writers on one bank
     - Round-robin among the writers. The order of beats is kept within each lane.
   * - APB access while ``core_rst_n`` is low
     - Completes within 8 ``apb_clk`` cycles with ``apb_pslverr`` set and read data 0. Nothing is written.
   * - APB access to a lane that gives no ``cfg_ack``
     - The bridge waits 32 ``core_clk`` cycles for ``cfg_ack``, then completes the access with ``apb_pslverr`` set and read data 0. A write may or may not have taken effect. This cannot happen in normal operation and guards the bus only.
   * - ``apb_rst_n`` during an access whose request has crossed into the core domain
     - The access is still performed in the core (a write takes effect), and only its response is dropped. The next access waits until the old one has finished.
   * - APB access in the first cycle after ``apb_rst_n`` ends
     - ``apb_pready`` stays low until the bridge is out of reset, then the access completes normally.
   * - Output stall during a cut-through
     - Payload backs up into the lane's staging and crossing FIFO. When the FIFO fills, the frame is closed with ``pld_error`` and the packet ends with ``evt_axis_tuser``. Later frames are dropped whole at their start until room returns.
   * - Output stall during a release
     - The release waits. The channel stays busy, so its later packets park and follow in order.
   * - Releases ready on several channels
     - One release step is taken at a time, while the stream-4 event register is free and no owed gap is ready. The channel is picked in round-robin order from the last one released, so every ready channel is served in turn. A channel that owes a gap is passed over until its gap event has been issued. The order of releases across channels and the time a release waits are otherwise free. Within a channel, packets are released in sequence order.
   * - Several events ready for the output in one cycle
     - Cut-through streams first (lowest ``tid`` first), then stream 4. Beats of one event stay contiguous within their ``tid``, and the order across ``tid`` is otherwise free.
   * - Header and payload of one lane in one cycle
     - Independent handshakes. The top takes a header only when the lane's previous packet has ended.
