Make signoff, ninth run
=======================

``make signoff 9`` runs commit ``0ee1a07`` in a clean clone with an empty
build folder, the locked limits beside it so that both sign-off runs compare
the lock, and 8 threads a flow step. It started at 05:34:26 UTC on
2026-12-29. Every job on the machine was stopped at about 09:03 UTC, in the
global route stage of ``top-final``, with the top's scan shift simulation at
cycle 6,000 of 6,962.

The run went on from 15:08 UTC in the same folder, with the clone brought to
``95eadb9``. That commit changes only the top's ECO (``flow/fh_top.mk``,
``flow/fh_top/config.mk``, ``flow/common/eco.tcl``,
``flow/common/eco_lib.tcl``) and the README, so the lane's results and the
top's placement and tree stand as ``make signoff`` built them. The steps
that follow ran by hand in the order of ``make signoff``: ``top-final`` from
its global route stage, then ``top-eco`` with both passes, and
``top-scan-sim`` again beside them.

Top sign-off of 0ee1a07
-----------------------

A ``make signoff`` of ``0ee1a07`` in another clean checkout, which ran to
the end, failed at the top on items that ``signoff/pending`` did not cover.
Its sign-off printed:

::

    fh_top:electrical:slew/func/SS: 67 pins over; worst place12041/A 0.6216 ns (at most 0.32), _56907_/A1 0.4483 ns (at most 0.32)
    fh_top:electrical:slew/func/TT: 64 pins over; worst place12041/A 0.5607 ns (at most 0.32), _56907_/A1 0.3809 ns (at most 0.32)
    fh_top:electrical:slew/func/FF: 75 pins over; worst place12041/A 0.5293 ns (at most 0.32), clone17615/A 0.3994 ns (at most 0.32)
    fh_top:electrical: 3 more items fail
    fh_top:slack:setup/func/SS: -0.088783 ns (at least 0), u_core.g_lane[0].u_steer.head_valid$_SDFFE_PP0P_/QN to u_core.u_evt_out.evt_axis_tdata[124]$_SDFFE_PP0P_/D; 66 of 15495 endpoints miss, by 1.644 ns in all
    fh_top:slack:hold/func/FF: -0.002327 ns (at least 0), evt_axis_tready to u_core.u_evt_out.skid_tid[2]$_DFFE_PP_/D; 1 of 15483 endpoints miss, by 0.002327 ns in all
    fh_top:slack:hold/shift/FF: -0.002327 ns (at least 0), evt_axis_tready to u_core.u_evt_out.skid_tid[2]$_DFFE_PP_/D; 1 of 15483 endpoints miss, by 0.002327 ns in all
    fh_top:clocks:slew/func/TT: 61.243 ps (at most 60), u_core.u_seq.header_count[22]$_DFF_P_/CLK; 2 of 6659 pins over
    fh_top:clocks:slew/shift/TT: 61.243 ps (at most 60), u_core.u_seq.header_count[22]$_DFF_P_/CLK; 2 of 6659 pins over

In that flow the top's ECO is one pass on the routed top's extraction. It
repairs with the nets of its new cells counted as wireless, routes every
data net again in detail, which moves the wires on which it judged the
rest, and loads no typical corner, where sign-off judges the slew at
register clock pins.

