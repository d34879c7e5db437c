Make signoff, eighth run
========================

``make signoff 8`` runs commit ``dded465`` in a clean clone with an empty
build folder, the locked limits beside it so that both sign-off runs compare
the lock, and 8 threads a flow step. It started at 04:58:39 UTC on
2026-12-28. It is the first run in which the lane ECO's two passes both run
inside ``make lane-eco``, so that the top is placed, its tree built and
routed on the final lane's views, and both levels are signed off in one
build folder.

Changes since make signoff 7
----------------------------

The lane's payload stage offers a packet's first word only in the cycle
after the parser offers that packet's header (``274e1fe``). The parser
reports each header it puts on the port (``header_offer``), and the stage
counts those headers against the packets whose first word has left. Before
this, with one header held on the port, the parser read on through the next
frame into its second header place and the stage offered that frame's
payload while the first header still waited. The lane case ``header_order``
shows it on ``9af360e`` in 16 of 16 directed trials (the second frame's
first beat offered 39 cycles after the held header) and with 187 order
errors in 200,000 random cycles, and passes on ``274e1fe``. The header
waits that the lane absorbs are unchanged (72, 75, 82 and 80 cycles).

The lane ECO's second pass now repairs slew, setup and hold on the first
pass's extraction before it splits nets, keeping every untouched wire and
routing the changed nets alone, and it holds ``scan_en`` low while it
repairs setup, as every sign-off mode does (``dded465``). The first pass
is unchanged.

Earlier starts
--------------

Two starts of ``make signoff`` were stopped in the lane's ECO. Their lanes
were the same up to the ECO: the flow's global route stage ended at -49.4
ps in its own view, which leaves ``scan_en`` free, on 862 endpoints led by
the scan enable pins of receive registers (``u_rx.u_truncated.gray[12]/SE``;
``make signoff 7``: +0.2 ps), and the flow's extraction of the routed lane
read, in func with ``scan_en`` at 0, setup -17.7 ps at SS
(``u_match.channel[1]``) and slew up to 411 ps at the far end of a 53 um
net from an INVx1 (``net445``).

The first start, on ``274e1fe`` (02:21 to 03:41 UTC), ran the ECO of
``629a609``. Its first pass timed ``scan_en`` free, read -39.8 ps before its
repairs and +3.3 ps after them, short of its 20 ps margin, and its route of
every data net ended clean after 21 iterations (2,118 s). After that route
the pass's own view read -107.4 ps, and func -19.4 ps at SS on 7 endpoints,
from ``u_parse.vlan_tagged`` into ``u_match.channel[1]``. The second pass
found no net over 288 ps (266.6 ps at worst) and, since it only split nets,
left the setup miss.

The second start, on ``f958248`` (03:41 to 04:58 UTC), held ``scan_en`` low
in both passes' setup repair. The first pass then read -17.7 ps and reached
+20.1 ps after its setup repair. A trial of the same ECO on the first
start's routed lane, which is the same lane, ran ahead of it: its route of
every data net stayed at one M3 spacing violation from about its 20th
iteration to past its 46th, for over 40 minutes. The start was stopped in
its own route's 17th iteration.

``dded465`` keeps the first pass as in the first start and holds
``scan_en`` low only in the second pass, which now repairs slew, setup and
hold on the first pass's extraction before it splits, with every untouched
wire kept.

Lane
----

The first pass read setup -39.8 ps with ``scan_en`` free before its
repairs and +3.3 ps after them, and routed every data net again with no
violation after 21 iterations (about 36 minutes). The second pass read that
route's extraction:

::

    eco: [30 s] before: setup -0.1074 ns at slow (total -37.8390), hold 0.0095 ns at fast, 0 slew and 0 capacitance misses
    eco: [39 s] round 1: worst slew 265.8 ps; 0 nets over 288 ps to split, 0 left alone
    eco: [42 s] round 1: with scan_en held low: setup -0.0194 ns at slow (total -0.1066), hold 0.0095 ns at fast, 0 slew and 0 capacitance misses
    eco: [45 s] round 1: after setup repair: setup 0.0200 ns at slow (total 0.0000), hold 0.0095 ns at fast, 0 slew and 0 capacitance misses
    eco: [46 s] round 1: after hold repair: setup 0.0200 ns at slow (total 0.0000), hold 0.0150 ns at fast, 0 slew and 0 capacitance misses
    eco: [48 s] round 1: 117 nets changed, 76 of them had wires that were removed
    eco: [650 s] detailed route done

The -107.4 ps that the pass reads first is its own view with ``scan_en``
free, on the scan enable's own paths; no sign-off mode times them.

Lane sign-off
-------------

