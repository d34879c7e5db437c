Make signoff, second run
========================

``make signoff`` ran on a machine with an empty build folder, from a clean
clone, 8 threads a flow step. The target now runs steps that do not need
each other's results side by side (``scripts/make_signoff.sh``) and takes
the first ECO pass as the top's final results.

The first start (commit ``0dbfd1a``, 01:19:53 UTC) built the lane to its
views in 4,285 s. It was stopped at 02:32, during the top's synthesis, when
the bench's new release order check failed on the sequencer (run record
*Top, mutant check*). The second start (commit ``638c7fd``, 02:32:52 UTC)
has the sequencer's fix. It changes only the top's RTL, so the lane's
results of the first start were still current and the second start rebuilt
only the lane's views.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit code
     - Time (s)
   * - lane to GDS, ECO and views (first start)
     - 0
     - 4,285
   * - lane views (second start)
     - 0
     - 61
   * - ``lane-targets``, ``lane-scan-sim``
     - 0, 0
     - 2, 304
   * - lane sign-off (``-j 4``, beside the top's flow)
     - 0, SIGNOFF PASS
     - 1,566
   * - ``top-place``, ``top-targets``
     - 0, 0
     - 1,017, 8
   * - ``top-scan-sim`` (beside the top's tree and route), 12 of 12 chains
     - 0
     - 2,585
   * - ``top-cts``
     - 0
     - 563
   * - ``top-final`` (route, fill, GDS)
     - 0
     - 3,318
   * - ``top-eco``
     - 2, GRT-0229
     - 2,170
   * - flat timing, clock targets, gate report, top sign-off
     - left out after ``top-eco``
     - 0

The second start ended after 7,139 s with exit code 1. With the lane's
4,285 s of the first start, the command took 11,424 s (3 hours 10 minutes)
to the point where it stopped.

Lane
----

The lane came out as in *Lane, routed ECO and sign-off*: SIGNOFF PASS with
25 checks (``runs/lane_signoff_3.txt``), setup +23.1 ps at SS, hold +11.1 ps
at FF, static drop 0.36%, clock skew 22.3 ps. The figures that
``--record`` wrote equal those already in ``runs/signoff.csv``.

Top route
---------

Placement repair ended at -16.6 ps (``u_core.u_seq.owed_first[63]``, 2
endpoints), the tree's setup repair at -31.3 ps with ``scan_en`` held low.
Global route had no overflow, and detailed routing ended with 0 violations
and 0 antenna violations (2,409 s, 24.7 GB). The layout picture is
``runs/top_route_6.png``.

ECO failure
-----------

The first round on the extraction ran as before (40 leaves split, 102 delay
cells for port skew, setup +1.1 ps and hold -38.8 ps at the round's end).
Its incremental global route of the 7,255 changed nets took 1,218 s. After
the grid was built again and every net was routed globally, the second
round's setup repair stopped in the global router::

    eco: [2128 s] round 2: with scan_en held low: setup -0.2649 ns at slow (total -18.1812), ...
         180* |      12 |      94 |       21 |      0 |    15 |    +0.0% | -244.790 | ... | u_lane2/scan_in[0]
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (181, 0) usage=65535 limit=3400

A usage of 65535 is a count that went below zero, on the die's bottom row of
global-route cells. The cause was not found. The pass ran to its end on the
same script in *Top, second route*, before the changes of *Top, second ECO
pass* (the incremental route begun ahead of the clock repairs, the guide
check and the delay cells on hold misses), so those changes are the first
suspects.

The routed top before its ECO
-----------------------------

The project's scripts and the sign-off command were run by hand on the
routed top of this run before its ECO (``top route 6``,
``build/fh_top/results/asap7/fh_top/base``), so that the rebuilt design
has figures. The ECO is what repairs slack, slew, clock slew, port skew and
the trunk buffers' supply pins, so most misses below are those of a top
without its ECO.

``signoff run`` on a copy of ``signoff/fh_top.toml`` that names that
database (``runs/top_route_6_signoff.txt``, 2,280 s, 6 cores): 23 checks
pass, DRC, LVS, routing, equivalence, gate-level simulation and mutants
among them. It fails on these:

.. list-table::
   :header-rows: 1

   * - Check
     - Top route 6, before its ECO
     - Top sign-off 2, after its ECO (earlier grid and RTL)
   * - setup, func, SS
     - -329.4 ps, 769 endpoints
     - -25.0 ps, 13 endpoints
   * - hold, FF
     - -162.2 ps, 688 endpoints
     - -2.1 ps, 1 endpoint
   * - slew, SS
     - 612 pins, up to 0.818 ns
     - 51 pins, up to 0.368 ns
   * - clock slew, TT
     - 94 pins, up to 210.1 ps
     - 40 pins, up to 328.6 ps
   * - port register skew, SS
     - 103.9 ps, 165 registers
     - 50.1 ps, 1 register
   * - grid
     - 26 supply pins of the trunk's delay buffers on no net
     - pass
   * - static drop
     - not counted (those pins)
     - 4.16% VDD, 3.74% VSS

Gate report (``make gate-report`` with ``GATE_REPORT_ODB`` and
``GATE_REPORT_SPEF`` set to that database): the trunk arrivals spread
135.5 ps at SS and 126.5 ps at FF against 40 ps, and lane 3's gate enable
misses setup by 22.8 ps at SS (at least +498.0 ps at FF).

Clock targets (``make clock-targets`` with ``FLAT_TOP_RESULTS`` set to
that folder): ``core_clk`` insertion 900 ps against 600 ps, block skew
623 ps against 100 ps, sequencer region 419 ps, packet-buffer region
238 ps against 80 ps, lanes 20.2 ps. ``rx_clk`` insertion 77.5 ps and
skew 9.7 ps inside each lane.

Flat timing (``make flat-timing``, same setting):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold TNS (ns)
   * - func, SS
     - -329.4
     - -56.0
     - -151.5
     - -19.8
   * - func, FF
     - +117.9
     - 0
     - -162.2
     - -38.1
   * - shift, SS
     - +551.8
     - 0
     - -151.5
     - -19.8
   * - shift, FF
     - +781.7
     - 0
     - -162.2
     - -38.1

ECO without its second round
----------------------------

To reach a final top inside the session, the ECO was started again by hand
on ``top route 6`` with one round on the extraction and no clock repairs
(``make top-eco ECO_GRT_ROUNDS=0 ECO_CLOCK_SLEW= ECO_PORT_SKEW=``, the
second pass's settings), at 05:11 UTC. Its round ended at -5.5 ps of setup
at SS (total -0.0116 ns) with ``scan_en`` held low, -88.6 ps of hold at FF
and 218 slew misses; the delay cells on hold misses found no endpoint with
100 ps of setup to spare. The incremental global route of its 8,153 changed
nets had not ended after 57 minutes (20 minutes in the ECO of ``make
signoff``), and the run was stopped at 06:19 before detailed routing. It
wrote nothing.

Not run
-------

- The top's sign-off on the ECO's results, and the gate report, clock
  targets and flat timing on them: there are no such results.
- The second ECO pass (``make top-eco2``).