``95eadb9`` adds a second pass to ``make top-eco``. It reads the first
pass's routed database and extraction with the typical corner loaded as
well, gives the next larger driver to each clock net with an input pin over
57 ps at TT, repairs slew with a 20% margin, setup and hold (to 8 ps at FF)
again, splits the loads of each data net still over 288 ps at SS, and
routes only the nets it changed, keeping every other wire and the power
grid. The clock net of ``u_core.u_seq.header_count[22]`` is a leaf of the
sequencer's capture gate, driven by a BUFx16f tree buffer
(``clkbuf_4_14__f_u_core.u_seq.g_capture[1].capture_clk``, 10 loads, read
on this run's tree database), which the pass may size up. On the lane's
tree database the same procedure found 286 clock pins over 18 ps and sized
up 18 drivers from BUFx16f to BUFx24.

The rows ``fh_top:slack:setup/func/SS``, ``fh_top:slack:hold/*/FF``,
``fh_top:electrical:slew/*`` and ``fh_top:clocks:slew/*/TT`` in
``signoff/pending`` carry these figures until a top sign-off after the
second pass replaces them. The three electrical items that the summary
does not name are taken as shift mode's slew items, which follow func's in
the check's order.

Lane
----

The lane came out as in ``make signoff 8`` to the last digit. Its ECO's
first pass read -39.8 ps before its repairs and +3.3 ps after them, and its
second pass read the same lines as there:

::

    eco: [52 s] before: setup -0.1074 ns at slow (total -37.8390), hold 0.0095 ns at fast, 0 slew and 0 capacitance misses
    eco: [71 s] round 1: with scan_en held low: setup -0.0194 ns at slow (total -0.1066), hold 0.0095 ns at fast, 0 slew and 0 capacitance misses
    eco: [76 s] round 1: after setup repair: setup 0.0200 ns at slow (total 0.0000), hold 0.0095 ns at fast, 0 slew and 0 capacitance misses
    eco: [78 s] round 1: after hold repair: setup 0.0200 ns at slow (total 0.0000), hold 0.0150 ns at fast, 0 slew and 0 capacitance misses

The lane's sign-off (``runs/lane_signoff_11.txt``, 08:10 to 08:58 UTC,
beside the top's flow) gives SIGNOFF PASS with 27 checks: setup +10.1 ps at
SS (``u_parse.vlan_tagged`` to ``u_match.channel[1]``), +114.4 ps at TT and
+157.7 ps at FF, hold +15.0 ps at FF, slew 0.267 ns at worst, clock skew
20.5 ps, static drop 0.404% on VDD and 0.380% on VSS, power 10.436 mW at
TT, 22,692 cells. With the lane cases as a second bench, its mutant check
catches 28 of 30 and 20 of 20 (27 of 30 and 19 of 20 by the top's bench
alone, which binds at a release); survivors 7 and 20 remain.

Top
---

The top was placed on the final lane's views (start utilization 53.0%
against 52%, ``top-targets`` exit code 2 as in every run on the frozen
outline) and its tree built. Its global route stage read what ``make
signoff 8`` read, to the last digit:

::

    eco: [547 s] global route: with scan_en held low: setup -0.1741 ns at slow (total -16.0046), hold -0.0149 ns at fast, 0 slew and 0 capacitance misses
    eco: [3464 s] global route: after the delay cells on hold misses: setup 0.0141 ns at slow (total 0.0000), hold 0.0087 ns at fast, 0 slew and 0 capacitance misses

with 0 overflow and 798,658 um of wire. The top's scan chains all shift
(``top-scan-sim`` again, 3,411 s: 12 of 12).

The detailed route took 1 hour 29 minutes (peak 26.6 GB) and ended its 16
iterations with 2 violations, on 700,994 um of wire; ``top-final`` ended at
17:55 UTC. The ECO's first pass read that routed top's extraction:

::

    eco: [79 s] before: setup -0.7547 ns at slow (total -1915.1516), hold -0.0304 ns at fast, 83 slew and 0 capacitance misses
    eco: [121 s] round 1: after repair_design: setup -0.7547 ns at slow (total -1914.3172), hold -0.0304 ns at fast, 27 slew and 0 capacitance misses
    eco: [145 s] round 1: with scan_en held low: setup -0.0382 ns at slow (total -0.5119), hold -0.0121 ns at fast, 8 slew and 0 capacitance misses
    eco: [418 s] round 1: after setup repair: setup -0.0052 ns at slow (total -0.0052), hold -0.0121 ns at fast, 0 slew and 0 capacitance misses

The -754.7 ps that the pass reads first is its own view with ``scan_en``
free, on the scan enable's own paths, which no sign-off mode times.

Second pass, dry run on the routed top
--------------------------------------

