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
SIGNOFF PASS on its own, last in the second `make signoff` from a clean clone
(`runs/lane_signoff_3.txt`). The top is routed to GDS. Its last timing ECO
that ran to its end, with a full sign-off, is `top sign-off 2`
(`runs/top_signoff_2.txt`, run record *Top, second route*), on an earlier
power grid and before the last RTL change. It passes 24 checks, DRC and LVS
among them, and fails on slack (-25.0 ps setup, -5.8 ps hold), slew, clock
slew and port skew, one router violation, and static drop (4.16%). The second
`make signoff` (run record *Make signoff, second run*) rebuilt both levels
on the present commit, but its top ECO stopped in the global router
(GRT-0229), so that run has no final top and no top sign-off. The RTL is
frozen (`runs/rtl_freeze.rst`), with one change since, which a failing test
asked for. The open items below say what stands.

![Routed top of the second make signoff, before its ECO](runs/top_route_6.png)

## Targets

Figures are at SS (0.63 V, 100 C) with 5% OCV and the locked uncertainties
unless a row says otherwise, or from the bench on RTL. Each row names the run
that gave it; the run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane setup / hold, func and shift | met at SS and FF | +23.1 ps at SS / +11.1 ps at FF | lane sign-off in `make signoff 2` (`runs/lane_signoff_3.txt`), as in *Lane, routed ECO and sign-off* |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 25 checks; mutants 27 of 30 caught | lane sign-off in `make signoff 2` (`runs/lane_signoff_3.txt`) |
| Lane `core_clk` / `rx_clk` insertion from the lane pin | 180 ps planned region tree / 350 ps | 168 ps / 118 ps mean | same |
| Lane clock skew | 80 ps | 22.3 ps | same |
| Lane static drop | 0.5% (the lane's share of 3%) | 0.36% | same |
| Top static drop | 2.5% (the top's share of 3%) | 4.16% VDD, 3.74% VSS (11.06% / 4.44% in `top sign-off 1`) | `top sign-off 2` (*Top, second route*; `runs/top_signoff_2.txt`) |
| Lane DRC, LVS (trace), routing | clean | 0, pass, 0 router violations | same |
| Top placed timing, core_clk WNS | no worse than -50 ps | -16.6 ps after the flow's repair at placement (2 endpoints) | placement of `top route 6` in `make signoff 2` (*Make signoff, second run*) |
| Top setup / hold, func and shift, routed | met at SS and FF | after the ECO: setup -25.0 ps at SS (13 endpoints, -76 ps in all), hold -5.8 ps at SS (3 endpoints) and -2.1 ps at FF (1); before the ECO on the present commit: setup -329.4 ps at SS, hold -162.2 ps at FF | `top sign-off 2` (*Top, second route*; `runs/top_signoff_2.txt`); `top route 6` (*Make signoff, second run*; `runs/top_route_6_signoff.txt`) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL (24 passed): slack, electrical (51 pins up to 0.368 ns), clocks (40 clock pins up to 328.6 ps at TT, port skew 50.1 ps), routing (1 M3 spacing) and ir fail; DRC, LVS, grid, levels, equivalence, crossings, gate simulation and mutants pass | same |
| Top routing | no overflow, no violation | 0 overflow at global route, 0 router and 0 antenna violations before the ECO; 1 router violation after the ECO of `top sign-off 2` (M3 spacing at an SRAM edge; sign-off DRC passes) | `top route 6`; `top sign-off 2` |
| Trunk arrivals at the six gates | within 40 ps | 135.5 ps at SS, 126.5 ps at FF (118.3 ps at SS in `top sign-off 2`), late against early with the common trunk removed | `make gate-report` on `top route 6` before its ECO |
| Trunk, pin to gate | 300 ps planned | 278.1 to 397.8 ps at SS | same |
| Gate enable setup at each gate's arrival | met | -22.8 ps at SS at lane 3's gate, others at least +12.4 ps; at least +498.0 ps at FF | same |
| `core_clk` insertion / block skew / region skew | 600 / 100 / 80 ps | 900 / 623 ps; seq 419, pbuf 238, lanes 20 ps (784 / 494; 285, 150 after the ECO of `top sign-off 2`) | `make clock-targets` on `top route 6` before its ECO, flat, extracted parasitics |
| `rx_clk` insertion / skew | 350 / 80 ps | 77.5 / 9.7 ps inside each lane | same |
| Flat timing, func | met at SS and FF | setup -329.4 ps at SS, +117.9 ps at FF; hold -151.5 ps at SS, -162.2 ps at FF (after the ECO of `top sign-off 2`: setup -25.0 ps at SS, hold -46.1 ps at SS, -25.3 ps at FF) | `make flat-timing` on `top route 6` before its ECO |
| Decision rate, four ports of minimum-size packets | at most 2.0 cycles a decision | 2.00 | bench `workload` |
| Latency, in-order packet | at most 7 core cycles | 6 | bench `workload` |
| Bench | every run passes | 12 of 12 | `make function` |
| Mutants, top | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 | `make function` (*Top, mutant check*) |
| Coverage | 90% lines and branches | 99.2% lines, 98.0% branches | `make coverage` in CI |
| Lane cells (logic, buffers and ties aside) | about 23,000 | 22,650 at 20 match entries | lane sign-off (size) |
| Lane start utilization | 58% | 58.4% (taps counted) | `make lane-targets` |
| Top start utilization | 52% | 52.4% (53.3% in the placed database) | `make top-targets` in `make signoff 2` |
| Channels between lanes | at most 12 um | 11.93 to 11.95 um | same |
| SLVT share | at most 28% of cells | lane 5.1%, top 5.4%, block 5.2% (placed databases) | `make top-targets` in `make signoff 2` |
| Outline | 2:1 | 355.86 x 177.93 um, 2.000:1 | `make top-targets` in `make signoff 2` |
| Die area, lane / top | at most 6,920 / 63,600 um2 | 6,873 / 63,318 um2 (79.056 x 86.94 um, 355.86 x 177.93 um) | floorplans of `make signoff 2` |
| Scan chains, shift simulation | every chain shifts | 12 of 12 at the top on the placed databases (2,585 s), 2 of 2 in the lane (`make signoff 2`); 12 of 12 on the ECO databases of `top sign-off 2` (2,636 s) | `make top-scan-sim`, `make lane-scan-sim` |

The 256x128 SRAMs could not be turned to fit the planned south band (run
record *Turned SRAM trial*), so the floorplan uses the plan's fallback with
upright SRAMs and a 353 x 177 um die.

## Open items

- The second `make signoff` (run record *Make signoff, second run*) stopped
  in the top's ECO. The second round's setup repair ended with GRT-0229, an
  edge usage of 65535 on the die's bottom row of global-route cells, so the
  ECO wrote no database and the top's final scripts and sign-off did not
  run. The cause was not found. The same script ran to its end before the
  changes of *Top, second ECO pass*, which are the first suspects. With the
  lane's time from the first start, the command took 11,424 s (3 hours 10
  minutes) to that point. It has not run to its end on any commit.
- The top fails sign-off. After its last ECO that ran to its end (`top
  sign-off 2`, earlier grid and RTL) setup misses by 25.0 ps at SS on 13
  endpoints, hold by 5.8 ps at SS and 2.1 ps at FF, slew reaches 0.368 ns
  against 0.32 ns on 51 pins, and one M3 spacing violation is left at an SRAM
  edge (the DRC check passes). On the present commit the routed top before
  its ECO (`top route 6`, `runs/top_route_6_signoff.txt`) misses setup by
  329.4 ps and hold by 162.2 ps, with 612 slew pins, 94 clock slew pins, 165
  port registers over the skew limit, and 26 supply pins of the trunk's delay
  buffers on no net, all of which the ECO repairs. Rows `signoff_*` in
  `signoff/pending`.
- Static drop with the present grid (upright macro halo of 0.1 um above, M9
  straps on the bump grid) read 2.106% on VDD and 2.423% on VSS against 2% in
  the second ECO pass's first run, and grid trial 2 put the points over 2% at
  the two window register files' supply terminals (run record *Top, grid
  trials*). It could not be counted on `top route 6` because of the trunk
  buffers' supply pins.
