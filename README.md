# Hiunchuli-FH

Hiunchuli-FH is the dual-feed market-data arbiter of a trading SmartNIC, in
ASAP7 at a 1.0 GHz core clock. Four lane partitions (`fh_lane`) take the
receive streams of four 25GbE ports, parse Ethernet, IPv4, UDP and the feed
header, and map each packet to one of 64 channels. The top (`fh_top`) holds the
sequencer, which keeps each channel's window in two 64x64 register files, drops
duplicates, cuts in-order packets straight through, parks early packets in a
32 KB buffer of eight 256x128 SRAMs, flags gaps on timeout, and delivers one
128-bit event stream in sequence order per channel.

The block is **not signed off**. Release 1.0 is commit `9a7fcc6` (section
*Release 1.0*). The latest `make signoff` from a clean checkout ran on
commit `4dd30c3` to its end in 4 hours 38 minutes (`make signoff 7`, run
record *Make signoff, seventh run*), on the RTL that mends four lane defects
(the match table read after its compare, frame boundaries across a receive
reset, the header wait that the lane absorbs, and the receive counters
across a receive reset; run record *Lane, four defects mended on the RTL*)
and with the MAC inputs timed from the `rx_clkN` edge at the block's pin.
Its lane failed sign-off on 4 slew pins after the first ECO pass; the
lane ECO's second pass (`make lane-eco-split`, commit `629a609`), run by
hand on that run's lane results, splits the loads of nets over 288 ps, and
that lane gives SIGNOFF PASS with 27 checks (setup +20.6 ps at SS, hold
+11.3 ps at FF, slew 0.271 ns at worst; `runs/lane_signoff_9.txt`). Its
results replaced the first pass's in the run's build folder three minutes
into the top's detailed route. On that lane the top is routed clean to GDS through
its ECO and meets the gate report, the block skew (98.0 ps) and, in flat
timing, the MAC inputs' hold (+8.3 ps at FF at worst), but its sign-off
fails on setup (-73.7 ps at SS on 30 endpoints in the sequencer), hold
(-8.5 ps at FF on one endpoint from `evt_axis_tready`), slew (6 pins up to
0.351 ns at SS), the port-register skew (50.4 ps at FF against 50) and the
levels check, with 25 checks passing (`runs/top_signoff_5.txt`). The
core clock's insertion (786.6 ps against 600) stays missed. The open items below say what
stands.

