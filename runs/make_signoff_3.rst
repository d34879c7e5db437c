Make signoff, third run
=======================

``make signoff`` ran to its end on commit ``9a7fcc6``, in a clean clone
with an empty build folder, the locked limits beside it so that both
sign-off runs compared the lock, and 8 threads a flow step. It started at
03:41:52 UTC on 2026-12-26 and ended at 07:58:03, after 15,371 s
(4 hours 16 minutes). This is the release run of release 1.0, and the top of this
run is the release top. An earlier start of the same run on commit
``d1a5b06``, whose build inputs equal those of ``9a7fcc6``, was cut off by a
machine restart during the top's sign-off. Every step it had ended gave the
same figures as below.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit code
     - Time (s)
   * - ``forwarding-proof``, ``xcheck``
     - 0, 0
     - 31, 1
   * - ``lane-views`` (lane to GDS, its ECO and views)
     - 0
     - 3,637
   * - ``lane-targets``, ``lane-scan-sim``
     - 0, 0
     - 2, 250
   * - lane sign-off (``-j 4 --record``, beside the top's flow)
     - 0, SIGNOFF PASS, 27 checks
     - 1,384
   * - ``top-place``, ``top-targets``
     - 0, 2 (start utilization 53.0% against 52%)
     - 689, 5
   * - ``top-scan-sim`` (beside the top's tree and route), 12 of 12 chains
     - 0
     - 2,340
   * - ``top-cts``
     - 0
     - 968
   * - ``top-final`` (global route with its repairs, detailed route, GDS)
     - 0
     - 5,695
   * - ``top-eco``
     - 0
     - 2,439
   * - ``flat-timing``, ``clock-targets``, ``gate-report``
     - 0, 2, 2
     - 433, 208, 79
   * - ``views``, ``views-check``
     - 0, 2 (the top's Liberty views against flat timing)
     - 499, 692
   * - top sign-off (``-j 8 --record``)
     - 1, SIGNOFF FAIL, 25 checks pass
     - 1,936

The command's exit code is 1, because five steps failed. ``flat-timing``
printed its figures and ended with 0 whatever its slack. It now judges them
and fails on a miss (``scripts/flat_judge.py``), and its row ``flat_timing``
in ``signoff/pending`` was written by that judgement from this run's
summary. The release sign-off (``signoff run --release``) ran by hand on the
results of this run, the lane's beside the top's flow once the lane's
sign-off had written its record, and the top's after the run: SIGNOFF PASS at ``fh_lane``
with 28 checks (``runs/lane_release_2.txt``) and SIGNOFF FAIL at ``fh_top``,
26 checks passing with the record and the same four failing
(``runs/top_release_2.txt``).

Lane
----

The lane came out as in *Lane, routed ECO and sign-off*. Its sign-off gives
SIGNOFF PASS with 27 checks, the lock among them (``runs/lane_signoff_5.txt``):
setup +23.1 ps at SS, hold +11.1 ps at FF, static drop 0.365% on VSS, die
6,873.1 um2, power 10.359 mW. The figures that ``--record`` wrote equal
those in ``runs/signoff.csv``. Its views pass their checks, every Liberty
margin within 5 ps of flat timing on 31 ports at each corner and mode.

Top flow
--------

The top's global route had no overflow (796,182 um). On the global route's
parasitics, setup repair with ``scan_en`` held low ended at -38.1 ps at SS
(-0.328 ns in all). The delay cells up the hold paths then found 717 path
ends with no pin that has the setup slack, and the stage's report after
them read -1,627.6 ps of setup (-1.956 ns in all) and hold -56.0 ps at FF
on the event output. That setup figure was not traced to its path. It is
not on the routed database, where the ECO's first report with ``scan_en``
held low reads -76.9 ps (-1.733 ns in all). Detailed routing ended with 0
violations after 34 minutes (25.6 GB peak).

The ECO's round on the extraction split one clock net, then ended at setup
-15.7 ps at SS (total -0.075 ns), hold -42.0 ps at FF and 24 slew misses,
with 790 path ends that have no pin with the setup slack for a hold delay
cell. It changed 1,933 nets, and its detailed route, which keeps every
untouched net's wires, ended with one violation::

    violation type: Metal Spacing
        srcs: inst:u_core.u_desc.u_macro net:net19033
        bbox = (239.5440, 85.1040) - (239.5620, 85.1170) on Layer M3

This is the class of the two violations of the second ECO pass (*Top, ECO on
the extraction and estimates*): a via's M3 enclosure on the M2 track just
above an SRAM's top edge, here the descriptor SRAM's.

Top sign-off
------------

``runs/top_signoff_3.txt`` holds the output. 25 checks pass, the lock, DRC, LVS, static drop, equivalence, gate-level simulation, mutants and the die-area goal among them. It
fails on these, beside the figures of ECO 2 of ``top route 8``, the earlier
final top:

.. list-table::
   :header-rows: 1

   * - Check
     - Release top (this run)
     - ``top route 8``, ECO 2
   * - setup, func, SS
     - -96.8 ps, 60 endpoints, -1.612 ns in all
     - -127.0 ps, 52 endpoints, -1.384 ns
   * - hold, FF (func and shift)
     - -39.6 ps, 124 endpoints, -1.142 ns in all
     - -37.6 ps, 48 endpoints
   * - hold, TT
     - -21.7 ps, 10 endpoints
     - -17.4 ps
   * - slew, SS
     - 49 pins, up to 0.448 ns
     - 51 pins, up to 0.570 ns
   * - clock slew, TT
     - 6 pins, up to 66.3 ps
     - 3 pins, up to 210.9 ps
   * - port-register skew
     - 60.6 ps at FF (32 of 368 registers over 50 ps), 55.5 ps at TT
     - pass
   * - routing
     - 1 M3 spacing violation
     - pass
   * - static drop
     - pass, 1.935% on VSS, 1.627% on VDD
     - pass, 1.934% on VSS

The worst setup path runs from ``u_core.u_seq.header_channel[18]`` to
``u_core.u_seq.channel_synchronized``. Its launch clock comes through the
capture gate of stream 3 and eight balance buffers that the region balance
put in at global route, and reaches the register at 910.7 ps. The capture
register sits on the sequencer's register tree at 772.5 ps, so the path
loses 138 ps to skew inside the sequencer region, whose spread the clock
targets read as 97.5 ps. The worst hold miss is ``evt_axis_tready`` into
the event output's skid registers at FF, as before. Those registers clock
60.6 ps after their clock's mean at FF, which also fails the port-register
skew that ECO 2 of ``top route 8`` passed.

Clock targets, gate report and flat timing
------------------------------------------

From ``make clock-targets`` (``runs/clock_targets_1.txt``) and ``make
gate-report`` (``runs/gate_report_1.txt``) on the release top:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release top
     - ``top route 8``, ECO 2
   * - ``core_clk`` insertion, SS
     - 600 ps
     - 982.5 ps
     - 1,071.3 ps
   * - block skew, SS
     - 100 ps
     - 228.5 ps (``regions_running`` at 754.0 ps)
     - 316.7 ps
   * - region skew: sequencer, packet buffer, lanes
     - 80 ps
     - 97.5, 75.8, 25.1 ps
     - 126.1, 56.7, 25.1 ps
   * - ``rx_clk`` insertion and skew
     - 350 / 80 ps
     - 135.8 to 136.1 / 10.4 ps
     - the same
   * - trunk arrivals at the six gates, SS / FF
     - 40 ps
     - 53.3 / 42.8 ps
     - 56.9 / 46.1 ps
   * - gate enable setup, least
     - met
     - +18.6 ps at SS (packet buffer), lane 3 +81.1 ps; +374.9 ps at FF
     - +16.4 ps at SS

Flat timing (``runs/flat_timing_1.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Hold TNS (ns)
   * - func, SS
     - -189.2
     - -2.671
     - +7.9
     - 0
   * - func, FF
     - +35.1
     - 0
     - -22.8
     - -0.210
   * - shift, SS
     - +331.6
     - 0
     - +7.9
     - 0
   * - shift, FF
     - +481.9
     - 0
     - -22.8
     - -0.210

The worst flat setup path is again a configuration write from
``u_apb.bus_wdata[2]`` into lane 3's ``u_regs.request_data[2]``, which the
lane's Liberty view checks at zero input slew (-284.7 ps on ECO 2 of ``top
route 8``).

Views
-----

``make views`` wrote both levels' views from the databases that this run
signs off. ``make views-check`` passed every check of the lane and, at the
top, the LEF (355.860 x 177.930 um, 639 pins on M4, M5 and M9), both
netlists (49,952 and 144,502 instances) and the GDS. The top's Liberty
views fail their comparison with flat timing at 5 ps on the receive and
scan ports: 35 of 78 margins at SS, 19 at TT and 7 at FF, up to 79.5 ps on
``scan_in[7]`` into lane 3. The APB, event and time-count ports agree within
1 ps. The cause is the lane's view, whose setup and hold checks are scalar
at zero input slew, as in earlier runs.

Not run
-------

- The second ECO pass (``make top-eco2``), which ``make signoff`` leaves out.
- The bench cases written after this commit (*Top, mutant check*, sections
  *Lane survivors* and *Write-side reset handshake*) are not part of this
  run. The lane's mutant check in this run caught 27 of 30 and the top's 29
  of 30 (18 of 20 control), with the survivors that those sections judge.
