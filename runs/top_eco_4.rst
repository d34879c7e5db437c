Top, second ECO pass with clock repeaters
=========================================

Sign-off of the release top (``make signoff 3``, ``runs/top_signoff_3.txt``)
failed on setup, hold, slew, clock slew, port-register skew and one router
violation after the first ECO pass. The second pass (``make top-eco2``,
``flow/fh_top.mk``) starts from the first pass's routed and extracted results
and attacks the causes read from that sign-off's reports. Every run below
started from the first-pass results of ``make signoff 3`` (commit
``9a7fcc6``) at 8 threads, in a trial tree beside the release build; none is
part of a ``make signoff`` run.

Causes read from the release sign-off
-------------------------------------

- Slew: 17 of the 49 pins at SS are inputs of clock buffers at the far ends
  of long clock nets of the region trees: ``clknet_3_7_0_pbuf_clk_regs`` (17
  loads over 159 um of half-perimeter, 375 um of wire of which 113 um on M2
  and M3, 416 ps at its farthest load), the capture gate's
  ``clknet_3_6_0_u_core.u_seq.g_capture[3].capture_clk`` (150 um, 403 ps at
  the split leaves ``eco_leaf_2*``), and the sequencer leaves
  ``clknet_4_12__leaf_seq_clk_regs`` and ``clknet_4_13__leaf_seq_clk_regs``
  (140 and 125 um, 240 ps). Most of the others are on long data nets, among
  them ``net11752`` (``place11753`` to three clones over 137 um, 0.40 ns at
  the clones), which the first pass's ``repair_design`` had read short on
  its own placement estimate.
- Setup (-96.8 ps): the worst path runs through ``net11752``: 0.28 ns in
  the clone ``clone19061`` behind its 0.40 ns input slew, on top of 138 ps
  of skew inside the sequencer region.
- Hold at FF (-39.6 ps, ``evt_axis_tready`` into the event output): the
  input's budget counts from the port registers' mean clock arrival, and
  the event output's registers hang behind ``clknet_4_13__leaf_seq_clk_regs``,
  whose wire adds 110 ps at SS and 96 ps at FF. Cell delay halves from SS
  to FF and wire delay does not, so those registers read 83 ps ahead of the
  reference register at SS and 135 ps behind it at FF (late against early
  arrivals, OCV included). Their setup slack at SS is too small to pad the
  data paths by the hold they lack at FF.

The repeaters
-------------

``eco_clock_repeaters`` (``flow/common/eco_lib.tcl``) takes a clock net of
the region trees where a load pin reads more than 200 ps at SS
(``ECO_CLOCK_NET_SLEW``), or where a register clock pin reads more than 50 ps
and the net's driver is fed by a pad buffer of the region balance, which the
leaf split leaves whole. It cuts the loads into groups of at most 30 um and
moves each group whose centre lies more than 20 um from the driver to a
BUFx16f half way between the two. On the release results it took 8 nets and
moved 46 loads to 26 repeaters. Four of the nets are leaves behind pad
buffers (lanes 0 and 3's head registers, a packet-buffer leaf and an event
output entry), whose clock pins read 50.8 to 72.2 ps at SS.

Trial 1: repeaters and pads on M5 estimates, untouched data wires kept
----------------------------------------------------------------------