![Routed top of make signoff 7 after its timing ECO](runs/make_signoff_7.png)

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and the locked uncertainties
unless a row says otherwise, or from the bench on RTL. Each row names the run
that gave it and its commit; the run records are in `runs/`. `make signoff 3`
is the release run on commit `9a7fcc6`; `make signoff 4`, on commit `3f8a79e`,
was the run before the lane mends that reached the top's sign-off, and
`make signoff 7`, on commit `4dd30c3` with the lane's second ECO pass of
`629a609` run on its results, is the latest, on the mended lane.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane setup / hold, func and shift | met at SS and FF | +20.6 ps at SS / +11.3 ps at FF | lane sign-off on the second ECO pass of `make signoff 7` (`runs/lane_signoff_9.txt`), `4dd30c3` with `629a609` |
| Lane sign-off, mended RTL | SIGNOFF PASS | SIGNOFF PASS, 27 checks with the lock and the die-area goal; mutants with survivors 7 and 19; slew 0.271 ns at worst at SS; after the first ECO pass SIGNOFF FAIL on 4 slew pins at SS up to 0.335 ns (`runs/lane_signoff_9_pass1.txt`), and in `make signoff 6` (`ae3f902`) on setup -28.2 ps and slew 0.350 ns on one enable net (`runs/lane_signoff_8.txt`) | lane sign-off on the second ECO pass of `make signoff 7` (`runs/lane_signoff_9.txt`), `4dd30c3` with `629a609` |
| Lane sign-off, before the mends | SIGNOFF PASS | SIGNOFF PASS, 27 checks with the lock and the die-area goal, and 28 with the release bars; mutants 27 of 30 caught | lane sign-off in `make signoff 3` and again in `make signoff 4` and `make signoff 5` (`runs/lane_signoff_6.txt`, `runs/lane_signoff_7.txt`, same figures), and the release run `runs/lane_release_2.txt` on the release lane |
| Lane mutants after the release | 26 of 30 | 30 of 30 and 20 of 20, with the trailer, staging and receive-reset cases | `signoff run --only design,bench,mutants` on the bench after `9a7fcc6` (run record *Top, mutant check*) |
| Lane `core_clk` / `rx_clk` insertion from the lane pin | 180 ps planned region tree / 350 ps | 170.9 ps / 123.8 ps, mean arrival at the port registers at SS | lane sign-off on the second ECO pass of `make signoff 7` (`runs/lane_signoff_9.txt`), `4dd30c3` with `629a609` (port-register skew) |
| Lane clock skew | 80 ps | 26.1 ps | lane sign-off on the second ECO pass of `make signoff 7` (`runs/lane_signoff_9.txt`), `4dd30c3` with `629a609` |
| Lane static drop | 0.5% (the lane's share of 3%) | 0.383% on VSS, 0.364% on VDD | lane sign-off on the second ECO pass of `make signoff 7` (`runs/lane_signoff_9.txt`), `4dd30c3` with `629a609` |
| Top static drop | 2.5% (the top's share of 3%) | VSS 1.923% at the sequencer's window register file, VDD 1.613% | top sign-off in `make signoff 7` (run record *Make signoff, seventh run*), `4dd30c3` with the lane of `629a609` (`runs/top_signoff_5.txt`) |
| Lane DRC, LVS (trace), routing | clean | 0, pass, 0 router violations | lane sign-off on the second ECO pass of `make signoff 7` (`runs/lane_signoff_9.txt`), `4dd30c3` with `629a609` |
| Top timing before detailed routing, core_clk WNS | no worse than -50 ps | +18.5 ps after setup repair on the global route's parasitics, `scan_en` held low, hold +3.5 ps at FF after its delay cells; -37.8 ps on the routed database before the ECO | `top-final` in `make signoff 7` (run record *Make signoff, seventh run*), `4dd30c3` |
| Top setup / hold, func and shift, routed | met at SS and FF | setup -73.7 ps at SS (30 endpoints, -0.743 ns in all, `u_core.u_seq.header_seq[218]` to `op_seq_below[58]`); hold met at SS and TT, -8.5 ps at FF on 1 endpoint (`evt_axis_tready` to `u_core.u_evt_out.evt_axis_tkeep[3]`) | top sign-off in `make signoff 7` (run record *Make signoff, seventh run*), `4dd30c3` with the lane of `629a609` (`runs/top_signoff_5.txt`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical (6 slew pins up to 0.351 ns at SS), clocks (`core_clk` port-register skew 50.4 ps at FF against 50; clock slew met), levels (no lane sign-off of the lane GDS in that build folder); routing, static drop, goals, DRC, LVS, grid, equivalence, crossings, bench, gate simulation, coverage and mutants (29 of 30, 18 of 20) pass, 25 checks in all | top sign-off in `make signoff 7` (run record *Make signoff, seventh run*), `4dd30c3` with the lane of `629a609` (`runs/top_signoff_5.txt`) |
| Top release sign-off | SIGNOFF PASS with the release bars | SIGNOFF FAIL, 26 checks pass with the record of 17 figures; routing, slack, clocks and electrical fail as in the plain sign-off | `signoff run --release` on the results of `make signoff 3` (`runs/top_release_2.txt`), `9a7fcc6` |
| Top after a second ECO pass (trial, outside `make signoff`) | SIGNOFF PASS | not adopted: hold -37.8 ps at FF on 29 endpoints, 27 slew pins, port-register skew met, 3 clock pins at 64.2 ps, 1 M3 spacing violation, but setup -68.0 ps on 136 endpoints and the packet-buffer gate enable -50.6 ps at SS | `make top-eco2` settings run on the first-pass results of `make signoff 3`, trial 4 of *Top, second ECO pass with clock repeaters* (`runs/top_eco_4_signoff.txt`), scripts of `adff641` |
| Top with the trunk's own routes (trial, routed, before any ECO) | SIGNOFF PASS | not signed off: setup -34.0 ps at SS on 47 endpoints, hold -4.7 ps at FF on 6, routing clean, port-register skew met, 37 slew pins at SS up to 0.372 ns, 7 clock pins at TT up to 70.2 ps; DRC, LVS, drop, equivalence, gate simulation and mutants pass | `make top-final` with `FH_TRUNK_ROUTE = 1` from the tree database of `make signoff 3`, sign-off in a trial tree (`runs/top_trunk_route_1_signoff.txt`, run record *Top, trunk routes*) |
| Top with the trunk's own routes after its ECO (trial, head's settings) | SIGNOFF PASS | not signed off (partial sign-off): setup -29.0 ps at SS on 26 endpoints, hold -5.9 ps at FF on 1 endpoint, routing clean, port-register skew met, 20 slew pins at SS up to 0.474 ns, 8 clock pins at TT up to 73.6 ps; the other checks not run | `make top-eco` on the routed trunk-route trial, `signoff run --only parasitics,slack,electrical,clocks,routing` (`runs/top_trunk_route_3_signoff.txt`) |
| Top with the window SRAM read clock 40 ps early (trial, routed, and after its ECO) | SIGNOFF PASS | not yet in a `make signoff` run: before the ECO setup -33.0 ps on 18 endpoints, insertion 867.4 ps and block skew 182.9 ps (a balance target 44.9 ps later at global route); after the ECO setup -1.0 ps on 1 endpoint, 6 slew pins up to 0.329 ns, but hold -20.3 ps at FF on 8 endpoints, 13 clock pins up to 99.3 ps and 2 M3 spacing violations | `TOP_REGION_EARLY_PINS` from the release placement, partial sign-offs in trial trees, run record *Top, window SRAM read clock* |
| Top with repeaters on long clock nets at global route (trial, routed, before any ECO) | SIGNOFF PASS | not yet in a `make signoff` run: setup -22.5 ps at SS on 14 endpoints, hold -12.4 ps at FF on 8 endpoints (68 on the window trial before its ECO), 3 clock pins up to 74.2 ps, 55 slew pins up to 0.368 ns at SS, 3 M3 spacing violations at an M3 strip above the SRAMs that the head no longer draws; insertion 845.1 ps, block skew 161.4 ps; gate report met | `FH_GRT_CLOCK_NET_SLEW` at global route on the window trial's tree database, partial sign-off in a trial tree (`runs/top_repeaters_1_signoff.txt`), run record *Top, clock repeaters at global route* |
| Top after a third ECO pass (trial, outside `make signoff`) | SIGNOFF PASS | not adopted: the clocks check passes, hold -30.5 ps at FF on 6 endpoints, 15 slew pins up to 0.379 ns, 1 M3 spacing violation, setup -56.3 ps on 161 endpoints | a pass on trial 4's routed extraction, trial 5 of *Top, second ECO pass with clock repeaters* (`runs/top_eco_5_signoff.txt`), scripts of `2602e67` |
| Top routing | no overflow, no violation | 0 overflow at global route (800,639 um), 0 router violations after the route and after the ECO; the routing check passes | `make signoff 7` (run record *Make signoff, seventh run*), `4dd30c3` |
| Trunk arrivals at the six gates | within 40 ps | 25.6 ps at SS, 24.4 ps at FF | `make gate-report` in `make signoff 7` (run record *Make signoff, seventh run*), `4dd30c3` (`runs/gate_report_4.txt`) |
| Trunk, pin to gate | 278 to 398 ps | 267.0 to 284.7 ps at SS: the four lane gates (267.0 to 272.9 ps) lie below the range, which the gate report does not judge | same |
| Trunk with its own routes (trial, routed top before its ECO) | within 40 ps; every enable met | 19.3 ps at SS, 18.0 ps at FF; gates at 278.4 to 289.8 ps at SS; every enable met, the packet-buffer gate's by 10.9 ps at SS | `make gate-report` on `make top-final` with `FH_TRUNK_ROUTE = 1` from the release run's tree database (`runs/gate_report_2.txt`, run record *Top, trunk routes*) |
| `core_clk` targets with the trunk's own routes (same trial) | 600 / 100 / 80 ps | insertion 814.2 ps, block skew 130.3 ps (the four trunk registers at 683.9 ps; the six regions alone 48.3 ps), regions seq 47.6, pbuf 26.7, lanes 25.1 ps | `make clock-targets` on the same database (`runs/clock_targets_2.txt`) |
| Gate enable setup at each gate's arrival | met | at least +25.9 ps at SS (lane 3), at least +350.7 ps at FF | `make gate-report` in `make signoff 7`, `4dd30c3` (`runs/gate_report_4.txt`) |
| `core_clk` insertion / block skew / region skew | 600 / 100 / 80 ps | 786.6 / 98.0 ps; regions seq 81.7, pbuf 30.9, lanes 28.3 ps | `make clock-targets` in `make signoff 7` (run record *Make signoff, seventh run*), `4dd30c3` (`runs/clock_targets_4.txt`), flat, extracted parasitics |
| `rx_clk` insertion / skew | 350 / 80 ps | 142.2 to 142.5 / 12.1 ps inside each lane | same |
| Flat timing, func | met at SS and FF | setup -73.7 ps at SS (the sign-off's path), +70.2 ps at FF; hold +18.7 ps at SS, -8.7 ps at FF; MAC inputs from the `rx_clkN` pin edge: hold +8.3 to +10.1 ps at FF and +52.8 to +63.4 ps at SS, setup at least +1,032.9 ps at SS | `make flat-timing` in `make signoff 7` (run record *Make signoff, seventh run*), `4dd30c3` (`runs/flat_timing_3.txt`) |
| Hand-off views | every check passes | lane: LEF, netlists, GDS and Liberty at SS, TT and FF in both modes within 5 ps of flat timing; top: LEF, netlists and GDS pass, Liberty misses 5 ps on 12 receive-port margins of lanes 0 and 1 in each corner and mode, up to 25.9 ps at SS | `make views`, `make views-check` in `make signoff 7` (run record *Make signoff, seventh run*), `4dd30c3` |
| Decision rate, four ports of minimum-size packets | at most 2.0 cycles a decision | 2.00 | bench `workload`, top sign-off in `make signoff 7` |
| Latency, in-order packet | at most 7 core cycles | 6 | same |
| Bench | every run passes | 12 of 12, with the cases of design review V11 to V14, the spill register, and the lane's item 1 and item 2 cases (`apb`, `reset_alone`) | top sign-off in `make signoff 7` (run record *Make signoff, seventh run*), `4dd30c3` |
| Mutants, top | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 | same |
| Coverage | 90% lines and branches | 99.4% lines, 98.5% branches | same |
| Lane cells (logic, buffers and ties aside) | about 23,000 | 22,926 at 20 match entries (28,233 placed) | lane sign-off on the second ECO pass of `make signoff 7` (`runs/lane_signoff_9.txt`), `4dd30c3` with `629a609` (size) |
| Lane start utilization | 58% | 58.4% (taps counted) on the mended lane, 3,807.0 um2 of cells over 6,519.2 um2 | `make lane-targets` in `make signoff 6`, `ae3f902`, and the same in `make signoff 7` |
| Top start utilization | 52% | 53.0% on the frozen outline (53.6% in the placed database) | `make top-targets` in `make signoff 3`; the same in `make signoff 4` |
| Channels between lanes | at most 12 um | 11.93 to 11.95 um | same |
| SLVT share | at most 28% of cells | lane 5.1%, top 6.4%, block 5.5% (placed databases) | same |
| Outline | 2:1 | 355.86 x 177.93 um, 2.000:1 | same |
| Die area, lane / top | at most 6,920 / 63,600 um2 | lane 6,873 um2; top 63,318 um2 (the frozen outline) | lane and top sign-off in `make signoff 4` (run record *Make signoff, fourth run*), `3f8a79e` |
| Power, block at TT on the workload | estimate | 75.6 mW at the top (116.9 mW in `make signoff 4`, a difference not traced), each lane 10.39 mW | top and lane sign-off in `make signoff 7` (run record *Make signoff, seventh run*) |
| Scan chains, shift simulation | every chain shifts | 12 of 12 at the top on the placed databases (2,094 s), 2 of 2 in the lane | `make top-scan-sim`, `make lane-scan-sim` in `make signoff 7` (run record *Make signoff, seventh run*), `4dd30c3` |

The 256x128 SRAMs could not be turned to fit the planned south band (run
record *Turned SRAM trial*), so the floorplan uses the plan's fallback with
upright SRAMs and a 353 x 177 um die.

## Release 1.0

Release 1.0 is commit `9a7fcc6`. `make signoff` from a clean checkout of it
ran to its end on 2026-12-26 (`make signoff 3`, 15,371 s, exit code 1).
The release figures are those of that run (`runs/top_signoff_3.txt`,
`runs/top_release_2.txt`); the targets table above now gives the later
`make signoff 4` where its rows say so. The commits after the release add the
release run's records, bench cases, the
flat-timing judgement and a second ECO pass that `make signoff` does not
run (`make top-eco2`). The ECO scripts that the first pass shares with it
changed as well: the first pass now routes the nets of its clock repairs on
the clock layers, writes its repaired database ahead of detailed routing
and finds a DRT-1231 pin by its escaped name. The top's global route stage
now gives the core clock trunk's H and drops routes of their own
(`FH_TRUNK_ROUTE`, run record *Top, trunk routes*), and the top's ECO
routes every data net again, gives the slew misses that its slew repair
leaves larger drivers and leaves the leaf splits to the global route
stage, so the top that `make signoff` builds after the release differs
from the release top from the global route on. `make signoff 4` ran those
settings from a clean checkout of `3f8a79e` (run record *Make signoff,
fourth run*). The commits after it keep the window SRAM's read clock
40 ps ahead of its region (`TOP_REGION_EARLY_PINS`) and split the leaves
behind balance pads (`ECO_CLOCK_PAD_UPSIZE`), which `make signoff 5` runs
on `bf8b83d` (run record *Make signoff, fifth run*); the commits after
that put repeaters on the long clock nets of the region trees at global
route (`FH_GRT_CLOCK_NET_SLEW`) and M2 blockages along the SRAMs' edges
ahead of the detailed route (`FH_SRAM_EDGE_BLOCKAGE_UM`), run only in a
trial so far (run record *Top, clock repeaters at global route*), and
`make signoff` has not been run at the head of main. The release sign-off
(`signoff run --release`) passes at `fh_lane` with 28 checks
(`runs/lane_release_2.txt`) and fails at `fh_top` on routing, slack, clocks and electrical, with 26 checks passed
(`runs/top_release_2.txt`).

What is closed: the RTL with the design review's V11 to V13 cases on the
bench and V14 measured at line rate, the lane partition signed off with its
release bars and its hand-off views checked, and at the top its DRC, LVS,
static drop (1.935%), die-area goal, gate enables at every gate, the
`rx_clk` targets, the LEF and netlist views, the gate report and the
integration notes (`doc/integration.rst`). What stays open: the top's setup,
hold, slew, clock slew, port-register skew and one router violation, the
core clock's insertion, block skew, sequencer region skew and trunk window,
the top's Liberty views against flat timing, flat setup into lane 3, and
the start utilization of the top. Each stands in `signoff/pending` and in
the open items below.

## Open items

- The top of `make signoff 7` (`4dd30c3`, on the lane of the second ECO
  pass of `629a609`) fails sign-off (`runs/top_signoff_5.txt`): setup
  -73.7 ps at SS on 30 endpoints (-0.743 ns in all), from the sequencer's
  `header_seq` to `op_seq_below`, where `make signoff 4` missed by 30.5 ps
  from the window SRAM's read data; hold -8.5 ps at FF on one endpoint,
  `evt_axis_tready` into the event output's `evt_axis_tkeep[3]`; 6 slew
  pins up to 0.351 ns at SS (12 up to 0.458 ns before); the `core_clk`
  port-register skew 50.4 ps at FF against 50 ps (7 of 368 registers, the
  event output's skid register), while clock slew now passes; and the
  levels check, which found no lane sign-off in that run's build folder for
  the lane GDS, since the second pass's lane was signed off in another
  folder (`runs/lane_signoff_9.txt`) and copied in after the run's own lane
  sign-off; once that lane's sign-off had run in the run's own folder,
  `signoff run --only levels` passed there (`runs/top_levels_5.txt`). The ECO round left hold at -10.9 ps at FF on its own
  parasitics. `core_clk` insertion is 786.6 ps against 600 and the
  sequencer region's skew 81.7 ps against 80; the block skew is met (98.0
  ps). Flat timing fails on the same setup path and on hold -8.7 ps at FF;
  the MAC inputs, now timed from the `rx_clkN` edge at the pin, meet hold
  by 8.3 ps at FF and setup by at least 1,032.9 ps at SS
  (`runs/flat_timing_3.txt`). The top's Liberty views miss flat timing by
  more than 5 ps on 12 receive-port margins of lanes 0 and 1 in each corner
  and mode, up to 25.9 ps at SS. The top's power at TT on the workload
  reads 75.6 mW against 116.9 mW in `make signoff 4`; the cause of that
  difference has not been traced. Rows `signoff_*`, `views_check`,
  `flat_timing`, `clock_*` in `signoff/pending`; run record *Make signoff,
  seventh run*.

- The top of `make signoff 4` failed sign-off (`runs/top_signoff_4.txt`):
  setup -30.5 ps at SS on 26 endpoints, from the window SRAM's read data
  into the sequencer's event count, whose read clock the region balance
  puts at the region's late end; hold -5.3 ps at FF on one scan input; 12
  slew pins up to 0.458 ns at SS, at the far ends of nets that the ECO
  buffered on the extraction and that its full data route then took round
  the crowded rows under the lanes at about twice their span (the ECO
  counts its new nets without wire); 7 clock pins up to 72.3 ps at TT,
  lane 3's steering registers on a leaf that the global route stage left
  whole behind a balance pad. Rows `signoff_*` in `signoff/pending`. Two
  changes on the head of main answer the first and the last
  (`TOP_REGION_EARLY_PINS`, `ECO_CLOCK_PAD_UPSIZE`, run record *Top, window
  SRAM read clock*); a routed trial of the first, through the same ECO,
  read setup -1.0 ps on one endpoint and 6 slew pins up to 0.329 ns, but
  hold -20.3 ps at FF on 8 endpoints, 13 clock pins up to 99.3 ps and 2
  M3 spacing violations at an SRAM edge, with 53 ps more insertion before
  the ECO from a balance target 44.9 ps later at global route whose cause
  is not traced. That target came from the leaf splits of the stream-4
  capture gate's tree, below a 140 um clock net with 183 ps of slew at SS;
  the event output's registers sat below another 137 um net, whose wire
  put them ahead of the port mean at SS and behind it at FF. Repeaters on
  such nets at global route, ahead of the balance (run record *Top, clock
  repeaters at global route*), lowered the target by 27.8 ps, and the
  routed trial before any ECO read hold -12.4 ps at FF on 8 endpoints
  (68 before), 3 clock pins up to 74.2 ps (12), setup -22.5 ps on 14
  endpoints (18) and 55 slew pins (41); its ECO has not been run. The
  M3 spacing misses at the SRAMs' top edges come from vias on the first M2
  track above the edge: a strip on M2 and M3 moved them onto the strip's
  edge (3 in that trial), and the head now blocks M2 alone, which has not
  been routed yet. An ECO pass on kept wires, which would keep the
  wires that the repairs are judged on, stopped twice on DRT-1231 at
  untouched scan-enable pins and was left at 2,254 violations.
- The release top fails sign-off (`runs/top_signoff_3.txt`): setup -96.8 ps
  at SS on 60 endpoints, hold -39.6 ps at FF on 124 endpoints
  (`evt_axis_tready` into the event output's skid registers), 49 slew pins
  up to 0.448 ns at SS, 6 clock pins up to 66.3 ps at TT, port-register skew
  60.6 ps at FF, and one M3 spacing violation. The worst setup path loses
  138 ps to skew inside the sequencer region: its launch register hangs
  below a capture gate and eight balance buffers that the region balance
  added at global route. The ECO's round read -15.7 ps of setup, but it
  counts the nets that it makes as wireless. The hold misses are output
  registers whose setup slack is smaller than the hold they lack at every
  pin of their paths (790 path ends in the ECO): the port's budget (at
  most 500 ps, at least 0 outside) and 5% of OCV on about 1 ns of insertion
  leave no window. On ECO 2 of `top route 8`, the earlier final top, the
  same checks read -127.0 ps, -37.6 ps, 51 slew pins up to 0.570 ns and 3
  clock pins up to 210.9 ps, with port-register skew and routing passing
  (`runs/top_eco_3_signoff.txt`). Rows `signoff_*` in `signoff/pending`.
  After the release, a second ECO pass (`make top-eco2`, outside `make
  signoff`) was tried on the release run's first-pass results: repeaters on
  the long clock nets of the region trees, whose resistive wire gave the
  far loads up to 416 ps of slew and put the event output's registers
  ahead of the port registers' mean at SS and behind it at FF, and
  buffering of every data net over 100 um. Its sign-off (trial 4 of run
  record *Top, second ECO pass with clock repeaters*,
  `runs/top_eco_4_signoff.txt`) read hold -37.8 ps at FF on 29 endpoints
  (124 before) and -6.7 ps at SS, 27 slew pins at SS (49 before) but up to
  0.581 ns at the inputs of hold delay cells that the pass added after its
  slew repair, setup -68.0 ps on 136 endpoints (-2.44 ns; a repair buffer
  that the pass judged without wire), port-register skew within its
  limit, and 3 clock pins at 64.2 ps. Flat setup into the lanes went from
  -189.2 to -58.2 ps, the sequencer region's skew from 97.5 to 58.3 ps, but
  the packet-buffer region's from 75.8 to 97.0 ps, and the packet-buffer
  gate's enable from +18.6 to -50.6 ps at SS. The first pass's results
  therefore stay the top's final ones. A third pass on that trial's
  routed extraction (trial 5, `runs/top_eco_5_signoff.txt`) passed the
  clocks check and read hold -30.5 ps at FF on 6 endpoints and 15 slew
  pins, but setup -56.3 ps on 161 endpoints: each full data route moves
  the wires that the repairs were judged on.
- The core clock misses its insertion (818.5 ps against 600 in `make
  signoff 4`, 982.5 in the release run) and its block skew (133.0 ps
  against 100 in `make signoff 4`, set by the trunk registers at 685.5 ps;
  the gate report and the region skews are met there). In the release run
  the block skew was 228.5 ps against 100, set by the four registers on the ungated trunk
  at 754.0 ps), the sequencer region's skew (97.5 ps against 80) and the
  trunk window (53.3 ps at SS and 42.8 at FF against 40). Three attempts:
  the flow's tree builder under the regional gates (`top route 6`: 900 /
  623 ps), the project's trunk and region balance on placement estimates
  (`top route 7`: 873 / 149 ps before its ECO), and the balance again on
  global-route parasitics with the leaf splits there (`top route 8` and the
  release run: every region within 98 ps, but padded to its latest group
  at 982 ps). The trunk's registers stay at the tree stage's delay, because
  the gates' enable starts at the reset synchronizer and misses setup by
  572 ps when it is delayed with them. What limits insertion is the depth
  of the region trees (about 390 ps from gate to register at the tree
  stage) and the padding to the latest group. Rows `clock_*` and
  `gate_report` in `signoff/pending`.
  A fourth attempt found the cause of the trunk window: the global router
  had taken the H's legs and drops round the crowded rows under the lane
  edge (about 220 um of wire for a 91 um leg, 268 to 329 ps of slew at the
  leg buffers' inputs). With routes of the project's own over the lanes
  (`FH_TRUNK_ROUTE`, run record *Top, trunk routes*), a routed trial from
  the release run's tree database met every gate-report target (window
  19.3 ps at SS and 18.0 ps at FF, every enable met) and the region skews,
  and took insertion to 814.2 ps and block skew to 130.3 ps
  (`runs/gate_report_2.txt`, `runs/clock_targets_2.txt`). The block skew
  is now set by the four trunk registers at 683.9 ps against regions at
  765.9 to 814.2 ps; padding them delays the gate enables, whose least
  slack is 10.9 ps at SS (packet-buffer gate), so the enables need a path
  of their own first. Insertion stays set by the region trees' depth.
- Routing is clean in `make signoff 4`, but the class below came back in
  the window read clock trial's route (4 violations at the descriptor
  SRAM's top edge, before any ECO). In the release run the ECO's detailed
  route left one M3 spacing violation at the descriptor
  SRAM's top edge (`u_core.u_desc.u_macro` and `net19033` at 239.553,
  85.111 um), the class of the two that an earlier form of the second ECO
  pass left on ECO 2 of `top route 8`, and of the one that the second pass
  with clock repeaters left at the packet-buffer SRAM of bank 4: a via's
  M3 enclosure on the M2 track just above an SRAM's top edge, 13 nm from
  the SRAM's M3 obstruction. Two repairs were tried on the second pass's
  database. With the wires of the two nets removed and routed again on
  their guides, the router put the same via elsewhere along the edges (3
  violations). With the wires of 281 more nets, whose pins span a box within
  2 um of a violation, removed as well, the router's first pass left 2,626
  violations, and the run was stopped at 23 GB. Row `signoff_routing`.
