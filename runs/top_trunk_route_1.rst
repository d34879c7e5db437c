Top, trunk routes
=================

Why the trunk window and the trunk's slew miss on the release top, and a
route of the trunk's own for its H and drops (``flow/fh_top/trunk_route.tcl``,
``FH_TRUNK_ROUTE``), tried on the release run's tree database.

Cause
-----

Sign-off of the second ECO pass's trial 4 (*Top, second ECO pass with
clock repeaters*), whose clock nets kept the release top's wires, read
0.329 ns of slew at SS at ``trunk_east/A``, the input of the H's east leg
buffer. A report on that database and its extraction at SS (a script in a
scratch folder, not committed) read at the three loads of ``trunk_h_clk``,
the H's centre net: 268 ps at ``trunk_band/A``, 302 ps at ``trunk_west/A``
and 329 ps at ``trunk_east/A``, with 71 fF of wire (28 fF to ground, 43 fF
coupling) and 6.8 kohm of wire resistance in all. The cells stand 91 um
apart along each leg. The routed net, read from that database's DEF,
leaves ``trunk_h`` (178.1, 86.7 um) southward on M5 to y 38 um, runs east
through the band on M4 in steps to x 226 um, north on M7 to y 111 um over
lane 2, east on M6 to x 267.6 um, and south on M5 to ``trunk_east`` at
y 86.9 um: about 220 um of wire for the 91 um leg.

The global router chose that route, not the detailed router: the guides
of ``trunk_h_clk`` in the release run's ``route.guide`` take the same way.
In the gcell rows just under the lane edge, where the H's cells stand (one
row under the lane row, 2 um below its edge), the routed top carries 1,085
to 1,287 um of M4 and about 1,000 um of M6 per 1 um row over the 91 um
between ``trunk_h`` and ``trunk_east`` (y 85 to 87 um), the lanes' pin nets;
over the lanes (y 89 to 92 um), where the lane's abstract blocks only M1
to M5, M6 carries 142 to 264 um per row.

Global routes of the release run's tree database (``4_cts.odb``) with the
flow's layer settings, one variant each, in a scratch script (trunk guide
wire in um, slew and late arrival in ps at SS on global-route parasitics):

.. list-table::
   :header-rows: 1

   * - Variant
     - ``trunk_h_clk`` / west drop / east drop guide
     - slew at west / east / band leg input
     - gate arrivals, lanes 0-3, seq, pbuf
   * - as built
     - 381.3 / 140.2 / 197.8
     - 292.6 / 311.0 / 262.8
     - 379.5, 379.6, 410.3, 390.1, 364.7, 364.8
   * - trunk nets without their non-default rule
     - the same guides
     - 222.9 / 253.8 / 196.6
     - 349.8, 350.6, 386.5, 367.6, 337.6, 337.7
   * - H cells 2.7 um lower
     - 356.2 / 145.9 / 150.5
     - 248.1 / 269.1 / 220.7
     - 370.4, 371.7, 385.0, 376.4, 355.6, 355.7
   * - H cells 16.2 um lower
     - 264.5 / 156.2 / 255.4
     - 172.1 / 164.2 / 151.2
     - 341.9, 335.4, 367.0, 336.4, 323.5, 323.6
   * - H cells 27 um lower
     - 294.7 / 159.6 / 208.6
     - 159.2 / 191.7 / 145.0
     - 323.5, 322.8, 359.8, 351.3, 312.5, 312.6

No placement of the H's cells gives the router a straight way: wherever
they stand, the legs and the drops still go round, and lane 2's gate keeps
107 to 138 ps of clock slew.

Trunk routes
------------

``trunk_route_apply`` writes the global router's segments
(``write_global_route_segments``), puts routes of its own in place of those
of ``trunk_h_clk``, ``trunk_west_clk`` and ``trunk_east_clk`` and reads them
back (``read_global_route_segments``), so that the global-route parasitics
of the clock balance and the repairs read them. Each pin rises on M7, in
the nearest gcell column free of M7 supply straps, to one M6 row over the
lanes: the H's one row above the lowest gcell row wholly over the lanes
(89.775 um), the drops' three rows above it (90.915 um), both clear of the
M6 supply straps at 86.9 and 92.3 um. The H's branch to the band buffer
runs down on M7 from the centre buffer's rise to the M6 row at 39.615 um,
chosen so that its wire (97.5 um) equals the longer leg's, and west to the
band buffer. After the repairs' incremental global route, which keeps
those routes, ``trunk_route_guides`` writes them as the nets' guides for
the detailed router. The run is split into pieces between the rises, since
the global-route parasitics join segments only at their ends: a first try
with one piece per run read the nets as open (13 fF of wire on
``trunk_h_clk``, every lane gate at the same arrival).

