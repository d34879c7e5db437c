Top, second route
=================

The first sign-off of the routed top (*Top, routed*, ``top sign-off 1``)
failed on slack, slew, clocks and static drop. The causes below were read
from that run's reports and databases, and every fix went into one run from
the floorplan (``top route 5``) and its timing ECO (``top sign-off 2``).

Causes read
-----------

Slew and setup after the ECO
   The worst setup path (-523.7 ps at SS) and the worst slew (1.398 ns)
   ran through ``wire16166``, a BUFx2 that the ECO's ``repair_design``
   added to split a long net. The ECO judged it on the extraction of the
   routed database, which knows no wire of a new net (EST-0027), so the
   buffer counted as unloaded; after detailed routing it drove 102.7 fF.

Static drop in the strip under the lanes (11.06% VDD)
   The lane grid's halo of 0.54 um below the lanes stopped the core's M5
   straps at y = 88.194 um. The last VDD rail of the strip (y = 88.29 um)
   and both M6 straps under the lane edge lay beyond it, so that rail had
   no via to M5 over the die's whole width. All 538 points over 5% lay on
   that rail.

Static drop elsewhere in the band (2 to 3%)
   Each bump was fed at one 1.6 um point on one M9 strap. The bump's pad
   is 16 um square and covers 16 um of each strap under it.

Static drop at the sequencer's window register files (3.4% VDD, 3.9% VSS)
   With the bump points under the whole pad (``signoff --only grid,ir`` on
   the first ECO database, ``build/signoff/ir_bumps``), the band read under
   2% except the strip and the two 64x64 register files. Their supply
   stripes are M4 across the macro, and only one core M5 strap of each net
   (5.4 um pitch) crossed each macro, with one V5 cut at each M6 strap.

Trunk arrivals (164.6 ps spread, east lane gates 90 to 120 ps late)
   The H under the lanes ran 1 um below the lane row, which is the global
   route row (0.57 um) of the two M6 supply straps under the lane edge. The
   router had no M6 track there and took the east leg up M7 over lane 2 to
   y = 138 um and back (``trunk_east_clk``: 40 fF and 3,690 ohm of
   segment resistance, against 20 fF and 1,956 ohm on the west), and
   ``trunk_h_clk`` down into the band to y = 55 um.

