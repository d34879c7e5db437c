Hiunchuli-FH integration notes
==============================

Hiunchuli-FH is delivered as one hard block, ``fh_top``, of 355.86 x 177.93 um
on a single VDD and VSS supply. The four lane partitions (``u_lane0`` to
``u_lane3``, each a hard ``fh_lane`` of 79.056 x 86.94 um) sit in a row along
its north edge, and the sequencer, the packet buffer and the 11 SRAMs fill a
band along its south edge. You place it with the MACs to the north, the event
consumer to the east, APB and the time count to the west, and the core clock
generator at its southwest corner. Behaviour at the ports and registers is
given in *Hiunchuli-FH interface*.

The block is not signed off. The figures below come from the release run,
``make signoff 3`` (run record *Make signoff, third run*). It built both
levels from a clean clone of commit ``9a7fcc6``, the top to the end of its
ECO, and ran the sign-off command on the top's ECO database. In that run the
lane gives SIGNOFF PASS and the top gives SIGNOFF FAIL on four of its checks:
routing, slack, clocks and electrical (25 checks pass). The project's own
scripts ``make top-targets``, ``make clock-targets``, ``make gate-report`` and
``make views-check`` miss targets in the same run, as listed under Known
limits, and the run ended with exit code 1 after 15,371 s.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it is
     - Run record
   * - ``make signoff 3``
     - The release run at commit ``9a7fcc6``: both levels from a clean clone to GDS, ECOs included, the sign-off command at both levels, the project's own scripts and the hand-off views.
     - *Make signoff, third run*
   * - ``top route 6``
     - The routed top of an earlier commit, before its timing ECO. Two figures read from it for these notes were not measured again.
     - *Make signoff, second run*

Pin positions and the position of the port registers and reset
synchronizers were read from the ECO database of ``make signoff 3`` for
these notes, and the pins agree with the LEF view of the same run. The clock
arrivals of ``apb_clk`` and the receive clocks' delay to the lanes were read
from ``top route 6`` with OpenSTA, its extracted parasitics and the block's
constraints, and no later run gives them.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Outline
     - 355.86 x 177.93 um (63,318 um2), origin at the southwest corner. The core is inset by 1.08 um on every side.
   * - Lanes
     - y from 88.83 to 175.77 um. West edges at x = 1.92, 92.93, 183.91 and 274.92 um. Lanes 0 and 1 are placed R0, lanes 2 and 3 MY.
   * - SRAM band
     - y from 1.10 to 85.10 um. Eight 256x128 bank SRAMs and the 256x128 descriptor SRAM stand upright, and the two 64x64 window register files sit at x = 164.6 to 191.3 um under the lanes.
   * - Orientation
     - The block is built and checked at R0 only. A 90-degree turn puts the pins across their layers' preferred direction, and a mirror moves the clock pin away from the southwest corner and the supply straps relative to the bumps.

Pins
----

Every signal pin touches the die edge. West and east pins are M4 rectangles of
0.216 x 0.024 um, and north and south pins are M5 rectangles of 0.024 x
0.216 um. The top's pin script places them from the lanes' pins and the SRAM
band, which it finds by query, and the positions hold as long as the lane's
pins and the outline do. The LEF abstract of the delivered views is the
reference.

