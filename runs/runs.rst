Run records
===========

Each row is one flow run that decided something. Figures are at the SS corner
with 5% OCV and the locked uncertainties, unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - lane place 1
     - ``fh_lane`` (32 entries)
     - detailed placement
     - +46.9
     - 0
     - not repaired
     - not routed
     - not routed
     - 3,990 (synthesis)
     - *Lane, first placement*
   * - lane place 2
     - ``fh_lane`` (20 entries)
     - detailed placement
     - +30.8
     - 0
     - +27.0 (SS, ideal clock)
     - not routed
     - not routed
     - 3,422 (synthesis)
     - *Lane, first placement* (second run noted there)
   * - turned SRAM trial
     - single ``fakeram_256x128``
     - pin access
     - n/a
     - n/a
     - n/a
     - stopped, DRT-0073
     - n/a
     - n/a
     - *Turned SRAM trial*
   * - top place 1
     - ``fh_top``, stand-in lane
     - detailed placement
     - -176
     - -24.9
     - -3 (pre-tree)
     - not routed
     - not routed
     - n/a
     - *Top, first placement*
   * - top place 2
     - ``fh_top``, lane views
     - placement and setup repair
     - -5.8
     - -0.08
     - not judged
     - not routed
     - not routed
     - n/a
     - *Top, second placement*
   * - lane route 1
     - ``fh_lane`` (20 entries)
     - detailed route (stock tree)
     - -20.0 (global route)
     - -0.058
     - not judged
     - none reported
     - 0 (router)
     - n/a
     - *Lane, first route*
   * - lane route 2
     - ``fh_lane`` (20 entries)
     - GDS, full sign-off
     - -9.1 (sign-off)
     - -0.12
     - +8.3 (FF)
     - none
     - 0 (router and deck)
     - 3,984
     - *Lane, second route*
   * - lane ECO 1
     - ``fh_lane`` (20 entries)
     - ECO, GDS, full sign-off
     - +23.1 (sign-off)
     - 0
     - +11.1 (FF)
     - none
     - 0 (router and deck)
     - 3,995
     - *Lane, routed ECO and sign-off*
   * - top place 3
     - ``fh_top``, routed lane views
     - placement and setup repair
     - -318.7
     - -49.1
     - not judged
     - not routed
     - not routed
     - n/a
     - *Top, third placement: the untimed regions*
   * - top tree 3
     - ``fh_top``, own trunk, lane delays
     - clock tree and hold repair (no setup repair)
     - -566.8
     - not judged
     - +15.0 (repair margin)
     - not routed
     - not routed
     - n/a
     - *Top, clock trunk and region trees*
   * - top pipeline 1
     - ``fh_top``, revised sequencer
     - detailed placement
     - -187.1
     - -53.91
     - not judged
     - not routed
     - not routed
     - n/a
     - *Top, sequencer pipelining, first pass*
   * - top route 1
     - ``fh_top``, tree database of top tree 3
     - global route, stopped (no convergence)
     - not judged
     - not judged
     - not judged
     - not converged after 30 extra iterations
     - not routed
     - n/a
     - *Top, first route attempt*
   * - top place 4
     - ``fh_top``, netlist before the second pipelining pass, pins inside the die edge
     - repair at placement
     - -133.3
     - -13.00
     - not judged
     - not routed
     - not routed
     - n/a
     - *Top, sequencer pipelining, second pass*
   * - top tree 4
     - ``fh_top``, tree of top place 4, chains stitched again by leaf, HB cells for hold
     - tree, setup and hold repair
     - -70.1 (propagated clocks)
     - not judged
     - -28.1 against a 15 ps margin (scan enable pins); 3,350 hold cells
     - not routed
     - not routed
     - n/a
     - *Top, scan order by clock leaf and hold cells*
   * - top route 2
     - ``fh_top``, tree database of top tree 4, M6 and M7 derated 10%
     - global route, stopped in the router's second round
     - not judged
     - not judged
     - not judged
     - 433 in 429 gcells after 25 iterations (8,406 in 6,453 gcells at iteration 10 with the stock derating)
     - not routed
     - n/a
     - *Top, global route congestion*
   * - top place 5
     - ``fh_top``, second pipelining pass
     - repair at placement
     - -4.0
     - -0.04
     - not judged
     - not routed
     - not routed
     - n/a
     - *Top, sequencer pipelining, second pass*
   * - top tree 5
     - ``fh_top``, tree of top place 5
     - tree, setup and hold repair
     - -6.3 (propagated clocks)
     - not judged
     - -20.2 against a 15 ps margin
     - not routed
     - not routed
     - n/a
     - *Top, global route congestion*
   * - top route 3
     - ``fh_top``, tree database of top tree 5, plain tree roots, ten extra iterations a round
     - detailed route, first iteration; stopped with DRT-0206
     - not judged
     - not judged
     - not judged
     - 965 after global route
     - 12,617 after the first iteration
     - n/a
     - *Top, route of the frozen RTL*
   * - top route 4
     - ``fh_top``, frozen RTL, pins on tracks, 0.16 um M6 straps, M6 and M7 without derating
     - detailed route and GDS (no ECO)
     - -244.5 (sign-off, SS)
     - -55.5
     - -76.7 (sign-off, FF)
     - 0 after global route
     - 0 router violations, 0 antenna violations
     - 47,074 (global route report, macros included)
     - *Top, routed*
   * - top sign-off 1
     - ``fh_top``, timing ECO on top route 4
     - ECO, detailed route, GDS, full sign-off
     - -523.7 (sign-off, SS)
     - -34.0
     - -20.6 (sign-off, FF)
     - not rerun
     - 0 router violations
     - see the sign-off excerpt
     - *Top, routed*; ``runs/top_signoff_1.txt``
   * - make signoff 1
     - both levels from a clean clone of ``04d67a0``
     - lane signed off; top routed, stopped at its GDS merge
     - -244.5 (top, sign-off, SS)
     - -55.5
     - -76.7 (top, sign-off, FF)
     - 0
     - lane 0; top DRC not run (no GDS)
     - n/a
     - ``runs/make_signoff_1.txt``
   * - top route 5
     - ``fh_top``, frozen RTL, lane halo 0.1 um, upright macros with own M5 straps, H 2 um under the lanes
     - detailed route and GDS (no ECO)
     - -39.6 (flow, after the tree)
     - not judged
     - -73.9 (flow, scan enable pin)
     - 0 after global route
     - 2 router violations (M4 end-of-line at a register file's pins); the ECO routes again
     - not judged
     - *Top, second route*
   * - top sign-off 2
     - ``fh_top``, timing ECO on top route 5: clock repairs, two repair rounds, grid built again
     - ECO, detailed route, GDS, full sign-off
     - -25.0 (sign-off, SS)
     - -0.076
     - -5.8 (sign-off, SS); -2.1 (FF)
     - 0 after the ECO's global route
     - 1 router violation (M3 spacing at an SRAM edge); sign-off DRC passes
     - 6,519.3 (sign-off, standard cells)
     - *Top, second route*; ``runs/top_signoff_2.txt``
   * - top ECO 2, runs 1 to 3
     - ``fh_top``, second ECO pass on the results of top sign-off 2, new grid, detailed route on the first pass's global routes
     - run 1: detailed route, stopped on unrouted nets; run 2: GDS, sign-off stopped after ``ir``; run 3: cut off in detailed route
     - -247.5 (run 2, sign-off, SS)
     - not read
     - -171.7 (run 2, sign-off, FF)
     - no global route of every net
     - run 1: 0; run 2: 2 M4 end-of-line
     - not read
     - *Top, second ECO pass*
   * - make signoff 2
     - both levels from a clean clone; lane built at ``0dbfd1a``, top at ``638c7fd``
     - lane signed off; top routed to GDS (``top route 6``), ECO stopped with GRT-0229
     - +23.1 (lane, sign-off, SS)
     - 0 (lane)
     - +11.1 (lane, sign-off, FF)
     - 0 (top, global route)
     - lane 0; top 0 router violations, DRC passes
     - 3,994.6 (lane, sign-off)
     - *Make signoff, second run*; ``runs/lane_signoff_3.txt``
   * - top route 6
     - ``fh_top`` of make signoff 2 before its ECO, present grid and RTL
     - GDS, sign-off by hand (no ECO)
     - -329.4 (sign-off, SS)
     - -56.95
     - -162.2 (sign-off, FF)
     - 0 after global route
     - 0 router violations, 0 antenna violations; DRC passes
     - 6,365.5 (sign-off, standard cells)
     - *Make signoff, second run*; ``runs/top_route_6_signoff.txt``
   * - lane sign-off 4
     - ``fh_lane`` ECO database of make signoff 2, limits locked at RTL freeze
     - full sign-off in the main checkout (lock compared)
     - +23.1 (sign-off, SS)
     - 0
     - +11.1 (sign-off, FF)
     - routed
     - 0 router violations, DRC passes
     - 3,994.6 (sign-off)
     - ``runs/lane_signoff_4.txt``
   * - tree trials 1 to 3
     - ``fh_top`` tree stage again on the placed database of make signoff 2 (RTL before V13), new trunk, SRAM leaves and region balance
     - tree stage; trial 1 also global route
     - -52.8 to -54.7 (flow, ``scan_en`` low)
     - -0.24 to -1.48 (flow)
     - -58.4 (flow, scan enable pin)
     - 0 (trial 1)
     - not routed
     - not read
     - *Top, clock structure by the project's scripts*
   * - top route 7
     - ``fh_top`` from synthesis at ``3f653a4`` with the enable copies of ``4a27dba``: V13 RTL, new clock structure
     - GDS, then the ECO
     - +0.1 (flow, after the tree, ``scan_en`` low); -210.4 (ECO's reading, ``scan_en`` low)
     - -30.3 (ECO's reading)
     - -59.8 (ECO's first reading, FF)
     - 0 after global route, 790,375 um
     - 0 router violations
     - not read
     - *Top, clock structure by the project's scripts*
   * - top route 7 ECO and sign-off
     - ``fh_top`` timing ECO on top route 7 (ECO at ``161bd49``), signed off by hand
     - ECO, detailed route, GDS, full sign-off
     - -52.0 (sign-off, SS)
     - -1.257
     - -71.8 (sign-off, FF); -21.3 (SS)
     - 0 after the ECO's global route
     - 0 router violations, DRC passes
     - 6,787.4 (sign-off)
     - *Top, clock structure by the project's scripts*; ``runs/top_route_7_signoff.txt``
   * - top route 8
     - ``fh_top`` from the placement at ``f315b02`` with the tree, balance and repairs at global route of ``d8f7817``
     - GDS, then the ECO
     - -77.5 (tree, ``scan_en`` low); -37.3 (global route, after its repairs); -71.4 (sign-off before the ECO)
     - -0.29 (global route); -1.295 (sign-off before the ECO)
     - -69.2 (global route, FF); -78.0 (sign-off before the ECO, FF)
     - 0 after global route, 796,182 um
     - 0 router violations
     - 6,771.9 (sign-off before the ECO)
     - *Top, clock balance and repairs at global route*
   * - top route 8 ECO and sign-off
     - ``fh_top`` timing ECO on top route 8 (ECO at ``020a412``), signed off by hand
     - ECO, detailed route with the untouched wires kept, GDS, full sign-off
     - -142.5 (sign-off, SS)
     - -11.06
     - -56.1 (sign-off, FF); -2.0 (SS)
     - 0 after the ECO's incremental global route
     - 0 router violations, DRC passes
     - 6,805.2 (sign-off)
     - *Top, clock balance and repairs at global route*; ``runs/top_route_8_signoff.txt``
   * - top route 8 ECO trial, mixed parasitics
     - ``fh_top`` ECO on top route 8 with a second round on extraction and placement estimates (scripts between ``dacb79e`` and ``a78b14e``)
     - ECO to GDS, not signed off
     - -32.1 (second round, estimates for the changed nets)
     - -0.90 (second round)
     - -32.5 (second round, FF); -119.0 (final report, SS)
     - global route of every net after the second round
     - 358 router violations
     - not read
     - *Top, ECO on the extraction and estimates*
   * - top route 8 ECO 2 and sign-off
     - ``fh_top`` timing ECO on top route 8 (ECO at ``a78b14e``), signed off by hand
     - ECO, detailed route with the untouched wires kept, GDS, full sign-off
     - -127.0 (sign-off, SS); -29.1 (ECO round, wireless new nets)
     - -1.384
     - -37.6 (sign-off, FF); -1.7 (SS)
     - 0 after the ECO's incremental global route
     - 0 router violations, DRC passes
     - 6,821.8 (sign-off)
     - *Top, ECO on the extraction and estimates*; ``runs/top_eco_3_signoff.txt``
   * - top route 8 second ECO pass and sign-off
     - ``fh_top`` second ECO pass (``make top-eco2`` at ``a78b14e``) on the results of top route 8 ECO 2, signed off by hand
     - ECO, detailed route with the untouched wires kept, GDS, full sign-off
     - -70.9 (sign-off, SS); -38.3 (ECO round, wireless new nets)
     - -3.791
     - -39.4 (sign-off, FF); met at SS
     - 0 after the ECO's incremental global route
     - 2 M3 spacing violations at SRAM edges
     - 6,829.7 (sign-off)
     - *Top, ECO on the extraction and estimates*; ``runs/top_eco_3_pass2_signoff.txt``
   * - make signoff 3 (release top)
     - ``fh_top`` from a clean clone of ``9a7fcc6``, the release run, with its ECO
     - ECO, detailed route with the untouched wires kept, GDS, full sign-off
     - -38.1 (global route, after its setup repair, ``scan_en`` low); -76.9 (routed, before the ECO); -15.7 (ECO round, wireless new nets); -96.8 (sign-off, SS)
     - -1.612 (sign-off)
     - -56.0 (global route, FF); -42.0 (ECO round, FF); -39.6 (sign-off, FF)
     - 0 after global route, 796,182 um
     - 0 router violations after the route, 1 M3 spacing after the ECO; DRC passes
     - 6,780.6 (sign-off)
     - *Make signoff, third run*; ``runs/top_signoff_3.txt``
   * - top ECO 4, trial 4
     - ``fh_top``, second ECO pass on the first-pass results of make signoff 3
     - clock repeaters, wire-length bound, global route of every net, detailed route of every data net, GDS, full sign-off
     - -29.1 (ECO round, wireless new nets, ``scan_en`` low); -68.0 (sign-off, SS)
     - -2.44 (sign-off)
     - +15.0 (ECO round, FF); -37.8 (sign-off, FF); -6.7 (sign-off, SS)
     - 0 at the pass's global route
     - 1 M3 spacing at the packet-buffer SRAM of bank 4; DRC passes
     - 7,020.3 (sign-off)
     - *Top, second ECO pass with clock repeaters*; ``runs/top_eco_4_signoff.txt``
   * - top ECO 4, trial 5
     - ``fh_top``, third ECO pass on trial 4's routed results and extraction
     - leaf splits, a round on the extraction and a round on mixed parasitics, repair_design after the hold cells, global route of every net, detailed route of every data net, GDS, full sign-off
     - -37.9 (ECO's second round, ``scan_en`` low); -56.3 (sign-off, SS)
     - -3.37 (sign-off)
     - -1.0 (ECO's second round, FF); -30.5 (sign-off, FF); met at SS
     - 0 at the pass's global routes
     - 1 M3 spacing at the descriptor SRAM; DRC passes
     - 7,080.6 (sign-off)
     - *Top, second ECO pass with clock repeaters*; ``runs/top_eco_5_signoff.txt``
   * - top trunk-route trial
     - ``fh_top``, global route and detailed route from the tree database of make signoff 3 with the trunk's own routes
     - ``make top-final`` with ``FH_TRUNK_ROUTE = 1``, gate report, clock targets, full sign-off before any ECO
     - -25.4 (global route, ``scan_en`` low); -34.0 (sign-off, SS)
     - -0.739 (sign-off)
     - +15.0 (global route, FF); -4.7 (sign-off, FF)
     - 0 router violations after the route
     - routing met; DRC passes
     - 6,681.3 (sign-off)
     - *Top, trunk routes*; ``runs/top_trunk_route_1_signoff.txt``, ``runs/gate_report_2.txt``, ``runs/clock_targets_2.txt``
   * - top trunk-route trial, ECO
     - ``fh_top``, first ECO pass on the routed trunk-route trial
     - leaf splits, a round on the extraction with larger slew drivers, detailed route of every data net, GDS, full sign-off, gate report, clock targets
     - -17.6 (ECO round, ``scan_en`` low); -49.1 (sign-off, SS)
     - -0.510 (sign-off)
     - +10.0 (ECO round, FF); -53.2 (sign-off, SS), -44.6 (FF), into the split leaf's queue registers
     - 0 at the pass's global route
     - 1 M3 spacing at the descriptor SRAM; DRC passes
     - 6,716.2 (sign-off)
     - *Top, trunk routes*; ``runs/top_trunk_route_2_signoff.txt``
   * - top trunk-route trial, ECO with the head's settings
     - ``fh_top``, first ECO pass on the routed trunk-route trial, leaf splits left out
     - a round on the extraction with larger slew drivers, detailed route of every data net, GDS, partial sign-off (parasitics, slack, electrical, clocks, routing)
     - -17.6 (ECO round, ``scan_en`` low); -29.0 (sign-off, SS)
     - -0.483 (sign-off)
     - +10.0 (ECO round, FF); -5.9 (sign-off, FF, 1 endpoint)
     - 0 at the pass's global route
     - 0 router violations; routing check met; DRC not run
     - not read (partial sign-off)
     - *Top, trunk routes*; ``runs/top_trunk_route_3_signoff.txt``
   * - make signoff 4
     - ``fh_top`` from a clean clone of ``3f8a79e``, with the trunk's own routes and the ECO of every data net
     - global route with the trunk's routes, detailed route, ECO, GDS, full sign-off, gate report, clock targets, flat timing, views
     - -25.4 (global route, ``scan_en`` low); -34.0 (routed, before the ECO); -17.6 (ECO round); -30.5 (sign-off, SS)
     - -0.474 (sign-off)
     - +15.0 (global route, FF); +9.9 (ECO round, FF); -5.3 (sign-off, FF, 1 endpoint)
     - 0 after global route, 796,182 um
     - 0 router violations after the route and after the ECO; routing and DRC pass
     - 6,715.6 (sign-off)
     - *Make signoff, fourth run*; ``runs/top_signoff_4.txt``, ``runs/gate_report_3.txt``, ``runs/clock_targets_3.txt``, ``runs/flat_timing_2.txt``
   * - window read clock trial
     - ``fh_top``, tree and global route stages from the release placement with ``TOP_REGION_EARLY_PINS``, then detailed route
     - detailed route, partial sign-off (parasitics, slack, electrical, clocks, routing) before any ECO, gate report, clock targets
     - +19.0 (global route after setup repair, ``scan_en`` low); +10.6 (after its hold cells); -33.0 (sign-off, SS)
     - -0.187 (sign-off)
     - -7.4 (global route, FF); -29.6 (sign-off, FF)
     - 0 after global route, 801,956 um
     - 4 M3 spacing violations at the descriptor SRAM's top edge
     - not read (partial sign-off)
     - *Top, window SRAM read clock*
   * - pad upsize trial
     - ``fh_top``, global route stage on the window trial's tree database with ``ECO_CLOCK_PAD_UPSIZE = 1``
     - global route with its repairs
     - +0.8 (after setup repair, ``scan_en`` low)
     - 0
     - -7.4 (FF)
     - 0 at the stage's global route, 801,956 um
     - not routed
     - not read
     - *Top, window SRAM read clock*
   * - window read clock trial, ECO
     - ``fh_top``, first ECO pass with the head's settings on the routed window read clock trial
     - a round on the extraction, detailed route of every data net, GDS, partial sign-off (parasitics, slack, electrical, clocks, routing)
     - +16.9 (ECO round, ``scan_en`` low); -1.0 (sign-off, SS, 1 endpoint)
     - -0.001 (sign-off)
     - -19.9 (ECO round, FF); -20.3 (sign-off, FF, 8 endpoints)
     - 0 at the pass's global route
     - 2 M3 spacing violations at the packet-buffer SRAM of bank 4
     - not read (partial sign-off)
     - *Top, window SRAM read clock*
   * - clock repeater trial
     - ``fh_top``, global route stage on the window trial's tree database with the head's settings and repeaters on long clock nets (``FH_GRT_CLOCK_NET_SLEW = 80``), then detailed route with M2 and M3 strips along the SRAM edges
     - detailed route, partial sign-off (parasitics, slack, electrical, clocks, routing) before any ECO, gate report, clock targets
     - +3.3 (after setup repair, ``scan_en`` low); -22.5 (sign-off, SS, 14 endpoints)
     - -0.156 (sign-off)
     - +11.2 (FF, after the delay cells); +5.7 (FF, after the incremental route); -12.4 (sign-off, FF, 8 endpoints)
     - 0 at the stage's global route, 801,956 um
     - 3 M3 spacing violations at the M3 strip above the SRAMs
     - not read (partial sign-off)
     - *Top, clock repeaters at global route*; ``runs/top_repeaters_1_signoff.txt``
   * - make signoff 5
     - ``fh_top`` from a clean clone of ``bf8b83d``, with the window read clock 40 ps early and the balance pads' upsize at global route
     - global route, detailed route, GDS, ECO round (the run had not ended when recorded, and its build folder was lost with the machine)
     - +0.8 (global route, ``scan_en`` low); +16.9 (ECO round)
     - 0 (ECO round)
     - -7.3 (global route, FF); -19.1 (ECO round, FF)
     - 0 after global route, 801,956 um
     - 4 M3 spacing violations at the descriptor SRAM after the route; the ECO's route had not ended
     - not read
     - *Make signoff, fifth run*
   * - make signoff 6
     - ``fh_lane`` from a clean clone of ``ae3f902``, the mended lane RTL
     - lane to GDS, its ECO and sign-off; the top placed, its tree built and its global route stage started when recorded
     - -34.6 (lane ECO before its repairs), +5.5 (after them); -28.2 (lane sign-off, SS, 45 endpoints, ``pld_ready``)
     - -1.513 (ECO before), -0.474 (sign-off)
     - +15.0 (ECO, FF); +12.3 (sign-off, FF)
     - not read
     - 0 router violations (routing check passes); DRC passes
     - 3,974 (lane sign-off)
     - *Make signoff, sixth run*; ``runs/lane_signoff_8.txt``
   * - make signoff 7
     - ``fh_lane`` from a clean clone of ``4dd30c3``, a fanout limit and a slew margin in the lane's design repairs; the ECO's second pass of ``629a609`` on its results
     - lane to GDS, its ECO in two passes and sign-off; the top to GDS, its ECO, flat timing, clock targets, gate report, views and sign-off
     - lane: +3.6 (global route, func), -13.9 (ECO before), +20.1 (after), +20.6 (sign-off, second pass, SS); top: +18.5 (global route, ``scan_en`` low), -37.8 (ECO before), +17.2 (after), -73.7 (sign-off, SS, 30 endpoints)
     - lane 0 (sign-off); top -0.743 (sign-off)
     - lane +11.3 (sign-off, FF); top +3.5 (global route, FF), -10.9 (ECO, FF), -8.5 (sign-off, FF, 1 endpoint)
     - top 0 after global route, 800,639 um
     - 0 router violations in both lane passes and both top routes (routing checks pass); DRC passes at both levels
     - lane 4,073.8, top 6,752.1 (sign-off)
     - *Make signoff, seventh run*; ``runs/lane_signoff_9_pass1.txt``, ``runs/lane_signoff_9.txt``
   * - make signoff 8, first start
     - ``fh_lane`` from a clean clone of ``274e1fe``, the payload order mended, the lane ECO of ``629a609``
     - lane to GDS and its ECO in two passes; stopped at 03:41 UTC
     - -49.4 (global route, the flow's view with ``scan_en`` free, 862 endpoints); -17.7 (routed, func); -39.8 (ECO before, ``scan_en`` free), +3.3 (after); -19.4 (after its route of every data net, func, 7 endpoints)
     - -0.434 (routed, func); -0.107 (after the ECO, func)
     - +15.0 (first ECO pass, FF)
     - not read
     - 0 router violations after 21 iterations of the first pass's route
     - not read
     - *Make signoff, eighth run*, Earlier starts
   * - make signoff 8, second start
     - ``fh_lane`` from a clean clone of ``f958248``, ``scan_en`` held low in both ECO passes' setup repair
     - the first ECO pass's route; stopped at 04:58 UTC in its 17th iteration
     - -17.7 (ECO before, ``scan_en`` low), +20.1 (after)
     - 0 (ECO after)
     - +15.0 (ECO, FF)
     - not read
     - a trial of the same pass on the first start's routed lane stayed at 1 M3 spacing violation from about iteration 20 to past iteration 46
     - not read
     - *Make signoff, eighth run*, Earlier starts
   * - make signoff 8
     - ``fh_lane`` and ``fh_top`` from a clean clone of ``dded465``; both lane ECO passes inside ``make lane-eco``, the second repairing with ``scan_en`` low
     - lane to GDS, its ECO, views, targets, scan shift and sign-off; the top placed, its tree built and its global route stage done, its detailed route running when recorded
     - lane: -19.4 (second ECO pass before, func), +20.0 (after), +10.1 (sign-off, SS); top: -174.1 (global route, ``scan_en`` low), +14.1 (after its repair)
     - lane 0 (sign-off)
     - lane +15.0 (sign-off, FF); top +8.7 (global route, FF)
     - top 0 after global route, 798,658 um
     - 0 router violations in both lane passes; DRC passes
     - lane 4,066.0 (sign-off)
     - *Make signoff, eighth run*; ``runs/lane_signoff_10.txt``
   * - make signoff of ``0ee1a07``
     - ``fh_top``, in another clean checkout, the top's ECO in one pass
     - top sign-off, SIGNOFF FAIL (summary lines only)
     - -88.8 (sign-off, SS, func; ``u_core.g_lane[0].u_steer.head_valid`` to ``u_core.u_evt_out.evt_axis_tdata[124]``)
     - -1.644 (66 endpoints)
     - -2.3 (FF, ``evt_axis_tready`` to ``u_core.u_evt_out.skid_tid[2]``)
     - not read
     - not read
     - not read
     - *Make signoff, ninth run*, Top sign-off of 0ee1a07
   * - make signoff 9
     - ``fh_lane`` and ``fh_top`` from a clean clone of ``0ee1a07``, from ``top-final`` on with ``95eadb9`` (the top's ECO in two passes)
     - lane to GDS and sign-off; top routed, its first ECO pass routing when recorded; a dry run of the second pass on the routed top
     - lane +10.1 (sign-off, SS); top: -174.1 (global route, ``scan_en`` low), +14.1 (after its repair), -38.2 (routed, first ECO pass, ``scan_en`` low), -5.2 (after its repair)
     - lane 0 (sign-off)
     - lane +15.0 (sign-off, FF); top +8.7 (global route, FF), -12.1 (routed, FF)
     - top 0 after global route, 798,658 um
     - lane DRC passes; top 2 router violations after 16 iterations of the route
     - lane 4,066.0 (sign-off)
     - *Make signoff, ninth run*; ``runs/lane_signoff_11.txt``
