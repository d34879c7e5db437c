Design review
=============

The plan of Hiunchuli-FH was reviewed against the requirements, and each later
change to the sequencer again, by working concrete cases through it. Each row gives the failing case, its severity, the
change made (or the reason for none) and the test or run that covers it. Bench
runs are named by their ``+test`` argument (see ``tb/runs.txt``). The Murphi
models are those of ``make model``, and the bench run ``model_cases`` replays
each of their counterexamples.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reset of one side of the crossing FIFO alone left the other side's pointer, so the reader saw 23 stale entries or re-read a payload beat as a frame start.
     - high
     - The FIFO is reset as one unit. Each side's reset is synchronized into the other, both pointers stay at zero until each side has seen the other's reset end, and the writer restarts at a frame start. The minimum reset length covers the handshake.
     - bench ``reset_alone``, ``reset_min``
   * - R2
     - A cut-through frame that ended bad had already advanced the next expected number, so the good copy on the other feed was dropped as a duplicate.
     - high
     - Next expected advances only in the commit step of a good end. The other copy parks as a standby and is released after a bad end.
     - bench ``bad_frames``; model ``feed_protocol``
   * - R3
     - A parked packet could be released while its lane was still writing it.
     - high
     - A parked packet enters the window only in its end step, after its last beat is written, so no release can reach it earlier. The per-lane in-flight register holds it until then.
     - bench ``skew_loss``; model ``seq_pipeline``
   * - R4
     - A channel's next packet could be cut through ahead of its released packet or gap event under an output stall.
     - high
     - A per-channel busy flag covers every event of the channel. A header at offset 0 on a busy channel parks, and an overrun packet follows its gap event.
     - bench ``stalls``; model ``feed_protocol``
   * - R5
     - A gated region with a stale enable missed its synchronous reset, and a stale valid left ``evt_axis_tvalid`` unknown.
     - high
     - Every clock gate's enable is ORed with its domain's synchronized reset inside ``fh_clock_gate``.
     - bench ``reset_min``; four-state simulation
   * - R6
     - A frame that filled the crossing FIFO part way could not be dropped whole and ran into the next frame, marked good.
     - high
     - The FIFO holds one entry back to close such a frame with last and error set, and the rest of the frame is discarded and counted.
     - bench ``stalls``
   * - R7
     - The south band (82 um) is shorter than a 256x128 SRAM (84 um).
     - high
     - The bank SRAMs were to be turned to R90 and R270. The single-macro trial found no pin access when turned (DRT-0073), so the plan's fallback holds: R0 and MY in an 84 um band, a larger die, and the top's utilization below target as a listed miss.
     - run record *Turned SRAM trial*; first top floorplan
   * - R8
     - The skew budgets did not add up to the 100 ps block limit.
     - medium
     - 20 ps planned at the gates, 10 ps gate mismatch, 50 ps planned spread in every region around one target insertion, port registers within 30 ps of their mean arrival.
     - clock reports after clock tree synthesis (not yet run)
   * - R9
     - A burst of four parks needed two descriptor accesses a cycle.
     - medium
     - Slots alternate strictly, and with parks entering the window at their end steps only odd-slot steps touch the descriptor SRAM. The read-modify-write takes the following even cycle.
     - model ``seq_pipeline``; bench ``workload`` (``decision_cycles``)
   * - R10
     - The second copy of a packet arriving while its channel was busy was parked again.
     - low
     - The duplicate row (bit set) comes first. With parks entering the window at their end steps, a second copy that ends on a set bit is freed as a duplicate.
     - bench ``busy_copies``
   * - R11
     - A flop at 540 ps insertion seemed unable to meet a 500 ps output delay.
     - not a fault
     - None. Port budgets count from the mean clock arrival at the port registers, so insertion cancels. The output register stays at the east edge.
     - sign-off timing (not yet run)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A commit freed the cells of a standby copy that its lane was still writing, so the cells were handed out twice.
     - high
     - A standby enters the window only at its end step. A commit frees only a standby that is already in the window. One still arriving is freed as a duplicate at its own end, once.
     - bench ``busy_copies``
   * - S2
     - A frame with a corrupted sequence number synchronized a channel or raised an overrun at its decision, and the abort at its bad end did not undo it, silencing the channel.
     - high
     - Synchronization, overrun and flush are decided in the end step, which only a frame that ended good reaches.
     - bench ``bad_frames``; model ``feed_protocol``
   * - S3
     - ``busy`` cleared at the last beat of a cut-through, before its commit, so a second copy was cut through as well and the next packet was lost.
     - high
     - ``busy`` of a cut-through is cleared in its commit step, together with the window update.
     - bench ``busy_copies``; model ``seq_pipeline``
   * - S4
     - A good copy was dropped as a duplicate of a parked copy that later ended bad.
     - high
     - The first copy does not set its bit until its end step, so the second copy parks too and the first good end wins.
     - bench ``bad_frames``
   * - S5
     - The gap timer flagged a packet that was being cut through, and a new hole inherited an old deadline.
     - medium
     - The timer acts only on a channel that is not busy and whose next expected packet is not being parked. The timer restarts with the full timeout whenever next expected advances with packets still parked.
     - bench ``gaps`` (checks the gap against the packet's arrival, not the timing of the restart)
   * - S6
     - After an output stall longer than 65,536 cycles, the sequencer extended a 16-bit arrival stamp to the wrong 64-bit time.
     - medium
     - The lanes take the full 64-bit time count and send a 64-bit stamp, and the extension step is gone.
     - bench ``stalls``

Review of the revised sequencer
-------------------------------

The second review changed the sequencer (parks enter the window at their end
steps, the 64-bit stamp, the timer rules), so the revised plan was reviewed
again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Stopping a lane's clock by register left its configuration access unanswered and its cut-through uncommitted, so the bus and the channel hung.
     - high
     - The software lane stop is removed. The lane and sequencer gates are open from the first reset on (their enable is a register that the reset sets and nothing clears), and only the packet-buffer gate switches.
     - bench ``apb``
   * - V2
     - The packet-buffer gate's enable register, if clocked by the gate itself, would stop its own clock after the buffer emptied.
     - high
     - The enable register sits in the sequencer region, whose gate is always open, and the reset term comes from the ungated trunk.
     - bench ``workload``, ``reset_min``
   * - V3
     - Two groups of "two rows of two" turned SRAMs would fill the whole die width.
     - high
     - The SRAMs are no longer turned (R7), so the banks stand upright at R0 and MY as facing pairs across 10 um channels.
     - first top floorplan
   * - V4
     - A gap could cover a packet of a higher sequence number that was still being parked, which was then freed as a duplicate.
     - medium
     - A gap ends below the lowest sequence number that an in-flight register holds for the channel. An overrun that finds such a packet below it is freed instead of raising a gap.
     - bench ``gaps``
   * - V5
     - An end step that waited while its channel was busy held its lane's next header, and minimum-size frames on that port were dropped.
     - medium
     - Only the end step that would raise a gap event waits for busy to clear.
     - bench ``workload``, ``skew_loss``
   * - V6
     - The cells of a parked frame that ended bad were not defined: freeing the reservation walked stale links, freeing only the cells taken leaked the rest.
     - medium
     - The in-flight register keeps the reservation and the cells taken. A bad end puts back exactly the cells taken and returns the whole reservation.
     - bench ``bad_frames``
   * - V7
     - The flushing flag stayed set after the bitmap emptied, so a later hole was flagged at once.
     - medium
     - Every write-back that leaves the bitmap empty clears flushing, and a timer visit to an empty bitmap clears it too.
     - bench ``gaps``
   * - V8
     - After an output stall of over 2^23 cycles the 24-bit deadline compare read "not passed" and a gap came milliseconds late.
     - low
     - The timer scan sets a sticky expired flag once the deadline has passed, kept until the timer restarts.
     - not covered by a bench run (a stall of 8 ms is too long for the bench); reasoning only
   * - V9
     - The minimum reset length in receive cycles (39) was below 100 ns, and a frame cut off by a core reset had no defined counter.
     - low
     - Minimum lengths are given in each clock's own cycles, rounded up (40 ``rx_clk`` cycles). A frame cut off by a reset counts in ``RX_DROPPED``.
     - bench ``reset_min``
   * - V10
     - A gap-raising end step that waits is held until its channel's busy flag clears, even after another lane parks a packet of the channel below it or the other copy raises the gap first; meanwhile its lane takes no header. A maximum-size release on stream 4 held one such lane for about 90 cycles, and its crossing FIFO filled.
     - medium
     - An end step never waits. An overrun moves the window at its decision, and a gap that cannot be issued at once is kept in one owed-gap register and issued by its own step once the channel is free, ahead of releases. A commit on a channel that owes a gap leaves the window alone, and a good one starts the gap one higher. An overrun that finds the register taken by another channel is freed. A waiting header is decided within about 58 cycles, against the 60 that a lane can buffer at line rate (V14). The specification, both models and ``fh_seq.sv`` carry the rule, and the change was reviewed in the same way (V11 to V14). The feed protocol model, with a second channel that shares the event and owed-gap registers, finds no error at two frames a lane and none in a safety-only run at three.
     - model ``seq_pipeline`` (every end step decided within 6 cycles, ``END_HELD_WHILE_BUSY`` for the earlier rule, ``BROKEN_COMMIT_MOVES_REBASED_WINDOW``, ``BROKEN_OWED_GAP_KEEPS_CUT``, ``BROKEN_RELEASE_AHEAD_OF_OWED_GAP``); model ``feed_protocol`` (every written packet's end step enabled in every state, ``END_WAITS_ON_BUSY`` and ``END_HELD_WHILE_BUSY`` for the earlier rules, the same three switches and ``BROKEN_OVERRUN_MOVES_WITHOUT_GAP``); bench ``long_frames``, which passes with the revised RTL
   * - V11
     - An overrun owes a gap while another channel's event fills the stream-4 event register. The owed-gap step is not picked, because it tests the register at its pick, but the release of the overrun packet is, because a release tests the register only at its decision. The register frees in between, and the overrun packet goes out ahead of its own channel's gap.
     - high
     - A release, like the owed-gap step, is picked only while the stream-4 event register is free, and the owed-gap step comes first, so the gap always goes out ahead. The specification now states this in its Steps table and ordering details, and ``fh_seq.sv`` already picks a release only with the register free (``release_request``).
     - bench ``stalls``: an owed gap whose release is ready while another channel's gap holds the stream-4 event register, with the stall's end swept over 8 cycles so that the register frees in both slot phases (the run prints how many trials fell in the late phase and requires both). It passes on the RTL before and after the V13 change. The pipeline model cannot show the case, because it has one channel with traffic and ties the event register to busy.
   * - V12
     - The interface gave no outcome where requests meet on the owed-gap register: an overrun of a second channel while the register is taken, and an overrun during a cut-through of next expected. The gap stamp read "when the gap was declared" in the interface and "at the decision of the step that issues it" in the specification, which differ for an owed gap, and ``OVERRUNS`` did not say whether freed overrun packets count.
     - medium
     - Both cases have rows with their outcomes in the interface. A freed second overrun counts in ``OVERRUNS`` and its numbers are reported only by a later gap or the timer, or never. After a good commit the owed gap starts at NE + 1 and is one shorter, after a bad one it includes NE, and a good copy of NE that arrives later is a duplicate. Both documents stamp a gap when the gap event is issued.
     - model ``seq_pipeline`` for the gap's start at a commit (``BROKEN_OWED_GAP_KEEPS_CUT``); bench ``model_cases``: overruns during a cut-through of NE with good and bad commits on two channels, a later good copy of NE counted as a duplicate, two channels owing at once, and each owed gap's stamp checked exactly against its issue
   * - V13
     - The specification called a freed overrun rare, needing two channels to overrun during one event. The owed-gap register stays taken for as long as the stream-4 event register is full, through a whole output stall and the release backlog after it. After a long stall, the overrun packets of many channels are freed for up to about 1,900 cycles, and a channel with no later packet never has those numbers reported.
     - medium
     - Fixed after the RTL freeze. Every channel can owe one gap at the same time. A flag per channel marks it, and the gap's count waits in the channel's 24-bit deadline field, which no step uses while bit 0 holds the overrun packet. The gap ends at NE - 1, so its first number is NE less the count. A count of 2^24 or more goes into the former owed-gap register, now the spill register. Only a second such overrun of another channel, while the spill register is taken, is still freed, and the specification and interface state this as the one limit, which does not depend on the stall's length. Owed gaps go out lowest channel first, ahead of every release, and no release of a channel that owes a gap is picked. ``fh_seq`` gains 121 flops and about 1,300 cells, and the specification, both models and ``fh_seq.sv`` carry the rule.
     - model ``feed_protocol`` (two channels owe at once, a spilled gap moved by a commit, and ``OWED_ONE_REGISTER`` for the earlier rule, which frees an overrun with its numbers unreported); model ``seq_pipeline`` (the count carried through the pipeline's forwarding and moved by a commit, in the deadline field and in the spill register); forwarding proof; bench ``gaps`` (24 channels that overrun once in a stall of 20,000 cycles) and ``model_cases`` (two channels that owe at once), which both fail on the one-register RTL. No bench run yet reaches the spill register (an overrun of 2^24 or more).
   * - V14
     - The header wait counted at the free engine only a walk in progress and the lanes ahead (26 cycles, 50 in all). The engine has five requesters, the four lanes and the commit's standby, and the one served last waits for the walk in progress and four 6-cell requests, about 32 cycles. The reader also takes the link-table port about 2 cycles in 16.
     - low
     - The worst header wait is about 16 + 32 + 8 = 56 cycles, about 58 with the reader's link-table reads, still within the 60-cycle limit. The specification states the engine's fixed priority (lanes 0 to 3, then the standby) and that no commit is requested while a standby hand-over waits, as the RTL does.
     - bench ``long_frames``: four lanes end 6-cell parks in one cycle behind a cut-through, and a standby copy's commit falls among the frees; every header's wait beyond the same header alone is measured and must stay within 60 cycles (worst 11 cycles). The five requesters were not all pending at once, so the worst case of about 58 cycles was not reproduced. A probe bound into a private build of the bench, outside CI, counted the pending requests in every cycle of the 12 bench runs and of this case swept over 48 offsets of the standby commit, and saw at most three at once. The RTL keeps all five from being pending together, by the following argument, which is not a proof. A lane does not request again within one walk (22 cycles at the least between a lane's request being taken and its next), so the walk in progress would have to be a standby copy's. A second standby is committed only after the first is taken, because no commit is requested while a hand-over waits, and its own lane can then have no free pending before the first walk ends. The computed 58 cycles therefore stands as a bound that the bench does not reach. A bounded search (``make free-engine-proof``, SymbiYosys with ``abc bmc3`` on ``fh_core``, SRAM data, window flags and descriptor reads left free) refutes the argument. Thirty cycles after reset it reaches all five requests pending: a standby walk of six cells is stretched to eight cycles by two link-table reads of the release reader, end steps on lanes 1, 2 and 3 free their parks meanwhile, lane 2 commits a cut-through that makes a new standby although its own free is pending, and lane 0's end step frees. The trace gives the standby six cells from a free descriptor read, which real traffic needs a parked copy of at least 1,249 bytes for, so it has not been reproduced with real traffic. The k-induction proof of the property does not close. With real traffic at line rate (``make header-wait``, 24 runs of directed trials and random traffic, 19.5 million cycles) at most three requests were pending together and the worst header wait was 16 cycles, with no frame lost. Whether a chain of held-back commits reaches five, and a header then waits over 60 cycles, is open.