.. list-table:: Signal pins of ``make signoff 3`` (637 in all)
   :header-rows: 1
   :widths: 10 8 42 8 32

   * - Edge
     - Layer
     - Ports
     - Pins
     - Position (um)
   * - west
     - M4
     - ``core_rst_n``
     - 1
     - y = 3.37
   * - west
     - M4
     - ``time_count[63:0]``
     - 64
     - y = 3.90 to 38.56
   * - west
     - M4
     - ``apb_clk``, ``apb_rst_n``
     - 2
     - y = 39.13, 39.66
   * - west
     - M4
     - ``apb_paddr[15:0]``, ``apb_penable``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata[31:0]``, ``apb_pwrite``
     - 85
     - y = 40.24 to 86.46
   * - west
     - M4
     - ``scan_in[11]``, ``scan_out[11]``
     - 2
     - y = 86.99, 87.56
   * - east
     - M4
     - ``evt_axis_tdata[127:0]``
     - 128
     - y = 3.37 to 74.65
   * - east
     - M4
     - ``evt_axis_tid[2:0]``, ``evt_axis_tkeep[15:0]``, ``evt_axis_tlast``, ``evt_axis_tready``, ``evt_axis_tuser``, ``evt_axis_tvalid``
     - 23
     - y = 75.18 to 87.56
   * - north
     - M5
     - ``rx0_axis_*`` (75 bits), ``rx_rst_n0``
     - 76
     - x = 9.90 to 28.14
   * - north
     - M5
     - ``rx_clk0``
     - 1
     - x = 41.44
   * - north
     - M5
     - ``rx1_axis_*``, ``rx_rst_n1``
     - 76
     - x = 100.91 to 119.15
   * - north
     - M5
     - ``rx_clk1``
     - 1
     - x = 132.44
   * - north
     - M5
     - ``rx2_axis_*``, ``rx_rst_n2``
     - 76
     - x = 236.75 to 254.99
   * - north
     - M5
     - ``rx_clk2``
     - 1
     - x = 223.45
   * - north
     - M5
     - ``rx3_axis_*``, ``rx_rst_n3``
     - 76
     - x = 327.76 to 346.00
   * - north
     - M5
     - ``rx_clk3``
     - 1
     - x = 314.46
   * - south
     - M5
     - ``core_clk``
     - 1
     - x = 2.08
   * - south
     - M5
     - ``scan_en``
     - 1
     - x = 8.41
   * - south
     - M5
     - ``scan_in[10:0]``
     - 11
     - x = 15.04 to 81.52
   * - south
     - M5
     - ``scan_out[10:0]``
     - 11
     - x = 88.14 to 154.62

Each receive port stands straight above its pin on the lane below, and the
MAC's wires drop onto the lane on M5. Lanes 2 and 3 are mirrored, and their
receive clock lies west of their data pins. The supply pins are the M9
straps described under Supplies and power.

Clocks
------

.. list-table:: Clock pins and insertion delay inside the block at SS
   :header-rows: 1
   :widths: 14 16 14 10 14 32

   * - Clock
     - Pin
     - ``func`` / ``shift``
     - Setup / hold uncertainty
     - Insertion (ps)
     - Run
   * - ``core_clk``
     - south, x = 2.08 um
     - 1.0 GHz / 100 MHz
     - 30 / 10 ps
     - 754.0 to 982.5 (482.9 to 655.5 at FF)
     - ``make clock-targets`` in ``make signoff 3``, flat with the lane's netlist
   * - ``rx_clk0`` to ``rx_clk3``
     - north, above lane n
     - 390.625 MHz / 100 MHz
     - 75 / 10 ps
     - 125.3 to 136.1 (73.9 to 83.8 at FF)
     - same
   * - ``apb_clk``
     - west, y = 39.13 um
     - 100 MHz / 100 MHz
     - 300 / 10 ps
     - 66.4 to 69.4
     - ``top route 6``, read for these notes

The block is timed with these uncertainties, so the chip's jitter and its
skew to the block's pins must stay within them. The three kinds of clock are
asynchronous to each other, and so are the four receive clocks. Every
crossing is synchronized inside the block.

The ``core_clk`` pin drives the block's own trunk, which reaches the six
regional clock gates at 358.7 to 393.6 ps at SS and the region trees below
them (``make gate-report`` in ``make signoff 3``). The trunk is sized for a pin
at the southwest corner, so the clock generator must sit there. Insertion and
skew still miss their targets (see Known limits).

Latency expected from the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget on ``core_clk`` and ``apb_clk`` counts from the mean clock
arrival at the block's own registers on that clock, not from the clock pin.
The chip's registers that exchange data with the block must therefore be
clocked that long after the edge at the block's pin, or the difference comes
out of the budget. When you balance the chip's tree, treat the block's clock
pin as a sink with this insertion delay:

.. list-table:: Mean clock arrival at the block's registers
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Run
   * - ``core_clk``
     - 844.0
     - 653.4
     - 543.8
     - top sign-off of ``make signoff 3`` (the port skew reference of its clocks check)
   * - ``apb_clk``
     - 69.7
     - 51.6
     - 42.0
     - same

The receive ports are the exception. Their registers lie inside the lanes, so
at the top their budget counts from the ``rx_clkN`` edge at the block's pin.
The MAC drives its clock and data together, and the chip only has to keep the
data at the pins within the budget below, measured from the clock edge at the
same pins. Inside the block the receive clock reaches the lane's pin 10.8 to
11.0 ps after the block's pin at SS (``top route 6``).

Port budgets
------------

Each budget is the time outside the block, as the maximum and minimum input
or output delay of the block's constraints and the port tables of the top's
sign-off configuration. Every input is timed with a ``BUFx4_ASAP7_75t_R``
driver and every output with a 5 fF load, in both modes. A weaker driver or a
larger load is not covered. Shift mode keeps the functional budgets, except
that the scan ports then get half of the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 48

   * - Ports
     - Reference
     - Outside, max / min
     - Register inside (ECO database of ``make signoff 3``)
   * - ``rxN_axis_*``
     - ``rx_clkN`` edge at the pin
     - 1,000 / 0 ps
     - Lane N's receive registers (``u_rx``), most of them within 19 um of the lane's north edge, which lies 2.16 um below the block's. The top adds two or three input buffers on the way.
   * - ``evt_axis_*`` outputs
     - ``core_clk`` mean arrival
     - 500 / 0 ps
     - Output registers of ``u_core.u_evt_out`` behind two or three buffers, at x = 279.3 to 353.4 um and y = 13.4 to 70.3 um. The data registers stand within 7 um of the east edge, and those of ``evt_axis_tvalid`` and ``evt_axis_tid`` 75 to 77 um from it.
   * - ``evt_axis_tready``
     - ``core_clk`` mean arrival
     - 500 / 0 ps
     - The skid buffer's state flop and select only, whose gates stand 31 to 76 um from the east edge behind two to five buffers.
   * - ``time_count[63:0]``
     - ``core_clk`` mean arrival
     - 400 / 0 ps
     - ``u_time.time_count_q`` at the west end of the band, x = 1.9 to 31.0 um, behind three to five buffers.
   * - ``apb_p*`` inputs
     - ``apb_clk`` mean arrival
     - 4,500 / 0 ps
     - The bridge's request registers (``u_apb``) behind two or three buffers and one or two gates, within 7 um of the west edge.
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk`` mean arrival
     - 4,500 / 0 ps
     - The bridge's output registers, within 12 um of their pins.
   * - ``scan_in[n]``, ``scan_out[n]``
     - mean arrival of the chain's clock
     - half the period / 0
     - First and last flop of chain n. In ``func`` that is 500 ps on the ``core_clk`` chains, 1,280 ps on the receive chains and 5,000 ps on the ``apb_clk`` chain. In ``shift`` it is 5,000 ps on every chain.
   * - ``scan_en``
     - ``core_clk`` mean arrival
     - 500 / 0 ps, flow only
     - Every scan flop and clock gate. Sign-off holds it constant in each mode (see Modes and scan).
   * - ``core_rst_n``, ``rx_rst_nN``, ``apb_rst_n``
     - none
     - 1,000 ps to the synchronizer, no hold check
     - The reset synchronizers listed under Resets.

The budgets assume that the port registers are clocked within 50 ps of their
clock's mean arrival. In the top sign-off of ``make signoff 3`` every
``core_clk`` port register lies within that window at SS (45.3 ps at most,
``u_core.u_evt_out.skid_tid[1]``), but 22 of the 368 lie outside it at TT and
32 at FF, by up to 55.5 ps and 60.6 ps (``u_core.u_evt_out.skid_keep[14]``
late). The ``apb_clk`` port registers lie within 1.5 ps of their mean.

