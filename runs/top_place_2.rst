Top, second placement
=====================

The second run of the top flow placed ``fh_top`` with the real constraints
(``constraints/fh_top.sdc``) and the views of the placed 20-entry lane
(79.056 x 86.94 um), and stitched the top's own scan chains.

The die stayed at 353.16 x 176.58 um, 2:1. Its height is the stack of the lane
row, the strips above and below it and the SRAM band (176.34 um), slightly more
than the 52% target alone would give (175.67 um). The lanes sit at R0 R0 MY MY
with channels of 11.57 to 11.62 um, the SRAMs at R0 and MY. The top's
utilization (its own cells and SRAMs over the die outside the lane outlines)
came to 51.0% as sized from synthesis, 51.7% after floorplan and 52.0% after
placement and repair.

Scan replaced 5,804 flops and passed over 15 macros. Chains 8, 9 and 10 hold
1,905, 1,906 and 1,906 ``core_clk`` flops and chain 11 holds 87 ``apb_clk``
flops. No chain ends on a synchronizer's first stage, and a deliberately cut
scan input was caught by the chain trace (818 flops lost).

.. list-table:: Placed timing at SS, 5% OCV, locked uncertainties, lane by its Liberty, ideal clocks
   :header-rows: 1

   * - Stage
     - ``core_clk`` WNS
     - TNS
     - Failing endpoints
   * - after detailed placement
     - -304.3 ps
     - -125.25 ns
     - 1,173
   * - after setup repair
     - -5.8 ps
     - -0.08 ns
     - 51

The receive and APB clocks meet with over 650 ps to spare. SLVT is 7.8% of
41,649 cells. The first repair gave up at -201 ps (RSZ-0062), stuck on
``scan_en`` into the lanes' receive side at -1,211 ps, a path that the
constraints left unbounded in the flow. The constraints now bound it like a
crossing, and the repair hook holds ``scan_en`` at 0.

Every remaining miss starts at the packet-buffer reader's beat and total
counters (``u_core.u_pbuf.u_read.beat[*]``, ``total[*]``) and runs 14 to 23 logic
stages into the cell update, the link table and the bank grant, because the
reader's comparisons feed the free engine in the same cycle. That is where the
RTL will be pipelined if the margin is needed after the clock tree.

Not run: clock tree, routing, hold repair, and timing with the lane's routed
views. The netlist was synthesized before the last sequencer revision.