- The top's start utilization is 53.0% against 52% on the frozen outline:
  within the 63,600 um2 goal no outline on the row grid gives 52% with 12 um
  channels (row `fh_top_utilization`).
- Flat timing reads setup -107.3 ps at SS in `make signoff 4` on a
  configuration write from `u_apb.bus_addr[0]` into lane 3, and hold
  -5.3 ps at FF on the path that sign-off reads (`runs/flat_timing_2.txt`).
  In the release run it read setup -189.2 ps on a write from
  `u_apb.bus_wdata[2]` into lane 3 (-284.7 ps on ECO 2 of `top route 8`).
  Sign-off times the lane from its Liberty view, whose setup checks are
  scalar at zero input slew, and does not see it. Hold reads -22.8 ps at FF
  on `evt_axis_tready`, as in sign-off. In the release run `make
  flat-timing` printed its figures and ended with 0 whatever its slack.
  Since then it judges them (`scripts/flat_judge.py`, with `make
  flat-judge-selftest` in CI) and fails on a miss, and its row
  `flat_timing` in `signoff/pending` was written by that judgement from the
  release run's summary.
- The top's Liberty views differ from flat timing beyond the 5 ps tolerance
  on the scan ports and the receive ports (`make views-check` in `make
  signoff 4`: 12 of 78 margins at SS, 12 at TT, 7 at FF, up to 58.8 ps on
  `scan_in[7]`; 35, 19 and 7, up to 79.5 ps, in the release run), for the
  same reason: the lane's view has scalar setup and hold checks taken at
  zero input slew. The APB, event and time-count ports agree within 1 ps,
  and the lane's views pass. Row `views_check`.
