Top, clock structure by the project's scripts
=============================================

On the routed top of the second ``make signoff`` (``top route 6``) the core
clock missed every budget of the plan. Insertion reached 900 ps against 600,
block skew 623 ps against 100, and the sequencer and packet-buffer regions
spread 419 and 238 ps against 80. The trunk's arrivals at the six gates spread
135.5 ps at SS against 40, and lane 3's gate enable missed setup by 22.8 ps.
Four causes were read off that database:

- The band gates hung on a chain of five delay buffers that was sized on
  placement estimates. Routed, they arrived about 100 ps before the lane gates.
- The clock nets were routed where the router liked. Of 7,963 um of leaf wire,
  5,571 um lay on M2 and M3, which have about twice M5's resistance per micron,
  while the tree had been built against M5 estimates.
- Each region's subtrees below its fine gates were built by the tree builder
  one net at a time and never balanced against each other, and the window
  SRAMs kept an early tree of their own (481 ps against 900 ps for the latest
  flop of the same region).
- The reset synchronizer and the gates' enable register ran on the ungated
  trunk at 277.7 ps. The gates' equal enable terms had been merged by
  synthesis into one cell, whose output reached lane 3's gate through a hold
  delay cell and three small buffers (1,281 ps of data arrival).

Changes
-------

- ``scripts/top_trunk.tcl``: the band gates hang on a band buffer that the
  H's centre drives, with as much wire as each leg and as much drop as a
  leg's buffer to its lane gates (91.2 um and 45.8 um against 91.0 and
  46.6 um). Every gate is seven buffers from the pin. The trunk's rule
  doubles width and spacing on M4 to M7. Each gate gets a copy of its enable
  cell beside it. The trunk's registers sit on a net of their own.
- ``flow/fh_top/pre_global_route.tcl``: clock nets are routed on M4 to M7
  (``FH_CLOCK_ROUTING_LAYERS``).
- ``flow/fh_top/sram_clocks.tcl``: every SRAM clock pin, the window SRAMs'
  too, gets a copy of the nearest leaf buffer of its region's register tree,
  placed at the pin.
- ``flow/fh_top/region_balance.tcl``: after the tree builder, each region's
  tree is read as nodes (buffers and fine gates) and pads are put ahead of
  the nodes top down, so that every group of sinks reaches the latest
  group's mean within 10 ps. The trunk's registers are delayed to the same
  target, and the lanes follow as before (``lane_clock_delay.tcl``).
- Every script that adds cells after the grid connects their supply pins
  (``global_connect`` skips cells marked do not touch, so the trunk connects
  before it marks them).

Tree trials
-----------

Trials 1 to 3 ran the tree stage again on the placed database of ``make
signoff 2`` (RTL before the V13 change). Figures are from placement
parasitics at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - Trunk spread SS / FF (ps)
     - Region groups after padding (ps)
     - Pads
     - Trunk registers (ps)
     - Setup after the tree (ps)
   * - tree trial 1
     - 10.8 / 11.9
     - 641.3 to 672.3 (seq), 642.6 to 670.5 (pbuf); SRAM pins up to 812.9
     - 532
     - 599.3
     - -52.8
   * - tree trial 2 (SRAM leaf copies)
     - 10.8 / 11.9
     - 641.3 to 674.6, 641.2 to 673.2
     - 576
     - 661.4
     - -54.7; lane 2 and lane 3 enables -8.7 and -18.2
   * - top tree 6 (V13 RTL, enable copies)
     - 10.9 / 12.0
     - 658.4 to 693.8, 663.0 to 692.4; every sink 658.9 to 699.9
     - 452
     - 680.6
     - +0.1 with ``scan_en`` held low; hold -19.2 on a scan enable pin; every gate enable met (lane 3 +26.0)

Trial 1 showed SRAM clock pins joined to a shared leaf up to 155 ps late,
which the leaf copies of trial 2 removed. Trial 2 showed that the trunk's
registers, once delayed to the regions, launched the gates' merged enable
too late for lane 2 and lane 3. Global route of trial 1 ended with no
overflow and 847,281 um of wire (832,997 um in ``top route 6``).

Top tree 6 is the tree of ``top route 7``, on the V13 RTL.

Routed: top route 7
-------------------

