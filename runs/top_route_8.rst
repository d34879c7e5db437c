Top, clock balance and repairs at global route
==============================================

On ``top route 7`` the region balance padded the subtrees against placement
estimates, and the timing ECO after detailed routing then split leaves, put
delay cells on early port registers, routed every net again from no wires
and repaired on the new routes. The extraction after that ECO read 949.9 ps
of insertion and 247.1 ps of block skew, the trunk's east leg came out 30 ps
late, and the latest port register sat 184 ps behind the clock's mean, which
set the hold misses at ``evt_axis_tready``.

Parasitics compared
-------------------

The clock arrival of every ``core_clk`` register of ``top route 7`` (6,591
pins, late arrival at SS) was read three ways: on the tree stage's placement
estimates with clock wires on M5, on the global route's parasitics of
``5_1_grt.odb``, and on the flow's extraction of ``6_final.odb``. No cell
changes between the global route and the final database of that run.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Latest arrival (ps)
     - Mean (ps)
     - Extraction less this, mean / sd / range (ps)
   * - placement estimate, clock wires on M5
     - 702.4
     - 678.8
     - +91.3 / 18.9 / -0.7 to +178.5
   * - global route
     - 866.3
     - 777.3
     - -7.3 / 6.3 / -25.2 to +10.2
   * - extraction (``6_final.spef``)
     - 873.1
     - 770.1
     - 

The global route's parasitics predict the routed clock within a few
picoseconds, where the placement estimate misses by up to 178 ps. The balance
is therefore done again once every net has a global route.

Changes
-------

- ``flow/fh_top/post_global_route.tcl`` (the global route step's
  ``POST_GLOBAL_ROUTE_TCL``): on the global route's parasitics it splits the
  leaves whose sinks see more than 55 ps of clock slew at SS, runs the region
  balance and the lane delays again, saves ``5_1_grt_balanced.odb``, and then
  makes one round of repairs (slew and capacitance, setup with ``scan_en``
  held low, hold at FF), with a global route of the nets that changed. The
  detailed router then routes the repaired block once.
- ``flow/fh_top/region_balance.tcl`` and ``lane_clock_delay.tcl`` take their
  parasitics from ``FH_CLOCK_PARASITICS`` (``scripts/top_util.tcl``). On
  global-route parasitics the new cells are legalized with every older cell
  locked, and an incremental global route routes the nets they change before
  the arrivals are read again.
- ``flow/common/eco_lib.tcl`` holds the ECO's procedures, which the ECO and
  the global route step share.
- The ECO keeps the clock nets' wires (``ECO_KEEP_CLOCK_WIRES``), makes no
  clock repairs and no round on global-route parasitics, and routes again
  only what its round on the extraction changed, besides the data nets.
- ``scripts/top_pdn.tcl``: M8 straps 1.8 um wide at a 6.4 um pitch a rail,
  M9 straps 1.8 um wide. No VSS bump lies over the window register file
  ``u_core.u_window_seq.u_macro``, so its current runs sideways on M8 to the
  M9 straps under the bumps. With each layer's resistance set near zero in
  turn on the routed database of ``top route 7``, M6 took 8.5 mV of the
  18.0 mV on VSS, M7 5.8, M8 5.1 and M9 4.5. M6 and M7 carry signals, so the
  change is on M8 and M9. The grid rebuilt with it on that database read
  2.072% on VSS and 1.975% on VDD in sign-off's ``ir`` check (2.569% and
  2.367% before), and every shape and via on M1 to M7 compared equal.

Runs
----

``top route 8`` starts from the placement on the frozen outline (``make
top-place`` at ``f315b02``, unchanged since) and the tree stage of that
commit's scripts. The tree stage took 1,250 s and ended with setup at
-77.5 ps on one endpoint with ``scan_en`` held low (``u_lane3/scan_in[0]``,
whose input wire from ``scan_in[6]`` crossed the die with 739 ps of slew at
placement) and hold at +15.0 ps at FF, after 2,699 hold buffers.

The global route step needed three tries:

- In the first, the lane delays added one buffer a step, each with a
  legalization and an incremental route, and the script found no lane pin
  behind the first pass's delay buffers. The lane delays now follow the chain
  to the lane's pin and add the buffers that the remaining gap needs at once.
- In the second, ``repair_design`` stopped with EST-0104 (inconsistent
  parasitics state), because the clock scripts' edits stay marked after a
  global-route estimate. A placement estimate ahead of the global-route one
  clears them.
