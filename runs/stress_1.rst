Top, random stress with output stalls
=====================================

The stress bench (``tests/stress``, ``make stress``) drives the bench's own
traffic generator harder than any bench run does. Frames are long and bad on
both feeds, copies are lost and reordered, and the event output stalls for
long stretches, so that the packet buffer fills and refuses parks. A probe
inside the design logs every header decision, end step, commit, release and
gap decision, and every frame that a lane drops or closes early. The bench may
not reach inside the design, so the stress stays outside the bench's runs and
outside CI.

``tests/stress/analyse_stress.py`` rebuilds each channel's event stream from
the log. It fails a run on a number delivered twice, a number that a gap
covers and that is also delivered, a number skipped without a gap, and a log
without copies or events. For each number that a gap covers while a good copy
was sent, it names what happened to every copy.

Stimulus
--------

The generator ran on 16 channels with payloads of 16 to 600 bytes, 30% of
frames long (up to 1,472 bytes), 10% ending with ``tuser``, 5% cut short and
30% with a VLAN tag. Copies were skewed by up to 60 receive cycles and 10% were
reordered. In loss mode, 4% of packets lost one copy and 1% lost both. A stall
started with a chance of 40 in 10,000 a cycle. In strict mode no copy is lost
and the reference model's own check that no gap covers a good copy stays on.

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Packets a run
     - Gap timeout (cycles)
     - Stall lengths (cycles)
     - Modes
   * - sweep
     - 1 to 12
     - 800
     - 300, 1,500, 5,000
     - 50 to 349, 200 to 2,199, 1,000 to 8,999
     - loss and strict, 216 runs
   * - long
     - 21 to 24
     - 4,000
     - 300, 1,500
     - 200 to 2,199
     - loss and strict, 16 runs
   * - ``make stress``
     - 1, 2
     - 600
     - 1,500
     - 200 to 2,199
     - loss, 2 runs

The sweep and the long runs were made in a clone at commit ``1b146fd``, whose
RTL, model and bench are those of this record. ``make stress`` ran in the main
checkout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sweep
     - Long
   * - Loss-mode runs that pass (order, payload, counters, free cells back to 128)
     - 108 of 108
     - 8 of 8
   * - Strict-mode runs that fail on the model's gap check
     - 99 of 108
     - 8 of 8
   * - Cut-through / released / gap events
     - 32,614 / 63,327 / 22,896
     - 1,732 / 24,266 / 12,761
   * - ``PARK_DROPS`` / ``RX_TRUNCATED`` / ``RX_DROPPED``
     - 145,398 / 14,532 / 29,135
     - 71,934 / 1,251 / 8,696
   * - Numbers delivered twice, delivered inside a gap, or skipped
     - 0
     - 0
   * - Numbers in a gap although a good copy was sent
     - 66,091
     - 36,534
   * - of which a copy was refused a park
     - 53,568
     - 34,076
   * - of which the lane lost or closed the copy during a stall
     - 12,075
     - 2,174
   * - of which the copy was flushed
     - 227
     - 282
   * - of which every copy was decided after the gap
     - 219
     - 1
   * - of which a copy fell behind a window moved by an overrun
     - 2
     - 1

``make stress`` gave BENCH PASS and no anomaly on both seeds. The analysis
was seen to fail on a log with one delivery repeated (two anomalies, exit
code 1) and on a log cut after its first lines (no copies or events, exit code
1).

Cause of the strict-mode failures
---------------------------------

Every gap over a number with a good copy follows a loss that the
specification allows. A copy refused a park is dropped and counted in
``PARK_DROPS``, its hole stays unmarked, and the timer reports it once a later
number of the channel has parked. A cut-through or a park that a stalled
crossing FIFO closes early ends bad, and the number is reported later. A good
end at an offset of 32 or more with a non-empty bitmap is flushed. The
reference model's gap check excuses a gap only where the bench itself lost a
copy, so it fails these runs. The loss-mode runs, in which the model accepts
such gaps, pass.

The late class showed that the specification promised too much. A copy whose
header waits in its lane behind a cut-through held by the output stall, past
the channel's deadline, is reported missing and then dropped as a duplicate.
The event stream stays in order and complete. The specification's timer row
now says that a header counts as arrived once it is decided.

Not checked
-----------

The spill register was not reached (no offset of 2^24 or more). The runs had
no resets, no match-table writes during traffic and no gate-level model. The
analysis matches a lost copy to a lane's drop or truncation pulse by time,
which is a heuristic, and in strict mode the model prints only its first 40
errors. The design review's V14 question (five requesters pending together)
was not part of these runs.

Header wait at line rate
------------------------

``make header-wait`` builds a second bench on the same classes
(``tests/stress/fh_wait_tb.sv``) that counts, every cycle, how many of the
free engine's five requesters (the four lanes' frees and the commit's
standby) are pending, and measures each header's wait from its offer at the
sequencer to its decision. Its directed trials place two standby pairs, a long
parked packet released behind a short cut-through, and bad early copies that
end together on every lane, with the offsets swept. Its random runs use the
generator at line rate. The event output never stalls. A run fails on a model
error, a wait over 60 cycles, a frame lost at a lane or a missing result, and
the check was seen to fail on a log edited to hold two waits over 60 and on
an empty folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 directed runs of 300 trials and 8 random runs of 3,000 packets
   * - Cycles with 0 / 1 / 2 / 3 / 4 / 5 requests pending
     - 19,426,643 / 43,597 / 1,579 / 61 / 0 / 0
   * - Worst header wait, offer to decision
     - 16 cycles (lane 3, seed 43), against 60
   * - Frames lost at the lanes
     - 0

At most three requests were pending together. The bounded search of
``make free-engine-proof`` reaches five with SRAM data and descriptor reads
left free. In real traffic the lane whose commit makes a standby was never
seen to free during that standby's walk, and no second standby came while
one was walked. A chain in which an earlier standby holds back the next
commit was not built, so these runs do not show that five can never be
pending.
