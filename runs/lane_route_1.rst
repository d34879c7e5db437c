Lane, first route
=================

The lane (20 entries) was taken from its placed database through the flow's
stock clock tree synthesis, global and detailed routing, with 4 threads, to
see where it stands before the project's own trunk and region trees exist. It
took 81 minutes.

The router's own lines::

   [INFO DRT-0199]   Number of violations = 73.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table:: Flow reports at SS with 5% OCV and the locked uncertainties
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - ``core_clk`` latency, latest and earliest register
   * - after clock tree synthesis and repair
     - 0 ps
     - 0 ns
     - 195 ps / 149 ps
   * - after global route
     - -20.0 ps
     - -0.058 ns
     - 208 ps / 159 ps

The stock tree puts ``core_clk`` latency between about 150 and 210 ps from the
lane's pin, near the plan's 180 ps region target, with a spread of about 50 ps.
Detailed routing ends clean. Not run: the final report with extracted
parasitics, the fast corner, hold at the fast corner, the views of the routed
lane, GDS and the sign-off command. The tree is the flow's, not the project's.