Modes and scan
--------------

The block has two modes, and ``scan_en`` alone selects them. In ``func``
(``scan_en`` low) the clocks run at their functional rates. In ``shift``
(``scan_en`` high) every clock pin runs at 100 MHz, and every clock gate,
the six regional gates included, is held open through its test enable. Every
flop then shifts, even before the first core reset. The chip must be able to
drive a 100 MHz test clock into ``rx_clk0`` to ``rx_clk3`` and ``apb_clk`` as
well as into ``core_clk``.

The chains are stitched after placement and again once the clock tree is
built, and their order and inversion belong to one build. Take them from the
netlist you receive. The scan simulation of ``make signoff 3`` read them from
the placed databases as:

.. list-table:: Scan chains of ``make signoff 3``, placed databases
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
     - Flops
     - Inverting
   * - 0, 2, 4, 6
     - ``core_clk``
     - core side of lane 0, 1, 2, 3
     - 3,456 each
     - no
   * - 1, 3, 5, 7
     - ``rx_clk0`` .. ``rx_clk3``
     - receive side of lane 0, 1, 2, 3
     - 1,388 each
     - no
   * - 8
     - ``core_clk``
     - top core logic
     - 2,190
     - no
   * - 9, 10
     - ``core_clk``
     - top core logic
     - 2,191 each
     - yes
   * - 11
     - ``apb_clk``
     - APB side of the register bridge
     - 87
     - yes

Every chain lies in one clock domain and has no lockup latch. No shift path
crosses domains, and the test clocks need no phase relation to each other.
Shifting all 12 chains passed on the placed databases of ``make signoff 3``
(``make top-scan-sim``, 2,340 s, SCAN PASS). That simulation holds every
reset released and every functional input idle, raises ``scan_en``, and
shifts each clock's chains in turn. It was not run on the ECO database of
that run, whose chains are stitched again after the clock tree.

To enter shift, you:

#. keep the resets released and the functional inputs idle, as the
   simulation does,
#. raise ``scan_en`` while the clocks are stopped, or at least one 10 ns
   period before the next edge of any clock,
#. shift each chain at 100 MHz for its length, and
#. lower ``scan_en`` under the same rule before a capture cycle.

The constraints assume that ``scan_en`` changes only between shift and
capture, several shift cycles apart. Sign-off holds it constant in both
modes and checks none of its paths. Only the implementation flow times it,
as a ``core_clk`` input with 500 ps outside the block and with a bound of
2,560 ps into the receive domains, without hold.

Shift timing of ``make signoff 3`` (``make flat-timing``, with the lanes'
netlists and parasitics) meets setup by +331.6 ps at SS and +481.9 ps at FF.
Hold meets by +7.9 ps at SS and misses by 22.8 ps at FF on
``evt_axis_tready`` into ``u_core.u_evt_out.skid_tid[2]``, a functional path
that both modes time, the same as in ``func``. The top's sign-off in the same
run, which reads the lanes as their Liberty views, gives a shift hold miss of
21.7 ps at TT and 39.6 ps at FF on that path.

Resets
------

Every reset is active low and may be asserted and released at any time
relative to its clock. Each enters a two-flop synchronizer followed by a
register and then acts as a synchronous reset, and it takes effect on about
the third edge of its clock. Every clock gate's enable is ORed with its
domain's synchronized reset, which keeps every region clocked throughout a
reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 44 24

   * - Reset
     - Pin
     - Synchronizers
     - Minimum length, all clocks running
   * - ``core_rst_n``
     - west, y = 3.37 um
     - ``u_core_reset_sync`` on the ungated trunk at the band's centre (x = 184.6 um, y = 42.9 um), and one in each lane's core side (``u_laneN/u_core_reset``)
     - 100 ``core_clk`` cycles (100 ns)
   * - ``rx_rst_nN``
     - north, above lane N
     - ``u_laneN/u_rx_reset`` in the lane's receive side, passed to its core side by the crossing FIFO's reset handshake
     - 40 ``rx_clkN`` cycles (102.4 ns)
   * - ``apb_rst_n``
     - west, y = 39.66 um
     - ``u_apb_reset_sync`` at the west edge (x = 2.1 to 3.6 um, y = 55.2 to 56.6 um)
     - 10 ``apb_clk`` cycles (100 ns)