- Design review V14: the bench measures header waits with four lanes freeing
  at once and with a standby commit among them (worst 11 cycles against 60),
  but never with all five requesters pending together. A probe outside the
  bench, bound into a private build of it, saw at most three pending in the
  12 bench runs and with the standby commit swept over 48 offsets. The bench
  may not reach inside the design (the sign-off's `design` check), so no
  bench case covers it. The design review's argument that all five are
  never pending together is refuted by a bounded search (`make
  free-engine-proof`, a listed miss outside CI): on the sequencer, buffer
  and engine with SRAM data and window flags left free, all five are
  pending 30 cycles after reset. The trace takes a six-cell standby from a
  free descriptor read. With real traffic at line rate (`make
  header-wait`, 24 runs, 19.5 million cycles) at most three were pending
  together and the worst header wait was 16 cycles against 60, but no run
  built the chain of held-back commits that five would need, so the bound
  is not proved. The lane absorbs a header wait of 72 cycles at line rate
  on 64-byte frames, 75 on 9-beat and 82 on 30-beat frames (`make
  lane-cases`), and no frame length from 8 to 40 beats lost a frame below
  74 cycles (run record *Lane, four defects mended on the RTL*), so a wait
  within the 60-cycle budget loses no frame.
- The random stress (`make stress`, run record *Top, random stress with
  output stalls*) ran 232 runs with long and bad frames, losses and output
  stalls that fill the packet buffer. No number was delivered twice,
  delivered inside a gap or skipped. Gaps over numbers whose good copy was
  sent all follow a refused park, a copy lost or closed early in its lane,
  a flush or a late header, which the specification allows. The timer row
  of the specification now says that a header counts as arrived once it is
  decided. The spill register was not reached.
- An overrun of 2^24 or more numbers waits in the one spill register, and a
  second such overrun of another channel while it is taken is freed with its
  numbers unreported. The specification and interface state this as the
  design's limit (design review V13).
- Three mutants survive at the top: the reset term of `regions_running` and
  lane 1's read-side reset handshake, equivalent under the specification
  (the first acts only before the first core reset, the second only while the
  match table is still empty after a core reset), and `timer_expire`'s wrap,
  which needs an output stall of more than 2^23 cycles and is checked outside
  CI by `make timer-wrap`. Run record *Top, mutant check*. The lane's
  check in the release run left three survivors (27 of 30): the write side
  of the same handshake and two in the payload stage. Each was seen at the
  ports under the specification, and the bench cases added after the
  release catch all three (30 of 30 and 20 of 20, `signoff run
  signoff/fh_lane.toml --only design,bench,mutants`). One of them, the
  staging case, rests on reading the crossing FIFO's closing entry as a
  beat of the frame; read as empty, its bound is 8 bytes lower and the
  mutant meets it. The lane's mutant check on the head leaves one more,
  the payload stage's room count one word high, which only shortens the
  header wait that the lane absorbs and still meets the 65-cycle limit of
  the lane case (run record *Lane, four defects mended on the RTL*).
## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `lane/` partition, `top/` block |
| `tb/` | the self-checking top-level testbench; `tb/runs.txt` lists its runs |
| `model/` | the reference model used by the bench, the SRAM behavioural models, and the Murphi models |
| `constraints/` | SDC of each level; the mode (`func`, `shift`) is chosen by `SIGNOFF_MODE` |
| `flow/`, `scripts/` | OpenROAD-flow-scripts settings and the project's hooks: synthesis, floorplan, pins, power grid, scan, placement |
| `signoff/` | sign-off configuration of each level; the `*.limits.toml` files are the locked limits |
| `tests/` | the four-state check, the lane cases (`tests/lane/`, `make lane-cases`), test inputs (`tests/cases/`) and the self-tests of the project's scripts |
| `doc/` | the specification, the interface, the design review |
| `runs/` | run records, report excerpts and pictures |

## Tools

The machine's `signoff` command is the project's sign-off; only its SIGNOFF
PASS counts. The flow needs OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and
KLayout's Python module in `$PYTHON_EXE`. `make model` needs the Debian package
`rumur` and runs outside CI.

## Test command

CI calls:

    make ci

It runs `signoff run signoff/fh_top.toml --only lock,design,bench,mutants`, the
four-state check, the lane testbench's cases (`make lane-cases`: the match-table
write during a parse, frame boundaries across a receive reset, the longest
header wait at line rate, and the receive counters across a receive reset with
skewed Gray bits, about two minutes in Icarus Verilog), the lane flow through
global placement, `signoff run --early`
on each level, the floorplan check, and last `signoff run signoff/fh_top.toml
--only coverage`, the test of the ECO's SPEF filter (`make eco-selftest`) and
the self-test of the flat timing judgement (`make flat-judge-selftest`). The
bench builds in about 15 seconds, and coverage takes about half a minute, the
mutant check about four and a half minutes. On this machine a CI run from a
clean clone took 698 s at `98e2da2`, 851 s at `f51fda6` (beside a
sign-off run), 809 s at `015b678` and 768 s at `8109a7b` (each beside an ECO's
detailed route), and 725 s at `9f55765` (beside a trial's ECO), with an
empty HOME.

Outside CI:

| Target | What it does |
|---|---|
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on both levels and the scripts below, with steps that do not need each other side by side, one log a step in `build/signoff_logs` (4 hours 16 minutes in `make signoff 3`) |
| `make lane-eco`, `make lane-eco-split`, `make lane-views` | the lane's routed ECO in two passes (repairs on the extraction and a route of every data net, then the data nets over 288 ps at SS split into groups behind new buffers, every other wire kept; the second pass alone is `make lane-eco-split`) and its timing views, one corner a session |
| `make top-place`, `make top-cts`, `make top-final`, `make top-eco` | the top's placement with setup repair; trunk and trees; global route with the trunk's own routes (`flow/fh_top/trunk_route.tcl`), the leaf splits, the clock balance and one round of repairs on its parasitics (`flow/fh_top/post_global_route.tcl`), detailed route and GDS; and the timing ECO on the routed top (a round on the extraction with larger drivers for the slew misses that its slew repair leaves and delay cells up the hold paths, the power grid built again, a detailed route of every data net with the clock nets keeping their wires; its own GDS). `ECO_DRY_RUN=1` stops the ECO script before detailed routing, so the target's report and GDS steps then find no database |
| `make top-eco2` | a second timing ECO on the first pass's routed results, outside `make signoff`: repeaters on long clock nets, data nets over 100 um buffered, a round on the extraction, a global route of every net and a detailed route of every data net (run record *Top, second ECO pass with clock repeaters*; not adopted) |
| `make top-supplies`, `make supply-selftest` | supply pins of the ECO database's dont_touch cells, and the check's self-test |
| `make lane-targets`, `make top-targets`, `make target-selftest` | utilization, outline, channels, SLVT, layers, floorplan and scan checks |
| `make lane-scan-sim`, `make top-scan-sim`, `make scan-sim-selftest` | scan shift through every chain |
| `make gate-report`, `make gate-report-selftest` | trunk arrival and enable slack at the six regional gates, SS and FF |
| `make flat-timing`, `make clock-targets`, `make flat-selftest`, `make flat-judge-selftest` | flat timing across the hierarchy, failing on a negative setup or hold slack in any mode and corner with the row `flat_timing` in `signoff/pending`; insertion and skew targets; the self-tests |
| `make views`, `make views-check`, `make views-selftest` | the hand-off views of both levels from the signed-off databases (GDS, LEF, Liberty at SS, TT and FF for func and shift with early copies for hold, netlists, SPEF, SDC) into `build/views`, their checks against the blocks and flat timing, and the checks' self-test |
| `make top-image` | the layout picture of a top database (`TOP_IMAGE_ODB`) into `runs/` at 1,000 pixels; the release picture is `make top-image TOP_IMAGE_ODB=build/fh_top/results/asap7/fh_top/eco/6_final.odb TOP_IMAGE_NAME=release_1` (needs ImageMagick's `convert`) |
| `make forwarding-proof` | the proof that one forwarding register keeps the window current |
| `make model` | the Murphi models (needs `rumur`) |
| `make free-engine-proof` | a search from reset and a k-induction proof that the free engine's five requesters are never pending together (design review V14); both miss on this RTL, the search with a trace at 30 cycles (about two minutes) |
| `make header-wait` | the free engine's pending requests and every header's wait at line rate, in directed and random runs, failing on a wait over 60 cycles or a lost frame (about two minutes to build and four to run) |
| `make stress` | the random stress with output stalls and refused parks and its analysis of every channel's event stream, on the SRAM models that `make function` wrote (seeds, timeouts and stalls from `STRESS_SEEDS`, `STRESS_TIMEOUTS`, `STRESS_STALLS`; about two minutes to build, then about a second a run) |
| `make timer-wrap` | the bench's `timer_wrap` run, a timer gap after an output stall of over 2^23 cycles, on the bench that `make function` built (about two minutes) |
