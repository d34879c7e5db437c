Top, ECO on the extraction and estimates
========================================

The ECO of ``top route 8`` repaired on the routed database's extraction and
ended its round at -29.6 ps of setup, but sign-off then read -142.5 ps, 71 ps
worse than before the ECO. Its round counted every net it made or changed
(1,580) as wireless (EST-0027). The worst path after it ran from
``u_core.g_lane[0].u_steer.head_park`` to
``u_core.u_evt_out.evt_axis_tdata[87]`` through ``wire18980``, a BUFx2 that
the ECO's ``repair_design`` put on a 44 fF net (0.29 ns of slew), and through
two hold buffers that its hold repair had put on the same path. Hold at FF
stayed at ``evt_axis_tready`` into the event output's keep registers, whose
other inputs leave them 13 to 30 ps of setup, so ``repair_timing -hold``,
which pads at the endpoint, stopped there (RSZ-0064). Clock slew stayed at 45
register pins, on leaves that the region balance had fed from one pad buffer
each.

Parasitics compared
-------------------

On the routed database of ``top route 8`` (``base/6_final.odb``), with
``scan_en`` held low:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup at SS (ps)
     - Total (ns)
     - Hold at FF (ps)
     - Slew misses
     - ``evt_axis_tdata[87]/D`` setup (ps)
   * - extraction (``6_final.spef``)
     - -71.4
     - -1.29
     - -76.8
     - 32
     - -4.5
   * - placement estimate
     - -139.5
     - -1.59
     - -106.0
     - 2
     - +53.6
   * - global route, loaded from the database's guides
     - -69.5
     - -0.85
     - -78.0
     - 8
     - +36.3
   * - extraction read again after either estimate
     - -71.4
     - -1.29
     - -76.8
     - 32
     - -4.5

Read again after an estimate, the SPEF replaces the estimate net by net, and
the figures equal the extraction's exactly. ``flow/common/spef_filter.py``
writes the SPEF without a list of nets, so that the nets an ECO round changed
keep an estimate while every other net keeps its extraction.

Changes
-------

- Clock slew (``eco_split_leaves`` in ``flow/common/eco_lib.tcl``,
  ``ECO_CLOCK_SLEW = 50`` ps at SS): a clock net with register pins over the
  limit has its sinks cut into groups of at most 30 um (half-perimeter), and
  every group but the one nearest the driver goes to a copy of the driver,
  fed from the driver's own input net. Where the sinks lie together and are
  all slow, one copy at their centre takes them and the driver goes. A net is
  cut only where the net ahead of the driver is driven by the same buffer or
  a clock gate.
- Hold (``eco_hold_upstream``): a delay cell goes ahead of the first load pin
  on each worst hold path whose setup slack exceeds the cell's delay at SS by
  20 ps, HB4xp67 where the lack at FF is 48 ps or more and HB1xp67 below,
  in up to six passes. ``repair_timing -hold`` is left out
  (``ECO_HOLD_REPAIR = 0``).
- Setup: the round's margin is 20 ps (10 before), for the nets that it counts
  without wire.
- A further round on mixed parasitics (``ECO_MIXED_ROUNDS``,
  ``ECO_MIXED_SOURCE``) stays in the script, off, after the trial below.
- Detailed route on the kept wires: a pin with no access point (DRT-1231)
  first loses its own net's wires, twice at most, before every data wire is
  cleared.
- The global route step's leaf splits (``FH_GRT_CLOCK_SLEW``) use the same
  procedure. ``top route 8`` was built with the earlier rule.

Trial: a second round on mixed parasitics
-----------------------------------------

The trial ran on ``base/6_final.odb`` with a second round, with hold left to
it, on the extraction of every unchanged net and an estimate for each of the
919 nets that the first round changed.

