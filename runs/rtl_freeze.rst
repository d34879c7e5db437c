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
