Top, clock repeaters at global route
====================================

Why the balance target at global route rose by 44.9 ps on the window read
clock trial, why the event output's registers miss hold from
``evt_axis_tready`` at FF, and a change of the global route stage that
takes both causes on.

Cause
-----

The region balance now names the eight latest groups that it reads before
padding (``flow/fh_top/region_balance.tcl``). The global route stage run
again with that report on the window trial's tree database (8 threads
beside ``make signoff 5``, stopped once the balance had printed) gave the target
of 832.3 ps from the leaf splits of the sequencer's stream-4 capture gate:
groups of 1 to 3 clock pins below ``eco_leaf_25`` to ``eco_leaf_33``, all
between 821.3 and 832.3 ps, copies of the leaf buffers of
``u_core.u_seq.g_capture[3].capture_clk``.

An STA session of the project's own on the partial sign-off's layout and
extraction of the window trial after its ECO (``fh_top.sdc``, mode
``func``) read every clock net's span from its driver and the worst slew at
its loads at SS. 24 nets reach loads more than 80 um from their driver, and
24 have a load pin over 60 ps. The longest:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Farthest load (um)
     - Worst load slew at SS (ps)
   * - ``clknet_3_6_0_u_core.u_seq.g_capture[3].capture_clk``
     - 13
     - 139.6
     - 182.6
   * - ``clknet_4_12__leaf_seq_clk_regs``
     - 6
     - 136.5
     - 178.8
   * - ``clknet_3_7_0_pbuf_clk_regs``
     - 16
     - 128.4
     - 108.9
   * - ``clknet_4_13__leaf_seq_clk_regs``
     - 10
     - 100.0
     - 127.9

The second net is the one above the event output's registers: its driver,
``clkbuf_4_12__f_seq_clk_regs`` at x = 225.4 um, drives six leaf buffers
at x = 324.5 to 349.7 um. The same session read the hold miss of the
sign-off (``evt_axis_tready`` to ``u_core.u_evt_out.evt_axis_tkeep[6]``,
-20.3 ps at FF): the input's reference register
(``u_core.u_seq.op_seq[14]``, chosen at the clock's mean arrival) is
clocked at 450.2 ps at FF and the capture register at 558.5 ps, behind the
leaf buffer ``clkbuf_leaf_57_seq_clk_regs`` whose arc with the wire ahead
of it reads 88.1 ps. At SS the same capture register is clocked 103 ps
ahead of the reference (728.3 against 831.1 ps). A resistive wire's delay
hardly changes between the corners while a cell's roughly halves, so a
group whose clock path is mostly wire is early at SS against groups padded
with cells and late at FF. The setup slack that this path leaves at SS
(47.0 ps through ``_54835_``, 62.9 ps at the delay cell further up) was
too small for the ECO's delay cells, which need the cell's 45 ps at SS
(HB1xp67) and 20 ps kept (``ECO_HOLD_UPSTREAM_KEEP``); its log reads "0
delay cells" at ``evt_axis_tkeep[6]`` with setup 48.2 ps.

Change
------

``flow/fh_top/post_global_route.tcl`` takes ``FH_GRT_CLOCK_NET_SLEW``,
``FH_GRT_CLOCK_REPEATER_REACH`` and ``FH_GRT_CLOCK_REPEATER_CELL`` and then
runs the ECO library's repeaters on long clock nets (``eco_clock_repeaters``
in ``flow/common/eco_lib.tcl``) ahead of the leaf splits and the region
balance, on the global route's parasitics. A region-tree net with a load
pin over 80 ps at SS has its loads cut into groups of at most 30 um
(``ECO_CLOCK_SPAN``), and each group whose centre lies over 20 um from the
driver moves to a BUFx16f repeater half way. The balance that follows
measures and pads the repeated groups with the rest, so no pads of the
repeaters' own are needed (the second ECO pass had to add them without a
balance after it). ``flow/fh_top/config.mk`` sets 80 ps, 20 um and
``BUFx16f_ASAP7_75t_L``.

Trial to global route
---------------------

