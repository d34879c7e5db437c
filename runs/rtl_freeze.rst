RTL freeze
==========

The RTL is frozen at commit ``5bd2e42``. From there on, a change to ``rtl/``
needs a reason from a report, a review or a failing test, and is recorded
here with the line that asked for it.

The last changes before the freeze, each with the report line that called for
it:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Commit
     - Change
     - Report line
   * - ``372052e``
     - ``fh_desc``'s slot merge as a mask and a shift (*Top, mutant check*)
     - ``error run: with no mutant on, run test=workload,seed=1 of fh_top_tb does not pass on the RTL as Yosys reads it``
   * - ``2424999``
     - channel lookups and flag updates out of the decision cycle (*Top, sequencer pipelining, first pass*)
     - ``-410.4 ps`` placed ``core_clk`` WNS, ``u_core.u_seq.op_channel[0]`` into ``window_last_state``
   * - ``5bd2e42``
     - window result a cycle late, window test against both sources (*Top, sequencer pipelining, second pass*)
     - ``-133.3  u_core.u_window_seq.u_macro/rdata_out[1] -> u_core.u_seq.window_seq_write_data[15]$_DFFE_PP_/D``

On the frozen RTL the bench passes 12 of 12 runs, coverage is 99.2% of
lines and 98.0% of branches, the mutant check catches 28 of 30 and 18 of 20,
the forwarding proof and the four-state check pass, and the top's placed
``core_clk`` WNS at SS is -4.0 ps after the flow's repair at placement.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Commit
     - Change
     - Report line
   * - ``638c7fd``
     - the sequencer passes the release turn on only when a release goes, not when one is picked (*Top, mutant check*)
     - ``BENCH FAIL: releases after a stall left in channel order 22 23 24 26 28 30 16 25 29 17 31 27, expected 22 23 24 25 26 27 28 29 30 31 16 17``
   * - follows ``fd79687``
     - every channel can owe one gap at a time: an owed flag per channel, the gap's count in the channel's 24-bit deadline field, and the owed-gap register kept as the spill register for a count of 2^24 or more (*Hiunchuli-FH design review*, V13)
     - ``After a long stall, the overrun packets of many channels are freed for up to about 1,900 cycles, and a channel with no later packet never has those numbers reported.``

The owed-gap change was asked for by the design review so that no hole goes
unreported after an output stall of any length. Before it, one owed-gap
register served all 64 channels, and while it was taken an overrun of any
other channel was freed with its numbers unreported. Now an overrun that
cannot issue its gap at once always moves its window and sets the channel's
owed flag. The owed-gap step picks the lowest channel that owes and is not
busy, ahead of every release, and forms the gap's first number as NE less
the count. Only a second overrun of 2^24 or more numbers, of another channel
and while the spill register is taken, is still freed. The specification
(*Owed gap*) and the interface state this limit.

The new 2^24 test runs on both window sources beside the window test, and the
high bits of the sequence number less one are formed when the end step is
loaded, so nothing is added to the header loop from ``header_seq`` into
``op_seq_below``. The gap's first number takes a 64-bit subtraction from the
window read into ``event_seq``, of the same form as the offset into
``event_count``. Yosys with the ASAP7 RVT SS cells gives, for ``fh_seq``
alone:

.. list-table::
   :header-rows: 1

   * - ``fh_seq``
     - Before
     - After
   * - flops
     - 2,429
     - 2,550
   * - cells
     - 13,434
     - 14,753
   * - cell area
     - 1,745 um2
     - 1,896 um2

The bench passes 12 of 12 runs on the changed RTL, among them the cases in
``gaps`` and ``model_cases`` where several channels owe gaps at once. On the
one-register RTL the same bench fails both runs::

   fail run/test=gaps,seed=3: BENCH FAIL: channel 17 events after the stall:, expected G4250739+61 P4250800
   fail run/test=model_cases,seed=13: BENCH FAIL: channel 5 events: P6438066, expected: P6438066 G6438067+39 P6438106

The forwarding proof, the four-state check and both models pass. Placement
and timing, coverage, mutants and the netlist simulations were not run on the
changed RTL, and no bench run reaches the spill register yet.