On the release run's global-route database (``5_1_grt.odb``), with the
routes put in place in a scratch session, global-route parasitics at SS
read 75.8, 75.3 and 74.5 ps of slew at the west, east and band leg inputs
(281.5, 320.7 and 252.3 ps before), and the six gates at 281.9, 281.8,
281.0, 281.0, 282.7 and 283.0 ps (353.3 to 392.2 ps before): 2.0 ps apart,
and 70 to 110 ps earlier. The incremental global route after a change in
the same session kept the routes, and wrote them as the guides (38 on
``trunk_h_clk``).

Routed trial
------------

``make top-final`` with ``FH_TRUNK_ROUTE = 1`` ran in a trial tree from
the release run's tree database (``4_cts.odb`` of *Make signoff, third
run*; placement, trunk and trees unchanged), 8 threads, 6,561 s to its GDS.

Global route stage (``5_1_grt.log``), against the release run's:

- with the trunk's routes in place, setup read -911.2 ps with ``scan_en``
  free (-982.5 ps before them; the constraints leave ``scan_en`` free for
  the flow's hold repair); the region balance padded the sequencer and
  packet-buffer regions to 787.4 ps, and the lane clock script gave each
  lane 5 delay buffers;
- setup repair with ``scan_en`` held low ended at -25.4 ps (release -38.1);
- the delay cells up the hold paths took hold at FF to +15.0 ps with 660
  cells and left no path end without a pin that has the setup slack
  (release: -56.0 ps after 1,566 cells, 717 path ends without);
- detailed route: 0 violations after 36 minutes.

The detailed router followed the guides: on the routed database,
``trunk_h_clk`` has 287.2 um of wire (228.8 um on M6, 56.9 um on M7) for
the three legs of 97.5 um each, and the west and east drops 100.9 and
101.4 um.

``make gate-report`` on that routed database and its extraction
(``runs/gate_report_2.txt``): every target met. The trunk's arrivals at
the six gates spread 19.3 ps at SS and 18.0 ps at FF, the common run's
OCV removed (53.3 and 42.8 ps on the release top); late arrivals alone
11.4 and 12.3 ps. The gates' late arrivals at SS are 278.4 to 289.8 ps
from the clock pin (350.8 to 386.4 ps on trial 4's database), within the
plan's 278 to 398 ps. Every enable meets setup at SS and FF, the
packet-buffer gate's by the least, 10.9 ps at SS.

``make clock-targets`` on the same database (``runs/clock_targets_2.txt``,
flat with the lane's routed netlist):

.. list-table::
   :header-rows: 1

   * - Target (SS)
     - Limit
     - Release top
     - Trunk-route trial, before its ECO
   * - ``core_clk`` insertion
     - 600 ps
     - 982.5 ps
     - 814.2 ps
   * - block skew
     - 100 ps
     - 228.5 ps
     - 130.3 ps (the four trunk registers at 683.9 ps; the six regions alone 48.3 ps)
   * - sequencer region
     - 80 ps
     - 97.5 ps
     - 47.6 ps
   * - packet-buffer region
     - 80 ps
     - 75.8 ps
     - 26.7 ps
   * - lanes
     - 80 ps
     - 25.1 ps
     - 25.1 ps
   * - ``rx_clk`` insertion / skew
     - 350 / 80 ps
     - met
     - 135.8 to 136.1 / 10.4 ps

The flow's own report after the route (``6_report``) read hold -2.8 ps at
FF (-62.2 ps on the release run's routed database) and 37 slew pins (49).

Sign-off of the routed trial, before any ECO
--------------------------------------------

``signoff run signoff/fh_top.toml -j 6`` on that routed database, in a
trial tree (``runs/top_trunk_route_1_signoff.txt``), against the release
top after its ECO (``runs/top_signoff_3.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Release top, after its ECO
     - Trunk-route trial, routed, no ECO
   * - setup at SS
     - -96.8 ps, 60 endpoints, -1.612 ns
     - -34.0 ps, 47 endpoints, -0.739 ns
   * - hold at FF / TT
     - -39.6 (124) / -21.7 (10)
     - -4.7 (6) / met
   * - slew at SS / TT / FF
     - 49 / 31 / 29 pins, up to 0.448 ns
     - 37 / 1 / 1 pins, up to 0.372 ns
   * - clock slew at TT
     - 6 pins, up to 66.3 ps
     - 7 pins, up to 70.2 ps (lane 3's steering registers ``head_data``)
   * - port-register skew
     - 60.6 ps at FF
     - met
   * - routing
     - 1 M3 spacing after the ECO
     - met (0 violations)

The worst setup path starts at the sequencer's window SRAM
(``u_core.u_window_seq.u_macro/rdata_out[49]`` to
``u_core.u_seq.event_count[0]``); the hold misses are the event output's
keep registers from ``evt_axis_tready`` again, by 4.7 ps.

DRC, LVS, static drop, equivalence, gate-level simulation, the bench and
the mutant check pass; ``levels`` and ``record`` fail as in the other
trial trees. Cell area 6,681.3 um2 (6,780.6 on the release top), wire
693,580 um (698,950).

ECO on the trial
----------------

The first ECO pass with the settings of that time (``make top-eco``, data
wires kept) split 2 clock nets and repaired on the extraction to setup
-17.6 ps with ``scan_en`` low and hold +10.0 ps at FF (27 path ends with
no pin that has the setup slack), 7 slew misses left by its
``repair_design``. Its detailed route on the kept wires stopped after 12
minutes with DRT-1231 at ``u_core.u_seq.header_stamp[163]/SE``, an
untouched pin; the retry cleared that net's wires, and the route then
stayed at 5,048 violations from its fourth to its sixteenth iteration
(2,549 shorts, 1,523 end-of-line keep-outs, on 100 nets and more). The
pass was stopped before its GDS. The second ECO pass's trial 1 had stuck
the same way at 238. The top's ECO therefore routes every data net again
(``ECO_KEEP_WIRES = 0``), as the later passes did, and its slew misses on
the extraction take larger drivers (``ECO_SLEW_DRIVERS``): on the routed
trial that took them from 7 to 1 before the setup repair.

The routed top of this trial, before any ECO, is drawn in
``runs/top_trunk_route_1.png`` (``make top-image`` on its ``6_final.odb``).

The pass then ran again from the routed trial with every data net routed
again and the larger slew drivers (``ECO_KEEP_WIRES = 0``,
``ECO_SLEW_DRIVERS = 1``), 3,725 s to its GDS; its detailed route ended
with one violation, an M3 spacing at the descriptor SRAM's top edge
(``net12746`` at 240.912, 85.104 um), the class that every ECO route of
the top has left. Its round split 2 clock nets as before: 4 of the 10
sinks of the event output's entry-2 leaf (``clknet_4_12_0_...entry_clk``)
moved to ``eco_leaf_42``, and the 3 sinks of a sequencer capture leaf to
``eco_leaf_43``. The round counted the new leaf nets without wire.

Sign-off of that ECO (``runs/top_trunk_route_2_signoff.txt``), and
``make gate-report`` and ``make clock-targets`` on its results in the
trial tree (not committed; their summary lines are quoted below), against
the routed trial before the ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO
     - After the ECO
   * - setup at SS
     - -34.0 ps, 47 endpoints, -0.739 ns
     - -49.1 ps, 29 endpoints, -0.510 ns
   * - hold at SS / TT / FF
     - met / met / -4.7 ps (6)
     - -53.2 (4) / -46.1 (8) / -44.6 ps (12), into ``u_core.u_evt_out.queue_data``
   * - slew at SS / TT / FF
     - 37 / 1 / 1 pins, up to 0.372 ns
     - 18 / 1 / 1 pins, up to 0.471 ns
   * - clock slew at TT
     - 7 pins, up to 70.2 ps
     - 12 pins, up to 150.3 ps (``queue_data[299]``)
   * - trunk window (gate report)
     - 19.3 / 18.0 ps, every enable met
     - 19.2 / 18.1 ps, every enable met
   * - insertion / sequencer region skew
     - 814.2 / 47.6 ps
     - 899.9 / 130.6 ps (``queue_data[299]`` latest)

DRC, LVS, static drop, equivalence, gate-level simulation, the bench and
the mutant check pass. Cell area 6,716.2 um2, wire 693,570 um.

The split made the damage: the four queue registers behind
``eco_leaf_42`` are clocked at 899.9 ps with 150 ps of clock slew, and
the hold misses run into them. The leaf splits therefore run at global
route only, where the region balance follows them (``ECO_CLOCK_SLEW``
left empty for the top's ECO).
A third run of the pass with the splits left out (the settings now in
``flow/fh_top/config.mk``, ``make top-eco`` in the trial tree) took 3,296 s
to its GDS, its detailed route ending with no violation. Its round read
as the second run's (setup -17.6 ps with ``scan_en`` low, hold +10.0 ps at
FF, 1 slew miss after the larger drivers). A partial sign-off (``signoff
run signoff/fh_top.toml -j 8 --only parasitics,slack,electrical,clocks,routing``,
``runs/top_trunk_route_3_signoff.txt``):

- setup -29.0 ps at SS on 26 endpoints (-0.483 ns), from the window SRAM's
  ``rdata_out[28]`` to ``u_core.u_seq.event_count[0]``;
- hold -5.9 ps at FF and -0.3 ps at TT on one endpoint, lane 3's
  ``head_data[3]`` into the event output's ``queue_bytes[5]`` scan input;
  met at SS;
- slew: 20 pins at SS (up to 0.474 ns at ``place12150/A``), 5 at TT, 3 at FF;
- routing: no violation;
- clocks: port-register skew met; clock slew 73.6 ps at TT on 8 pins,
  lane 3's steering registers ``head_data`` behind a pad buffer, whose leaf
  the splits at global route leave whole.

DRC, LVS, drop, equivalence, simulation and mutants were not run on this
result.