Pads (``eco_clock_repeater_pads``) gave each repeated group its slow-corner
arrival back, as counted on placement estimates of the changed clock nets
(clock wires at M5's resistance) with the extraction for every other net:
78 BUFx2 pads. The round then ended at -99.6 ps of setup (a scan path into
``u_lane3/scan_in[0]``, after a repair move 205 iterations in) and +2.5 ps of
hold at FF on its estimates. The detailed route on the kept data wires
stopped twice with DRT-1231 on untouched pins
(``u_core.u_seq.op_seq[16]$_DFF_P_/SI`` after 24 minutes,
``u_core.u_evt_out.skid_data[75]$_DFFE_PP_/SE`` after another 24), and
each retry cleared the wires of the pin's net. In an earlier run of the
second pass with its former settings (no clock repairs; the run was
stopped during its full route), the same DRT-1231 had cleared every data
wire instead, since
the script looked the pin up without the escapes that the database keeps;
that lookup is mended. The third route ended with 238 router violations (57 M2 shorts among
them), 4,925 s after the start.

``signoff run --only slack,electrical,clocks,routing`` on its results:

- clocks and routing pass (clock slew and port-register skew within their
  limits; sign-off's routing check reads no violation where the router
  counted 238; the DRC deck was not run on this trial);
- slew: 13 pins at SS, up to 0.393 ns (``place11620/A``; ``net11752``'s
  clones still 0.38 ns);
- setup: -67.8 ps at SS, 47 endpoints, -1.457 ns in all, still
  ``header_channel[18]`` to ``channel_synchronized``;
- hold: -52.3 ps at SS, -68.5 ps at TT, -75.2 ps at FF (110 endpoints),
  ``evt_axis_tready`` to ``evt_axis_tkeep[13]``.

The pads had made hold worse. On the routed results, the repeated groups'
mean arrivals at SS read 11 to 96 ps later than the pass had reckoned after
its pads, counting 19 ps a pad (``eco_repeater_9``, the group of
``evt_axis_tkeep[13]``: 829.7 ps before, 924.4 ps routed with 3 pads). The driver's net still spans its
whole region with the repeaters as loads (``clknet_4_13__leaf_seq_clk_regs``:
141 um of wire, 47 um of it on M2 and M3, 75.7 ps of wire at FF to the first
pad).

Estimates of long clock nets
----------------------------

Mean and worst wire delay across five of nine clock nets measured on the release top at SS
(ps, load arrival less driver arrival), with the extraction and with
placement estimates at several clock wire resistances:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - ``4_12`` leaf
     - ``4_13`` leaf
     - capture gate 3, ``3_6_0``
     - packet buffer ``3_7_0``
     - ``net13941``
   * - extraction
     - 79.5 / 80.0
     - 53.8 / 79.8
     - 115.0 / 134.2
     - 53.6 / 139.0
     - 40.5 / 45.8
   * - platform's clock estimate
     - 77.3 / 79.1
     - 42.7 / 65.1
     - 103.4 / 139.4
     - 25.9 / 74.7
     - 76.8 / 86.6
   * - M5
     - 35.5 / 36.3
     - 20.3 / 30.7
     - 46.0 / 61.5
     - 12.7 / 35.5
     - 36.6 / 41.1

The platform's estimate is the nearer; the M5 estimate reads these nets two
to four times short. A second trial with the platform's estimate and pads
rounded down gave the same arrivals after the repeaters to 0.1 ps as the
first: the clock wire setting did not reach the estimates of the changed
nets, for a reason not traced. It was stopped before routing. The pads are therefore left out of the
second pass (``ECO_CLOCK_PAD_CELL`` unset): their count cannot be judged
before routing on these estimates.

Trial 3: repeaters without pads, long data nets buffered
--------------------------------------------------------

``repair_design`` with ``-max_wire_length 100`` (``ECO_MAX_WIRE_LENGTH``)
left no slew miss on the estimates (9 before), and setup with ``scan_en``
held low read -76.1 ps before the setup repair (-96.8 ps before). The
setup repair stopped with GRT-0703 (a route with no segment at a pin) 232
iterations in, with the incremental global route open since the clock
repairs; the first run of trial 1 had stopped the same way at 235.

Trial 4: as trial 3, with a global route of every net
-----------------------------------------------------

``ECO_FIRST_ROUTE = full``: no incremental route; the round ends in a global
route of every net (no overflow), every data wire is cleared and routed
again, and the clock nets that the pass left alone keep their wires. These
are the settings of ``make top-eco2``.

The pass took 3,718 s to its GDS (repairs 424 s, global route of every net
120 s, detailed route 2,828 s in 14 iterations: 19,149, 1,504, 739, 18
violations and then 4 to 1). The round read, on its estimates, -29.1 ps of
setup with ``scan_en`` low before its hold delay cells and +15.0 ps of hold
at FF after them, with no slew miss left.

The routed top of this trial is drawn in ``runs/top_eco_4.png``
(``make top-image``).

Sign-off (``signoff run signoff/fh_top.toml -j 8`` on these results in the
trial tree, ``runs/top_eco_4_signoff.txt``), against the release top's
(``runs/top_signoff_3.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Release top (first pass)
     - Second pass, trial 4
   * - setup at SS
     - -96.8 ps, 60 endpoints, -1.612 ns
     - -68.0 ps, 136 endpoints, -2.44 ns
   * - hold at FF / TT / SS
     - -39.6 (124) / -21.7 (10) / met
     - -37.8 (29) / -25.0 (14) / -6.7 (3)
   * - slew at SS
     - 49 pins, up to 0.448 ns
     - 27 pins, up to 0.581 ns
   * - clock slew at TT
     - 6 pins, up to 66.3 ps
     - 3 pins, up to 64.2 ps
   * - port-register skew
     - 60.6 ps at FF, 55.5 ps at TT
     - within 50 ps
   * - routing
     - 1 M3 spacing, descriptor SRAM
     - 1 M3 spacing, packet-buffer SRAM of bank 4 (``net10627`` at 260.901, 85.111 um)

DRC, LVS, static drop, equivalence, gate-level simulation, the bench and the
mutant check pass as before. Cell area grew from 6,780.6 to 7,020.3 um2 and
wire from 698,950 to 720,350 um. In the trial tree ``levels`` fails, since
no run of the lane's sign-off stood there, and ``record`` compares with the
release figures.

The worst setup path now runs from ``u_core.u_seq.result_shift[0]`` to
``u_core.u_seq.steer_start[1]`` through ``rebuffer20795``, a BUFx2 that the
pass's setup repair put on a net that it counted as wireless: routed, it
drives 32.8 fF with 0.21 ns of slew and takes 102 ps. The worst slew pins
are the inputs of the hold delay cells ``eco_hold_up_2520922`` (0.581 ns)
and ``eco_hold_up_109718529`` (0.512 ns), added after the pass's
``repair_design``. Hold stays at ``evt_axis_tready`` into
``evt_axis_tkeep[13]``: its clock pin now reads 612.7 ps at FF behind
``eco_repeater_9``, 30 ps earlier than before, against a mean of 499.4 ps.

The project's scripts on the same results, in the trial tree (each writes
its rows of ``signoff/pending`` there; the rows of this repository stay
those of the release top):

- ``make flat-timing``: func setup -68.0 ps at SS (-189.2 before; into the
  lanes -58.2 ps on 2 endpoints, out of them -2.9 ps), hold -30.8 ps at FF
  (-22.8 before); shift setup met, hold -30.8 ps at FF.
- ``make clock-targets``: insertion 952.7 ps (982.5), block skew 206.7 ps
  (228.5), sequencer region 58.3 ps (97.5), packet-buffer region 97.0 ps
  (75.8), lanes 20.2 ps (25.1).
- ``make gate-report``: the packet-buffer gate's enable misses by 50.6 ps at
  SS (+18.6 ps before); the other five enables hold at least 64.3 ps at SS.
  The trunk's arrivals at the six gates spread 54.5 ps at SS and 43.9 ps at
  FF (53.3 and 42.8 before).

Their summary lines are in ``runs/top_eco_4_scripts.txt``. The
packet-buffer enable's path (a timing report on the trial's database and
extraction at SS) runs from ``u_core_reset_sync.rst`` through nine
buffers of the core reset's fan-out, two of them (``wire20103`` and
``wire19878``, 83.6 ps together) added by the wire-length bound, and through
``place13599``, which drives 43 loads in 102.4 ps, to ``gate_enable_pbuf``.
The enable's net and the reset's fan-out share those buffers, so the bound
needs an exception for the gate enables, or their own driver.

