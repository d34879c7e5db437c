Make signoff, fourth run
========================

``make signoff`` ran to its end on commit ``3f8a79e``, in a clean clone
with an empty build folder, the locked limits beside it so that both
sign-off runs compared the lock, and 8 threads a flow step. It started at
19:48:29 UTC on 2026-12-26 and ended at 00:13:29 on 2026-12-27, after 15,900 s (4 hours 25 minutes). This is the
first run of the top's flow with the trunk's own routes at global route
and the ECO settings of *Top, trunk routes* (every data net routed again,
larger slew drivers, no leaf splits in the ECO). The machine was shared
with trials of *Top, window SRAM read clock*: the top's detailed route
(``5_2_route``) was held stopped from 21:50:24 to 22:03:02 while a trial's
detailed route ended, so that the two did not run out of memory together,
and its 3,012 s include those 758 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit code
     - Time (s)
   * - ``forwarding-proof``, ``xcheck``
     - 0, 0
     - 26, 1
   * - ``lane-views`` (lane to GDS, its ECO and views)
     - 0
     - 3,398
   * - ``lane-targets``, ``lane-scan-sim``
     - 0, 0
     - 2, 253
   * - lane sign-off (``-j 4 --record``, beside the top's flow)
     - 0, SIGNOFF PASS, 27 checks
     - 1,306
   * - ``top-place``, ``top-targets``
     - 0, 2 (start utilization 53.0% against 52%)
     - 737, 5
   * - ``top-scan-sim`` (beside the top's tree and route), 12 of 12 chains
     - 0
     - 2,206
   * - ``top-cts``
     - 0
     - 946
   * - ``top-final`` (global route with its repairs, detailed route, GDS)
     - 0
     - 5,529
   * - ``top-eco``
     - 0
     - 3,198
   * - ``flat-timing``, ``clock-targets``, ``gate-report``
     - 2, 2, 0
     - 483, 258, 92
   * - ``views``, ``views-check``
     - 0, 2 (the top's Liberty views against flat timing)
     - 591, 822
   * - top sign-off (``-j 8 --record``)
     - 1, SIGNOFF FAIL, 26 checks pass
     - 2,085

The command's exit code is 1, because five steps failed: ``top-targets``,
``flat-timing``, ``clock-targets``, ``views-check`` and the top's sign-off.

Lane
----

The lane came out as in *Make signoff, third run*: SIGNOFF PASS with 27
checks, the lock among them, setup +23.1 ps at SS, hold +11.1 ps at FF,
die 6,873.1 um2, power 10.359 mW, 26,297 cells after synthesis. Its inputs
are unchanged since that run.

Top flow
--------

The tree stage and the global route stage gave the figures of the
trunk-route trial (*Top, trunk routes*), which ran the same stages from the
same placement: sequencer group means 648.7 to 686.0 ps after the tree's
balance; at global route the balance target 787.4 ps, setup after repair
-25.4 ps with ``scan_en`` held low (-0.194 ns in all), hold +15.0 ps at FF
after the delay cells with no path end short of setup room, 0 overflow and
796,182 um of wire. One step differs from that trial: the larger slew
drivers, added to the flow after it, gave ``place12764`` a BUFx4 and left
no slew miss at global route (one in the trial). The global route stage
took 2,224 s and the detailed route ended with 0 violations (26.3 GB
peak).

The ECO's round read the routed database as the trial's ECO had: setup
-34.0 ps with ``scan_en`` held low before and -17.6 ps after its repair,
hold +9.9 ps at FF after 471 delay cells up the hold paths, with 27 path
ends lacking setup room, 1 slew miss left after 5 larger drivers. It
changed 1,890 nets and routed every data net again. Its detailed route ended with 0 violations, and the pass took
3,198 s to its GDS.

Top sign-off
------------

``runs/top_signoff_4.txt`` holds the output. 26 checks pass, the lock,
routing, DRC, LVS, static drop (1.932% on VSS at the window SRAM, 1.624% on
VDD), equivalence, gate-level simulation, mutants (29 of 30, 18 of 20
control) and the die-area goal among them. It fails on three, beside the
release top of *Make signoff, third run* and the partial sign-off of the
trunk-route trial's ECO (``runs/top_trunk_route_3_signoff.txt``), which
ran the same settings from the same tree database:

.. list-table::
   :header-rows: 1

   * - Check
     - Release top (make signoff 3)
     - Trunk-route trial's ECO
     - This run
   * - setup, func, SS
     - -96.8 ps, 60 endpoints, -1.612 ns
     - -29.0 ps, 26 endpoints, -0.483 ns
     - -30.5 ps, 26 endpoints, -0.474 ns
   * - hold, FF
     - -39.6 ps, 124 endpoints
     - -5.9 ps, 1 endpoint
     - -5.3 ps, 1 endpoint
   * - hold, TT
     - -21.7 ps
     - -0.3 ps
     - met
   * - slew, SS / TT / FF
     - 49 / 31 / 29 pins, up to 0.448 ns
     - 20 / 5 / 3 pins, up to 0.474 ns
     - 12 / 2 / 2 pins, up to 0.458 ns
   * - clock slew, TT
     - 6 pins, up to 66.3 ps
     - 8 pins, up to 73.6 ps
     - 7 pins, up to 72.3 ps
   * - port-register skew
     - 60.6 ps at FF
     - met
     - met
   * - routing
     - 1 M3 spacing violation
     - met
     - met

The worst setup path runs from the window SRAM's read data
(``u_core.u_window_seq.u_macro/rdata_out[38]``) to
``u_core.u_seq.event_count[1]``, the class that *Top, window SRAM read
clock* traces to the SRAM's late read clock. The hold miss is lane 3's
``head_data[3]`` into the event output's ``queue_bytes[5]`` scan input at FF.
The worst slew pins, ``_71834_/A`` and ``place12514/A``, are those of the
trial's ECO, and the clock-slew pins are lane 3's steering registers behind
a leaf that the global route stage left whole. Power 116.9 mW at TT, cell
area 6,715.6 um2, wire 693,239 um; ``--record`` wrote the figures to
``runs/signoff.csv``.

Clock targets, gate report and flat timing
------------------------------------------

From ``make clock-targets`` (``runs/clock_targets_3.txt``) and ``make
gate-report`` (``runs/gate_report_3.txt``) on this run's top:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - This run
     - Release top (make signoff 3)
   * - ``core_clk`` insertion, SS
     - 600 ps
     - 818.5 ps (lane 3's ``tail_data[113]``)
     - 982.5 ps
   * - block skew, SS
     - 100 ps
     - 133.0 ps (``regions_running`` at 685.5 ps)
     - 228.5 ps
   * - region skew: sequencer, packet buffer, lanes
     - 80 ps
     - 47.5, 25.9, 25.1 ps
     - 97.5, 75.8, 25.1 ps
   * - ``rx_clk`` insertion and skew
     - 350 / 80 ps
     - 135.8 to 136.1 / 10.4 ps
     - the same
   * - trunk arrivals at the six gates, SS / FF
     - 40 ps
     - 20.5 / 19.2 ps
     - 53.3 / 42.8 ps
   * - trunk, pin to gate, SS
     - 278 to 398 ps
     - 278.1 to 290.7 ps
     - 358.7 to 393.6 ps
   * - gate enable setup, least
     - met
     - +18.0 ps at SS (packet buffer), lane 3 +49.2 ps; +374.4 ps at FF
     - +18.6 ps at SS

``make gate-report`` met every target and removed its row from
``signoff/pending``. ``make clock-targets`` failed on insertion and block
skew and wrote their rows.

Flat timing (``runs/flat_timing_2.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold TNS (ns)
   * - func, SS
     - -107.3
     - -0.770
     - +3.1
     - 0
   * - func, FF
     - +91.0
     - 0
     - -5.3
     - -0.005
   * - shift, SS
     - +329.7
     - 0
     - +3.1
     - 0
   * - shift, FF
     - +459.2
     - 0
     - -5.3
     - -0.005

The worst flat setup path is a configuration write from
``u_apb.bus_addr[0]`` into lane 3's ``u_regs.request_word[0]``, which the
lane's Liberty view checks at zero input slew, as in the release run
(-189.2 ps there). The hold miss is the path that sign-off reads.

Views
-----

``make views`` wrote both levels' views from the databases that this run
signs off. ``make views-check`` passed every check of the lane and, at the
top, the LEF (355.860 x 177.930 um, 639 pins on M4, M5 and M9), the
netlists and the GDS. The top's Liberty views fail their comparison with
flat timing at 5 ps on receive and scan ports: 12 of 78 margins at SS, 12
at TT and 7 at FF in each mode, up to 58.8 ps on ``scan_in[7]`` into lane 3
(35, 19 and 7, up to 79.5 ps, in the release run), for the reason given in
*Make signoff, third run*.

Not run
-------

- The second ECO pass (``make top-eco2``), which ``make signoff`` leaves out.
- The release sign-off (``signoff run --release``) on these results.
- The head of main after this commit changes the top's tree and global
  route stages (``TOP_REGION_EARLY_PINS``, ``ECO_CLOCK_PAD_UPSIZE``, run
  record *Top, window SRAM read clock*); this run has neither.
