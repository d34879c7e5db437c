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
The top is routed to GDS and has been through the timing ECO and a full
sign-off run twice. The second (`runs/top_signoff_2.txt`, run record *Top,
second route*) passes 24 checks, DRC and LVS among them, and fails on
slack (-25.0 ps setup, -5.8 ps hold), slew, clock slew and port skew, one
router violation, and static drop (4.16%). The RTL is frozen
(`runs/rtl_freeze.rst`). The open items below say what stands.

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
| Top static drop | 2% | 4.16% VDD, 3.74% VSS (11.06% / 4.44% in `top sign-off 1`) | `top sign-off 2` (*Top, second route*; `runs/top_signoff_2.txt`) |
| Lane DRC, LVS (trace), routing | clean | 0, pass, 0 router violations | same |
| Top placed timing, core_clk WNS | no worse than -50 ps | +0.2 ps after the flow's repair at placement (233 endpoints missed before it) | placement of `top route 5` (*Top, second route*) |
| Top setup / hold, func and shift, routed | met at SS and FF | setup -25.0 ps at SS (13 endpoints, -76 ps in all), hold -5.8 ps at SS (3 endpoints) and -2.1 ps at FF (1) | `top sign-off 2` (*Top, second route*; `runs/top_signoff_2.txt`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL (24 passed): slack, electrical (51 pins up to 0.368 ns), clocks (40 clock pins up to 328.6 ps at TT, port skew 50.1 ps), routing (1 M3 spacing) and ir fail; DRC, LVS, grid, levels, equivalence, crossings, gate simulation and mutants pass | same |
| Top routing | no overflow, no violation | 0 overflow at global route; 1 router violation after the ECO (M3 spacing at an SRAM edge; sign-off DRC passes), 0 antenna violations | `top sign-off 2` (*Top, second route*) |
| Trunk arrivals at the six gates | within 40 ps | 118.3 ps at SS (164.6 ps in `top sign-off 1`), late against early with the common trunk removed | `make gate-report` on the ECO database of `top sign-off 2` |
| Trunk, pin to gate | 300 ps planned | 289.9 to 392.5 ps at SS | same |
| Gate enable setup at each gate's arrival | met | at least +117.7 ps at SS and +525.4 ps at FF | same |
| `core_clk` insertion / block skew / region skew | 600 / 100 / 80 ps | 784 / 494 ps; seq 285, pbuf 150, lanes 25 ps | `make clock-targets` on the ECO database of `top sign-off 2`, flat, extracted parasitics |
| `rx_clk` insertion / skew | 350 / 80 ps | 125 / 10 ps | same |
| Flat timing, func | met at SS and FF | setup -25.0 ps at SS, +174.4 ps at FF; hold -46.1 ps at SS, -25.3 ps at FF | `make flat-timing` on the ECO database of `top sign-off 2` |
| Decision rate, four ports of minimum-size packets | at most 2.0 cycles a decision | 2.00 | bench `workload` |
| Latency, in-order packet | at most 7 core cycles | 6 | bench `workload` |
| Bench | every run passes | 12 of 12 | `make function` |
| Mutants, top | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 | `make function` (*Top, mutant check*) |
| Coverage | 90% lines and branches | 99.2% lines, 98.0% branches | `make coverage` in CI |
| Lane cells (logic, buffers and ties aside) | about 23,000 | 22,650 at 20 match entries | lane sign-off (size) |
| Lane start utilization | 58% | 58.4% (taps counted) | `make lane-targets` |
| Top start utilization | 52% | 52.4% (53.0% in the placed database) | `make top-targets` on `top route 5` |
| Channels between lanes | at most 12 um | 11.93 to 11.95 um | same |
| SLVT share | at most 28% of cells | lane 5.1%, top 5.9%, block 5.4% (placed databases) | `make top-targets` on `top route 5` |
| Outline | 2:1 | 355.86 x 177.93 um, 2.000:1 | `make top-targets` on `top route 5` |
| Scan chains, shift simulation | every chain shifts | 12 of 12 at the top on the ECO database of `top sign-off 2` (2,636 s), 2 of 2 in the lane | `make top-scan-sim` with `TOP_SCAN_ODB` and `LANE_SCAN_ODB` set to the ECO databases, `make lane-scan-sim` |

The 256x128 SRAMs could not be turned to fit the planned south band (run
record *Turned SRAM trial*), so the floorplan uses the plan's fallback with
upright SRAMs and a 353 x 177 um die.

## Open items

- The top fails sign-off on the second ECO database (`runs/top_signoff_2.txt`,
  rows `signoff_*` in `signoff/pending`, run record *Top, second route*):
  setup misses by 25.0 ps at SS on 13 endpoints, hold by 5.8 ps at SS and
  2.1 ps at FF, slew reaches 0.368 ns against 0.32 ns on 51 pins, and the
  ECO's detailed route left one M3 spacing violation at an SRAM edge (the
  DRC check passes). The ECO's last round judged global-route parasitics
  and ended at +0.3 ps; a round on the new extraction was not run. The
  first sign-off's misses (-523.7 ps, 1.4 ns of slew) came from buffers
  that the ECO judged without wires; the ECO now repairs a second time on
  global-route parasitics.
