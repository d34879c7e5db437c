Top, second ECO pass
====================

A second timing ECO pass (``make top-eco2``) starts from the first pass's
routed results (``top sign-off 2``), repairs on their extraction, builds
the power grid again with the grid of *Top, grid trials* (upright macro
halo 0.1 um above, M9 straps 10 um a rail on the bump grid), and routes in
detail on the first pass's global routes (``ECO_GRT_ROUNDS = 0``). Three
runs were made on the same source database, 8 threads each. None reached
its end with the pass's present settings, so the first pass's results stay
the top's final ones (``TOP_FINAL_VARIANT`` in ``flow/fh_top.mk``), and
``make signoff`` does not run the second pass.

Run 1: clock repairs, no global route of their nets
---------------------------------------------------

The clock repairs (leaf splits for clock slew, port register moves) ran
before ``global_route -start_incremental``, so the split leaves' new nets
had no global route. Detailed route took 2,878 s and ended with 0
violations, then the flow stopped with "design has unrouted nets": seven
split-leaf nets had no guide. Nothing was written.

Change: the incremental global route now starts before the clock repairs,
and the script stops at once when a net of two or more pins has no guide
after a round (``eco_check_guides`` in ``flow/common/eco.tcl``). Delay
cells (``HB1xp67_ASAP7_75t_R``) now go ahead of hold endpoints that the
repair leaves, where setup keeps 100 ps (``eco_hold_cells``).

Run 2: clock repairs with global routes
---------------------------------------

3,366 s to GDS; 36 leaf splits; the router left 2 M4 end-of-line
violations at the west pins of a window register file (x = 182.977 um).
``signoff run`` on its results, stopped after the ``ir`` check:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup, func, SS
     - -247.5 ps, 179 endpoints, ``u_core.u_pbuf_bank7.u_macro/rd_out[51]``
       to ``u_core.u_pbuf.u_read.total[6]``
   * - hold
     - -87.8 ps at SS, -124.4 ps at TT, -171.7 ps at FF (1,188 endpoints
       at FF, from bank 7's ``ce_in``)
   * - slew
     - 79 pins, up to 0.750 ns at SS
   * - clock slew
     - 15 pins, up to 181.65 ps at TT
   * - port register skew
     - 163.0 ps at SS, ``g_lane[0].u_steer.head_data[113]``
   * - routing
     - 2 M4 end-of-line violations
   * - static drop
     - 2.106% VDD, 2.423% VSS

Cause read from the database: a split leaf (``eco_leaf_42``) took the
clock pins of the four east bank SRAMs and was placed at (280.3, 1.1) um,
47 um from its driver, and further splits chained behind it. The pass has
no round on global-route parasitics, so nothing judged the new clock
nets before detailed routing.

Change: the second pass makes no clock repairs (``ECO_CLOCK_SLEW`` and
``ECO_PORT_SKEW`` given empty in ``make top-eco2``).

Run 3: no clock repairs
-----------------------

The repair round on the extraction read -25.0 ps of setup (total
-0.0759 ns) and -2.1 ps of hold at FF before it, as ``top sign-off 2``
did, and +10.0 ps of setup and +15.0 ps of hold after it, with 14 slew
misses left; 617 nets changed and the guide check passed. 49,734 wires
were cleared for detailed routing. The machine was shut down while the
detailed route ran, so the run has no result and no sign-off.

Static drop of the new grid
---------------------------

Run 2's sign-off read 2.106% on VDD and 2.423% on VSS against 2%, as
grid trial 2 did on the first pass's placement (2.10% and 2.42%). In grid
trial 2 the points over 2% lay at the two window register files' supply
terminals; where run 2's lay was not read.
