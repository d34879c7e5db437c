Make signoff, fifth run
=======================

``make signoff`` ran on commit ``bf8b83d``, in a clean clone with an empty
build folder, the locked limits beside it so that both sign-off runs
compare the lock, and 8 threads a flow step. It started at 01:54:46 UTC on
2026-12-27 and had not ended when this record was written (section *State
when this record was written*). This is the
first run with the window SRAM's read clock kept 40 ps ahead of its region
(``TOP_REGION_EARLY_PINS``) and with balance pads that take their leaf
buffer's size where the leaf is split (``ECO_CLOCK_PAD_UPSIZE``), both of
*Top, window SRAM read clock*. The machine was shared with the trials of
*Top, clock repeaters at global route*: the top's detailed route
(``5_2_route``) was held stopped from 04:37:05 to 04:46:33 while a trial's
detailed route ended, so that the two did not run out of memory together,
and the top's global route stage ran beside that trial's route.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit code
     - Time (s)
   * - ``forwarding-proof``, ``xcheck``
     - 0, 0
     - 30, 1
   * - ``lane-views`` (lane to GDS, its ECO and views)
     - 0
     - 3,688
   * - ``lane-targets``, ``lane-scan-sim``
     - 0, 0
     - 2, 302
   * - lane sign-off (``-j 4 --record``, beside the top's flow)
     - 0, SIGNOFF PASS, 27 checks
     - 1,680
   * - ``top-place``, ``top-targets``
     - 0, 2 (start utilization 53.0% against 52%)
     - 897, 5
   * - ``top-scan-sim`` (beside the top's tree and route), 12 of 12 chains
     - 0
     - 2,729
   * - ``top-cts``
     - 0
     - 1,006
   * - ``top-final`` (global route with its repairs, detailed route, GDS)
     - 0
     - 9,349
   * - ``top-eco``, from 06:03:53
     - running at 07:15 (not ended)
     - over 4,260
   * - ``flat-timing``, ``clock-targets``, ``gate-report``, ``views``,
       ``views-check``, top sign-off
     - not ended
     - 

Lane
----

The lane came out as in *Make signoff, fourth run*
(``runs/lane_signoff_7.txt``): SIGNOFF PASS with 27 checks, the lock among
them, setup +23.1 ps at SS, hold +11.1 ps at FF, die 6,873.1 um2, power
10.359 mW, 26,297 cells after synthesis. Its inputs are unchanged since
that run.

Top flow
--------

Placement and the tree stage gave the databases of the window read clock
trial, which started from the release run's placement: the tree stage's
balance read the target 668.3 ps and put the read clock at 629.7 ps. The
global route stage then gave the figures of the pad upsize trial, which
ran the same stage on that tree database (*Top, window SRAM read clock*):
balance target 832.3 ps, setup -248.6 ps with ``scan_en`` held low before
the repair and +0.8 ps after it, hold -7.4 ps at FF after the delay cells
with 228 path ends short of setup room, -7.3 ps after the incremental
route, no slew miss, 0 overflow and 801,956 um of wire. It took 4,137 s
beside the trial's route (3,309 s for the trial alone).
The detailed route took 4,793 s with the 568 s pause (26.4 GB peak) and
ended with 4 violations, all M3 spacing between wires and the descriptor
SRAM's blockage at its top edge (y = 85.104 um), the class of the window
trial's route, which had the same four. The head of main now keeps M2
free along the SRAMs' edges for this (*Top, clock repeaters at global
route*).
The ECO's round read the routed database as the window trial's ECO had
read that trial's: setup -33.0 ps with ``scan_en`` held low before its
repair and +16.9 ps after it, 39 slew misses before ``repair_design`` and
none after it and 7 larger drivers, and hold at FF only from -28.4 to
-19.1 ps: its delay cells up the hold paths found 527 path ends with no
pin that has the setup room. The worst of them are the event output's keep
registers from ``evt_axis_tready`` (``evt_axis_tkeep[6]``, -19.1 ps with
46.0 ps of setup), the class that *Top, clock repeaters at global route*
traces to the resistive clock net above those registers. It changed 1,624
nets and then cleared every data net's wires for a new detailed route,
which was at its fifth iteration, with 84 violations, at 07:15 UTC.

State when this record was written
----------------------------------

The run had not ended when this record was written, at 07:15 UTC; the
steps after the ECO (flat timing, clock targets, gate report, views, the
views check and the top's sign-off) had not started. The header, the step
table and the figures above are those of the steps that had ended. The
build folder was not kept when the machine was replaced, so the rest of the
run has no record and its ECO, sign-off and scripts were not seen.

Not run
-------

- The second ECO pass (``make top-eco2``), which ``make signoff`` leaves out.
- The release sign-off (``signoff run --release``) on these results.
- The head of main after this commit puts repeaters on long clock nets at
  global route and M2 blockages along the SRAMs' edges (run record *Top,
  clock repeaters at global route*); this run has neither.