The lane's sign-off in this run's build folder (``runs/lane_signoff_10.txt``,
06:28 to 06:56 UTC, beside the top's flow) gives SIGNOFF PASS with 27
checks, the lock and the die-area goal among them. A trial of the same ECO
on the first start's routed lane, in that start's folder, read the same
figures to the last digit before this run reached them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make signoff 7``, second ECO pass
     - This run
   * - setup WNS at SS / TT / FF (func)
     - +20.6 / +108.0 / +147.5 ps
     - +10.1 / +114.4 / +157.7 ps (``u_parse.vlan_tagged`` to ``u_match.channel[1]`` at SS)
   * - hold WNS at FF
     - +11.3 ps
     - +15.0 ps
   * - worst slew at SS (limit 0.32 ns)
     - 0.271 ns
     - 0.267 ns
   * - clock skew, ``core_clk`` port-register skew at SS
     - 26.1 ps, 10.9 ps
     - 20.5 ps, 9.7 ps
   * - ``core_clk`` / ``rx_clk`` mean port-register arrival at SS
     - 170.9 / 123.8 ps
     - 168.8 / 124.5 ps
   * - static drop
     - 0.383% on VSS, 0.364% on VDD
     - 0.404% on VDD, 0.380% on VSS
   * - cells (logic, buffers and ties aside), placed cells, cell area
     - 22,926, 28,233, 4,073.8 um2
     - 22,692, 27,983, 4,066.0 um2
   * - power at TT on the workload
     - 10.394 mW
     - 10.436 mW

The mutant check leaves four survivors:

::

    note: survivor 0 (all): rtl/lane/fh_lane_parse.sv:231: u_parse.header_load stuck at 1 in 'header_load & header_free', in the logic of u_parse.header_offer
    note: survivor 7 (all): rtl/lane/fh_lane_reset_handshake.sv:40: the value after 'if (far_acknowledge_seen) begin' stuck at 0 in 'if (far_acknowledge_seen) begin', in the logic of u_fifo.u_write_handshake.waiting
    note: survivor 20 (all): rtl/lane/fh_lane_stage.sv:273: 'act_emit | act_finish' stuck at 1 in [...], in the logic of u_stage.outstanding
    note: survivor 99 (control): rtl/lane/fh_lane_stage.sv:220: the value after 'if (rst) begin' inverted, in the logic of u_stage.first_next

Survivors 0 and 99 are in the new logic, which the top's bench cannot
exercise, since the top takes a packet's payload only after its header.
Applied by hand to the RTL, each fails the lane case ``header_order``
(survivor 0: 15 of 16 directed trials and 168 order errors at random;
survivor 99: 16 of 16 and 187). Survivors 7 and 20 are those of the runs
before. The lane's start utilization is 58.3% (``make lane-targets``), and
its two scan chains shift (``make lane-scan-sim``, 230 s).

Top
---

The top was placed on the final lane's views (``top-place``, 673 s), its
start utilization read 53.0% against 52% (``top-targets``, exit code 2, as
in every run on the frozen outline), and its tree was built (``top-cts``,
575 s). ``top-final`` started at 06:45:54 UTC. Its global route stage, on
the final lane's views, read setup -174.1 ps at SS with ``scan_en`` held low before its setup repair and
+14.1 ps after it (``make signoff 7``: -134.7 and +18.5 ps), hold +8.7 ps at
FF after its delay cells, 0 overflow and 798,658 um of wire:

::

    eco: [295 s] global route: with scan_en held low: setup -0.1741 ns at slow (total -16.0046), hold -0.0149 ns at fast, 0 slew and 0 capacitance misses
    eco: [1398 s] global route: after setup repair: setup 0.0141 ns at slow (total 0.0000), hold -0.0355 ns at fast, 0 slew and 0 capacitance misses
    eco: [1536 s] global route: after hold repair: setup 0.0141 ns at slow (total 0.0000), hold 0.0087 ns at fast, 0 slew and 0 capacitance misses

The detailed route started at about 07:23 UTC and was running when this
record was committed. The top's ECO and sign-off, flat timing, clock
targets, gate report, views and their checks had not run by then.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit code
     - Time (s)
   * - ``forwarding-proof``, ``xcheck``
     - 0, 0
     - 24, 1
   * - ``lane-views`` (lane to GDS, its ECO in two passes and views)
     - 0
     - 5,181
   * - ``lane-targets``, ``lane-scan-sim``
     - 0, 0
     - 2, 230
   * - lane sign-off (``-j 4 --record``, beside the top's flow)
     - 0, SIGNOFF PASS, 27 checks
     - 1,562
   * - ``top-place``, ``top-targets``
     - 0, 2 (start utilization 53.0% against 52%)
     - 673, 4
   * - ``top-cts``
     - 0
     - 575

Not run
-------

- The rest of ``make signoff 8``: the top's route, ECO and sign-off, flat
  timing, clock targets, gate report and views. At the times of ``make
  signoff 7`` they end about 3 hours 20 minutes after ``top-final`` starts.
- The release sign-off (``signoff run --release``).
