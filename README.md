# Hiunchuli-FH

Hiunchuli-FH is the dual-feed market-data arbiter of a trading SmartNIC, in
ASAP7 at a 1.0 GHz core clock. Four lane partitions (`fh_lane`) take the
receive streams of four 25GbE ports, parse Ethernet, IPv4, UDP and the feed
header, and map each packet to one of 64 channels. The top (`fh_top`) holds the
sequencer, which keeps each channel's window in two 64x64 register files, drops
duplicates, cuts in-order packets straight through, parks early packets in a
32 KB buffer of eight 256x128 SRAMs, flags gaps on timeout, and delivers one
128-bit event stream in sequence order per channel.

The block is **not signed off**. The lane partition is routed and gives
SIGNOFF PASS on its own (`runs/lane_signoff_2.txt`), also from a clean checkout (`runs/make_signoff_1.txt`).
The top is routed to GDS with no router violation and has been through the
timing ECO and a full sign-off run, which fails on setup, slew, clocks and
the supply connection of the trunk's cells (`runs/top_signoff_1.txt`). The
RTL is frozen (`runs/rtl_freeze.rst`). The open items below say what stands.

![Routed top](runs/top_routed.png)

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and the locked uncertainties
unless a row says otherwise, or from the bench on RTL. Each row names the run
that gave it; the run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane setup / hold, func and shift | met at SS and FF | +23.1 ps at SS / +11.1 ps at FF | lane sign-off (*Lane, routed ECO and sign-off*) |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks; mutants 27 of 30 caught | lane sign-off (`runs/lane_signoff_1.txt`) |
| Lane `core_clk` / `rx_clk` insertion from the lane pin | 180 ps planned region tree / 350 ps | 168 ps / 118 ps mean | same |
| Lane clock skew | 80 ps | 22.3 ps | same |
| Lane static drop | 1% | 0.36% | same |
| Top static drop | 2% | 11.06% VDD, 4.44% VSS | `signoff --only grid,ir` on the ECO database after `make top-supplies` |
| Lane DRC, LVS (trace), routing | clean | 0, pass, 0 router violations | same |
| Top placed timing, core_clk WNS | no worse than -50 ps | +25 ps after the flow's repair at placement (-136.9 ps before it) | placement of `top route 4` (*Top, routed*) |
| Top setup / hold, func and shift, routed | met at SS and FF | setup -523.7 ps at SS (360 endpoints), hold -20.6 ps at FF (26 endpoints) | `top sign-off 1` (*Top, routed*; `runs/top_signoff_1.txt`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL (23 passed): slack, electrical, clocks, grid, ir and levels fail (grid passes once the trunk cells are connected); DRC, LVS, routing, equivalence, crossings and gate simulation pass | same |
| Top routing | no overflow, no violation | 0 overflow at global route, 0 router violations after the ECO, 0 antenna violations | `top route 4` (*Top, routed*) |
| Trunk arrivals at the six gates | within 40 ps | 164.6 ps at SS, 152.4 ps at FF, late against early with the common trunk removed | `make gate-report` on the ECO database (`top sign-off 1`) |
| Trunk, pin to gate | 300 ps planned | 289 to 438 ps at SS | same |
| Gate enable setup at each gate's arrival | met | at least +81.0 ps at SS and +508.2 ps at FF | same |
| `core_clk` insertion / block skew / region skew | 600 / 100 / 80 ps | 770 / 481 ps; seq 263, pbuf 156, lanes 25 ps | `make clock-targets` on the ECO database, flat, extracted parasitics |
| `rx_clk` insertion / skew | 350 / 80 ps | 125 / 10 ps | same |
| Flat timing, func | met at SS and FF | setup -523.7 ps at SS, +12.4 ps at FF; hold -38.3 ps at SS, -29.7 ps at FF | `make flat-timing` on the ECO database (`runs/top_signoff_1.txt`) |
| Decision rate, four ports of minimum-size packets | at most 2.0 cycles a decision | 2.00 | bench `workload` |
| Latency, in-order packet | at most 7 core cycles | 6 | bench `workload` |
| Bench | every run passes | 12 of 12 | `make function` |
| Mutants, top | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 | `make function` in CI (*Top, mutant check*) |
| Coverage | 90% lines and branches | 99.2% lines, 98.0% branches | `make coverage` in CI |
| Lane cells (logic, buffers and ties aside) | about 23,000 | 22,650 at 20 match entries | lane sign-off (size) |
| Lane start utilization | 58% | 58.4% (taps counted) | `make lane-targets` |
| Top start utilization | 52% | 52.4% (55.1% in the ECO database) | `make top-targets` on the ECO database |
| Channels between lanes | at most 12 um | 11.93 to 11.95 um | same |
| SLVT share | at most 28% of cells | lane 5.3%, top 6.4%, block 5.6% | `make top-targets` on the ECO database |
| Outline | 2:1 | 355.86 x 177.93 um, 2.000:1 | `make top-targets` on the ECO database |
| Scan chains, shift simulation | every chain shifts | 12 of 12 at the top on the ECO database (43 minutes), 2 of 2 in the lane | `make top-scan-sim` with `TOP_SCAN_ODB` and `LANE_SCAN_ODB` set to the ECO databases, `make lane-scan-sim` |

The 256x128 SRAMs could not be turned to fit the planned south band (run
record *Turned SRAM trial*), so the floorplan uses the plan's fallback with
upright SRAMs and a 353 x 177 um die.

## Open items

- The top fails sign-off on the ECO database (`runs/top_signoff_1.txt`,
  rows `signoff_*` in `signoff/pending`). Setup misses by 523.7 ps at SS on
  360 endpoints, slew reaches 1.4 ns against 0.32 ns on 374 pins, and 26
  hold endpoints miss by up to 20.6 ps at FF. The ECO's repairs see new nets
  without parasitics (EST-0027), and the worst misses sit on its new
  buffers. A second ECO round that estimates parasitics from its own
  incremental route, and repairs again before the detailed route, comes
  next. Before the ECO the routed top missed setup by 244 ps and hold by
  76.7 ps.
- The trunk's buffers and pad cells are dont_touch, which `global_connect`
  skips, so their supply pins were on no net in the ECO run, and sign-off's
  grid and drop checks could not count them. `scripts/connect_supplies.tcl`
  now connects them at the end of the ECO, and `make top-supplies` applied
  it to this ECO database. Sign-off's grid check then passed, and its drop
  check read 11.06% on VDD and 4.44% on VSS against 2% (row `signoff_ir`).
  The worst points lie in the 3.7 um row strip between the SRAMs' tops and
  the lane row, at x = 223 to 251 um. The cause was not read further.
- The trunk arrivals at the six gates spread 164.6 ps at SS on the routed
  database, against 40 ps, although placement estimates gave 26.0 ps. The
  trunk's pad buffers were sized on placement estimates, and the routed
  trunk's east branch arrives about 110 ps after its west branch. The trunk
  needs its routing layers held to M6 and M7 and its pads sized again from
  extracted parasitics.
- The region trees below the six gates are built by the flow's tree builder
  and are far from the plan: insertion reaches 770 ps against 600 ps, the
  block's skew is 481 ps against 100 ps, and the sequencer and packet-buffer
  regions spread 263 and 156 ps against 80 ps (`signoff/pending`, rows
  `clock_*`, flat timing on the ECO database). The sequencer's window SRAMs
  keep an early tree of their own on purpose, which gives their read paths
  time and counts against the region skew. Sign-off's clock check also
  fails on 72 clock pins of the event output's skid registers (217.6 ps of
  slew at TT against 60 ps), whose gated leaf nets have no tree of their
  own.