``top route 7`` ran in a clean clone from synthesis to GDS at 3f653a4 with
the enable copies of 4a27dba (the V13 RTL, the lane of ``make signoff 2``):
placement 17 min (setup +0.1 ps, ideal clocks), tree stage with the scripts
above, global route 351 s with no overflow and 790,375 um of wire (832,997 um
in ``top route 6``), detailed route 2,254 s (24.2 GB) with no violation.
Figures are from the flow's extraction of the routed database, before the
ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``top route 6``
     - ``top route 7``
   * - Trunk arrivals at the six gates, SS / FF
     - 40 ps
     - 135.5 / 126.5 ps
     - 40.5 / 36.0 ps
   * - Worst gate enable setup, SS
     - met
     - -22.8 ps (lane 3)
     - +32.6 ps (lane 3)
   * - ``core_clk`` insertion, SS
     - 600 ps
     - 900.3 ps
     - 873.1 ps
   * - Block skew, SS
     - 100 ps
     - 622.6 ps
     - 149.4 ps
   * - Sequencer / packet-buffer region skew, SS
     - 80 ps
     - 418.7 / 238.3 ps
     - 147.1 / 107.6 ps
   * - Lane region skew, SS
     - 80 ps
     - 25.1 ps
     - 25.1 ps
   * - ``rx_clk`` insertion / skew, SS
     - 350 / 80 ps
     - 124.6 / 10.4 ps
     - 135.7 / 10.4 ps
   * - Setup at SS / hold at FF, the ECO's first reading (``scan_en`` free)
     - met
     - -565.6 / -162.2 ps
     - -964.9 / -59.8 ps
   * - Setup at SS with ``scan_en`` held low, after the ECO's clock repairs
     - met
     - -334.4 ps (after its repair_design)
     - -210.4 ps
   * - Slew misses, the ECO's first reading
     - none
     - 617
     - 235

Gate report: ``make gate-report`` on ``top route 7``; clock targets:
``make clock-targets`` with the lane's netlist and SPEF, boundary nets
annotated on both sides (75afbfa).

The east leg reached its gates up to 23 ps before the west leg. Swapping the
east leg's buffer on the routed database and reading the same extraction
again gave 36.1 ps at SS and 27.5 ps at FF with a BUFx8, and 44.2 ps with a
BUFx12f. The ECO below then routed the trunk again and the east leg came out
30 ps late instead, so both legs went back to BUFx16f and the per-leg
settings wait until the ECO keeps the trunk's routes.

The region trees still miss. Read sink by sink against the tree stage's
placement estimates, every register's clock arrived 70 to 178 ps later once
routed and extracted (median 90 ps). The uniform part lifts insertion from
about 700 ps at the tree stage to 873 ps. The uneven part, which is worst in
the subtree below lane 0's steering head gate (up to 178 ps, whose flops
spread over 150 um), makes the 147 ps of the sequencer region. The region
balance pads against placement estimates that miss by that much. The next
step is to pad again on global-route parasitics, where the layers are known,
and to shorten the region trees, whose 390 ps from gate to register at the
tree stage sets the insertion.

ECO and sign-off of top route 7
-------------------------------

``make top-eco`` with the corrected ECO script (cfdc4d2) ran to its end in
4,938 s: clock repairs (26 leaf nets split, delay cells on early port
registers), round 1 on the extraction (setup -11.2 ps with ``scan_en`` held
low, hold +15.0 ps at FF), the grid built again, a global route of every net,
round 2 on global-route parasitics, and a detailed route with no violation.
The routed, repaired top was then signed off by hand in the main checkout
(``runs/top_route_7_signoff.txt``), and ``make gate-report``, ``make
clock-targets`` and ``make flat-timing`` ran on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - before the ECO
     - after the ECO
   * - Trunk spread at SS / FF
     - 40.5 / 36.0 ps
     - 66.7 / 58.7 ps
   * - Worst gate enable setup at SS
     - +32.6 ps
     - +52.5 ps
   * - Insertion / block skew at SS
     - 873.1 / 149.4 ps
     - 949.9 / 247.1 ps
   * - Sequencer / packet-buffer region skew
     - 147.1 / 107.6 ps
     - 247.1 / 97.5 ps
   * - Flat setup at SS / hold at FF
     - not run
     - -52.0 / -83.6 ps

The ECO routes every net again, the trunk too, and the east leg's routes came
out slower. Its clock repairs put delay cells on port registers that the
extraction read early against a mean of 766 ps. After the route the latest of
them, ``u_core.u_evt_out.skid_tid[0]``, sets both the insertion and the
sequencer region's skew, and the port skew check reads 179.3 ps. The ECO's
clock repairs were written for the tree builder's trees and now undo the
balance, so the next run leaves them out, keeps the trunk's wires, and pads
the regions again on global-route parasitics.
