# Hiunchuli-FH

Hiunchuli-FH is the dual-feed market-data arbiter of a trading SmartNIC, in
ASAP7 at a 1.0 GHz core clock. Four lane partitions (`fh_lane`) take the
receive streams of four 25GbE ports, parse Ethernet, IPv4, UDP and the feed
header, and map each packet to one of 64 channels. The top (`fh_top`) holds the
sequencer, which keeps each channel's window in two 64x64 register files, drops
duplicates, cuts in-order packets straight through, parks early packets in a
32 KB buffer of eight 256x128 SRAMs, flags gaps on timeout, and delivers one
128-bit event stream in sequence order per channel.

![Placed top](runs/top_placed.png)

The block is **not signed off**. The lane partition is routed and gives
SIGNOFF PASS on its own (`runs/lane_signoff_1.txt`). The top is placed with
the project's own clock trunk and region clocking and meets the placed timing
target, and the RTL is frozen (`runs/rtl_freeze.rst`). The top's route has
not yet produced a routed database, so its GDS and its full sign-off are
open. The open items below say what stands.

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
| Lane DRC, LVS (trace), routing | clean | 0, pass, 0 router violations | same |
| Top placed timing, core_clk WNS | no worse than -50 ps | -4.0 ps (TNS -0.04 ns) after the flow's repair at placement; rx_clk +700.9 ps | `top place 5` (*Top, sequencer pipelining, second pass*) |
| Trunk arrivals at the six gates | within 40 ps | 26.0 ps at SS, 13.5 ps at FF, late against early with the common trunk removed (placement estimates) | `make gate-report` on `top tree 5` |
| Trunk, pin to gate | 300 ps planned | 274 to 285 ps (placement estimates) | same |
| Gate enable setup at each gate's arrival | met | at least +128.9 ps at SS and +441.2 ps at FF (placement estimates) | `make gate-report` on the tree database of the frozen RTL (`top tree 5`) |
| `core_clk` insertion / block skew / region skew | 600 / 100 / 80 ps | 686 / 402 ps; seq 193, pbuf 189, lanes 25 ps | `make clock-targets` on the top's tree database (placement estimates) |
| `rx_clk` insertion / skew | 350 / 80 ps | 125 / 10 ps | same |
| Decision rate, four ports of minimum-size packets | at most 2.0 cycles a decision | 2.00 | bench `workload` |
| Latency, in-order packet | at most 7 core cycles | 6 | bench `workload` |
| Bench | every run passes | 12 of 12 | `make function` |
| Mutants, top | 26 of 30 and 14 of 20 caught | 28 of 30 and 18 of 20 | `make function` in CI (*Top, mutant check*) |
| Coverage | 90% lines and branches | 99.2% lines, 98.0% branches | `make coverage` in CI |
| Lane cells (logic, buffers and ties aside) | about 23,000 | 22,650 at 20 match entries | lane sign-off (size) |
| Lane start utilization | 58% | 58.4% (taps counted) | `make lane-targets` |
| Top start utilization | 52% | 52.4% (53.0% after placement) | `make top-targets` on `top place 5` |
| Channels between lanes | at most 12 um | 11.93 to 11.95 um | same |
| SLVT share | at most 28% of cells | lane 5.1%, top 5.7%, block 5.3% | same |
| Outline | 2:1 | 355.86 x 177.93 um, 2.000:1 | `make top-targets` on `top place 5` |
| Scan chains, shift simulation | every chain shifts | 12 of 12 at the top, 2 of 2 in the lane | `make top-scan-sim`, `make lane-scan-sim` |

The 256x128 SRAMs could not be turned to fit the planned south band (run
record *Turned SRAM trial*), so the floorplan uses the plan's fallback with
upright SRAMs and a 353 x 177 um die.

## Open items

- The top has no routed database. Over the SRAM band only M6 runs east and
  west, and every net between the logic and the east SRAMs or lane 3 crosses
  the descriptor SRAM, so global routing ends with 965 tracks of overflow
  even with M6 and M7 derated 5%. Detailed routing then ran one iteration
  (12,617 violations) and stopped with DRT-0206 on 143 nets, all of them the
  west edge's APB, time and reset ports (runs *Top, global route congestion*
  and *Top, route of the frozen RTL*). A floorplan with more horizontal room
  on the east side, and a look at the west ports' pin access, come next.
  Until a routed top exists, its GDS, its full sign-off in both modes, the
  gate report, the clock targets and flat timing on a routed top, and the
  scan simulation of the routed top have not been run.
- `make signoff` from a clean checkout has not been run. It takes the lane
  and the top through the whole flow, several hours on this machine.
- The region trees below the six gates are built by the flow's tree builder
  and are far from the plan: on the first tree the packet-buffer and
  sequencer regions spread 170 to 176 ps, and insertion reaches 737 ps at an
  SRAM, against 600 ps (`signoff/pending`, rows `clock_*`, measured on a tree
  database with placement parasitics). The sequencer's window SRAMs keep an
  early tree of their own on purpose, which gives their read paths time and
  counts against the region skew.
- Flat timing (`make flat-timing`) reads `constraints/fh_flat.sdc`, which adds
  the lanes' own crossing bounds to the top's constraints. It has run only on
  a tree database with placement estimates, not on a routed top.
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
| `make top-place`, `make top-cts`, `make top-final` | the top's placement with setup repair, trunk and trees, route and GDS |
| `make lane-targets`, `make top-targets`, `make target-selftest` | utilization, outline, channels, SLVT, layers, floorplan and scan checks |
| `make lane-scan-sim`, `make top-scan-sim`, `make scan-sim-selftest` | scan shift through every chain |
| `make gate-report`, `make gate-report-selftest` | trunk arrival and enable slack at the six regional gates, SS and FF |
| `make flat-timing`, `make clock-targets`, `make flat-selftest` | flat timing across the hierarchy; insertion and skew targets |
| `make forwarding-proof` | the proof that one forwarding register keeps the window current |
| `make model` | the Murphi models (needs `rumur`) |