The minimum lengths are derived in *Hiunchuli-FH specification*, section
Resets, which also gives what each reset does alone. The raw resets are
bounded to 1,000 ps from the block's pin to any synchronizer, and each lane
bounds its own part to 500 ps.

After power-up you must apply every reset once, for its minimum length and
with all clocks running. The core reset matters most, because the lane and
sequencer gates open only from the first core reset on. Their enable
(``regions_running``) is set by that reset and never cleared, and before it
the lanes and the sequencer are not clocked in ``func``.

Supplies and power
------------------

The block has one supply pair, VDD and VSS, in one voltage domain, with no
power switch or level shifter. Timing is judged at SS (0.63 V, 100 C) and
FF (0.77 V, 0 C), and the drop against the kit's nominal 0.70 V.

The supply pins are the M9 straps of the top's mesh, 35 a net, 1.6 um wide,
running north and south from y = 1.07 to 176.86 um. VSS straps are centred at
x = 5.43 + 10k um and VDD straps at x = 10.43 + 10k um (k = 0 to 34). The
drop analysis feeds them from a bump grid on a 50 um pitch a net, centred on
the die. Place the block so that the chip's bumps fall at these positions,
or the drop figures below do not hold.

.. list-table:: Bumps assumed by the drop analysis (i = 0 to 6, j = 0 to 2)
   :header-rows: 1

   * - Net
     - Bumps
     - x (um)
     - y (um)
     - Pad
   * - VDD
     - 21
     - 15.43 + 50i
     - 26.465 + 50j
     - 16 um square, over two VDD straps 5 um either side of its centre
   * - VSS
     - 21
     - 40.43 + 50i
     - 51.465 + 50j
     - 16 um square, over two VSS straps 5 um either side of its centre

The lanes route signals and their grid on M1 to M5, with their supply pins on
M5 straps. The top routes signals on M2 to M7, the ``core_clk`` trunk on M6
and M7 with double width and double spacing, and its supply mesh on M1, M2
and M5 to M9, where M8 and M9 carry power only. Every layer is in use over
the whole outline, and you should plan no chip wire over the block. You
connect to it only at its edge pins and through the bumps. The bumps, the
package and the board, and the drop across them, are the chip's.

.. list-table:: Power
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Figure
     - Run
   * - Block, on the bench's workload at 1.0 GHz
     - 117.1 mW
     - power check of the top sign-off in ``make signoff 3``
   * - Each lane, at TT
     - 10.36 mW
     - power check of the lane sign-off in ``make signoff 3``
   * - SRAMs, fixed by the specification for the drop analysis
     - 39 mW (4 mW for each of nine 256x128, 1.5 mW for each of two 64x64)
     - locked limits (macro power)

These power figures are estimates, because the SRAMs have no power model
beyond the fixed figures and the activity comes from a simulation without
cell delays, which leaves out glitch power.

The static drop limit of 3% is shared as 0.5% in a lane and 2.5% at the top,
which are the locked limits of the two levels. The top's analysis counts from
ideal supplies at the bump pads on M9 (420 feed points a net along the 16 um
under each pad), and the lane's from its M5 supply pins. The two drops add.

.. list-table:: Static drop
   :header-rows: 1
   :widths: 22 12 30 36

   * - Level
     - Limit
     - Measured
     - Run
   * - Lane
     - 0.5%
     - 0.33% on VDD, 0.36% on VSS (2.55 mV)
     - ir check of the lane sign-off in ``make signoff 3``
   * - Top
     - 2.5%
     - 1.627% on VDD (11.4 mV), 1.935% on VSS (13.5 mV)
     - ir check of the top sign-off in ``make signoff 3``
   * - Block
     - 3%
     - 2.30% at most (0.36% + 1.93%, VSS)
     - sum of the two levels, an estimate

