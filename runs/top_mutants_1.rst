Top, mutant check
=================

The mutant check at the top could not start: with no mutant on, every run of
the bench failed on the RTL as Yosys reads it. Each module was replaced in
turn by its Yosys-written form, and only ``fh_desc`` failed (0 of 12 runs). Its
slot merge, an indexed part select on the left-hand side
(``merged_word[16*read_slot +: 16]``), is written by Yosys as a 128-bit select
from a 16-bit source at a negative base, which Verilator 5.046 reads as zeros.
The merge is now a mask and a shift. A Yosys equivalence check of the old
module against the new one proved all 568 equivalence points, and the bench
passes 12 of 12 on the RTL and on the Yosys-written design.

The first mutant run then caught 24 of 30 over all modules (the bar is 26).
The testbench gained these checks, each seen to catch its mutant:

- the ``apb`` run reads back the match tables of all four lanes, with a value
  of its own in each entry, cleared from the top entry down;
- the ``stalls`` run closes 520 frames early, so that ``RX_TRUNCATED`` passes
  2^9;
- the ``reset_alone`` run reads the receive counters while each lane's receive
  reset is held;
- the ``model_cases`` run adds an overrun 2^19 sequence numbers ahead of a good
  cut-through and expects the owed gap one shorter.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - RTL fixed, earlier bench
     - 24
     - 17
   * - with the new checks (``top_mutants_1``, 246 s)
     - 28
     - 18

Survivors:

- ``fh_first_one`` in the release search, stuck bit: a release on channel 36
  or 38 is delayed by one step or swapped with its neighbour, and the
  interface sets no bound on release order between channels.
- ``core_rst`` stuck at 1 in the enable of ``regions_running``: it shows only
  before the first core reset, which no run judges.
- ``~bitmap_empty`` inverted in ``timer_expire``: the flag matters only once
  the 24-bit deadline comparison wraps, 2^23 cycles after the deadline, beyond
  the bench's time budget.

The lane's check was run again on the same bench (27 of 30 and 20 of 20,
pass). The mutant check now runs in CI with the bench (``make function``).

After the second pipelining pass the draw changed, and the check caught 26 of
30 and 18 of 20. Two new survivors sat in the per-byte borrow of the header
sequence's high bits minus one. The ``gaps`` run gained two boundary cases on
lane 3, a packet one ahead of next expected across 2^29 and across 2^45, and
the check then caught 28 of 30 and 18 of 20 (CI run on commit ``9695f3f``).
The survivors are the release search stuck bit, ``regions_running``'s reset
term, ``timer_expire``'s wrap, and lane 1's read-side handshake
(``far_acknowledge_seen`` stuck at 0), which only lets the first beat after a
core reset leave one or two cycles earlier in a zero-delay simulation.
