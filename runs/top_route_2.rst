Top, global route congestion
============================

The tree database of *Top, scan order by clock leaf and hold cells* (3,350
hold cells instead of 9,812) went to global routing with
``-allow_congestion``, so that the router's congestion reports could be
read. With the stock derating of 25% on every layer, iteration 10 still had
8,406 tracks of overflow in 6,453 gcells, nearly all of them horizontal. The
report was summed over 20 um bins (x to the right, y upwards, um):

.. code-block:: text

         y    x: 80   100  ...  220   240   260   280
        80       533     2        210  1101   231    29
        60       209     0        427  1031    75    12
        40        81     0        435   948   166    28
        20        58     0        389   812    46     0
         0       186     0        283   710   145     0

The overflow sits over the descriptor SRAM (x 235.6 to 252.3 um) and the
first east bank (254.3 to 271.0 um), and over the west group's last bank
(83.3 to 100.0 um). The nets named there are the east banks' read data, the
shared bank write data, and the lanes' ``cfg_rdata`` and ``hdr_*`` outputs.
Over an SRAM only M6 runs east and west, since M5 and M7 are vertical and
the SRAM blocks M1 to M4, and every net between the logic and banks 4 to 7
or lane 3 crosses the descriptor SRAM. In those gcells the router had six M6
tracks and wanted seven or eight.

The derating stands for pin access and local detours, which over the SRAMs
happen below M5, so M6 and M7 were derated 10% in a hook before global
routing (``flow/fh_top/pre_global_route.tcl``; the placer keeps the stock
value). The same gcells then had eight tracks, and the overflow fell as
below. The router's first round ended with overflow left, and it started a
second round with the trunk's non-default rule dropped (GRT-0273); the run
was stopped there, in favour of routing the second pipelining pass.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Stock derating
     - M6 and M7 at 10%
   * - 5
     - not kept
     - 4,918 in 1,659 gcells
   * - 10
     - 8,406 in 6,453 gcells
     - 965 in 924 gcells
   * - 15
     - not reached
     - 934 in 878 gcells
   * - 25
     - not reached
     - 433 in 429 gcells

The route of the second pipelining pass derates M6 and M7 by 5%, and leaves
the remaining overflow to the detailed router.