- Global-route estimates: the second round's ``repair_design`` stopped with
  RSZ-0074 (a net's route reached one of its two pins) on routes loaded from
  the database's guides.
- Placement estimates, with an incremental global route begun ahead of the
  repairs: ``repair_timing`` stopped with GRT-0703 (no route segment at a
  pin).
- Placement estimates, with a global route of every net at the round's end:
  the run reached GDS in 5,302 s. The changed nets read setup at -47.0 ps on
  their estimates against -29.6 ps wireless. The second round ended at
  -32.1 ps with a 25 ps margin, and its delay cells took hold at FF from
  -76.8 to -32.5 ps (318 cells). ``repair_timing -hold`` then left hold as it
  was and took setup's total from -0.17 to -0.90 ns. The detailed route on
  the kept wires stopped with DRT-1231 at
  ``u_core.g_lane[0].u_steer.head_data[20]$_DFF_P_/SE``, every data wire was
  cleared (47,153 nets), and the route ended at 358 violations (158 on M2,
  101 shorts) after 16 iterations. The flow's final report read hold at
  -119.0 ps at SS into ``u_core.u_seq.header_seq[199]``: five copies of
  ``eco_leaf_24``, fed from a BUFx2 pad of the region balance, put 262 ps on
  that pad. This trial was not signed off.

Run
---

The ECO of ``a78b14e`` ran on ``base/6_final.odb`` of ``top route 8``
(``make top-eco``, 8 threads, in a clone of that commit) and reached GDS in
2,100 s. Figures are the round's own, at SS with ``scan_en`` held low, on
the extraction, with the round's new nets counted without wire:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Clock nets split
     - 6 nets, 49 sinks moved; 4 drivers replaced at their sinks' centre;
       3 nets left whole behind BUFx2 pads (``eco_leaf_24``, lane 1's tail
       leaf, one event-output entry leaf)
   * - ``repair_design``, 10% margin
     - 103 slew misses found, 8 left
   * - Setup repair, 20 ps margin
     - -71.4 to -29.1 ps (total -1.285 to -0.119 ns)
   * - Delay cells up the hold paths
     - 691 cells in six passes (294, 158, 125, 82, 28, 4); hold at FF
       -76.8 to -51.2 ps, at ``evt_axis_tkeep[12]`` (setup 25.3 ps there)
   * - Nets changed
     - 2,090, of which 1,327 lost their wires
   * - Detailed route on the kept wires
     - 0 violations, no DRT-1231


Sign-off
--------

``signoff run signoff/fh_top.toml -j 8 --record`` in the main checkout
with the lock compared (``runs/top_eco_3_signoff.txt``): SIGNOFF FAIL, 26
checks passed, failed slack, clocks and electrical.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top route 8`` before its ECO
     - after the ECO of ``020a412``
     - after this ECO
   * - setup, func, SS
     - -71.4 ps, 72 endpoints
     - -142.5 ps, 327 endpoints, -11.06 ns
     - -127.0 ps, 52 endpoints, -1.384 ns
   * - hold, FF / TT / SS
     - -78.0 / -70.2 / -53.9 ps
     - -56.1 / -35.4 / -2.0 ps
     - -37.6 / -17.4 / -1.7 ps (48 endpoints at FF)
   * - slew over 0.32 ns, SS
     - 32 pins, up to 0.431 ns
     - 34 pins, up to 0.538 ns
     - 51 pins, up to 0.570 ns
   * - clock slew over 60 ps, TT
     - 45 pins, up to 216.6 ps
     - 45 pins, up to 217.1 ps
     - 3 pins, up to 210.9 ps (``u_core.u_seq.header_seq[252]``)
   * - port-register skew, SS
     - passes
     - 25.6 ps (mean 909.5 ps)
     - 26.7 ps (mean 908.8 ps), 42.8 ps at FF
   * - static drop, VSS / VDD
     - not compared (the grid before ``b6c1636``)
     - 1.934% / 1.625%
     - 1.934% / 1.626%
   * - cell area
     - 6,771.9 um2
     - 6,805.2 um2
     - 6,821.8 um2

The worst setup path is again lane 0's steering into the event output,
``head_park`` to ``u_core.u_evt_out.evt_axis_tdata[93]``. Its wire buffer
``wire18979`` (BUFx2), which the round's ``repair_design`` added on a net
that already read 0.359 ns of slew, drives 57.2 fF at 0.379 ns, and the
AO21 behind it takes 255.7 ps. The round counted the buffer's output net as
wireless, so it saw the slew repaired. The same nets head the slew list
(``_55458_/A2`` 0.570 ns). The hold misses left are ``evt_axis_tready``
into the keep registers (``evt_axis_tkeep[6]`` -37.6 ps at FF), where no
pin on the path kept setup slack for a further delay cell.

Clock targets and gate report on this database (``make clock-targets``,
``make gate-report``, extracted parasitics, at SS):

::

    Clock targets: clock_insertion_core   1071.3 ps against 600 ps  MISSED
    Clock targets: clock_skew_core         316.7 ps against 100 ps  MISSED  (regions_running 754.6 to u_core.u_seq.event_stamp[49] 1071.3)
    Clock targets: clock_skew_region_seq   126.1 ps against  80 ps  MISSED
    Clock targets: clock_skew_region_pbuf   56.7 ps against  80 ps  met
    Clock targets: clock_skew_region_lane0  25.1 ps against  80 ps  met (lanes 1 to 3 alike)
    Clock targets: clock_insertion_rx_clk3 136.1 ps against 350 ps  met, skew 10.4 ps
    Spread of the six trunk arrivals: 56.9 ps at SS, 46.1 ps at FF, limit 40 ps, MISSED
    Gate enable slack at SS: at least +16.4 ps (pbuf), lane 3 +73.6 ps

The leaf splits cut clock slew from 45 pins to 3, but the sequencer region
now spreads 126.1 ps against 71.6 ps after the earlier ECO. The latest
register, ``u_core.u_seq.event_stamp[49]``, sits on the event clock's leaf,
whose driver moved to its sinks' centre, so the net ahead of it now carries
the long wire. Insertion rose from 1,018.4 to 1,071.3 ps and block skew
from 263.6 to 316.7 ps.

Flat timing in func (``make flat-timing``, both netlists, lane-boundary nets
annotated on both sides): setup -284.7 ps at SS (-156.1 ps after the earlier
ECO) and +63.3 ps at FF; hold -1.7 ps at SS and -36.5 ps at FF. The worst
setup path runs from ``u_apb.bus_wdata[2]`` through ``place12763`` (BUFx4,
75.6 fF to three lanes) into lane 3's ``u_regs.request_data[2]``, with
596.8 ps on the wire into the lane. Sign-off does not see it, because the
lane's Liberty view checks ``cfg_wdata`` at zero input slew.

Hand-off views of this database (``make views-top``, 297 s): the LEF and
both netlist checks pass, and the Liberty checks fail in all six corner and
mode views, on the scan ports (up to 80.1 ps) and the receive ports (up to
12.5 ps), as before.

Gate report on this database (``make gate-report`` at ``a78b14e``, extracted parasitics; late and early trunk arrival at each gate's clock pin, and the enable's setup slack at that arrival):

::

    Trunk arrival and enable slack at the regional gates of fh_top
    Database 6_final.odb, parasitics extracted, 6_final.spef
    Mode func of fh_top.sdc with the tree built, propagated clocks, 5% OCV, core_clk rise at CLK
    Slack is the setup check at ENA against the gate's own CLK arrival

    Corner SS
    region gate               tap                     late (ps) early (ps)   slack (ps)  enable start point
    lane0  u_cg_lane0.u_icg   trunk_west                  380.5      333.6        130.0  u_core_reset_sync.rst$_DFF_P_/QN
    lane1  u_cg_lane1.u_icg   trunk_west                  384.8      337.3        199.2  u_core_reset_sync.rst$_DFF_P_/QN
    lane2  u_cg_lane2.u_icg   trunk_east                  397.5      349.0        115.9  u_core_reset_sync.rst$_DFF_P_/QN
    lane3  u_cg_lane3.u_icg   trunk_east                  392.1      344.3         73.6  u_core_reset_sync.rst$_DFF_P_/QN
    seq    u_cg_seq.u_icg     trunk_band                  359.2      314.4        148.1  u_core_reset_sync.rst$_DFF_P_/QN
    pbuf   u_cg_pbuf.u_icg    trunk_band                  359.4      314.5         16.4  u_core_reset_sync.rst$_DFF_P_/QN
    Spread of the six trunk arrivals: 56.9 ps (lane2 late against seq early, common run removed), limit 40 ps, MISSED
    Late arrivals alone spread 38.2 ps, early arrivals alone 34.6 ps

    Corner FF
    region gate               tap                     late (ps) early (ps)   slack (ps)  enable start point
    lane0  u_cg_lane0.u_icg   trunk_west                  278.2      243.9        493.7  u_core_reset_sync.rst$_DFF_P_/QN
    lane1  u_cg_lane1.u_icg   trunk_west                  282.6      247.6        512.4  u_core_reset_sync.rst$_DFF_P_/QN
    lane2  u_cg_lane2.u_icg   trunk_east                  292.6      256.9        457.8  u_core_reset_sync.rst$_DFF_P_/QN
    lane3  u_cg_lane3.u_icg   trunk_east                  287.5      252.5        417.8  u_core_reset_sync.rst$_DFF_P_/QN
    seq    u_cg_seq.u_icg     trunk_band                  261.8      229.0        482.0  u_core_reset_sync.rst$_DFF_P_/QN
    pbuf   u_cg_pbuf.u_icg    trunk_band                  261.9      229.1        372.7  u_core_reset_sync.rst$_DFF_P_/QN
    Spread of the six trunk arrivals: 46.1 ps (lane2 late against seq early, common run removed), limit 40 ps, MISSED
    Late arrivals alone spread 30.8 ps, early arrivals alone 27.8 ps

    Result: 2 targets missed
      trunk arrivals spread 56.9 ps against 40 ps at SS
      trunk arrivals spread 46.1 ps against 40 ps at FF

Second pass
-----------

``make top-eco2`` at ``a78b14e`` ran from the results of ECO 2, with the
clock repairs off, and reached GDS in 2,000 s. On ECO 2's extraction its
round read setup at -96.5 ps, 30.5 ps better than sign-off's -127.0 ps on
the same database, with 54 slew misses. ``repair_design`` left 25, setup
repair ended at -38.3 ps counting its new nets without wire, and 74 delay
cells went up the hold paths. 793 nets changed. The detailed route on the
kept wires ended at two M3 spacing violations at SRAM edges
(``u_core.u_desc.u_macro`` with ``net19739``, ``u_core.u_pbuf_bank4.u_macro``
with ``net19026``), which stayed through the last iterations.

Sign-off in the main checkout (``runs/top_eco_3_pass2_signoff.txt``):
SIGNOFF FAIL, 25 checks passed, failed routing, slack, clocks and
electrical.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 2
     - second pass
   * - setup, func, SS
     - -127.0 ps, 52 endpoints, -1.384 ns
     - -70.9 ps, 135 endpoints, -3.791 ns (``u_core.u_pbuf.u_read.total[2]`` to lane 0's tail gate enable)
   * - hold, FF / TT / SS
     - -37.6 / -17.4 / -1.7 ps
     - -39.4 / -20.6 ps / met
   * - slew over 0.32 ns, SS
     - 51 pins, up to 0.570 ns
     - 20 pins, up to 0.336 ns
   * - clock slew over 60 ps, TT
     - 3 pins, up to 210.9 ps
     - 3 pins, up to 206.8 ps
   * - routing
     - 0 violations
     - 2 M3 spacing violations
   * - ``core_clk`` insertion / block skew / sequencer region
     - 1,071.3 / 316.7 / 126.1 ps
     - 1,068.3 / 317.6 / 125.6 ps
   * - trunk window, SS / FF
     - 56.9 / 46.1 ps
     - 57.1 / 46.3 ps
   * - flat timing, func, setup at SS / hold at FF
     - -284.7 / -36.5 ps
     - -159.0 / -31.1 ps

The pass repaired the wire buffers' nets that ECO 2 had judged without wire,
but its own setup repairs spread the misses over more endpoints, and two
router violations remain at SRAM edges. ``make signoff`` does not run this
pass, so the results of ECO 2 stay the top's final ones
(``TOP_FINAL_VARIANT``), and the figures that ``--record`` wrote were set
back to theirs.

What stays open
---------------

- The second pass's two router violations at SRAM edges, and its setup
  misses spread over 135 endpoints, before it can stand as the final top.
- The leaf splits should keep each split net's driver where it is, and
  feed the copies from a clock buffer near the group, so that the region's
  arrivals stay within 80 ps.
- The event output's keep registers need hold at ``evt_axis_tready`` from
  a different structure, since every pin of those paths has less setup
  slack than a delay cell costs.

