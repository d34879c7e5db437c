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