- Clock slew and port register skew are repaired only by the ECO's clock
  repairs. After `top sign-off 2` 40 clock pins read up to 328.6 ps at TT
  against 60 ps, on a leaf that also carries the four east bank SRAMs' clock
  pins, and one port register was 0.1 ps over 50 ps. A second ECO pass with
  the clock repairs put a split leaf at the die's edge and made timing far
  worse (run record *Top, second ECO pass*); the second pass now makes none.
- The trunk arrivals at the six gates spread 135.5 ps at SS against 40 ps on
  `top route 6` (118.3 ps on `top sign-off 2`), and lane 3's gate enable
  misses setup by 22.8 ps at SS. The band gates' delay chain was sized on
  placement estimates and is too short. It needs sizing from the routed
  trunk's parasitics.
- The region trees below the six gates are built by the flow's tree builder
  and are far from the plan. On `top route 6` insertion reaches 900 ps against
  600 ps, the block's skew is 623 ps against 100 ps, and the sequencer and
  packet-buffer regions spread 419 and 238 ps against 80 ps (rows `clock_*`
  in `signoff/pending`). The sequencer's window register files keep an early
  tree of their own on purpose, which gives their read paths time and counts
  against the region skew.
- The second ECO pass (`make top-eco2`) has no run that reached its end with
  its present settings, and `make signoff` leaves it out.