Clock slew (217.6 ps at TT on the event output's skid registers)
   The tree builder put two skid registers at x = 280 um on a leaf whose
   buffer stands at x = 205 um (already so at the tree's database). At the
   slow corner 102 clock pins on 17 leaf nets read over 55 ps.

Changes
-------

- ``scripts/top_pdn.tcl``: the lane grid's halo below the lanes is 0.1 um,
  so the core's M5 straps reach the last rail and the M6 straps under the
  lane edge. The upright SRAM and register files get M5 straps of their
  own every 1.5 um, 1 um off both edges, which keeps them off the pins.
- ``scripts/top_bumps.tcl``: each bump feeds its straps along the 16 um
  under the pad, as points 1.6 um apart (240 VDD and 270 VSS points).
- ``scripts/top_trunk.tcl``: the H runs 2 um under the lane row.
- ``flow/common/eco.tcl`` (the top only; the lane's settings leave it as
  it was):

  - clock repairs ahead of the data repairs: port registers more than
    40 ps ahead of their clock's mean get delay cells, and leaves whose
    sinks read more than 55 ps of clock slew at SS are split, the slow
    sinks moving to a copy of the leaf buffer driven from the same net;
  - after the first round, every signal wire is removed, the power grid
    is built again from the grid script (``ECO_PDN_TCL``) and every net is
    routed globally; a second round of repairs then runs on global-route
    parasitics, so the first round's new nets are judged with wires
    (``ECO_GRT_ROUNDS``);
  - ``ECO_DRY_RUN`` stops before detailed routing, to judge a round.

- ``flow/common/scan_reorder.tcl``: the port buffer of a chain is found by
  walking single-load buffer cells from the port. Placement repair had put
  a hold cell (HB4) between ``scan_in[11]`` and the stitch's buffer, and
  the tree stage stopped on it.

Rebuilding the grid inside the ECO gives the grid of the floorplan: from
the placed database of ``top route 5``, ``pdngen -ripup`` and the grid
script gave 95,148 supply shapes, as the script did on the floorplan.

Run ``top route 5``
-------------------

From the floorplan, 8 threads. Placement repair ended at +0.2 ps (233
endpoints before it). The trunk's delay chain came out at 5 buffers with
placement estimates of 11.0 ps of spread at SS and 4.8 ps at FF. After the
tree, setup repair stopped at -39.6 ps (``u_lane3/scan_in[0]``, against
-57.0 ps in ``top route 4``) and hold repair at -73.9 ps on a scan enable
pin, which sign-off holds constant. Global route: 0 overflow, 298 s.
Detailed route: 2,483 s, 24.1 GB, 15,710, 1,994, 1,178, 25, 5 violations,
then 2 for the remaining iterations: two M4 end-of-line keep-outs at the
west pins of ``u_core.u_window_state.u_macro``. The ECO routes every net
again.

ECO ``top sign-off 2``
----------------------

``make top-eco`` on ``top route 5``, 8 threads, 5,019 s to GDS. Figures of
the ECO's own log (``eco:`` lines); "scan_en free" figures include the
scan enable's own paths, which sign-off holds constant.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew misses
   * - before, extraction, scan_en free
     - -638.1
     - -136.2
     - 540
   * - clock repairs: 20 leaves split, 120 sinks moved, no port register
       more than 40 ps early
     - -638.1
     - -84.4
     - 540
   * - round 1, extraction, scan_en held low, after its repairs
     - +6.4
     - +15.0
     - 146
   * - grid built again, every net routed globally (501 s); round 2 before
       its repairs, global-route parasitics, scan_en held low
     - -214.4
     - -54.9
     - 205
   * - round 2 after its repairs
     - +0.3
     - -6.4
     - 6

Detailed route of every net: 2,732 s, violations 15,816, 2,091, 1,332, 46,
10, 10, 3, 3, then 1 to the last iteration: an M3 spacing between net
``_17507_`` and the top edge of ``u_core.u_pbuf_bank4.u_macro``. No
antenna violation.

A dry run of the same script on the first route's database
(``ECO_DRY_RUN``) found two faults before this run, both fixed in it: the
cells of the clock repairs were locked with the unchanged cells, so the
legalizer left them off the sites (DPL-0033), and a second round on the
routes of the first round's incremental global route stopped with
RSZ-0074.

Sign-off ``top sign-off 2``
---------------------------

``signoff run signoff/fh_top.toml -j 8 --record``, 33 minutes
(``runs/top_signoff_2.txt``): SIGNOFF FAIL, 24 checks pass (DRC, LVS,
equivalence, rtl, crossings, gate simulation, mutants, power, grid and
levels among them). Against ``top sign-off 1``:

.. list-table::
   :header-rows: 1

   * - Item
     - top sign-off 1
     - top sign-off 2
   * - setup, func, SS
     - -523.7 ps, 360 endpoints, -34.0 ns
     - -25.0 ps, 13 endpoints, -0.076 ns
   * - hold, FF / SS
     - -20.6 ps (26) / -6.6 ps (1)
     - -2.1 ps (1) / -5.8 ps (3)
   * - output setup
     - -105.3 ps at ``scan_out[4]``
     - met
   * - slew, SS
     - 374 pins, up to 1.398 ns
     - 51 pins, up to 0.368 ns
   * - capacitance
     - 2 pins, up to 115.1 fF
     - none over
   * - clock slew, TT
     - 72 pins, up to 217.6 ps
     - 40 pins, up to 328.6 ps
   * - port register skew, SS
     - 87.8 ps
     - 50.1 ps (limit 50)
   * - routing
     - pass
     - 1 M3 spacing (above)
   * - static drop VDD / VSS
     - 11.06% / 4.44% (after the supply fix)
     - 4.16% / 3.74%

What the new misses come from:

- Clock slew: the worst leaf (``clknet_leaf_9_pbuf_clk_regs``) carries the
  clock pins of the four east bank SRAMs and registers 48 um west of its
  buffer. The ECO split only the leaves that read over 55 ps on the first
  route's extraction; this leaf did not, and it was routed again under the
  new M5 straps over the SRAMs.
- Static drop: every VDD point over 2% lies on the rail at y = 86.13 um,
  the first row above the SRAMs: the upright macros' grid keeps a 1 um halo
  on top, and the core's M5 straps stop above that rail, as they stopped
  short of the last rail under the lanes before. A top halo of 0.1 um is
  the fix; it was not run. 188 of the 292 VSS points over 2% lie in the
  channel between the two window register files; not read further.
- Port skew: ``u_core.u_evt_out.skid_tid[0]``, one of the registers that
  the clock repair moved to a split leaf, now arrives 50.1 ps after the
  mean.

The project's scripts on this database
--------------------------------------

- Gate report (``make gate-report``): trunk arrivals spread 118.3 ps at SS
  (164.6 before), lanes 358.9 to 392.5 ps late arrival, sequencer and
  packet-buffer gates 289.9 and 290.1 ps; the east lane gates now trail
  the west ones by 20 to 34 ps instead of 90 to 120. The delay chain of
  the band gates was sized on placement estimates and is about 70 to
  100 ps short. Enable slack at least +117.7 ps at SS.
- Clock targets (``make clock-targets``, flat, extraction): insertion
  784.1 ps, block skew 494.4 ps, sequencer region 285 ps, packet-buffer
  region 150 ps; lanes 25.1 ps and ``rx_clk`` 124.6 / 10.4 ps met.
- Flat timing (``make flat-timing``): func setup -25.0 ps at SS and
  +174.4 ps at FF, hold -46.1 ps at SS and -25.3 ps at FF; shift setup
  +551.8 ps at SS.
- ``make top-targets``: pass (utilization 53.0% in the placed database,
  SLVT 5.9% of the top's cells and 5.4% of the block's).
- Scan shift simulation (``make top-scan-sim`` with the ECO databases of
  both levels): all 12 chains shift, 2,636 s.

Not run
-------

A further ECO pass from this ECO database, with the upright macros' top
halo at 0.1 um and one round on the new extraction, stopped 86 s in: its
clock repair made a leaf copy under a name that the first pass had already
used (``eco_leaf_1``), and ``dbInst_create`` returned no instance. The
names are now chosen free of earlier ones; the pass was not started again,
since it takes about 85 minutes before sign-off. The halo change is not in
the grid script.
