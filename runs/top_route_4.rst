Top, routed
===========

Two faults stopped the route of the frozen RTL (*Top, route of the frozen
RTL*): overflow over the SRAM band at global route, and DRT-0206 on the west
edge's ports in detailed route. Both were fixed in one run from the
floorplan (``top route 4``), which routed without a violation.

West pins off their tracks
--------------------------

Every broken net ended at an M4 pin on the west edge. The pins were placed by
their centres half a pin inside the edge, which put them 7 nm off the M4
tracks (``apb_paddr[13]`` at y = 47.369 to 47.393 um, against a track at
47.388 um). The router's access via for such a pin stood at x = 0.204 um, on
an M5 track, and its M5 wire began there with no via down to the pin::

   frPathSeg: begin (204 47381 ) end ( 204 47484 ) layerNum 10
   frVia: at ( 204 47381 )  VIA VIA34 DEFAULT
   Error: checkConnectivity break, net apb_paddr[13]

The east pins were off their tracks too, but were reached through M3 vias
on track and showed no break. Every pin is now placed with
``place_pin -force_to_die_boundary``, which snaps it to the nearest track
and keeps it inside the edge (``scripts/top_pins.tcl``). A detailed route
of the old global route, with only the 154 west pins snapped, passed its
first iteration without DRT-0206 (12,567 violations) and its second with
2,971.

Room on M6 over the SRAM band
-----------------------------

About 1,400 nets cross the column of the descriptor SRAM and the first east
bank (x = 236 to 273 um), counted from their pins on the tree database of the
frozen RTL. There only M6 runs east and west. Two changes gave M6 about 25%
more derated room:

- the core's M6 straps are 0.16 um wide instead of 0.288 um (4 of 84 tracks
  in each 5.4 um pitch come back; M6 only carries current between M7 straps
  10.88 um apart);
- M6 and M7 get no derating at global route, since they hold no pins. M2 to
  M5 keep 25%.

The router also got 30 extra iterations a round instead of 10.

.. list-table::
   :header-rows: 1

   * - Run
     - M6 derated resource
     - Overflow at the end
     - Global route time
   * - top route 3 (M6 and M7 at 5%, 0.288 um straps)
     - 954,452
     - 965 (683 on M6)
     - 12 min 52 s
   * - top route 4
     - 1,192,444
     - 0, reached at extra iteration 14, no rule dropped
     - 4 min 41 s (8 min 32 s for the step)

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1192444        437855           36.72%             0 /  0 /  0
   Total          5410370       1225987           22.66%             0 /  0 /  0

Detailed route
--------------

With 8 threads the router took 41 minutes 38 seconds, 24 GB at its peak, and
ended with no violation after seven iterations: 15,538, 1,965, 1,228, 47, 3,
3 and 0. ``check_antennas`` found no net or pin violation.

Timing
------

Placement repair ended at +0.025 ns (249 endpoints at -136.9 ps before it).
After the tree, the flow's setup repair stopped at -57.0 ps on
``u_lane3/scan_in[0]``, and hold repair found 3,663 endpoints and ended at
-51.4 ps on scan enable pins, which no sign-off mode leaves free. An
independent timing run of the tree database (func at SS, propagated clocks,
placement parasitics) read -110.3 ps. Its worst paths run from
``evt_axis_tready`` through an HB4 hold cell that drives 11 loads (172 ps)
into the event registers, and from the reset synchronizer through five hold
buffers into the lane gates' enables. A second setup pass after hold repair
was tried on the same placement and gained nothing (-57.0 ps), so it was
not kept.

The routed database, with the flow's extracted parasitics and scan_en held
low, read -209.4 ps at SS (total -49.3 ns) and -76.7 ps of hold at FF. The
ECO below starts from there.

Timing ECO
----------

``make top-eco`` runs the lane's ECO script (``flow/common/eco.tcl``) on the
routed top, with the flow's extracted parasitics for both corners, scan_en
held low during the repairs and the flow's layer adjustments for the
incremental route. It took 3,769 s, most of it in the detailed route of the
whole block on the updated guides (seven iterations, 16,904 violations after
the first and 0 at the end). The script's own figures:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ns)
     - Hold at FF (ns)
     - Slew misses
   * - routed database, scan_en free
     - -0.508 (total -1,436)
     - -0.077
     - 397
   * - after ``repair_design`` (10% margin; 199 buffers in 234 nets, 60 resized)
     - -0.508
     - -0.077
     - 152
   * - scan_en held low
     - -0.209 (total -49.3)
     - -0.077
     - 152
   * - after setup repair (10 ps margin)
     - +0.008
     - -0.077
     - 152
   * - after hold repair (15 ps margin)
     - +0.003
     - -0.024
     - 152

4,678 nets changed. The repair estimates new nets without parasitics
(EST-0027), so these figures are the script's own and sign-off's are the
ones that count (*Top, sign-off*). Setup repair also warned RSZ-0075
(``makeBufferedNet failed``) on lane 3's steering registers, where the
hold misses below sit.

