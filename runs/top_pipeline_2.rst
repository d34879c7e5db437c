Top, sequencer pipelining, second pass
======================================

After the first pass (*Top, sequencer pipelining, first pass*) and the
parallel-prefix arithmetic, the fourth placement of the top gave -133.3 ps
after the flow's repair at placement. All of its ten worst paths but one
started at the window SRAM's read data and ran through the forwarding select,
the window test and the new-state mux into the window write data,
``flag_head`` and ``window_last_state``::

   1   -133.3   22   2   u_core.u_window_seq.u_macro/rdata_out[1] -> u_core.u_seq.window_seq_write_data[15]$_DFFE_PP_/D
   2   -128.2   21   4   u_core.u_window_seq.u_macro/rdata_out[1] -> u_core.u_seq.flag_head$_DFF_P_/D

The second pass changed the sequencer and the event output without changing
any port's behaviour (the bench still gives 2.00 cycles a decision and a
latency of 6):

- each step registers its outcome and the window it read, and the next window
  is built from those registers in the write-back cycle, so the new-state mux
  and the window update enable leave the decision cycle;
- the window test runs on the SRAM word and on the forwarded window side by
  side, and the forwarding register only selects the result;
- the owed-gap register loads in the cycle after an overrun, with a bypass
  into the next step's owed-gap match (tested by a 240-trial sweep in the
  ``model_cases`` run, which a copy without the bypass fails);
- the busy and head write flags are split into four groups of 16 channels,
  the header sequence's borrow is taken per byte, the new window and bitmap
  come from duplicated one-hot selects, and the event output decodes each
  source's keep bits ahead of the select.

Runs of the trial placements (3_5, before the flow's repair) moved between
-62.4 and -276.8 ps for small RTL changes, so each change was kept only when
its own placement improved.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Stage
     - ``core_clk`` WNS
     - TNS
     - Failing endpoints
   * - before the second pass
     - after the flow's repair at placement
     - -133.3 ps
     - -13.00 ns
     - 235
   * - second pass, trial
     - detailed placement, before repair
     - -62.4 ps
     - -2.59 ns
     - 85
   * - second pass (``top place 5``)
     - after the flow's repair at placement
     - -4.0 ps
     - -0.04 ns
     - 27

The ``rx_clk`` groups have at least +700.9 ps. The worst remaining paths are
``op_seq`` into ``event_valid`` and ``busy_set_group``, the release picker
and the packet buffer's read total into ``park_first_cell``, each within
4 ps. The netlist has 48,078 cells, 4.8% of them SLVT.

Checks on this RTL: the bench (12 of 12), the four-state check and the
forwarding proof pass; the mutant check caught 26 of 30 and 18 of 20.