The worst points at the top are the supply terminals of the two window
register files (11.4 mV on VDD at ``u_core.u_window_state.u_macro``, 13.5 mV
on VSS at ``u_core.u_window_seq.u_macro``). No VSS bump lies over them, so
their current runs sideways on M8 to the straps under the bumps, which is why
the M8 straps stand twice as dense as in the first grid.

Views
-----

``make views`` writes the hand-off views of each level into
``build/views/fh_top`` and ``build/views/fh_lane``. You integrate the views of
``fh_top``. The lane's views are needed beside them wherever the top's
netlist is read as gates, because that netlist instantiates ``fh_lane`` and
the SRAMs as cells.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - Corner and mode
     - Purpose
   * - GDS
     - one
     - Layout for the chip's merge and DRC. The top's GDS holds the lanes' layouts. The SRAMs are the kit's fakeram macros, which have no layout, and their cells are empty.
   * - LEF
     - one
     - Abstract with outline, pins and obstructions, for the chip's floorplan and router.
   * - Liberty
     - SS, TT and FF (``slow``, ``typ``, ``fast``), each for ``func`` and ``shift``
     - Timing model of the block. SS is for setup with 5% OCV, FF for hold, TT for power and clock slew. The ``func`` models serve the chip's functional timing, the ``shift`` models its scan timing at 100 MHz.
   * - Netlist
     - one
     - Gate-level netlist for simulation, equivalence and flat timing.
   * - SPEF
     - one a corner
     - Extracted parasitics for flat timing with the netlist. The kit has one set of RC rules, and every corner is extracted from the same rules file.
   * - SDC
     - ``func``, ``shift``
     - The block's constraints, to time the block's ports in the chip and to check that the chip's budgets match those above.

The SRAM timing views are typical only, and every path that touches an SRAM
is an estimate. The constraints derate the SRAMs by 10% instead of 5% for
that reason. In ``make signoff 3`` both levels' views were written from the
databases that the same run signs off. The lane's come from its ECO
database, which gives SIGNOFF PASS. The top's come from its ECO database
and the parasitics extracted from it, which give SIGNOFF FAIL, so they serve
for planning and for trial integration only.

``make views-check`` compares each view with the database it was written
from. Every view of the lane passes: the GDS, the LEF, both netlists and the
Liberty models at SS, TT and FF in both modes, whose 58 margins on 31 ports
lie within the check's tolerance of 5 ps of flat timing. For the top, the GDS
(355.86 x 177.93 um, the lane placed four times), the LEF (639 pins on M4, M5
and M9) and both netlists equal the database. Its Liberty models miss at
every corner and in both modes: 35 of 78 margins at SS, 19 at TT and 7 at FF
are off by more than 5 ps or missing. The margins of the APB, event and time
count ports agree within 1 ps. The misses are on receive data and valid
inputs (up to 12.5 ps on setup at SS) and on scan ports (up to 79.5 ps), so
you should time those ports with the netlist and SPEF rather than with the
top's Liberty view. The SPEF and SDC views have no check of their own.

Known limits
------------