What it shows: the repeaters and the wire-length bound remove the causes
that they aim at (port-register skew passes, the sequencer region meets its
skew, hold endpoints at FF fall from 124 to 29 and slew pins at SS from 49
to 27, flat setup into the lanes improves by 131 ps), but the pass's repairs judge every net that
they make without wire, and those nets bring new setup and slew misses;
the packet-buffer repeaters, unpadded, spread that region to 97.0 ps. The
first pass's results therefore stay the top's final ones, and ``make
signoff`` does not run this pass. The next step is a round on the routed
pass's own extraction, so that the repairs see the wires of their new
nets, with the packet-buffer groups padded on that extraction.

Trial 5: a third pass on trial 4's extraction
---------------------------------------------

The pass started from trial 4's routed database and its extraction, which
equals sign-off's (the two SPEF files differ only in their date line): the
pass's first report read setup and hold as trial 4's sign-off had (hold
-37.6 ps at FF, 27 slew pins at SS). Settings as ``make top-eco2``, with
no new clock repeaters (``ECO_CLOCK_NET_SLEW`` unset), a round on the
extraction whose hold repair waits for the next round and a second round
on mixed parasitics (``ECO_MIXED_ROUNDS = 1``), setup margins of 30 ps,
slew margins of 20%, and ``repair_design`` once more after the hold cells
(``ECO_REPAIR_AFTER_HOLD = 1``, new in ``flow/common/eco_lib.tcl``). The
leaf splits moved 10 sinks on 2 nets, among them the three lane-3 head
registers that sign-off had read at 64.2 ps of clock slew at TT (68.2 ps
at SS on trial 4's extraction). Both rounds' ``repair_design`` left 13
slew misses that the extraction shows and their own estimates do not.
The round on the extraction took setup with ``scan_en`` low from -68.0 to
-39.3 ps, the mixed round ended at -37.9 ps with hold at -1.0 ps at FF
(82 path ends with no pin that has the setup slack for a delay cell), and
the detailed route of every data net ended with one violation. The pass
took 3,659 s to its GDS.

Sign-off (``runs/top_eco_5_signoff.txt``) against trial 4's:

.. list-table::
   :header-rows: 1

   * - Check
     - Trial 4
     - Trial 5
   * - setup at SS
     - -68.0 ps, 136 endpoints, -2.44 ns
     - -56.3 ps, 161 endpoints, -3.37 ns
   * - hold at FF / TT / SS
     - -37.8 (29) / -25.0 (14) / -6.7 (3)
     - -30.5 (6) / -17.6 (4) / met
   * - slew at SS / TT / FF
     - 27 / 10 / 4 pins, up to 0.581 ns
     - 15 / 5 / 3 pins, up to 0.379 ns
   * - clock slew and port-register skew
     - 3 pins at 64.2 ps at TT; skew met
     - met
   * - routing
     - 1 M3 spacing at bank 4's SRAM
     - 1 M3 spacing at the descriptor SRAM (``net21086`` at 243.081, 85.111 um)

The ``clocks`` check passes for the first time on the top. DRC, LVS,
static drop, equivalence, gate-level simulation, the bench and the mutant
check pass. Cell area 7,080.6 um2, wire 721,200 um. The worst setup path
now starts at the window SRAM's ``rdata_out[39]`` and ends at
``u_core.u_seq.g_apply_ne[1].carry``; the worst hold path runs from
``u_core.u_seq.header_stamp[154]`` into lane 3's steering register
``head_data[38]`` (scan input). The worst slew pin is ``wire20055/A``, the
input of a buffer of ``repair_design``'s wire-length repair whose net from
its BUFx4 driver spans 85 um (half-perimeter, on trial 4's database).
The trial tree's ``levels`` and ``record`` fail as in trial 4.

What it shows: a pass on the routed extraction mends what the earlier
pass misjudged (hold endpoints at FF from 29 to 6, slew pins from 27 to
15, the clock checks), but every full data route moves the wires that the
repairs were judged on, and the setup misses spread (161 endpoints). The
three passes chained would also take about 2.8 hours of ECO in ``make
signoff``. The trial stays outside ``make signoff``; the cause of the
trunk's slew and window, found meanwhile, is in run record *Top, trunk
routes*.