- The owed-gap register has one entry, so after a long output stall many
  channels' overrun packets can be freed (design review V13).
- An earlier note here said that the lane's clock pins stand half outside the
  lane's die. The lane's ECO database of `make signoff 2` was read again, and
  both pins lie inside the die on the M5 track at x = 39.516 um: `core_clk`
  from y = 0 to 0.216 um and `rx_clk` from 86.724 to 86.94 um, as in the
  lane's LEF abstract. The note was wrong, and the lane needs no rebuild for it.
- Three mutants survive at the top. The reset term of `regions_running` and lane 1's read-side reset handshake are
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
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on both levels and the scripts below, with steps that do not need each other side by side, one log a step in `build/signoff_logs` (hours) |
| `make lane-eco`, `make lane-views` | the lane's routed ECO and its timing views, one corner a session |
| `make top-place`, `make top-cts`, `make top-final`, `make top-eco` | the top's placement with setup repair, trunk and trees, route and GDS, and the timing ECO on the routed top (clock repairs, a round on the extraction, the power grid built again, a round on global-route parasitics, a new detailed route; its own GDS). `ECO_DRY_RUN=1` stops the ECO script before detailed routing, so the target's report and GDS steps then find no database |
| `make top-eco2` | a second ECO pass on the first pass's results, without clock repairs and without a global route of every net; not part of `make signoff` |
| `make top-supplies`, `make supply-selftest` | supply pins of the ECO database's dont_touch cells, and the check's self-test |
| `make lane-targets`, `make top-targets`, `make target-selftest` | utilization, outline, channels, SLVT, layers, floorplan and scan checks |
| `make lane-scan-sim`, `make top-scan-sim`, `make scan-sim-selftest` | scan shift through every chain |
| `make gate-report`, `make gate-report-selftest` | trunk arrival and enable slack at the six regional gates, SS and FF |
| `make flat-timing`, `make clock-targets`, `make flat-selftest` | flat timing across the hierarchy; insertion and skew targets |
| `make forwarding-proof` | the proof that one forwarding register keeps the window current |
| `make model` | the Murphi models (needs `rumur`) |
| `make timer-wrap` | the bench's `timer_wrap` run, a timer gap after an output stall of over 2^23 cycles, on the bench that `make function` built (about two minutes) |