- Sign-off's levels check failed in the top's full run, since the lane's own
  sign-off report in the build folder predated the top's last RTL changes.
  The lane's sign-off then passed again (`runs/lane_signoff_2.txt`), and
  `signoff run --only levels` on the top passed. The top's full run was not
  repeated.
- `make signoff` from a clean checkout of commit `04d67a0` took 3 hours 29
  minutes (12,564 s). The lane passed. The top stopped at its GDS merge,
  since the lane's layout was not named to the merge (`ADDITIONAL_GDS`,
  now set), and the top's ECO target did not exist yet. The full command
  has not been run again since.
- The owed-gap register has one entry, so after a long output stall many
  channels' overrun packets can be freed (design review V13).
- The lane's clock pins (`core_clk`, `rx_clk`) stand half outside the lane's
  die edge, as the top's pins did before they were moved inside. The lane
  passed sign-off with them and was not rebuilt.
- Four mutants survive at the top: the release search stuck bit (the order of
  releases across channels is free), the reset term of `regions_running`
  (visible only before the first core reset), `timer_expire`'s wrap (2^23
  cycles after a deadline) and lane 1's read-side reset handshake (a zero-delay
  simulation cannot show it). Run record *Top, mutant check*.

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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on both levels and the scripts below (hours) |
| `make lane-eco`, `make lane-views` | the lane's routed ECO and its timing views, one corner a session |
| `make top-place`, `make top-cts`, `make top-final`, `make top-eco` | the top's placement with setup repair, trunk and trees, route and GDS, and the timing ECO on the routed top (its own GDS) |
| `make top-supplies`, `make supply-selftest` | supply pins of the ECO database's dont_touch cells, and the check's self-test |
| `make lane-targets`, `make top-targets`, `make target-selftest` | utilization, outline, channels, SLVT, layers, floorplan and scan checks |
| `make lane-scan-sim`, `make top-scan-sim`, `make scan-sim-selftest` | scan shift through every chain |
| `make gate-report`, `make gate-report-selftest` | trunk arrival and enable slack at the six regional gates, SS and FF |
| `make flat-timing`, `make clock-targets`, `make flat-selftest` | flat timing across the hierarchy; insertion and skew targets |
| `make forwarding-proof` | the proof that one forwarding register keeps the window current |
| `make model` | the Murphi models (needs `rumur`) |
