# Hiunchuli-FH

Hiunchuli-FH is the dual-feed market-data arbiter of a trading SmartNIC, in
ASAP7 at a 1.0 GHz core clock. Four lane partitions (`fh_lane`) take the
receive streams of four 25GbE ports, parse Ethernet, IPv4, UDP and the feed
header, and map each packet to one of 64 channels. The top (`fh_top`) holds the
sequencer, which keeps each channel's window in two 64x64 register files, drops
duplicates, cuts in-order packets straight through, parks early packets in a
32 KB buffer of eight 256x128 SRAMs, flags gaps on timeout, and delivers one
128-bit event stream in sequence order per channel.

The block is **not signed off**. The lane partition gives SIGNOFF PASS on
its own against the limits locked at RTL freeze, also with the release bars
(`runs/lane_release_1.txt`). The top was built again as `top route 8` (run
record *Top, clock balance and repairs at global route*): the placement on
the frozen outline, the project's trunk and trees, then the leaf splits, the
region balance, the lane delays and one round of timing repairs on the
global route's parasitics, and one detailed route. Its second timing ECO, ECO 2 (run
record *Top, ECO on the extraction and estimates*), splits the clock nets
with slow register pins and pads hold up each path where setup has room.
The top fails sign-off on setup (-127.0 ps at SS), hold at the event
stream's `evt_axis_tready` (-37.6 ps at FF), slew (51 pins), and clock slew
(3 pins at TT, 45 before). Port-register skew, static drop, DRC, LVS and
routing pass. `make signoff` has not run to its end on one commit; the top
of this record was built step by step in clones. The release section and
the open items below say what stands.

