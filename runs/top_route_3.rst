Top, route of the frozen RTL
============================

The tree database of the frozen RTL (``top tree 5``: setup -6.3 ps and hold
repaired after the tree, propagated clocks, placement parasitics) was sent to
global routing with M6 and M7 derated 5% and congestion allowed.

The router's first round of 30 extra iterations did not settle: the overflow
went from 4,705 tracks at iteration 5 to 1,394 at iteration 10 and 1,795 at
15, jumped to 15,112 at 20 and came back to 882 at 25. At iteration 20, 72
gcells along the lane row's south edge (y = 88.35 um) each counted a usage of
200 tracks against a capacity of 10, all on root nets of the tree that carry
the tree builder's non-default rule. The router then dropped the trunk's rule
from ``trunk_h_clk`` (GRT-0273) and started a second round, which swung the
same way (17,484 at iteration 20), and then a third after dropping
``trunk_east_clk``. The run was stopped after about 70 minutes.

Two runs from the same database followed, with the tree builder's rule taken
off its 57 root nets before routing (the trunk keeps its own):

.. list-table::
   :header-rows: 1

   * - Run
     - Extra iterations a round
     - Result
   * - plain roots, 30 iterations
     - 30
     - 1,547 at iteration 10, 322 at 15, 1,368 at 20, 814 at 25; stopped at 28
   * - plain roots, 10 iterations
     - 10
     - ended after 13.5 minutes with 965 tracks of overflow (683 on M6, 172
       on M4), then stopped with GRT-0116 in the flow's own incremental route
       after power recovery, which does not pass ``-allow_congestion``

The layers' totals at the end of the second of these::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              599062        203187           33.92%             2 /  0 / 59
   M4              597916        182508           30.52%             2 /  0 / 172
   M6              954452        406237           42.56%             4 /  0 / 683
   Total          4985877       1313476           26.34%            12 /  7 / 965

The flow's hook before global routing now takes the rule off the tree's roots
(``FH_GRT_PLAIN_TREE``), and the router runs ten extra iterations a round.
Two more stops followed, each after the 14-minute route had ended with the
same 965 tracks of overflow:

- with ``-allow_congestion`` added to the flow's incremental route, the
  route passed, and the parasitics estimate after the flow's antenna repair
  stopped with EST-0005 ("Run global_route before estimating parasitics");
- the repair found no violation, and the kit has no diode cell, so the
  antenna repair at global route is now off (``MAX_REPAIR_ANTENNAS_ITER_GRT``
  empty), and the idle incremental route around the flow's power recovery is
  skipped. Antennas are still repaired after detailed routing.

Global routing then ended and wrote its database (965 tracks of overflow,
683 of them on M6, 12 minutes 52 seconds). Detailed routing with 8 threads
ran its first iteration in 14 minutes and 19 seconds, ending with 12,617
violations, and then stopped in post-processing with DRT-0206
(``checkConnectivity error``). The breaks are on 143 nets, all of them
ports on the die's west edge and their port buffers, plus one scan input
and one scan output::

   Error: checkConnectivity break, net apb_pready
   INSTTERM: (INST/CELL/TERM/NET) output608 BUFx2_ASAP7_75t_L Y apb_pslverr

.. list-table::
   :header-rows: 1

   * - Nets
     - Breaks
   * - ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_penable``,
       ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``
     - 80
   * - ``time_count``
     - 59
   * - ``apb_rst_n``, ``core_rst_n``, one ``scan_in``, one ``scan_out``
     - 4

The east edge's ``evt_axis`` ports, on the same layer, show no break. The
west ports' pins were moved half a pin inside the die edge in this session,
and the router's vias for them stand at x = 0.204 um, outside the rows. The
cause was not read further. No routed top exists yet, so the top's GDS and
sign-off are still open.
