# Hiunchuli-FH

Hiunchuli-FH is the dual-feed market-data arbiter of a trading SmartNIC, in
ASAP7 at a 1.0 GHz core clock. Four lane partitions (`fh_lane`) take the
receive streams of four 25GbE ports, parse Ethernet, IPv4, UDP and the feed
header, and map each packet to one of 64 channels. The top (`fh_top`) holds the
sequencer, which keeps each channel's window in two 64x64 register files, drops
duplicates, cuts in-order packets straight through, parks early packets in a
32 KB buffer of eight 256x128 SRAMs, flags gaps on timeout, and delivers one
128-bit event stream in sequence order per channel.

## Status

The block is **not signed off**.

The lane gives SIGNOFF PASS with 27 checks, the lock and the die-area goal
among them, in `make signoff 9` on `0ee1a07` (`runs/lane_signoff_11.txt`):
setup +10.1 ps at SS, hold +15.0 ps at FF, slew 0.267 ns at worst, static
drop 0.404%, power 10.44 mW at TT and 22,692 cells.

The top fails sign-off. The latest top sign-off, in a `make signoff` of
`0ee1a07` from a clean checkout, failed on four checks:

| Check | Item | Limit | Measured |
|---|---|---|---|
| slack | setup, func, SS | 0 | -88.8 ps on 66 of 15,495 endpoints (-1.644 ns in all), `u_core.g_lane[0].u_steer.head_valid` to `u_core.u_evt_out.evt_axis_tdata[124]` |
| slack | hold, func and shift, FF | 0 | -2.3 ps on 1 endpoint, `evt_axis_tready` to `u_core.u_evt_out.skid_tid[2]` |
| electrical | slew, func, SS / TT / FF | 0.32 ns | 67 / 64 / 75 pins over, up to 0.622 / 0.561 / 0.529 ns (`place12041/A`), and three more items that the run's summary does not name |
| clocks | slew at register clock pins, func and shift, TT | 60 ps | 61.2 ps on 2 of 6,659 pins (`u_core.u_seq.header_count[22]`) |

Each stands in `signoff/pending` with these figures. That top had the
first ECO pass alone. `make top-eco` now runs a second pass on the first
pass's routed database and extraction. It also loads the typical corner,
gives larger drivers to clock nets with slow pins at TT and moves a driver
to the centre of its loads where its register clock pins stay slow, repairs
slew, setup and hold again, and splits the data nets still over 288 ps at
SS. The second pass has not yet been routed or signed off at the top. `make
signoff 9` ran the lane to sign-off and the top through its route into the
first ECO pass, and a dry run of the second pass on its routed top stopped
before detailed routing (run record *Make signoff, ninth run*).

![Routed top of make signoff 9, before its timing ECO](runs/make_signoff_9.png)