- The second try also delayed the trunk's registers to the new target of
  981 ps. Its setup repair then began at -572.3 ps on
  ``u_cg_pbuf.u_icg/ENA``, since the gates' enable register launched 300 ps
  later while the gates stay at the trunk's taps. On global-route parasitics
  the trunk's registers now keep the tree stage's delay.

The third try ran in 5,118 s (global route 0 overflow, 796,182 um of
wire). Figures at SS on the global route's parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Leaf splits over 55 ps
     - 30 leaves split, 130 sinks moved
   * - Region groups before the balance
     - sequencer 731.9 to 981.1 ps (505 groups), packet buffer 738.5 to 935.1 ps (91 groups)
   * - Region groups after three passes, 764 pads
     - sequencer 961.6 to 1,008.8 ps, packet buffer 969.3 to 1,028.9 ps
   * - Lanes, registers behind the pin
     - 973.3 to 991.7 ps against the top registers' mean of 979.9 ps, 8 or 9 more delay buffers each
   * - Setup with ``scan_en`` held low
     - -254.9 ps before the repairs, -37.3 ps after 2,986 s of setup repair (TNS -0.29 ns)
   * - Hold at FF
     - -85.6 ps before, -69.2 ps after, at ``u_core.u_evt_out.evt_axis_tkeep[12]``
   * - Slew misses
     - 157 before ``repair_design``, 8 after the round

Every remaining hold miss is an output register of the event stream whose
data comes from ``evt_axis_tready``, and whose setup slack (13 to 68 ps, two
of them negative) is smaller than the hold it lacks, so the delay cells of
the round were not put in. The port's budget (500 ps for the outside at
most, 0 at least, counted from the registers' mean clock arrival) leaves a
narrow window for such a path. The 5% OCV on about 1 ns of the capture
clock's insertion most likely takes the rest; the paths were not taken
apart one by one.

Detailed route, ECO and sign-off
--------------------------------

Detailed routing took 2,473 s to 0 violations. The ECO (2,517 s)
read setup at -71.4 ps with ``scan_en`` held low and hold at -76.8 ps at FF
on the extraction, repaired setup to -29.6 ps in 600 iterations and left
hold at -68.0 ps, changed 1,580 nets, built the grid again with the M8 and
M9 straps above, and routed in detail with every other net's wires kept,
the clock's among them, to 0 violations. The routed database before the ECO
was signed off in a clone (the same configuration with the base variant's
files, no lock compared), and the ECO's result in the main checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``top route 7`` after its ECO
     - ``top route 8`` before its ECO
     - ``top route 8`` after its ECO
   * - Setup, SS
     - met
     - -52.0 ps, 95 endpoints
     - -71.4 ps, 72 endpoints
     - -142.5 ps, 327 endpoints (-11.06 ns)
   * - Hold, SS / TT / FF
     - met
     - -21.3 / -52.2 / -71.8 ps
     - -53.9 / -70.2 / -78.0 ps
     - -2.0 / -35.4 / -56.1 ps
   * - Slew over 0.32 ns at SS
     - none
     - 34 pins, up to 0.364 ns
     - 32 pins, up to 0.431 ns
     - 34 pins, up to 0.538 ns
   * - Clock slew over 60 ps at TT
     - none
     - 78 pins, up to 191.4 ps
     - 45 pins, up to 216.6 ps
     - 45 pins, up to 217.1 ps
   * - Port-register skew
     - 50 ps
     - 179.3 ps
     - passes
     - passes
   * - Trunk spread at SS / FF
     - 40 ps
     - 66.7 / 58.7 ps
     - 56.6 / 46.0 ps
     - 55.7 / 45.2 ps
   * - Insertion / block skew at SS
     - 600 / 100 ps
     - 949.9 / 247.1 ps
     - 1,013.2 / 263.4 ps
     - 1,018.4 / 263.6 ps
   * - Sequencer / packet-buffer / lane region skew
     - 80 ps
     - 247.1 / 97.5 / 25.1 ps
     - 70.0 / 56.8 / 25.1 ps
     - 71.6 / 58.2 / 25.1 ps
   * - Flat timing, func, setup at SS / hold at FF
     - met
     - -52.0 / -83.6 ps
     - not run
     - -156.1 / -47.4 ps

