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

Routed trial
------------

The same trial tree then ran the detailed route (ORFS ``do-5_2_route`` to
``do-5_route``, 8 threads, 2,853 s with the machine shared) and the finish
stage. The router ended with 4 violations, M3 spacing between wires of
``_21171_``, ``_18848_`` and ``net16761`` and the descriptor SRAM at its top
edge (y = 85.104 um), the class that earlier ECO routes left once; the
trunk-route trial's route had ended with none. Figures before any ECO, from
``signoff run signoff/fh_top.toml -j 4 --only
parasitics,slack,electrical,clocks,routing`` in a sign-off tree, ``make
gate-report`` and ``make clock-targets`` in the trial tree, against the
trunk-route trial before its ECO (``runs/top_trunk_route_1_signoff.txt``,
``runs/gate_report_2.txt``, ``runs/clock_targets_2.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Trunk-route trial, routed
     - With the early read clock, routed
   * - setup at SS
     - -34.0 ps, 47 endpoints, -0.739 ns
     - -33.0 ps, 18 endpoints, -0.187 ns
       (``u_core.u_pbuf_bank1.u_macro/rd_out[49]`` to
       ``u_core.u_pbuf.u_read.total[6]``)
   * - hold at TT / FF
     - met / -4.7 ps (6)
     - -8.0 ps (3) / -29.6 ps (68, -0.35 ns), ``evt_axis_tready`` into
       ``u_core.u_evt_out.evt_axis_tkeep``
   * - slew at SS
     - 37 pins, up to 0.372 ns
     - 41 pins, up to 0.379 ns (``place12814/Y``)
   * - clock slew at TT
     - 7 pins, up to 70.2 ps
     - 12 pins, up to 97.9 ps (``u_core.u_evt_out.queue_data[304]``)
   * - port-register skew
     - met
     - met (36.9 ps at FF)
   * - routing
     - met
     - 4 M3 spacing violations at the descriptor SRAM
   * - trunk window, SS; least enable slack
     - 19.3 ps; +10.9 ps (packet buffer)
     - 20.5 ps; +20.4 ps (lane 3)
   * - ``core_clk`` insertion / block skew
     - 814.2 / 130.3 ps
     - 867.4 / 182.9 ps (``regions_running`` at 684.5 ps to lane 3's
       ``head_data[19]``)
   * - region skew: sequencer, packet buffer
     - 47.6, 26.7 ps
     - 74.7 ps (the window SRAM's ``rclk`` at 792.8 ps is its earliest
       pin), 33.9 ps

The window SRAM left the setup report: the worst path now starts at a
packet-buffer SRAM, and the endpoints and total both fell. The rest went
the other way, with the 44.9 ps rise of the balance target at global
route: the insertion and block skew rose by about 53 ps, the sequencer
region's spread by 27 ps (the early read clock at one end, lane 3's
steering registers at the other), hold at FF fell to -29.6 ps on the
event output's keep registers, and 12 clock pins read over 60 ps. Which of
these the early read clock caused, and which came with the late group at
global route, one trial does not tell apart.

ECO on the routed trial
-----------------------

``make top-eco`` with the settings of the head ran on the routed trial
once ``make signoff 4`` had ended its own ECO. Its round read the trial's
extraction as sign-off had (setup -33.0 ps with ``scan_en`` held low, 41
slew misses), brought the slew misses to 0 by ``repair_design`` and larger
drivers, setup to +16.9 ps (0 in all), and hold at FF only from -29.3 to
-19.9 ps: its delay cells up the hold paths found 539 path ends with no pin
that has the setup room (27 on the trunk-route trial's routed database).
It changed 1,518 nets, and took 5,519 s to its GDS with the machine
shared; its detailed route of every data net ended with 2 violations.

A partial sign-off of that result (``signoff run signoff/fh_top.toml -j 4
--only parasitics,slack,electrical,clocks,routing`` in a sign-off tree),
against the top of ``make signoff 4`` (``runs/top_signoff_4.txt``), which
ran the same ECO settings without the early read clock:

.. list-table::
   :header-rows: 1

   * - Check
     - ``make signoff 4``
     - Early read clock, after the ECO
   * - setup at SS
     - -30.5 ps, 26 endpoints, -0.474 ns
     - -1.0 ps, 1 endpoint (window SRAM ``rdata_out[32]`` to
       ``u_core.u_seq.event_count[1]``)
   * - hold at TT / FF
     - met / -5.3 ps (1)
     - -3.7 ps (1, a sequencer scan input) / -20.3 ps (8, -0.071 ns),
       ``evt_axis_tready`` into ``u_core.u_evt_out.evt_axis_tkeep``
   * - slew at SS
     - 12 pins, up to 0.458 ns
     - 6 pins, up to 0.329 ns (``place12764/Y``)
   * - clock slew at TT
     - 7 pins, up to 72.3 ps
     - 13 pins, up to 99.3 ps (``u_core.u_evt_out.queue_data[304]``)
   * - routing
     - met
     - 2 M3 spacing violations at the top edge of the packet-buffer SRAM
       of bank 4

Setup and slew come close to their limits with the early read clock;
hold at FF, the event output's clock slew and the SRAM-edge spacing class
do not, and the figures of the clock targets and the other checks were not
run on this result. The pad upsize of the next section is meant for the
clock-slew pins and has not been routed.

Leaves behind a balance pad
--------------------------

At global route the leaf splits (``FH_GRT_CLOCK_SLEW``) leave a net whole
where its leaf buffer is fed by a balance pad (BUFx2), since copies of the
leaf buffer would load that pad. Three nets were left whole that way in
both trials above: the leaves of lane 0's and lane 3's steering registers
(``clknet_4_9_0_...g_lane[0].u_steer.head_clk``,
``clknet_4_10_0_...g_lane[3].u_steer.head_clk``) and of the event output's
entry 2 (``clknet_4_14_0_...g_entry[2].entry_clk``). Lane 3's steering
registers are the 8 clock pins at up to 73.6 ps at TT of the trunk-route
trial's ECO, and the event output's queue registers the 12 pins at up to
97.9 ps of the routed trial above. With ``ECO_CLOCK_PAD_UPSIZE = 1``
(``flow/common/eco_lib.tcl``, set in ``flow/fh_top/config.mk``) such a pad,
when the leaf buffer is its one load, first takes the leaf buffer's size
(BUFx16f), is legalized with the other new cells, and the leaf is split;
the region balance that follows pads the groups again.

A third trial ran the global route stage again on the tree database of
the trial above, with this setting. The three pads were resized and their
leaves split: lane 0's 7 sinks into 4 groups, lane 3's 6 into 2 and entry
2's 7 into 3.
The balance target stayed at 832.3 ps and the sequencer's group means at
792.8 to 864.0 ps. Setup after the repair read +0.8 ps (+10.6 ps without
the setting) and hold -7.4 ps at FF as before, with 228 path ends without
setup room for a delay cell (155). The clock slews that the split is for
are not read at global route: a placement estimate of the same databases
read lane 3's steering registers at 37.0 ps at SS with the leaf whole, far
below what the routed trials read. This setting has not been routed.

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