.. figure:: top_routed.png

   The routed top after the ECO.

Sign-off
--------

``signoff run signoff/fh_top.toml`` on the ECO database (``top sign-off
1``) ran every check in both modes at SS, TT and FF. The excerpt is in
``runs/top_signoff_1.txt``. Before the ECO, the same command on the routed
database, run by ``make signoff`` from a clean clone, read these figures
(``runs/make_signoff_1.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Routed, before the ECO
     - After the ECO
   * - setup at SS, func
     - -244.5 ps, 613 endpoints, total -55.5 ns
     - -523.7 ps, 360 endpoints, total -34.0 ns
   * - hold at FF
     - -76.7 ps, 356 endpoints
     - -20.6 ps, 26 endpoints
   * - slew at SS
     - 397 pins, worst 0.621 ns
     - 374 pins, worst 1.398 ns
   * - capacitance at SS
     - 1 pin, 92.68 fF
     - 2 pins, 115.1 fF
   * - clock pins over the slew limit at TT
     - 68, worst 221.9 ps
     - 72, worst 217.6 ps
   * - crossings, structure
     - failed: no entries in the configuration
     - passed, with the entries now listed
   * - grid, drop
     - 26 supply pins on no net; drop not computed
     - the same
   * - DRC, LVS, routing, macros, power, equivalence, gate simulation, mutants
     - DRC and LVS not run (no GDS); the rest passed
     - passed (the whole run took 30 minutes with 8 cores)
   * - levels
     - passed
     - failed: the lane's sign-off report in this build folder predated the top's last RTL changes

The ECO fixed most hold misses and cut the setup total, but its worst paths
got worse. Its repairs estimate every new net without parasitics
(EST-0027), so new buffers were placed for wires that turned out long after
the route. The worst slew pin, ``_52583_/A2`` at 1.398 ns, lies on such a
net. The project's scripts on the ECO database:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make gate-report``
     - trunk arrivals spread 164.6 ps at SS and 152.4 ps at FF (limit 40); enable setup at least +81.0 ps at SS
   * - ``make clock-targets``
     - insertion 769.9 ps, block skew 481.4 ps, regions seq 263.4 and pbuf 156.1 ps missed; lanes 25.1 ps and rx_clk met
   * - ``make flat-timing``
     - func: setup -523.7 ps at SS and +12.4 ps at FF, hold -38.3 ps at SS and -29.7 ps at FF; shift: setup +551.8 ps at SS
   * - ``make top-targets``
     - PASS: start utilization 52.4% (55.1% in the database), SLVT 6.4% at the top and 5.6% across the block, outline and channels met

Flat timing read the flow's one SPEF for both corners. The kit has one set
of extraction rules for the slow and the fast corner, as sign-off notes for
its own extraction, so a SPEF for each corner would hold the same values.
Flat hold at SS reads 31.7 ps worse than sign-off's, which times each lane
by its Liberty view.

Supply pins and drop
--------------------

The grid and drop checks failed because 26 supply pins of 13 trunk cells
(``trunk_root``, ``trunk_pad0`` to ``trunk_pad4`` and the branch buffers)
were on no net. The cells are dont_touch, and ``global_connect`` skips
them. ``scripts/connect_supplies.tcl`` clears dont_touch around
``global_connect`` and stops if any supply pin is left open. With the
connection rules cleared (``make supply-selftest``) it stopped on the 26
pins as it must. ``make top-supplies`` applied it to the ECO database, and
``signoff run --only grid,ir`` then gave::

   PASS  grid         7 of 7 items passed, 60 s
   FAIL  ir           0 of 2 items passed, 300 s
           fail drop/VDD: 11.061 % (at most 2), 77.4 mV at clkbuf_0_u_core.u_seq.g_capture[2].capture_clk (222.966, 88.29)
           fail drop/VSS: 4.4377 % (at most 2), 31.1 mV at clkbuf_4_15_0_u_core.g_lane[1].u_steer.head_clk (251.262, 85.86)

Both points lie in the 3.7 um row strip between the SRAMs' tops (y = 85.1
um) and the lane row (y = 88.83 um). Whether the strip's rails reach an M5
strap was not read. The full sign-off was not run again on the connected
database.

Scan
----

``make top-scan-sim`` on the ECO databases of the top and the lane shifted
all 12 chains (7 on core_clk, one on each rx_clk, one on apb_clk)::

   scan_tb: chain 10 on core_clk, 2151 flops, inverting: PASS, 2215 bits checked
   scan_tb: all 12 chains shift
   SCAN PASS

The run took 2,561 s, 1,669 s of it in Verilator's compile.

Levels
------

The top's full run failed its levels check because the lane's sign-off
report in the build folder predated the top's last RTL changes. The lane's
sign-off was run again on its ECO database and passed (26 checks,
``runs/lane_signoff_2.txt``), and ``signoff run --only levels`` on the top
then passed.