![Routed top of top route 8, after its ECO 2](runs/top_eco_3.png)

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and the locked uncertainties
unless a row says otherwise, or from the bench on RTL. Each row names the run
that gave it; the run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane setup / hold, func and shift | met at SS and FF | +23.1 ps at SS / +11.1 ps at FF | lane sign-off in `make signoff 2` (`runs/lane_signoff_3.txt`), as in *Lane, routed ECO and sign-off* |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks with the lock and the die-area goal, and 28 with the release bars; mutants 27 of 30 caught | lane sign-off 4 (`runs/lane_signoff_4.txt`) and the release run (`runs/lane_release_1.txt`), on the lane of `make signoff 2` |
| Lane `core_clk` / `rx_clk` insertion from the lane pin | 180 ps planned region tree / 350 ps | 168 ps / 118 ps mean | same |
| Lane clock skew | 80 ps | 22.3 ps | same |
| Lane static drop | 0.5% (the lane's share of 3%) | 0.365% | lane sign-off 4 |
| Top static drop | 2.5% (the top's share of 3%) | VSS 1.934% at the sequencer's window register file, VDD 1.626% (2.569% on VSS on `top route 7`, before the M8 and M9 change) | sign-off of `top route 8` after its ECO 2 (`runs/top_eco_3_signoff.txt`) |
| Lane DRC, LVS (trace), routing | clean | 0, pass, 0 router violations | same |
| Top timing before detailed routing, core_clk WNS | no worse than -50 ps | -77.5 ps after the tree with `scan_en` held low (one endpoint, `u_lane3/scan_in[0]`); -37.3 ps after the repairs on the global route's parasitics | tree and global route of `top route 8` (*Top, clock balance and repairs at global route*) |
| Top setup / hold, func and shift, routed | met at SS and FF | after ECO 2: setup -127.0 ps at SS (52 endpoints, -1.384 ns in all, lane 0's steering into the event output through an ECO wire buffer); hold -1.7 ps at SS, -17.4 ps at TT, -37.6 ps at FF (48 endpoints, `evt_axis_tready` into the event output's keep registers). After the first ECO: setup -142.5 ps (327 endpoints), hold -56.1 ps at FF. Before either: setup -71.4 ps (72 endpoints), hold -78.0 ps at FF (116 endpoints) | sign-off of `top route 8` after its ECO 2 (`runs/top_eco_3_signoff.txt`) and after its first (`runs/top_route_8_signoff.txt`); before the ECO, the same sign-off run in a clone on the routed database |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical (51 slew pins up to 0.570 ns at SS), clocks (3 clock pins up to 210.9 ps at TT; port-register skew passes); static drop, die-area goal, DRC, LVS, routing, grid, equivalence, crossings, bench, gate simulation and mutants pass, 26 checks in all | sign-off of `top route 8` after its ECO 2 (`runs/top_eco_3_signoff.txt`) |
| Top routing | no overflow, no violation | 0 overflow at global route (796,182 um), 0 router violations after the route and after each ECO | `top route 8` and its ECOs |
| Trunk arrivals at the six gates | within 40 ps | 56.9 ps at SS, 46.1 ps at FF after ECO 2, which kept the trunk's wires; 55.7 / 45.2 ps after the first, 56.6 / 46.0 ps before either. The band gates arrive 20 to 38 ps before the lane gates | `make gate-report` on `top route 8` after its ECOs and before them |
| Trunk, pin to gate | 300 ps planned | 359.2 to 397.5 ps at SS after ECO 2 | same |
| Gate enable setup at each gate's arrival | met | at least +16.4 ps at SS (packet-buffer gate), at least +372.7 ps at FF, after ECO 2; lane 3 +73.6 ps at SS | same |
| `core_clk` insertion / block skew / region skew | 600 / 100 / 80 ps | after ECO 2, 1,071.3 / 316.7 ps, the four trunk registers at 754.6 ps setting the block skew; regions seq 126.1 (the leaf splits moved the event clock's leaf driver), pbuf 56.7, lanes 25.1 ps. After the first ECO 1,018.4 / 263.6 ps, seq 71.6, pbuf 58.2 ps | `make clock-targets` on `top route 8` after its ECOs, flat, extracted parasitics |
| `rx_clk` insertion / skew | 350 / 80 ps | 135.8 to 136.1 / 10.4 ps inside each lane | `make clock-targets` on `top route 8` after its ECO 2, boundary nets annotated on both sides |
| Flat timing, func | met at SS and FF | setup -284.7 ps at SS (a configuration write into lane 3 over a 75.6 fF net, which sign-off's lane view checks at zero input slew), +63.3 ps at FF; hold -1.7 ps at SS, -36.5 ps at FF; lane-boundary nets annotated on both sides. After the first ECO: setup -156.1 ps, hold -47.4 ps at FF | `make flat-timing` on `top route 8` after its ECO 2, and after its first |
| Decision rate, four ports of minimum-size packets | at most 2.0 cycles a decision | 2.00 | bench `workload` |
| Latency, in-order packet | at most 7 core cycles | 6 | bench `workload` |
| Bench | every run passes | 12 of 12, with the cases of design review V11 to V14 and the spill register | `make function` at `161bd49` |
| Mutants, top | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 | `make function` at `161bd49` |
| Coverage | 90% lines and branches | 99.2% lines, 98.0% branches | `make coverage` in CI |
| Lane cells (logic, buffers and ties aside) | about 23,000 | 22,650 at 20 match entries | lane sign-off (size) |
| Lane start utilization | 58% | 58.4% (taps counted) | `make lane-targets` |
| Top start utilization | 52% | 53.0% on the frozen outline with the V13 RTL (53.6% in the placed database); 52.4% before the V13 change | `make top-targets` on a placement at `f315b02` (frozen outline); `make signoff 2` |
| Channels between lanes | at most 12 um | 11.93 to 11.95 um | same |
| SLVT share | at most 28% of cells | lane 5.1%, top 5.4%, block 5.2% (placed databases) | `make top-targets` in `make signoff 2` |
| Outline | 2:1 | 355.86 x 177.93 um, 2.000:1 | `make top-targets` in `make signoff 2` |
| Die area, lane / top | at most 6,920 / 63,600 um2 | lane 6,873 um2; top 63,318 um2 (355.86 x 177.93 um, the frozen outline) | lane sign-off 4; sign-off of `top route 8` after its ECO 2 |
| Scan chains, shift simulation | every chain shifts | 12 of 12 at the top on the placed databases (2,585 s), 2 of 2 in the lane (`make signoff 2`); 12 of 12 on the ECO databases of `top sign-off 2` (2,636 s) | `make top-scan-sim`, `make lane-scan-sim` |

The 256x128 SRAMs could not be turned to fit the planned south band (run
record *Turned SRAM trial*), so the floorplan uses the plan's fallback with
upright SRAMs and a 353 x 177 um die.

## Release 1.0

Release 1.0 has not been made. The release run (`signoff run --release`),
in which nothing may stay open, passes at `fh_lane` at commit `6cd6de4`
(`runs/lane_release_1.txt`, 28 checks) and fails at `fh_top` at commit
`46e1e1c` on slack, clock slew and slew, with 27 checks passed
(`runs/top_release_1.txt`), for the reasons in the open list below. The top
after its ECO 2 fails the plain sign-off on the same three checks
(`runs/top_eco_3_signoff.txt`), so the release run was not repeated on it.
`make signoff` from a clean checkout of one commit has not run to its end,
so no commit stands as the release.

What is closed: the RTL with the design review's V11 to V14 cases on the
bench, the lane partition signed off with its release bars, and at the top
its port-register skew, DRC, LVS, routing, its static drop (1.934% on VSS)
and its die-area goal. What stays open: the top's setup, hold, slew and
clock slew, the core clock's insertion, block skew, sequencer region skew
and trunk window, the start utilization of the top, and the full `make
signoff` run.

## Open items

- The top fails sign-off after ECO 2 of `top route 8`
  (`runs/top_eco_3_signoff.txt`): setup -127.0 ps at SS on 52 endpoints,
  hold -37.6 ps at FF on 48 endpoints (`evt_axis_tready` into the event
  output's keep registers), 51 slew pins up to 0.570 ns at SS, and 3 clock
  pins up to 210.9 ps at TT. Before any ECO the same checks read -71.4 ps
  of setup and -78.0 ps of hold at FF. The ECO's round on the extraction
  ended at -29.1 ps, but it counts the nets that it makes as wireless, and
  its wire buffers on long nets were too weak for the wire they kept
  (`wire18979`, a BUFx2 on 57 fF). A second round on estimates for the
  changed nets and the extraction of the rest read those nets better, but
  its global routes stopped or left 358 router violations (run record *Top,
  ECO on the extraction and estimates*). A second pass (`make top-eco2`) on
  ECO 2's extraction, which sees those nets with their wires, read setup
  -70.9 ps on 135 endpoints, hold -39.4 ps at FF and 20 slew pins up to
  0.336 ns, but left two M3 spacing violations at SRAM edges
  (`runs/top_eco_3_pass2_signoff.txt`), so ECO 2 stays the final top. The
  hold misses are output registers whose setup slack is smaller than the
  hold they lack, at every pin of their paths: the
  port's budget (at most 500 ps, at least 0 outside) and 5% of OCV on about
  1 ns of insertion leave no window. Rows `signoff_*` in `signoff/pending`.
- The core clock misses its insertion (1,071 ps against 600), its block skew
  (317 ps against 100, set by the four registers on the ungated trunk at
  755 ps), the sequencer region's skew (126 ps against 80, after ECO 2
  moved the event clock's leaf driver) and the trunk window (56.9 ps at
  SS against 40). After the first ECO they read 1,018, 264, 72 and 55.7 ps.
  Three attempts:
  the flow's tree builder under the regional gates (`top route 6`: 900 /
  623 ps), the project's trunk and region balance on placement estimates
  (`top route 7`: 873 / 149 ps before its ECO), and the balance again on
  global-route parasitics (`top route 8`: every region within 72 ps, but
  padded to its latest group at 981 ps). The trunk's registers stay at the
  tree stage's delay, because the gates' enable starts at the reset
  synchronizer and misses setup by 572 ps when it is delayed with them. What
  limits insertion is the depth of the region trees (about 390 ps from gate
  to register at the tree stage) and the padding to the latest group. Rows
  `clock_*` and `gate_report` in `signoff/pending`.
- Clock slew: 3 clock pins up to 210.9 ps at TT against 60 ps, the worst at
  `u_core.u_seq.header_seq[252]`, after ECO 2's leaf splits (45
  pins before). The group of sinks that stays on a split net's driver can
  still lie far from it, and three slow nets were left whole because a pad
  buffer of the region balance feeds them. The splits now also run at global
  route, in place of the earlier rule there, but no run has built the top
  with them yet.
- The top's start utilization is 53.0% against 52% on the frozen outline:
  within the 63,600 um2 goal no outline on the row grid gives 52% with 12 um
  channels (row `fh_top_utilization`).
- `make signoff` has not run to its end on one commit. In this record the
  lane's results are those of `make signoff 2` and the top was built step by
  step in a clone at the scripts of this commit.
- The top's Liberty views differ from flat timing beyond the 5 ps tolerance
  on the scan ports and the receive ports, because the lane's Liberty view
  has scalar setup and hold checks taken at zero input slew (`make
  views-check`). The lane's views pass.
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
  is not proved.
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
  CI by `make timer-wrap`. Run record *Top, mutant check*.
- The second ECO pass (`make top-eco2`) reached its end once, on ECO 2's
  results, with two router violations at SRAM edges, and `make signoff`
  leaves it out. Both are M2-to-M3 vias on the M2 track just above the top
  edge of an SRAM (y = 85.131 um), whose M3 enclosure ends 13 nm from the
  SRAM's M3 obstruction. Two repairs were tried on that database. With the
  wires of the two nets removed and routed again on their guides, the router
  put the same via elsewhere along the edges (3 violations). With the wires
  of 281 more nets, whose pins span a box within 2 um of a violation, removed
  as well, the router's first pass left 2,626 violations, and the run was
  stopped while it used 23 GB beside the release run.
- Flat timing reads setup -284.7 ps at SS on a configuration write from
  `u_apb.bus_wdata[2]` into lane 3, over a 75.6 fF net with 596.8 ps on the
  wire. Sign-off times the lane from its Liberty view, whose setup checks
  are scalar at zero input slew, and does not see it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `lane/` partition, `top/` block |
| `tb/` | the self-checking top-level testbench; `tb/runs.txt` lists its runs |
| `model/` | the reference model used by the bench, the SRAM behavioural models, and the Murphi models |
| `constraints/` | SDC of each level; the mode (`func`, `shift`) is chosen by `SIGNOFF_MODE` |
| `flow/`, `scripts/` | OpenROAD-flow-scripts settings and the project's hooks: synthesis, floorplan, pins, power grid, scan, placement |
| `signoff/` | sign-off configuration of each level; the `*.limits.toml` files are the locked limits |
| `tests/` | the four-state check, test inputs (`tests/cases/`) and the self-tests of the project's scripts |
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
four-state check, the lane flow through global placement, `signoff run --early`
on each level, the floorplan check, and last `signoff run signoff/fh_top.toml
--only coverage`, and the test of the ECO's SPEF filter (`make
eco-selftest`). The bench builds in about 15 seconds, and coverage takes
about half a minute, the mutant check about four and a half minutes. On this
machine a CI run from a clean clone took 624 s at `6fcac18`.

Outside CI:

| Target | What it does |
|---|---|
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on both levels and the scripts below, with steps that do not need each other side by side, one log a step in `build/signoff_logs` (hours) |
| `make lane-eco`, `make lane-views` | the lane's routed ECO and its timing views, one corner a session |
| `make top-place`, `make top-cts`, `make top-final`, `make top-eco` | the top's placement with setup repair; trunk and trees; global route with the leaf splits, the clock balance and one round of repairs on its parasitics (`flow/fh_top/post_global_route.tcl`), detailed route and GDS; and the timing ECO on the routed top (clock nets with slow register pins split, a round on the extraction with delay cells up the hold paths, the power grid built again, a detailed route that keeps every untouched net's wires; its own GDS). `ECO_DRY_RUN=1` stops the ECO script before detailed routing, so the target's report and GDS steps then find no database |
| `make top-eco2` | a second ECO pass on the first pass's results, without clock repairs and without a global route of every net; not part of `make signoff` |
| `make top-supplies`, `make supply-selftest` | supply pins of the ECO database's dont_touch cells, and the check's self-test |
| `make lane-targets`, `make top-targets`, `make target-selftest` | utilization, outline, channels, SLVT, layers, floorplan and scan checks |
| `make lane-scan-sim`, `make top-scan-sim`, `make scan-sim-selftest` | scan shift through every chain |
| `make gate-report`, `make gate-report-selftest` | trunk arrival and enable slack at the six regional gates, SS and FF |
| `make flat-timing`, `make clock-targets`, `make flat-selftest` | flat timing across the hierarchy; insertion and skew targets |
| `make views`, `make views-check`, `make views-selftest` | the hand-off views of both levels from the signed-off databases (GDS, LEF, Liberty at SS, TT and FF for func and shift with early copies for hold, netlists, SPEF, SDC) into `build/views`, their checks against the blocks and flat timing, and the checks' self-test |
| `make forwarding-proof` | the proof that one forwarding register keeps the window current |
| `make model` | the Murphi models (needs `rumur`) |
| `make free-engine-proof` | a search from reset and a k-induction proof that the free engine's five requesters are never pending together (design review V14); both miss on this RTL, the search with a trace at 30 cycles (about two minutes) |
| `make header-wait` | the free engine's pending requests and every header's wait at line rate, in directed and random runs, failing on a wait over 60 cycles or a lost frame (about two minutes to build and four to run) |
| `make stress` | the random stress with output stalls and refused parks and its analysis of every channel's event stream, on the SRAM models that `make function` wrote (seeds, timeouts and stalls from `STRESS_SEEDS`, `STRESS_TIMEOUTS`, `STRESS_STALLS`; about two minutes to build, then about a second a run) |
| `make timer-wrap` | the bench's `timer_wrap` run, a timer gap after an output stall of over 2^23 cycles, on the bench that `make function` built (about two minutes) |