The balance on global-route parasitics did what it was for: every region
now lies within its 80 ps, and the six regions together within 72 ps, where
``top route 7`` spread 147 ps in the sequencer region alone before its ECO.
Port-register skew passes without the ECO's delay cells. The block skew is
set by the four registers on the ungated trunk, which the balance leaves at
the tree stage's delay (754.8 ps against the regions' 946.8 to 1,018.4 ps).
The ECO kept the trunk's routes: its spread moved by less than 1 ps.

The ECO made setup worse. Its round on the extraction judges the nets that
its repairs make as wireless (EST-0027), and once they were routed, setup
read 71 ps worse than on the database before the ECO. A round on the global
route's parasitics, over every net's guides and without clearing any wire,
should judge them; it has not been written.

Clock slew misses on 45 pins, the worst at ``u_core.u_seq.header_seq[203]``.
The leaf splits run ahead of the region balance, whose last pad ahead of
each group of sinks drives the whole group. The splits must run after the
balance as well.

Views
-----

``make views-top`` wrote the top's views from the ECO's database in 400 s,
and ``make views-check-top`` read them back. The LEF check and both netlist
checks pass. Every Liberty check fails as on ``top route 7``: the models
differ from flat timing by up to 80.1 ps on the scan ports and up to 12.5 ps
on the receive ports, beyond the 5 ps tolerance, because the lane's own
Liberty view has scalar setup and hold checks taken at zero input slew.

Sign-off after the ECO (``runs/top_route_8_signoff.txt``): SIGNOFF FAIL,
26 checks passed, failed slack, clocks (clock slew) and electrical (slew).
Static drop read 1.934% on VSS and 1.625% on VDD, the die 63,318 um2 within
its goal, and port-register skew 25.6 ps at SS (mean 909.5 ps) against
50 ps. DRC, LVS, routing, grid, equivalence, crossings, bench, gate
simulation and mutants pass.

Gate report after the ECO (``make gate-report``, extracted parasitics; late and early trunk arrival at each gate's clock pin, and the enable's setup slack at that arrival):

::

    Corner SS
    region gate               tap                     late (ps) early (ps)   slack (ps)  enable start point
    lane0  u_cg_lane0.u_icg   trunk_west                  379.4      332.6        128.0  u_core_reset_sync.rst$_DFF_P_/QN
    lane1  u_cg_lane1.u_icg   trunk_west                  383.8      336.4        197.3  u_core_reset_sync.rst$_DFF_P_/QN
    lane2  u_cg_lane2.u_icg   trunk_east                  396.3      348.0        114.2  u_core_reset_sync.rst$_DFF_P_/QN
    lane3  u_cg_lane3.u_icg   trunk_east                  390.6      343.0         71.6  u_core_reset_sync.rst$_DFF_P_/QN
    seq    u_cg_seq.u_icg     trunk_band                  359.2      314.4        146.8  u_core_reset_sync.rst$_DFF_P_/QN
    pbuf   u_cg_pbuf.u_icg    trunk_band                  359.3      314.5          9.7  u_core_reset_sync.rst$_DFF_P_/QN
    Spread of the six trunk arrivals: 55.7 ps (lane2 late against seq early, common run removed), limit 40 ps, MISSED
    Late arrivals alone spread 37.1 ps, early arrivals alone 33.6 ps
    
    Corner FF
    region gate               tap                     late (ps) early (ps)   slack (ps)  enable start point
    lane0  u_cg_lane0.u_icg   trunk_west                  277.2      243.0        492.0  u_core_reset_sync.rst$_DFF_P_/QN
    lane1  u_cg_lane1.u_icg   trunk_west                  281.7      246.8        510.9  u_core_reset_sync.rst$_DFF_P_/QN
    lane2  u_cg_lane2.u_icg   trunk_east                  291.6      256.1        456.5  u_core_reset_sync.rst$_DFF_P_/QN
    lane3  u_cg_lane3.u_icg   trunk_east                  286.2      251.4        416.1  u_core_reset_sync.rst$_DFF_P_/QN
    seq    u_cg_seq.u_icg     trunk_band                  261.8      229.0        480.8  u_core_reset_sync.rst$_DFF_P_/QN
    pbuf   u_cg_pbuf.u_icg    trunk_band                  262.0      229.1        374.3  u_core_reset_sync.rst$_DFF_P_/QN
    Spread of the six trunk arrivals: 45.2 ps (lane2 late against seq early, common run removed), limit 40 ps, MISSED
    Late arrivals alone spread 29.8 ps, early arrivals alone 27.0 ps
    