The second pass of ``95eadb9`` ran on the routed top of this run (not on
the first pass's results, which were not there yet) with ``ECO_DRY_RUN =
1``, which stops it before detailed routing and writes nothing (17:56 to
18:06 UTC, beside the first pass):

::

    eco: [156 s] clock: pass 1 of the clock drivers: 23 clock pins over 57 ps in typ (worst 97.2 ps), 7 drivers
    eco: [157 s] clock: pass 2 of the clock drivers: 19 clock pins over 57 ps in typ (worst 95.9 ps), 5 drivers
    eco: [157 s] clock: left alone: clkbuf_2_3_0_u_core.u_seq.g_capture\[2\].capture_clk, clkbuf_3_2__f_pbuf_clk_regs, clkbuf_4_15_0_seq_clk_regs, eco_repeater_53, trunk_band/A (77.1 ps), trunk_east/A (72.6 ps), trunk_foot/A (76.8 ps)
    eco: [212 s] round 1: after repair_design: setup -0.7547 ns at slow (total -1756.7244), hold -0.0304 ns at fast, 15 slew and 0 capacitance misses
    eco: [229 s] round 1: worst slew 1677.1 ps; 51 nets over 288 ps to split, 5 left alone
    eco: [236 s] round 1: after 111 split buffers: setup -0.7547 ns at slow (total -1756.3844), hold -0.0304 ns at fast, 0 slew and 0 capacitance misses
    eco: [263 s] round 1: with scan_en held low: setup -0.0196 ns at slow (total -0.0630), hold -0.0194 ns at fast, 0 slew and 0 capacitance misses
    eco: [434 s] round 1: after setup repair: setup -0.0052 ns at slow (total -0.0052), hold -0.0194 ns at fast, 0 slew and 0 capacitance misses
    eco: [474 s] round 1: after the delay cells on hold misses: setup -0.0052 ns at slow (total -0.0052), hold -0.0075 ns at fast, 0 slew and 0 capacitance misses

The trunk's pins are buffer inputs, which the clock slew limit does not
judge. Read pin by pin at TT on the routed top's extraction, 7 register
clock pins lie over 50 ps, and two over 60: ``u_core.u_seq.header_count[22]``
at 61.3 ps and ``header_count[21]`` at 61.1 ps. The sign-off of
``0ee1a07`` named the first at 61.2 ps, with 2 pins over. Both hang on ``eco_repeater_53``, a clock
repeater of the global route stage that stands at (124.5, 87.8) um, below
lane 1, about 85 um from the two registers in the channel at (90, 137) um.
The pass sized it from BUFx16f to BUFx24 and its pins stayed over 57 ps, so
the slew comes from the wire.

The second pass therefore moves the driver of each clock net whose register
clock pins stay over the limit after the sizing passes to the centre of its
loads (``eco_clock_move_drivers``, ``ECO_CLOCK_DRIVER_MOVE = 1``), and the
round legalizes it (moved cells are no longer locked) and routes both of its
nets again. Read on placement estimates after legalizing, on the same
database and with the same sizing, the two pins go from 57.2 ps to 18.5 ps
at TT; the extraction had read 61.3 ps where the estimate read 57.2. A
point halfway between the repeater's own driver and its loads lies inside
lane 1, and legalizing brought the cell back to where it stood, so the
centre of the loads is the target.

A second dry run of the whole pass with the move (``2ea313e``, 19:11 to
19:23 UTC) read the same figures as the first, moved that one driver, and
legalized and routed the changed nets globally:

::

    eco: [221 s] clock: clock driver eco_repeater_53 moved from (124.5, 87.8) to (89.9, 136.8) um (u_core.u_seq.header_count[21]$_DFF_P_/CLK at 60.2 ps)
    eco: [617 s] round 1: 1172 nets changed, 552 of them had wires that were removed
    eco: [730 s] round 1: every net of two pins or more has a global route

In the pass's own view the setup repair stops at its 600 iterations with
-5.2 ps left on one endpoint, and hold stays at -7.5 ps at FF, where 549 of
the hold path ends have no pin with the setup slack for a delay cell. The
pass has not been routed or signed off.

Run times
---------

This machine ran every step about twice as long as the machine of ``make
signoff 8``.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit code
     - Time (s), ``make signoff 8``
     - Time (s), this run
   * - ``forwarding-proof``, ``xcheck``
     - 0, 0
     - 24, 1
     - 45, 1
   * - ``lane-views`` (lane to GDS, its ECO in two passes and views)
     - 0
     - 5,181
     - 8,912
   * - ``lane-targets``, ``lane-scan-sim``
     - 0, 0
     - 2, 230
     - 3, 470
   * - lane sign-off (``-j 4 --record``, beside the top's flow)
     - 0, SIGNOFF PASS, 27 checks
     - 1,562
     - 2,841
   * - ``top-place``, ``top-targets``
     - 0, 2 (start utilization 53.0% against 52%)
     - 673, 4
     - 1,319, 7
   * - ``top-cts``
     - 0
     - 575
     - 1,206
   * - ``top-final``, global route stage with its repairs
     - 0
     - about 2,200
     - about 4,200

Not run
-------

- The rest of ``make signoff 9``: the first ECO pass's route was running
  when this record was committed, and the second pass, the top's sign-off,
  flat timing, clock targets, gate report and views had not run. At this
  machine's times they end about five hours after the first pass starts.
- The release sign-off (``signoff run --release``).