Release 1.0 is commit `9a7fcc6`. Its `make signoff` (`make signoff 3`) gave
SIGNOFF PASS at `fh_lane`, with the release bars as well
(`runs/lane_release_2.txt`), and SIGNOFF FAIL at `fh_top`
(`runs/top_signoff_3.txt`, `runs/top_release_2.txt`). The RTL after the
release mends lane defects found since (run records *Lane, four defects
mended on the RTL* and *Make signoff, eighth run*), and the flows differ
from the release's from the top's global route on.

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and the locked uncertainties
unless a row says otherwise, or from the bench on RTL. Each row names the run
that gave it; the report excerpts are in `runs/`, and trials outside `make
signoff` are listed in `runs/runs.rst`. The top's routed figures come from
two runs. The top sign-off of the `make signoff` of `0ee1a07` gives the
figures of the items that failed there (table under Status). The other
routed rows come from `make signoff 7` (`4dd30c3`), whose top was placed and
routed on the lane views of the lane ECO's first pass, and whose power and
static drop count no current of the four lanes, since its sign-off found no
lane run of the lane GDS in its build folder.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks with the lock and the die-area goal; mutants 28 of 30 and 20 of 20 caught (27 of 30 and 19 of 20 by the top's bench alone) | lane sign-off in `make signoff 9` (`runs/lane_signoff_11.txt`) |
| Lane setup / hold, func and shift | met at SS and FF | setup +10.1 ps at SS (`u_parse.vlan_tagged` to `u_match.channel[1]`), +114.4 ps at TT, +157.7 ps at FF; hold +15.0 ps at FF | same |
| Lane slew | 0.32 ns | 0.267 ns at SS at worst | same |
| Lane `core_clk` / `rx_clk` insertion from the lane pin | 180 ps planned region tree / 350 ps | 168.8 ps / 124.5 ps, mean arrival at the port registers at SS | same |
| Lane clock skew | 80 ps | 20.5 ps | same |
| Lane static drop | 0.5% (the lane's share of 3%) | 0.404% on VDD, 0.380% on VSS | same |
| Lane power at TT on the workload | estimate | 10.44 mW | same |
| Lane DRC, LVS (trace), routing | clean | 0, pass, 0 router violations | same |
| Lane cells (logic, buffers and ties aside) | about 23,000 | 22,692 at 20 match entries (27,983 placed, 4,066.0 um2) | same |
| Lane start utilization | 58% | 58.3% (taps counted) | `make lane-targets` in `make signoff 9` |
| Top timing before detailed routing, core_clk WNS | no worse than -50 ps | +14.1 ps after setup repair on the global route's parasitics (-174.1 ps before it), `scan_en` held low, hold +8.7 ps at FF after its delay cells, 0 overflow | global route stage of `top-final` in `make signoff 9` |
| Top setup / hold, func and shift, routed | met at SS and FF | setup -88.8 ps at SS (66 endpoints, -1.644 ns in all, `u_core.g_lane[0].u_steer.head_valid` to `u_core.u_evt_out.evt_axis_tdata[124]`); hold -2.3 ps at FF on 1 endpoint (`evt_axis_tready` to `u_core.u_evt_out.skid_tid[2]`) | top sign-off in the `make signoff` of `0ee1a07` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL on slack, electrical (slew up to 0.622 ns at SS on 67 pins) and clocks (clock slew 61.2 ps at TT on 2 register clock pins) | same |
| Top sign-off, further checks | SIGNOFF PASS | 25 checks pass, among them routing, static drop, goals, DRC, LVS, grid, equivalence, crossings, bench, gate simulation, coverage and mutants (29 of 30, 18 of 20); `core_clk` port-register skew 50.4 ps at FF against 50 | top sign-off in `make signoff 7` (`runs/top_signoff_5.txt`) |
| Top static drop | 2.5% (the top's share of 3%) | VSS 1.923%, VDD 1.613%, without the lanes' current | same |
| Top routing | no overflow, no violation | 0 overflow at global route (800,639 um), 0 router violations after the route and after the ECO | `make signoff 7` |
| Trunk arrivals at the six gates | within 40 ps | 25.6 ps at SS, 24.4 ps at FF | `make gate-report` in `make signoff 7` (`runs/gate_report_4.txt`) |
| Trunk, pin to gate | 278 to 398 ps | 267.0 to 284.7 ps at SS: the four lane gates (267.0 to 272.9 ps) lie below the range, which the gate report does not judge | same |
| Gate enable setup at each gate's arrival | met | at least +25.9 ps at SS (lane 3), at least +350.7 ps at FF | same |
| `core_clk` insertion / block skew / region skew | 600 / 100 / 80 ps | 786.6 / 98.0 ps; regions seq 81.7, pbuf 30.9, lanes 28.3 ps | `make clock-targets` in `make signoff 7` (`runs/clock_targets_4.txt`), flat, extracted parasitics |
| `rx_clk` insertion / skew | 350 / 80 ps | 142.2 to 142.5 / 12.1 ps inside each lane | same |
| Flat timing, func | met at SS and FF | setup -73.7 ps at SS (the sign-off's path), +70.2 ps at FF; hold +18.7 ps at SS, -8.7 ps at FF; MAC inputs from the `rx_clkN` pin edge: hold +8.3 to +10.1 ps at FF and +52.8 to +63.4 ps at SS, setup at least +1,032.9 ps at SS | `make flat-timing` in `make signoff 7` (`runs/flat_timing_3.txt`) |
| Hand-off views | every check passes | lane: LEF, netlists, GDS and Liberty at SS, TT and FF in both modes within 5 ps of flat timing; top: LEF, netlists and GDS pass, Liberty misses 5 ps on 12 receive-port margins of lanes 0 and 1 in each corner and mode, up to 25.9 ps at SS | `make views`, `make views-check` in `make signoff 7` |
| Decision rate, four ports of minimum-size packets | at most 2.0 cycles a decision | 2.00 | bench `workload`, `signoff run --only lock,design,bench,mutants` at `274e1fe` |
| Latency, in-order packet | at most 7 core cycles | 6 | same |
| Bench | every run passes | 12 of 12 | same |
| Mutants, top | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20 (two mutants set aside by the check's rule and drawn again) | same |
| Lane cases | every case passes | 5 of 5 (`make lane-cases`); header waits of 72, 75, 82 and 80 cycles | `make lane-cases` at `722483f` |
| Coverage | 90% lines and branches | top 99.4% lines, 98.5% branches; lane 100% lines, 99.1% branches | top sign-off in `make signoff 7`, lane sign-off in `make signoff 9` |
| Top start utilization | 52% | 53.0% on the frozen outline (53.7% in the placed database) | `make top-targets` in `make signoff 9` |
| Channels between lanes | at most 12 um | 11.93 to 11.95 um | same |
| SLVT share | at most 28% of cells | lane 4.4%, top 6.3%, block 5.0% (placed databases) | same |
| Outline | 2:1 | 355.86 x 177.93 um, 2.000:1 | same |
| Die area, lane / top | at most 6,920 / 63,600 um2 | lane 6,873 um2; top 63,318 um2 (the frozen outline) | lane sign-off in `make signoff 9`, top sign-off in `make signoff 7` |
| Power, block at TT on the workload | estimate | top 75.6 mW without the lanes (116.9 mW with them in `make signoff 4`) | top sign-off in `make signoff 7` |
| Scan chains, shift simulation | every chain shifts | 12 of 12 at the top on the placed databases, 2 of 2 in the lane | `make top-scan-sim`, `make lane-scan-sim` in `make signoff 9` |

The 256x128 SRAMs could not be turned to fit the planned south band (run
record *Turned SRAM trial*), so the floorplan uses the plan's fallback with
upright SRAMs and a 353 x 177 um die.

## Open items

- The top fails sign-off on setup, hold, data slew and clock slew, with
  the figures of the table under Status (rows `fh_top:*` in
  `signoff/pending`). These misses come from the first ECO pass: its
  repairs count the nets of the cells that it adds as wireless, its route
  of every data net moves the wires on which it judged the rest, and it
  loads no typical corner, where the clock slew is judged. The second pass
  that `make top-eco` now runs is aimed at them and has not yet been routed
  or signed off at the top. In its own view on the routed top of `make
  signoff 9` (a dry run, before detailed routing), its setup repair stopped
  at its 600 iterations with -5.2 ps left on one endpoint and hold stayed at
  -7.5 ps at FF. The two register clock pins over the clock slew limit hang
  on a global-route repeater about 85 um from them, which the larger driver
  alone does not bring under 57 ps at TT. The hold miss from `evt_axis_tready` lies on a path that the port's
  budget (at most 500 ps, at least 0 outside) and 5% OCV on about 0.8 ns
  of insertion leave almost no window.
- The other routed top figures in Targets (static drop, power, routing,
  trunk, clock targets, flat timing and views) come from `make signoff 7`,
  whose top was placed and routed on the lane views of the lane ECO's
  first pass. Its power (75.6 mW) and static drop (1.923% on VSS) count no
  current of the four lanes, about 10.4 mW each.
- In `make signoff 7` the core clock's insertion is 786.6 ps against 600,
  and the sequencer region's skew 81.7 ps against 80
  (`runs/clock_targets_4.txt`); the block skew (98.0 ps) is met. Insertion
  is set by the depth of the region trees, about 390 ps from gate to
  register at the tree stage, and by the padding of
  each region to its latest group (rows `clock_*`).
- Flat timing in `make signoff 7` fails on that run's worst setup path
  (-73.7 ps at SS, `header_seq` into `op_seq_below`) and on hold (-8.7 ps
  at FF). The MAC inputs, timed from the `rx_clkN` edge at the
  block's pin, meet hold by 8.3 ps at FF and setup by at least 1,032.9 ps
  at SS (`runs/flat_timing_3.txt`, row `flat_timing`).
- The top's Liberty views differ from flat timing by more than 5 ps on 12
  receive-port margins of lanes 0 and 1 in each corner and mode, up to
  25.9 ps at SS. The lane's view has scalar setup and hold checks taken at
  zero input slew (row `views_check`).
- The release sign-off (`signoff run --release`) has not run since the
  release.
- The lane's ports are checked for payload order only by the lane cases,
  since the top takes a packet's payload only after its header. The lane's
  sign-off runs four of the cases as a second bench of its coverage and
  mutant checks, and `header_order` catches the two mutants of that logic
  which the top's bench leaves alive: the parser's `header_load` stuck at
  1 in `header_offer` (survivor 0) and the payload stage's first-word flag
  reset to 0 (survivor 99). By the top's bench alone, which is what binds
  at a release, the lane's mutant check catches 27 of 30 and 19 of 20
  (`runs/lane_signoff_11.txt`). The random part of `header_order` counts a
  frame closed early by a full crossing FIFO as a loss (with
  `RX_TRUNCATED`) and compares only the bytes before such a frame's last
  beat, and it checks stamps only for order and a lower bound.
- The other survivors are equivalent under the specification or caught
  outside CI. At the top (`signoff run --only lock,design,bench,mutants`
  at `274e1fe`): lane 1's read-side reset handshake, which acts only while
  the match table is still empty after a core reset, and the wrap of
  `timer_expire`, which needs an output stall of more than 2^23 cycles
  (`make timer-wrap`). In the lane: the write side of the same
  handshake, and the payload stage's room count one word high, which only
  shortens the header wait that the lane absorbs and still meets the lane
  case's 65-cycle limit (run records *Top, mutant check* and *Lane, four
  defects mended on the RTL*).
- Design review V14 is not proved. A bounded search from reset (`make
  free-engine-proof`, a listed miss outside CI), on the sequencer, buffer
  and engine with SRAM data and window flags left free, finds the free
  engine's five requesters pending together 30 cycles after reset. With
  real traffic at line rate (`make header-wait`, 24 runs, 19.5 million
  cycles) at most three were pending together and the worst header wait
  was 16 cycles against 60, but no run built the chain of held-back
  commits that five would need. The lane absorbs a header wait of 72
  cycles at line rate on 64-byte frames, 75 on 9-beat and 82 on 30-beat
  frames (`make lane-cases`), so a wait within the 60-cycle budget loses
  no frame.
- The random stress (`make stress`, run record *Top, random stress with
  output stalls*) ran 232 runs. No number was delivered twice, delivered
  inside a gap or skipped, and every gap over a number whose good copy was
  sent follows a refused park, a copy lost or closed early in its lane, a
  flush or a late header, which the specification allows. The spill
  register was not reached.
- An overrun of 2^24 or more numbers waits in the one spill register, and a
  second such overrun of another channel while it is taken is freed with
  its numbers unreported. The specification and interface state this as
  the design's limit (design review V13).
- The top's start utilization is 53.0% against 52% on the frozen outline.
  Within the 63,600 um2 die-area goal no outline on the row grid gives 52%
  with 12 um channels (row `fh_top_utilization`).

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
four-state check, the lane testbench's cases (`make lane-cases`, about three
minutes in Icarus Verilog), the lane flow through global placement, `signoff
run --early` on each level, the floorplan check, and last `signoff run
signoff/fh_top.toml --only coverage`, the test of the ECO's SPEF filter (`make
eco-selftest`) and the self-test of the flat timing judgement (`make
flat-judge-selftest`). The bench builds in about 15 seconds, coverage takes
about half a minute and the mutant check about four and a half minutes. A CI
run from a clean clone with an empty HOME took 844 s at `722483f`, beside a
`make signoff` run.

The lane cases drive the partition's ports, and `counter_reset` also skews
the receive counters' Gray bits inside the lane, so it is built only with
`FH_LANE_CASES_INSIDE`, which `make lane-cases` defines. A monitor in every
case checks that a packet's first payload beat is offered only after its
header. The lane's sign-off builds the bench in Verilator without that
define and runs the other four cases as a second bench of its coverage and
mutant checks.

| Case | What it checks |
|---|---|
| `match_race` | a match-table write while a frame is parsed: the frame comes out on its old channel or not at all |
| `rx_reset_boundary` | frame boundaries across a receive reset |
| `header_wait` | the longest header wait that the lane absorbs at line rate without a loss |
| `counter_reset` | the receive counters across a receive reset, with skewed Gray bits |
| `header_order` | two frames back to back with the first header held and `pld_ready` high, the second of 9 to 16 beats, with and without a tag; then 200,000 cycles with `hdr_ready` and `pld_ready` at random, every header field and payload byte checked |

Outside CI:

| Target | What it does |
|---|---|
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on both levels and the scripts below, with steps that do not need each other side by side, one log a step in `build/signoff_logs` (4 hours 38 minutes in `make signoff 7`) |
| `make lane-eco`, `make lane-eco-split`, `make lane-views` | the lane's routed ECO in two passes, both with `scan_en` held low for setup (repairs on the extraction and a route of every data net, then repairs on that route's extraction and the data nets over 288 ps at SS split into groups behind new buffers, every other wire kept; the second pass alone is `make lane-eco-split`) and its timing views, one corner a session |
| `make top-place`, `make top-cts`, `make top-final`, `make top-eco`, `make top-eco-fix` | the top's placement with setup repair; trunk and trees; global route with the trunk's own routes (`flow/fh_top/trunk_route.tcl`), the leaf splits, the clock balance and one round of repairs on its parasitics (`flow/fh_top/post_global_route.tcl`), detailed route and GDS; and the timing ECO on the routed top in two passes. The first pass (variant `eco1`) makes a round on the extraction with larger drivers for the slew misses that its slew repair leaves and delay cells up the hold paths, builds the power grid again and routes every data net again, the clock nets keeping their wires. The second pass (variant `eco`, the top's final results; alone `make top-eco-fix`) reads the first pass's database and extraction, gives larger drivers to clock nets with a pin over 57 ps at TT, moves the driver of a net whose register clock pins stay over 57 ps to the centre of its loads, repairs slew, setup and hold again, splits the data nets still over 288 ps at SS into groups behind new buffers, keeps every other wire and routes the changed nets alone; its own GDS. `ECO_DRY_RUN=1` stops the ECO script before detailed routing, so the target's report and GDS steps then find no database |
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
