Make signoff, seventh run
=========================

``make signoff`` ran on commit ``4dd30c3``, in a clean clone with an empty
build folder, the locked limits beside it so that both sign-off runs compare
the lock, and 8 threads a flow step. It started at 20:07:44 UTC on
2026-12-27. The RTL and constraints are those of ``make signoff 6``
(``ae3f902``); the lane flow adds a fanout limit of 32 loads and a 20% slew
margin to the design repairs at placement and global route
(``flow/fh_lane/fanout.tcl``), and the lane's ECO repairs slew with a 20%
margin in place of 10%.

After the lane's sign-off failed on 4 slew pins, the ECO's second pass
(``make lane-eco-split``, commit ``629a609``) ran on this run's lane results
in a separate tree, and its results and views replaced the lane's in this
run's build folder at 22:00 UTC, three minutes into the top's detailed
route (section *Lane, second ECO pass*). The top's placement, tree, global
route and detailed route read the first pass's lane views (the LEF is the
same); its final report, GDS, ECO, flat timing, views and sign-off read the
second pass's lane.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit code
     - Time (s)
   * - ``forwarding-proof``, ``xcheck``
     - 0, 0
     - 23, 1
   * - ``lane-views`` (lane to GDS, its ECO and views)
     - 0
     - 3,342
   * - ``lane-targets``, ``lane-scan-sim``
     - 0, 0
     - 2, 232
   * - lane sign-off (``-j 4 --record``, beside the top's flow), first pass
     - 1, SIGNOFF FAIL, 26 checks pass
     - 1,259
   * - ``top-place``, ``top-targets``
     - 0, 2 (start utilization 53.0% against 52%)
     - 658, 5
   * - ``top-scan-sim`` (beside the top's tree and route)
     - 0
     - 2,094
   * - ``top-cts``
     - 0
     - 569
   * - ``top-final`` (global route with its repairs, detailed route, GDS)
     - 0
     - 6,271
   * - ``top-eco``
     - 0
     - 4,237
   * - ``flat-timing``, ``clock-targets``, ``gate-report``
     - 2, 2, 0
     - 301, 137, 58
   * - ``views``, ``views-check``
     - 0, 2 (the top's Liberty views against flat timing)
     - 382, 550
   * - top sign-off (``-j 8 --record``)
     - 1, SIGNOFF FAIL, 25 checks pass
     - 1,592

The command's exit code is 1 after 16,680 s (4 hours 38 minutes), since the
lane's sign-off on the first pass, ``top-targets``, ``flat-timing``,
``clock-targets``, ``views-check`` and the top's sign-off failed.

Lane flow
---------

The placement's design repair split 286 nets of more than 32 loads with 482
buffers. At global route the stage's repair found 50 slew and 22 fanout
misses (95 buffers in 55 nets), and after its timing repair the global
route's parasitics read setup +3.6 ps at SS in func (hold +25.1 ps at SS),
where ``make signoff 6`` had read -7.9 ps and -107 ps in all at the same
point. The payload stage's output enable, the net that failed ``make signoff
6``, now reaches the 128 ``pld_data`` enables through two BUFx6f of 16 and
20 loads, and its worst path read +41.9 ps at global route. The flow's
extraction of the routed lane read setup -13.9 ps at SS (func) and 290 ps
of slew at worst.

The ECO's first pass read setup -13.9 ps at SS and no slew miss before its
repairs, +20.1 ps and hold +15.0 ps at FF after them:

::

    eco: [29 s] before: setup -0.0139 ns at slow (total -0.1274), hold 0.0088 ns at fast, 0 slew and 0 capacitance misses
    eco: [44 s] round 1: after hold repair: setup 0.0201 ns at slow (total 0.0000), hold 0.0150 ns at fast, 0 slew and 0 capacitance misses
    eco: [1163 s] wrote .../results/asap7/fh_lane/eco/6_1_fill.odb

Its sign-off (``runs/lane_signoff_9_pass1.txt``) passed 26 checks, setup
+20.3 ps at SS among them, and failed on slew:

::

    FAIL  electrical   9 of 13 items passed, 430 s
            fail slew/func/SS: 4 pins over; worst _34262_/A2 0.3352 ns (at most 0.32), _33907_/A2 0.3345 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst _34262_/A2 0.3208 ns (at most 0.32)

The 4 pins are loads of ``net7100``, driven by ``load_slew7103``, a BUFx6f
that the pass's own ``repair_design`` had added: it drives 15 loads spread
over 22 x 34 um from one corner of that spread. ``repair_design`` judged it
on its own estimate, since the extraction holds no wire of a net it makes.

Lane, second ECO pass
---------------------

The second pass (``make lane-eco-split``, the second half of ``make
lane-eco`` from ``629a609``) read the first pass's database and extraction
and split every data net over 288 ps at SS (0.9 of the limit) into groups
of at most 6 loads, halving along the longer side of their spread, each
group behind a BUFx4f at its centre. It kept every other net's wires and
routed the changed nets alone; the detailed route ended with 0 violations.
The pass took 708 s.

::

    eco: [34 s] round 1: worst slew 335.2 ps; 2 nets over 288 ps to split, 0 left alone
    eco: [34 s] round 1: net net7099 at 315.2 ps: 17 loads in 3 groups
    eco: [34 s] round 1: net net7100 at 335.2 ps: 15 loads in 3 groups
    eco: [610 s] detailed route done

The lane's sign-off on the second pass (``runs/lane_signoff_9.txt``, in a
clean clone of ``629a609`` whose build folder held this run's lane) gives
SIGNOFF PASS with 27 checks, the lock and the die-area goal among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - setup WNS at SS / TT / FF (func)
     - +20.3 ps at SS
     - +20.6 / +108.0 / +147.5 ps
   * - hold WNS at FF
     - +11.3 ps
     - +11.3 ps
   * - worst slew at SS / TT / FF (limit 0.32 ns)
     - 0.335 / 0.321 ns, 4 and 1 pins over
     - 0.271 / 0.270 / 0.280 ns, none over
   * - clock skew, port-register skew at SS
     - 
     - 26.1 ps, 10.9 ps (``core_clk``), 5.7 ps (``rx_clk``)
   * - ``core_clk`` / ``rx_clk`` mean port-register arrival at SS
     - 
     - 170.9 / 123.8 ps
   * - static drop
     - 
     - 0.383% on VSS, 0.364% on VDD
   * - cells (logic, buffers and ties aside), placed cells, cell area
     - 22,926, 4,073.1 um2
     - 22,926, 28,233, 4,073.8 um2
   * - power at TT
     - 10.393 mW
     - 10.394 mW

The mutant survivors are 7 and 19, as in *Lane, four defects mended on the
RTL*. The second pass's Liberty views differ from the first's by at most
2.5 ps at SS, 1.7 ps at FF and 1.9 ps at TT over 717 arcs
(``scripts/views/model_difference.py``), and its LEF is the same.

Top
---

The top's global route stage balanced the clock and repaired on the global
route's parasitics: with ``scan_en`` held low, setup -134.7 ps before and
+18.5 ps after the setup repair, hold +3.5 ps at FF after the delay cells, 0
overflow and 800,639 um of wire (``make signoff 4``: -25.4 ps, +15.0 ps,
796,182 um). The detailed route took 65 minutes (26.1 GB peak) and ended
with 0 violations.

The ECO's round read setup -37.8 ps with ``scan_en`` held low, hold
-23.8 ps at FF and 41 slew misses before its repairs, and +17.2 ps, hold
-10.9 ps at FF and 4 slew misses after them (374 delay cells up the hold
paths on the first pass, 5 larger slew drivers). It changed 1,946 nets and
routed every data net again; its detailed route ended with 0 violations.

The top's sign-off (``runs/top_signoff_5.txt``) passes 25 checks, among them
the lock, routing, DRC, LVS (trace), static drop (1.923% on VSS at the window
SRAM, 1.613% on VDD), equivalence, crossings, bench (20 of 20), gate-level
simulation, coverage, mutants (survivors 27, 97 and 99) and the goals. It
fails on four:

.. list-table::
   :header-rows: 1

   * - Check
     - ``make signoff 4``
     - This run
   * - setup, func, SS
     - -30.5 ps, 26 endpoints, -0.474 ns
     - -73.7 ps, 30 endpoints, -0.743 ns (``u_core.u_seq.header_seq[218]`` to ``op_seq_below[58]``)
   * - hold, FF
     - -5.3 ps, 1 endpoint
     - -8.5 ps, 1 endpoint (``evt_axis_tready`` to ``u_core.u_evt_out.evt_axis_tkeep[3]``)
   * - slew at SS
     - 12 pins up to 0.458 ns
     - 6 pins up to 0.351 ns (``place11535/A``)
   * - clocks
     - 7 clock pins up to 72.3 ps at TT
     - clock slew met; ``core_clk`` port-register skew 50.4 ps at FF against 50 ps (7 of 368 port registers, ``u_core.u_evt_out.skid_user``)
   * - levels
     - pass
     - fail: no lane sign-off in this build folder had judged the lane GDS, since the second pass was signed off in another folder

The ``levels`` miss comes from this run's procedure: the lane GDS it checks
is the second pass's (the same file as in ``runs/lane_signoff_9.txt``), and
the lane sign-off held in this build folder was the first pass's. The lane's
sign-off then ran again in this build folder on the second pass (SIGNOFF
PASS, 28 checks with the record), and ``signoff run signoff/fh_top.toml
--only levels`` with its own output folder passed (``runs/top_levels_5.txt``,
00:48 to 01:09 UTC). No full top sign-off ran after it.

Flat timing (``runs/flat_timing_3.txt``) reads setup -73.7 ps at SS (the same
path as sign-off) and hold -8.7 ps at FF, both failing. The MAC inputs are
now timed from ``-clock rx_clkN`` at the block's pin, with no reference pin:
their hold is met at FF by 8.3 ps (lane 1) to 10.1 ps (lane 3), and at SS by
52.8 to 63.4 ps; their setup by at least 1,032.9 ps at SS against the 1,000 ps
input delay. ``make clock-targets`` (``runs/clock_targets_4.txt``) reads
``core_clk`` insertion 786.6 ps against 600 (818.5 before) and block skew
98.0 ps against 100 (133.0 before, now met); the sequencer region's skew is
81.7 ps against 80, the other regions 28.3 to 30.9 ps. The gate report
(``runs/gate_report_4.txt``) meets every target: trunk arrivals within
25.6 ps at SS and 24.4 ps at FF, gates at 267.0 to 284.7 ps at SS, the least
enable slack +25.9 ps at SS (lane 3). The hand-off views of both levels were
written; their check passes for the lane and misses for the top's Liberty
views on 12 receive-port margins of lanes 0 and 1 in each corner and mode, up
to 25.9 ps at SS (``make signoff 4``: 12, 12 and 7 margins with scan ports,
up to 58.8 ps). The top's power at TT on the workload reads 75.6 mW (116.9 mW
in ``make signoff 4``); the cause of that difference has not been traced.

``runs/make_signoff_7.png`` is the routed top after its ECO.

Earlier starts
--------------

Two starts were stopped in the lane flow so that the lane was built once
from its final settings. The first, on ``d3c41c3`` (fanout limit and a 20%
slew margin), was stopped to try a 30% margin; the second, on ``ee911bf``
(30%), was stopped when a trial of the same placement (``3_3_place_gp`` of
``make signoff 6``, which this RTL reproduces) read -33.1 ps of setup at
global route on the output ``pld_data[33]`` and 313 ps of slew on buffers
that the global route stage's own fanout repair had added, where 20% had
read -0.9 ps and 265 ps with ``scan_en`` free.

Not run
-------

- The release sign-off (``signoff run --release``) on these results.
- A ``make signoff`` from a clean checkout of ``629a609`` or later, which
  runs the ECO's second pass inside ``make lane-eco``: the top of this run
  was placed, its tree built and routed on the first pass's lane views.
- A repair of the top's misses.