- Static drop reads 4.16% on VDD and 3.74% on VSS against 2%. Every VDD
  point over 2% lies on the rail at y = 86.13 um, the first row above the
  SRAMs: the upright macros' grid keeps a 1 um halo on top, and the core's
  M5 straps stop above that rail. A 0.1 um top halo, as below the lanes,
  is the fix, not yet run (the ECO builds the grid again, so it needs no new
  placement). Most VSS points over 2% lie in the channel between the two
  window register files; not read further. The bump feed points now cover
  the 16 um pad (`scripts/top_bumps.tcl`).
- Sign-off's clock check fails on 40 clock pins at TT (up to 328.6 ps
  against 60 ps; the worst leaf carries the four east bank SRAMs' clock
  pins and registers 48 um from its buffer) and on one port register 0.1 ps
  over the 50 ps skew limit, a skid register that the ECO's clock repair
  moved to a split leaf.
- The trunk arrivals at the six gates spread 118.3 ps at SS against 40 ps.
  The H's legs now route as placed (the east lane gates trail the west by
  20 to 34 ps), but the band gates' delay chain was sized on placement
  estimates and is 70 to 100 ps short. It needs sizing from the routed
  trunk's parasitics.
- The region trees below the six gates are built by the flow's tree builder
  and are far from the plan: insertion reaches 784 ps against 600 ps, the
  block's skew is 494 ps against 100 ps, and the sequencer and packet-buffer
  regions spread 285 and 150 ps against 80 ps (`signoff/pending`, rows
  `clock_*`, flat timing on the second ECO database). The sequencer's window
  register files keep an early tree of their own on purpose, which gives
  their read paths time and counts against the region skew.
- `make signoff` from a clean checkout of commit `04d67a0` took 3 hours 29
  minutes (12,564 s). The lane passed. The top stopped at its GDS merge,
  since the lane's layout was not named to the merge (`ADDITIONAL_GDS`,
  now set), and the top's ECO target did not exist yet. The full command
  has not been run again since; the top's stages of this session were run
  by the flow's own stage targets on the same configuration.
- The owed-gap register has one entry, so after a long output stall many
  channels' overrun packets can be freed (design review V13).
- The lane's clock pins (`core_clk`, `rx_clk`) stand half outside the lane's
  die edge, as the top's pins did before they were moved inside. The lane
  passed sign-off with them and was not rebuilt.
- Three mutants survive at the top. The
  reset term of `regions_running` and lane 1's read-side reset handshake are
  equivalent under the specification (the first acts only before the first
  core reset, the second only while the match table is still empty after a
  core reset). `timer_expire`'s wrap needs an output stall of more than 2^23
  cycles and is checked outside CI by `make timer-wrap` (about two minutes).
  Run record *Top, mutant check*.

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
| `make top-place`, `make top-cts`, `make top-final`, `make top-eco` | the top's placement with setup repair, trunk and trees, route and GDS, and the timing ECO on the routed top (clock repairs, a round on the extraction, the power grid built again, a round on global-route parasitics, a new detailed route; its own GDS). `ECO_DRY_RUN=1` stops the ECO script before detailed routing, so the target's report and GDS steps then find no database |
| `make top-supplies`, `make supply-selftest` | supply pins of the ECO database's dont_touch cells, and the check's self-test |
| `make lane-targets`, `make top-targets`, `make target-selftest` | utilization, outline, channels, SLVT, layers, floorplan and scan checks |
| `make lane-scan-sim`, `make top-scan-sim`, `make scan-sim-selftest` | scan shift through every chain |
| `make gate-report`, `make gate-report-selftest` | trunk arrival and enable slack at the six regional gates, SS and FF |
| `make flat-timing`, `make clock-targets`, `make flat-selftest` | flat timing across the hierarchy; insertion and skew targets |
| `make forwarding-proof` | the proof that one forwarding register keeps the window current |
| `make model` | the Murphi models (needs `rumur`) |
| `make timer-wrap` | the bench's `timer_wrap` run, a timer gap after an output stall of over 2^23 cycles, on the bench that `make function` built (about two minutes) |
