Turned SRAM trial
=================

The south band of the first floorplan is 82 um tall, less than the 84 um of a
``fakeram_256x128`` at R0, so the plan turned the eight bank SRAMs and the
descriptor SRAM to R90 and R270 (*Hiunchuli-FH specification*, section
Floorplan). Before that floorplan was fixed, one turned macro was placed alone
in a 108 x 45.36 um block, gridded with the block's own power script, and
routed to a channel of flops below its pin edge. Every one of its 267 signal
pins has a net to a flop. You can repeat the run with::

   make top-macro-trial

which runs ``scripts/top_macro_trial.tcl`` at R90, R270 and R0 (the control)
and writes each result under ``build/fh_top/macro_trial/``.

Result
------

The grid works on the turned macro. The router cannot reach its pins.

.. list-table::
   :header-rows: 1

   * - Orientation
     - M5 strap offset
     - Pins under an M5 strap
     - V4 via arrays on the macro
     - Router
   * - R90
     - 1.380 um
     - 7
     - 72
     - stopped, DRT-0073
   * - R270
     - 0.420 um
     - 0
     - 74
     - stopped, DRT-0073
   * - R0
     - core straps
     - 0
     - 657
     - 0 violations

At R90 and R270 the router stops in pin access, before it routes anything::

   [ERROR DRT-0073] No access point for u_ram/rd_out[0] (fakeram_256x128).

The cause is geometric and holds for every pin of the macro. Each pin is a
24 x 24 nm M4 square that touches the macro's outline. Turned, the M4 tracks run
along the pin edge, inside the macro's M4 obstruction, so planar access is
impossible, and M4 is unidirectional, so the router does not leave a pin
southwards on M4. The only other access is a V4 via from M5. The router keeps a
via access point only if both of the via's metal shapes lie inside the macro's
outline, and the M5 shape of ``VIA45`` (24 x 46 nm) overhangs the pin's outer
edge by 11 nm wherever the cut sits on the pin. No access point survives. A run
with the M4 obstruction cut back by 100 nm from the pin edge (a scratch copy of
the LEF, not kept) stopped with the same error, which rules the obstruction out
as the cause.

The grid part of the trial passed. The turned macro's M4 supply stripes run
vertically at 0.384 um pitch, VSS and VDD alternating, and every third stripe
lies in line with a pin. ``scripts/top_pdn.tcl`` finds the first VDD and VSS
pair clear of pins and puts 24 nm M5 straps on the centres of such pairs every
2.304 um, so no macro strap covers a pin and each strap gets a V4 array along its
length (no ``PDN-0110`` warning). The first attempt put the straps on the
stripes' west edges, which left all 72 straps without a via (72 ``PDN-0110``
warnings). The seven pins counted at R90 lie under core M5 straps that stop at
the macro grid's 0.5 um halo, which would have cost those pins their access even
if the router had accepted the rest.

The R0 control, with the same netlist, grid script and router settings, routed
all 267 pins with 0 violations.

.. figure:: macro_trial.png

   R90 trial after placement: the macro with its 24 nm M5 straps over pin-free
   supply stripes, the core's M5 and M6 straps, and the flop channel below the
   pin edge.

Decision
--------

The turned floorplan is dropped. The SRAMs stay at R0 and MY with their pins on
a long vertical edge, in a south band 84 um tall flush with the core's south
edge, and the die grows to keep the 2:1 outline. The first estimates gave
346 x 173 um and about 47% utilization.

The die height is then the stack of the lane row, the band and the strips
between them, and every micron of it moves the top's utilization by about one
point. With the placed lane's views (79.056 x 86.94 um) and the strips cut to
two rows above the lanes and four below them, the die comes to
353.16 x 176.58 um. The top's utilization is 51.7% after floorplan and 52.0%
after placement and setup repair, against the 52% target. These figures rest on
views of the placed, not routed, lane.

Not checked
-----------

The trial gives no router violation count for a turned macro, because routing
never started. The kit's ``fakeram_256x128`` has no GDS, so no DRC deck was run
on the trial's grid. The grid's vias were checked by pdngen alone.
