Lane, first placement
=====================

The first run of the lane flow took ``fh_lane`` at 32 match entries from RTL
through detailed placement, with scan replaced and stitched after global
placement. It set the match-table depth and showed that the lane's paths fit
the 1.0 GHz clock with margin.

Synthesis at the slow corner with LVT, RVT and SLVT gave 30,413 cells: 26,044
logic cells, 4,369 buffers and ties, and 5,540 flops, in 3,990 um2. Counting
logic cells at other depths gave the table in *Hiunchuli-FH specification*,
section Structure, and the default became 20 entries, the nearest to the
23,000-cell estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die / core
     - 84.456 x 95.58 um / 82.3 x 93.4 um
   * - start utilization
     - 57.1%
   * - placed cells
     - 27,565, SLVT 5.8%
   * - scan chains
     - chain 0: 4,152 flops on ``core_clk``; chain 1: 1,388 flops on ``rx_clk``
   * - ``core_clk`` WNS at SS, 5% OCV, ideal clock
     - +46.9 ps, TNS 0
   * - ``rx_clk`` WNS
     - +928 ps

The worst paths run from ``pld_ready`` into the 128 payload output registers
and from those registers to ``pld_data`` (+72 ps). Hold was not repaired,
because the clock tree was not built.

Not checked in this run: the clock tree, routing, and sign-off timing with
parasitics. The outline was sized for 32 entries and is redone for 20.

Second run, 20 entries
----------------------

After the depth was set to 20, the lane was resized to 79.056 x 86.94 um (core
76.896 x 84.78 um) and run again to detailed placement. Synthesis gave 26,296
cells in 3,422 um2 with 4,844 scan flops, and start utilization came to 57.9%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, utilization
     - 24,003, 55.7%
   * - SLVT share
     - 5.1% (1,234 cells)
   * - scan chains
     - chain 0: 3,456 ``core_clk`` flops; chain 1: 1,388 ``rx_clk`` flops
   * - ``core_clk`` WNS / TNS
     - +30.8 ps / 0
   * - ``rx_clk`` WNS / TNS
     - +948 ps / 0
   * - hold at SS, ``core_clk`` / ``rx_clk``
     - +27.0 / +10.1 ps (ideal clocks)

The worst ``core_clk`` path is still ``pld_ready`` into the payload register
enables. The views that the top reads (abstract LEF and a Liberty file for
each corner) were written from this database with ideal clocks.