Rows named in the last column stand in the sign-off's list of open items.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Limit
     - Figure
     - Run, open item
   * - Top not signed off
     - The top's sign-off on its ECO database at commit ``9a7fcc6`` fails on routing, slack, clocks and electrical. Static drop, power, DRC, LVS, equivalence, gate-level simulation and 19 more checks pass. The lane gives SIGNOFF PASS in the same run.
     - ``make signoff 3``, rows ``signoff_*``
   * - Setup and hold
     - Setup -96.8 ps at SS in ``func`` (60 of 15,495 endpoints, -1.612 ns in all, ``u_core.u_seq.header_channel[18]`` to ``u_core.u_seq.channel_synchronized``). Hold +7.9 ps at SS, -21.7 ps at TT and -39.6 ps at FF (124 endpoints at FF, ``evt_axis_tready`` into ``u_core.u_evt_out.skid_tid[2]``), in ``func`` and ``shift`` alike.
     - same run, row ``signoff_slack``
   * - Slew
     - 49 pins up to 0.448 ns against 0.32 ns at SS (``place12529/A``), 31 pins at TT and 29 at FF.
     - same run, row ``signoff_electrical``
   * - Clock slew and port-register skew
     - 6 of 6,659 clock pins up to 66.3 ps at TT against 60 ps (``u_core.g_lane[3].u_steer.head_data[36]``). ``core_clk`` port registers lie within 50 ps of their mean at SS (45.3 ps), but not at TT (55.5 ps, 22 of 368) or FF (60.6 ps, 32 of 368).
     - same run, row ``signoff_clocks``
   * - Routing
     - The ECO's detailed route of the top ended with one M3 metal spacing violation at the top edge of the descriptor SRAM (``u_core.u_desc.u_macro`` and ``net19033``, at x = 239.54 um, y = 85.10 um). The sign-off's routing check fails on it. Its drc check passes, but the deck ran on 130 of the die's 648 windows and reported no M3 spacing marker, so it neither confirms nor clears that spot.
     - same run, row ``signoff_routing``
   * - Trunk arrivals at the six gates
     - Spread 53.3 ps at SS and 42.8 ps at FF against 40 ps. Every gate enable meets setup, the packet-buffer gate's by 18.6 ps at SS.
     - ``make gate-report`` in the same run, row ``gate_report``
   * - ``core_clk`` insertion and skew
     - 982.5 ps against 600 ps, block skew 228.5 ps against 100 ps, set by the four registers on the ungated trunk at 754.0 ps. The sequencer region spreads 97.5 ps against 80 ps, the packet buffer 75.8 ps and each lane 25.1 ps.
     - ``make clock-targets`` in the same run, rows ``clock_*``
   * - Configuration writes into the lanes
     - Flat timing reads setup -189.2 ps at SS from ``u_apb.bus_wdata[2]`` into lane 3 (``u_lane3/u_regs.request_data[2]``, 14 of 1,340 endpoints into the lanes). The lane's Liberty view checks ``cfg_wdata`` at zero input slew, so sign-off and a top built on the view do not see it.
     - ``make flat-timing`` in the same run, row ``flat_timing``
   * - Start utilization
     - 53.0% against 52% at the top's floorplan (53.6% after placement).
     - ``make top-targets`` in the same run, row ``fh_top_utilization``
   * - Timing views of the top
     - The top's Liberty models differ from flat timing by more than 5 ps on 35 of 78 margins at SS, 19 at TT and 7 at FF, on receive and scan ports (see Views).
     - ``make views-check`` in the same run, row ``views_check``
   * - Overruns of 2^24 or more numbers
     - Every channel can owe an overrun's gap at the same time, whatever the length of an output stall. A gap of 2^24 or more numbers waits in one spill register, and a second such overrun of another channel while that register is taken is freed and counted in ``OVERRUNS``, and its numbers are not reported.
     - *Design review*, row V13; bench ``gaps``
   * - Free engine under five requests
     - A bounded search (``make free-engine-proof``) reaches all five requesters pending 30 cycles after reset with the SRAM data and the window flags left free, so the argument of the design review does not hold, and k-induction does not close. With real traffic at line rate (``make header-wait``, 24 runs, 19.5 million cycles) at most three were pending together, and the worst header wait was 16 cycles against 60, with no frame lost. The bound of 60 cycles is not proved.
     - *Design review*, row V14
   * - Timer after a stall of over 2^23 cycles
     - Not a bench run in CI. It is checked by ``make timer-wrap`` outside CI.
     - *Design review*, row V8
   * - SRAM models
     - Typical-only timing, no layout, power fixed by the specification.
     - sign-off notes of ``make signoff 3``