The global route stage (ORFS ``do-grt``, 8 threads, beside ``make signoff
5``) on the tree database of the window read clock trial, against the pad
upsize trial, which ran the head's global route stage without the change
on the same database (both with ``TOP_REGION_EARLY_PINS`` and
``ECO_CLOCK_PAD_UPSIZE``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Pad upsize trial (head before the change)
     - With the repeaters
   * - repeaters
     - none
     - 25 clock nets, 142 loads moved
   * - balance target (latest group before padding)
     - 832.3 ps
     - 804.5 ps
   * - sequencer groups before / after the balance
     - 678.6 to 832.3 / 792.8 to 864.0 ps
     - 669.7 to 804.5 / 767.5 to 837.0 ps
   * - packet-buffer groups after the balance
     - 821.9 to 847.1 ps
     - 795.1 to 820.6 ps
   * - pad buffers
     - 628
     - 437
   * - top registers' mean arrival; lanes' registers
     - 835.1 ps; 849.9 to 851.0 ps
     - 808.6 ps; 798.8 to 823.9 ps
   * - setup before the repair, ``scan_en`` held low
     - -248.6 ps (-85.7 ns in all)
     - -235.4 ps (-78.9 ns in all)
   * - setup after the repair
     - +0.8 ps
     - +3.3 ps
   * - after the delay cells up the hold paths
     - hold -7.4 ps at FF, 228 path ends without setup room
     - hold +11.2 ps at FF, 7 path ends without setup room
   * - after the legalization and incremental route
     - hold -7.3 ps at FF
     - hold +5.7 ps at FF
   * - slew and capacitance misses left
     - 0
     - 0
   * - stage time
     - 3,309 s
     - 3,068 s

In the second column the window read clock stays 40 ps ahead of the
target (``rclk`` at 767.5 ps, the earliest group). The lanes' delay
buffers came out 13 to 25 ps over the top's mean (lane 0 10 ps under), as
before.

Detailed route
--------------

The trial's first detailed route (8 threads) was killed by the kernel's
out-of-memory handler 22 minutes in, at 24.6 GB, while ``make signoff 5``
ran the lane's sign-off beside it. The second (8 threads, ORFS
``do-5_2_route`` to ``do-5_route``, then ``do-finish``) ran with the SRAM
edge blockages of ``flow/fh_top/pre_detail_route.tcl`` as first written,
one M2 pitch (0.036 um) on M2 and on M3 along each SRAM's top and bottom
edge, while ``make signoff 5``'s own detailed route was held stopped for
its last 9.5 minutes. It took 3,284 s with a peak of 27.1 GB and ended
with 3 violations: M3 spacing between vias' M3 ends and the new M3 strip,
13 nm above it at y = 85.153 um (the descriptor SRAM and packet-buffer
bank 4).
The strip on M3 had only moved the misses of the window trial's route
(4, 7 nm above the SRAM's own M3 blockage) one track up, so the script now
blocks M2 alone: the track next to the edge stays free and the first via
to M3 lands one pitch further off. That form has not been routed yet.

Figures before any ECO, from ``signoff run signoff/fh_top.toml -j 4
--only parasitics,slack,electrical,clocks,routing`` in a sign-off tree
(``runs/top_repeaters_1_signoff.txt``) and
``make gate-report`` and ``make clock-targets`` in the trial tree, against
the window read clock trial before its ECO (run record *Top, window SRAM
read clock*), which had the same tree database:

.. list-table::
   :header-rows: 1

   * - Check
     - Window read clock trial, routed
     - With the repeaters, routed
   * - setup at SS
     - -33.0 ps, 18 endpoints, -0.187 ns
     - -22.5 ps, 14 endpoints, -0.156 ns
       (``u_core.u_seq.header_seq[146]`` to
       ``u_core.u_seq.op_seq_below[58]``)
   * - hold at SS / TT / FF
     - met / -8.0 ps (3) / -29.6 ps (68, -0.35 ns)
     - +10.4 / +12.6 / -12.4 ps (8, -0.040 ns), ``time_count[0]`` into
       ``u_time.time_count_q[0]``
   * - slew at SS
     - 41 pins, up to 0.379 ns
     - 55 pins, up to 0.368 ns (``place12814/Y``); none at TT and FF
   * - clock slew at TT
     - 12 pins, up to 97.9 ps
     - 3 pins, up to 74.2 ps (``u_core.u_seq.header_seq[199]``)
   * - port-register skew (limit 50 ps)
     - met (36.9 ps at FF)
     - met (34.4 ps at FF)
   * - routing
     - 4 M3 spacing violations at the descriptor SRAM
     - 3 M3 spacing violations at the M3 strip
   * - trunk window SS / FF; least enable slack
     - 20.5 ps; +20.4 ps
     - 20.0 / 18.5 ps; +26.4 ps at SS (packet buffer), lane 3 +29.6 ps
   * - ``core_clk`` insertion / block skew
     - 867.4 / 182.9 ps
     - 845.1 / 161.4 ps (``regions_running`` at 683.7 ps to
       ``u_apb.response_data[1]``)
   * - region skew: sequencer, packet buffer, lanes
     - 74.7, 33.9, 25.1 ps
     - 75.3 ps (the window SRAM's ``rclk`` at 769.8 ps is its earliest
       pin), 41.3, 25.1 ps

The hold misses at FF fell from 68 to 8 and no longer include the event
output's keep registers; those left start at the time-count input. Clock
slew fell to 3 pins. Insertion and block skew fell by 22 ps with the lower
balance target, but stay over 600 and 100 ps; the latest sink is now an
APB response register on ``core_clk``. Setup at SS and the slew misses at
the far ends of data nets are for the ECO. The trial's ECO has not been
run.
