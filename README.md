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
its own against the limits locked at RTL freeze (`runs/lane_signoff_4.txt`).
The top was built again on the present RTL, with the design review's V13
change, and with a core clock whose trunk, SRAM leaves and region balance
are the project's own (`top route 7`, run record *Top, clock structure by
the project's scripts*). Its timing ECO ran to its end and the routed,
repaired top was signed off by hand (`runs/top_route_7_signoff.txt`). It
passes DRC, LVS, routing, grid, equivalence and the bench among its checks,
and fails on slack (-52.0 ps setup at SS, -71.8 ps hold at FF), slew, clock
slew and port skew, static drop on VSS (2.569% against 2.5%), and the die
area goal (63,703 um2 against 63,600 um2, since the floorplan grew with the
V13 RTL; the outline is now fixed at its frozen size). The clock
targets are still missed. `make signoff` has not yet run to its end on one
commit; the top of this record was built step by step in a clean clone. The
open items below say what stands.

![Routed top of top route 7, before its ECO](runs/top_route_7.png)

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and the locked uncertainties
unless a row says otherwise, or from the bench on RTL. Each row names the run
that gave it; the run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane setup / hold, func and shift | met at SS and FF | +23.1 ps at SS / +11.1 ps at FF | lane sign-off in `make signoff 2` (`runs/lane_signoff_3.txt`), as in *Lane, routed ECO and sign-off* |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks with the lock and the die-area goal; mutants 27 of 30 caught | lane sign-off 4 (`runs/lane_signoff_4.txt`), on the lane of `make signoff 2` |
| Lane `core_clk` / `rx_clk` insertion from the lane pin | 180 ps planned region tree / 350 ps | 168 ps / 118 ps mean | same |
| Lane clock skew | 80 ps | 22.3 ps | same |
| Lane static drop | 0.5% (the lane's share of 3%) | 0.365% | lane sign-off 4 |
| Top static drop | 2.5% (the top's share of 3%) | VSS 2.569% at the sequencer's window register file (VDD within the limit); 4.16% / 3.74% in `top sign-off 2` on the earlier grid | `top route 7` after its ECO, signed off by hand (`runs/top_route_7_signoff.txt`) |
| Lane DRC, LVS (trace), routing | clean | 0, pass, 0 router violations | same |
| Top placed timing, core_clk WNS | no worse than -50 ps | +0.1 ps after the flow's repair at placement, and +0.1 ps after the tree with `scan_en` held low | placement and tree of `top route 7` (*Top, clock structure by the project's scripts*) |
| Top setup / hold, func and shift, routed | met at SS and FF | setup -52.0 ps at SS (95 endpoints, -1.257 ns in all, lane 3's steering into the event output); hold -21.3 ps at SS, -52.2 ps at TT, -71.8 ps at FF (168 endpoints, `evt_axis_tready` into the event output's skid registers) | `top route 7` after its ECO, signed off by hand (`runs/top_route_7_signoff.txt`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, electrical (34 slew pins up to 0.364 ns at SS), clocks (78 clock pins up to 191.4 ps at TT, port skew 179.3 ps), ir and the die-area goal; DRC, LVS, grid, routing, equivalence, crossings, bench, gate simulation and mutants as listed in the record | `top route 7` after its ECO, signed off by hand (`runs/top_route_7_signoff.txt`) |
| Top routing | no overflow, no violation | 0 overflow at global route (790,375 um), 0 router violations after the route and after the ECO | `top route 7` and its ECO |
| Trunk arrivals at the six gates | within 40 ps | 66.7 ps at SS, 58.7 ps at FF after the ECO, whose new route of the trunk made the east leg late; 40.5 / 36.0 ps before it (135.5 / 126.5 ps on `top route 6`) | `make gate-report` on `top route 7` after and before its ECO |
| Trunk, pin to gate | 300 ps planned | 335.5 to 384.0 ps at SS after the ECO | same |
| Gate enable setup at each gate's arrival | met | at least +52.5 ps at SS (packet-buffer gate), at least +402.7 ps at FF, after the ECO; lane 3 +59.5 ps at SS (-22.8 ps on `top route 6`) | same |
| `core_clk` insertion / block skew / region skew | 600 / 100 / 80 ps | after the ECO 949.9 / 247.1 ps, seq 247.1, pbuf 97.5, lanes 25.1 ps; before it 873.1 / 149.4 ps, seq 147.1, pbuf 107.6 ps (900 / 623; 419, 238 on `top route 6`) | `make clock-targets` on `top route 7`, flat, extracted parasitics |
| `rx_clk` insertion / skew | 350 / 80 ps | 135.7 / 10.4 ps inside each lane | `make clock-targets` on `top route 7`, boundary nets annotated on both sides |
| Flat timing, func | met at SS and FF | setup -52.0 ps at SS, +151.9 ps at FF; hold -17.5 ps at SS, -83.6 ps at FF; lane-boundary nets annotated on both sides | `make flat-timing` on `top route 7` after its ECO |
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
| Die area, lane / top | at most 6,920 / 63,600 um2 | lane 6,873 um2; top 63,318 um2 on the frozen outline (355.86 x 177.93 um, placed at `f315b02`), 63,703 um2 on `top route 7`, whose floorplan grew with the V13 RTL | lane sign-off 4; `make top-targets` at `f315b02`; `runs/top_route_7_signoff.txt` |
| Scan chains, shift simulation | every chain shifts | 12 of 12 at the top on the placed databases (2,585 s), 2 of 2 in the lane (`make signoff 2`); 12 of 12 on the ECO databases of `top sign-off 2` (2,636 s) | `make top-scan-sim`, `make lane-scan-sim` |

The 256x128 SRAMs could not be turned to fit the planned south band (run
record *Turned SRAM trial*), so the floorplan uses the plan's fallback with
upright SRAMs and a 353 x 177 um die.

## Open items

- The top fails sign-off after the ECO of `top route 7`
  (`runs/top_route_7_signoff.txt`): setup -52.0 ps at SS on 95 endpoints,
  hold -71.8 ps at FF on 168 endpoints (`evt_axis_tready` into the event
  output's skid registers, whose clock the ECO's port-register delay cells
  moved), 34 slew pins up to 0.364 ns, 78 clock pins up to 191.4 ps at TT,
  port skew 179.3 ps, and static drop on VSS of 2.569% against 2.5% at the
  sequencer's window register file. Its die, 356.94 x 178.47 um, broke the
  63,600 um2 goal, because the floorplan still sized the outline from the
  cells and the V13 RTL added 236 um2 of them. The outline is now fixed at
  the frozen 355.86 x 177.93 um (`TOP_DIE_HEIGHT`). A placement on it
  (`make top-place` and `make top-targets` at `f315b02`) meets the die-area
  goal, the 2:1 outline and the 12 um channels, and misses the 52% start
  utilization at 53.0%. Both limits cannot hold with the V13 cells: the
  largest outline on the row grid within 63,600 um2 (356.4 x 178.2 um) gives
  52.8%, still over the rounding, and widens the lane channels past 12 um.
  Rows `signoff_*` and `fh_top_utilization` in `signoff/pending`.
- The core clock misses its targets (rows `clock_*` and `gate_report` in
  `signoff/pending`). Two attempts so far: the flow's tree builder under the
  regional gates (`top route 6`: insertion 900 ps, block skew 623 ps), and the
  project's trunk, SRAM leaves and region balance on placement estimates (`top
  route 7`: 873 / 149 ps before the ECO, 950 / 247 ps after it). Routed and
  extracted, every register's clock came 70 to 178 ps later than the tree
  stage's estimate, unevenly, and the ECO's clock repairs (leaf splits and
  port-register delay cells) then added skew. Next: pad the regions again on
  global-route parasitics, shorten the region trees, and drop the ECO's
  port-register delay cells.
- The trunk's arrivals at the gates spread 40.5 ps at SS on `top route 7`
  and 66.7 ps after its ECO, which routes every net again, the trunk too, and
  made the east leg 30 ps late. The trunk's routes must be kept through the
  ECO before its legs can be sized from a routed trial.
- `make signoff` has not run to its end on one commit. In this record the
  lane was signed off on its database of `make signoff 2` and the top was
  built step by step in a clean clone.
- The top's Liberty views differ from flat timing beyond the 5 ps tolerance
  on the scan ports (up to 129 ps) and the receive ports (up to 12.4 ps at
  SS), because the lane's Liberty view has scalar setup and hold checks taken
  at zero input slew (`make views-check`, on the databases of `make signoff
  2`). The lane's views pass.
- Design review V14: the bench measures header waits with four lanes freeing
  at once and with a standby commit among them (worst 11 cycles against 60),
  but never with all five requesters pending together.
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
- An earlier note said that the lane's clock pins stand half outside the
  lane's die. The lane's ECO database was read again: both pins lie inside
  the die on the M5 track at x = 39.516 um, as in the LEF abstract.
- The second ECO pass (`make top-eco2`) has no run that reached its end with
  its present settings, and `make signoff` leaves it out.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` wrappers, `lane/` partition, `top/` block |
| `tb/` | the self-checking top-level testbench; `tb/runs.txt` lists its runs |
| `model/` | the reference model used by the bench, the SRAM behavioural models, and the Murphi models |
| `constraints/` | SDC of each level; the mode (`func`, `shift`) is chosen by `SIGNOFF_MODE` |
| `flow/`, `scripts/` | OpenROAD-flow-scripts settings and the project's hooks: synthesis, floorplan, pins, power grid, scan, placement |
| `signoff/` | sign-off configuration of each level; the `*.limits.toml` files are the locked limits |
| `tests/` | the four-state check and test inputs (`tests/cases/`) |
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
--only coverage`. The bench builds in about 15 seconds, and coverage takes
about half a minute, the mutant check about four and a half minutes. On this
machine a CI run from a clean clone took 13 minutes.

Outside CI:

| Target | What it does |
|---|---|
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on both levels and the scripts below, with steps that do not need each other side by side, one log a step in `build/signoff_logs` (hours) |
| `make lane-eco`, `make lane-views` | the lane's routed ECO and its timing views, one corner a session |
| `make top-place`, `make top-cts`, `make top-final`, `make top-eco` | the top's placement with setup repair; trunk and trees; global route with the leaf splits, the clock balance and one round of repairs on its parasitics (`flow/fh_top/post_global_route.tcl`), detailed route and GDS; and the timing ECO on the routed top (a round on the extraction, the power grid built again, a detailed route that keeps the clock nets' wires; its own GDS). `ECO_DRY_RUN=1` stops the ECO script before detailed routing, so the target's report and GDS steps then find no database |
| `make top-eco2` | a second ECO pass on the first pass's results, without clock repairs and without a global route of every net; not part of `make signoff` |
| `make top-supplies`, `make supply-selftest` | supply pins of the ECO database's dont_touch cells, and the check's self-test |
| `make lane-targets`, `make top-targets`, `make target-selftest` | utilization, outline, channels, SLVT, layers, floorplan and scan checks |
| `make lane-scan-sim`, `make top-scan-sim`, `make scan-sim-selftest` | scan shift through every chain |
| `make gate-report`, `make gate-report-selftest` | trunk arrival and enable slack at the six regional gates, SS and FF |
| `make flat-timing`, `make clock-targets`, `make flat-selftest` | flat timing across the hierarchy; insertion and skew targets |
| `make views`, `make views-check`, `make views-selftest` | the hand-off views of both levels from the signed-off databases (GDS, LEF, Liberty at SS, TT and FF for func and shift with early copies for hold, netlists, SPEF, SDC) into `build/views`, their checks against the blocks and flat timing, and the checks' self-test |
| `make forwarding-proof` | the proof that one forwarding register keeps the window current |
| `make model` | the Murphi models (needs `rumur`) |
| `make timer-wrap` | the bench's `timer_wrap` run, a timer gap after an output stall of over 2^23 cycles, on the bench that `make function` built (about two minutes) |
