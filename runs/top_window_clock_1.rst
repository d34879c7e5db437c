Top, window SRAM read clock
===========================

Why the top's last setup misses start at the sequencer's window SRAM, what
the region balance now does about it, and a trial of that change. A second
part records an ECO pass on kept wires tried on the same trial top.

Cause
-----

The partial sign-off of the trunk-route trial's ECO with the head's settings
(``runs/top_trunk_route_3_signoff.txt``, run record *Top, trunk routes*)
read setup -29.0 ps at SS on 26 endpoints. An STA session of the project's
own on that sign-off's layout and SS extraction, with ``fh_top.sdc`` in mode
``func``, listed the 26 failing endpoints by start point:

.. list-table::
   :header-rows: 1

   * - Start point
     - Endpoints
     - Worst slack (ps)
   * - ``u_core.u_window_seq.u_macro/rdata_out[*]`` (window SRAM read data)
     - 23
     - -29.0 (into ``u_core.u_seq.event_count[0]``)
   * - ``u_core.g_lane[0].u_steer.head_park``
     - 2
     - -22.4 (into ``u_core.u_evt_out.evt_axis_tdata[87]``)
   * - ``u_core.u_seq.reserve_valid``
     - 1
     - -6.0

The worst path's launch clock reaches the SRAM's ``rclk`` at 793.5 ps (late
arrival at SS) through the sequencer's register tree and seven BUFx2 pad
buffers of the region balance, at the late end of the sequencer region. Its
capture register hangs below the event gate and its clock reads 673.0 ps
early, with 41.3 ps of common-path pessimism given back: the path loses
79.2 ps to the clock. The same session read the SRAM's other pins at SS:

- read inputs (``ren_in``, ``raddr_in``): at least +124.6 ps of setup;
- write inputs: at least +52.9 ps of hold (these check against ``wclk``);
- the window state SRAM beside it: read data at least +37.8 ps, read
  inputs at least +146.4 ps.

The window SRAM's read clock can therefore come earlier by some tens of ps
without a new miss at its inputs, and that is a useful skew inside the
sequencer region, whose budget is 80 ps (the plan's clock section) and
whose spread was 47.6 ps on the trial before its ECO
(``runs/clock_targets_2.txt``).

Change
------

``flow/fh_top/region_balance.tcl`` takes ``TOP_REGION_EARLY_PINS``, pairs of
a clock pin and the ps by which it stays ahead of the region target. While
the regions are padded the pin's arrival counts that much later, so its pad
chain comes out that much shorter; the target itself is chosen on the true
arrivals. ``flow/fh_top/config.mk`` sets
``u_core.u_window_seq.u_macro/rclk 40``. The write clock and the window
state SRAM stay at the target. The balance runs at both of its stages, after
the tree on placement estimates and at global route on its parasitics, and
prints where the pin ends.

Trial to global route
---------------------

``make top-cts`` (ORFS ``do-cts``) and the global route stage (``do-grt``)
in a trial tree with this change, from the release run's placement
(``3_place.odb`` of ``make signoff 3``), 8 threads, against the trunk-route
trial of *Top, trunk routes*, which ran the same stages from the same
placement without the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trunk-route trial
     - With the early read clock
   * - tree stage: sequencer group means after the balance
     - 648.7 to 686.0 ps
     - 629.7 to 687.0 ps (``rclk`` at 629.7 ps, target 668.3 ps)
   * - global route: balance target (latest group before padding)
     - 787.4 ps
     - 832.3 ps
   * - global route: sequencer / packet-buffer group means after
     - 774.3 to 801.7 / 777.4 to 795.5 ps
     - 792.8 to 864.0 / 821.9 to 847.1 ps (``rclk`` at 792.8 ps)
   * - lane registers against the top's mean
     - 796.9 to 798.7 ps against 785.4 ps
     - 849.9 to 851.0 ps against 835.4 ps
   * - setup before the repair, ``scan_en`` held low
     - -230.2 ps (-82.8 ns in all)
     - -248.6 ps (-85.6 ns in all)
   * - setup after the repair
     - -25.4 ps (-0.194 ns in all)
     - +19.0 ps (0 in all)
   * - after the hold delay cells
     - setup -25.4 ps, hold +15.0 ps at FF, 0 path ends without setup room
     - setup +10.6 ps, hold -7.4 ps at FF, 155 path ends without setup room
   * - slew and capacitance misses left
     - 1
     - 0
   * - global route overflow, wire
     - 0, 796,182 um
     - 0, 801,956 um

Setup at global route is met with the change, for the first time on this
top. Two things went the other way. The balance target at global route
rose by 44.9 ps, since one group came out that late on the global route's
parasitics before any pad; which group it was is not traced. Every other
group and the lanes were padded up to it, so the insertion rose by about
50 ps. And hold at FF ended 7.4 ps short where the trunk-route trial ended
15.0 ps over, with 155 path ends whose setup slack left no room for a
delay cell.

ECO pass on kept wires
----------------------

On the trunk-route trial's ECO result (``ecog`` in *Top, trunk routes*) a
further pass ran with the kept wires (``make top-eco`` with
``ECO_KEEP_WIRES = 1``, ``ECO_SETUP_MARGIN = 0``, ``ECO_MAX_ITERATIONS =
100``, 4 threads), to see whether a small change set routes on the kept
wires. The flow's extraction of that result read what its sign-off read
(setup -29.0 ps with ``scan_en`` held low, 20 slew misses). The round
brought the slew misses to 2 by ``repair_design`` and to 0 by one larger
driver, setup to -10.6 ps and hold to +12.9 ps at FF, and changed 482 nets.
Its detailed route on the kept wires stopped with DRT-1231 twice, each
time in the first iteration and about 12 minutes in, on scan-enable pins
of untouched registers (``u_core.g_lane[1].u_steer.tail_data[52]/SE``,
then ``u_core.u_seq.header_stamp[163]/SE``); after the second retry it
stood at 2,254 violations in its first iteration. The pass was stopped
there, so that the machine's memory stayed free for ``make signoff``. The
kept-wire route therefore fails on this top even for a change set of a few
hundred nets, and ``ECO_KEEP_WIRES = 0`` stays.
