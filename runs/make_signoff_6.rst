Make signoff, sixth run
=======================

``make signoff`` ran on commit ``ae3f902``, in a clean clone with an empty
build folder, the locked limits beside it so that both sign-off runs compare
the lock, and 8 threads a flow step. It started at 17:43:21 UTC on
2026-12-27. It is the first run with the lane mends of run record *Lane,
four defects mended on the RTL*, with the MAC inputs timed from the
``rx_clkN`` edge at the block's pin, and with the head's global route and
detailed route stages (run record *Top, clock repeaters at global route*).
CI ran beside its lane flow.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit code
     - Time (s)
   * - ``forwarding-proof``, ``xcheck``
     - 0, 0
     - 24, 2
   * - ``lane-views`` (lane to GDS, its ECO and views)
     - 0
     - 3,566
   * - ``lane-targets``, ``lane-scan-sim``
     - 0 (start utilization 58.4% against 58%), 0
     - 2, 235
   * - lane sign-off (``-j 4 --record``, beside the top's flow)
     - 1, SIGNOFF FAIL, 25 checks pass
     - 1,258
   * - ``top-place``, ``top-targets``
     - 0, 2 (start utilization 53.0% against 52%)
     - 673, 5
   * - ``top-cts``
     - 0
     - 657
   * - ``top-scan-sim`` (beside the top's tree and route), ``top-final`` from 19:05:04
     - running when this record was written
     - 
   * - ``top-eco``, ``flat-timing``, ``clock-targets``, ``gate-report``,
       ``views``, ``views-check``, top sign-off
     - not started when this record was written
     - 

Lane
----

The lane flow ended with setup -36.8 ps at SS in its final report, on
``scan_en`` paths that the flow leaves free. The ECO round read setup
-34.6 ps (-1.513 ns in all) and 2 slew misses before its repairs, and +5.5 ps
and hold +15.0 ps at FF after them, against its 20 ps setup margin:

::

    eco: [29 s] before: setup -0.0346 ns at slow (total -1.5127), hold 0.0110 ns at fast, 2 slew and 0 capacitance misses
    eco: [49 s] round 1: after hold repair: setup 0.0055 ns at slow (total 0.0000), hold 0.0150 ns at fast, 2 slew and 0 capacitance misses
    eco: [1248 s] wrote .../results/asap7/fh_lane/eco/6_1_fill.odb

The lane's sign-off (``runs/lane_signoff_8.txt``) fails on slack and on
slew, after the detailed route of every data net that the ECO makes:

::

    FAIL  electrical   7 of 13 items passed, 104 s
            fail slew/func/SS: 21 pins over; worst _37740_/A2 0.3503 ns (at most 0.32), _37649_/A2 0.3501 ns (at most 0.32)
    FAIL  slack        29 of 30 items passed, 104 s
            fail setup/func/SS: -0.028249 ns (at least 0), pld_ready to u_stage.pld_data[115]$_DFFE_PP_/D; 45 of 9670 endpoints miss, by 0.4744 ns in all

Both come from one net, ``net2776``: the 21 pins over the limit at SS are
all its loads. ``pld_ready`` reaches the payload stage's output
register (``load_output``, the enable of the 128 ``pld_data`` bits and the
flags) through two gates and a BUFx24 (``place2777``) that drives 75 loads,
76.5 fF. The wire of that net spreads over the stage's output registers, and
its far loads see 0.350 ns of slew at SS, so the AO21 in front of
``pld_data[115]`` takes 191 ps. The path had passed in every lane sign-off
before, and the third start of this run (``f61f824``, same stage RTL) missed
only on ``hdr_ready`` by 0.5 ps. The ECO's own view of the net, taken before
its detailed route, showed 2 slew misses. The mend is the next step: a
split of that enable net, in the RTL or by a second ECO pass on the routed
lane held to the sign-off's slew limit. Neither was run.

The other lane checks pass: lock, placement, grid, size (22,926 of the
46,000 cells planned), structure, design, crossings, LVS (trace),
parasitics, corners, equivalence, routing, constraints, clocks, exceptions,
SDC, power (10.273 mW), static drop, coverage, bench, the RTL check, DRC,
gate-level simulation, mutants (survivors 7 and 19, run record *Lane, four
defects mended on the RTL*) and the die-area goal (6,873.1 um2). Hold is
+12.3 ps at FF.

Top
---

The top was placed (673 s) and its tree built (657 s) on the views of this
lane, and its global route stage started at 19:05:04. Its start
utilization is 53.0% against 52%, as in the runs before. No top figure of
this run is recorded here.


Earlier starts
--------------

Three earlier starts of this run were stopped when the lane RTL changed
under them, so that the layout was built once from the final RTL. The first
(``65d754f``, 15:06) and second (``b168d35``, 15:23 to 16:14) were stopped
in the lane flow. The third, on ``f61f824`` from 16:18, took the lane to GDS,
its ECO and views in 3,538 s. Its ECO round read setup -37.4 ps at SS before
and +13.0 ps after its repairs, hold +15.0 ps at FF. The lane's sign-off then
failed on one item:

::

    FAIL  slack        29 of 30 items passed, 164 s
            fail setup/func/SS: -0.000549 ns (at least 0), hdr_ready to u_parse.hdr_seq[10]$_DFFE_PP_/D; 1 of 9670 endpoints miss, by 0.000549 ns in all

The next endpoints in its report were also header bits from ``hdr_ready``
(``hdr_count[4]`` +1.7 ps, ``hdr_seq[9]`` +1.9 ps, ``hdr_seq[3]`` +2.6 ps).
Lock, placement, grid, size, structure, design, LVS, electrical,
parasitics, corners, equivalence, crossings, routing, exceptions,
constrained, clocks, SDC, power, bench, coverage, static drop, DRC and the
RTL check had passed when it was stopped, 1,092 s in, to start this run on
the mend of ``ae3f902``.

State when this record was written
----------------------------------

The record was written at 19:10 UTC, with the top's global route stage
running. Its later steps could not end before the close of the session
that started it, so this run's top, flat timing, clock targets, gate report
and views have no figures here.

Not run
-------

- The release sign-off (``signoff run --release``) on these results.
- A fix of the lane's enable net, and with it a lane that passes on the
  mended RTL.
