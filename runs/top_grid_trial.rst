Top, grid trials
================

Three power grids were tried on the database of ``top sign-off 2``
(``build/fh_top/results/asap7/fh_top/eco/6_final.odb``). Each trial read
that database, built the grid again from a copy of ``scripts/top_pdn.tcl``
(``pdngen -ripup``, then ``pdngen``), wrote the bump feed points of that
grid with ``scripts/top_bumps.tcl``, and ran ``signoff run --only grid,ir``
on a copy of ``signoff/fh_top.toml`` that named the trial database and its
feed points. The signal wires stayed as routed; the static drop analysis
reads only the grid, the placement and the cells' power. The grid check
passed in all three.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - Feed points (VDD, VSS)
     - Drop VDD
     - Drop VSS
     - Worst point
   * - top sign-off 2
     - as routed: upright macro halo 1 um above, M9 at 12.8 um a rail
     - 240, 270
     - 4.16%
     - 3.74%
     - rail at y = 86.13 um (VDD), 85.86 um (VSS), first row above the SRAMs
   * - grid trial 1
     - upright macro halo 0.1 um above
     - 240, 270
     - 2.52%
     - 2.88%
     - window register files, 17.6 mV (VDD), 20.2 mV (VSS)
   * - grid trial 2
     - trial 1, and M9 at 10 um a rail, aligned so that every 16 um bump
       pad covers two straps of its net, 5 um either side of its centre
     - 420, 420
     - 2.10%
     - 2.42%
     - window register files, 14.7 mV (VDD), 16.9 mV (VSS)
   * - grid trial 3
     - trial 2, and a grid of each register file's own with one M7 pair
       over its centre, joined to M6 and M8
     - 420, 420
     - 2.30%
     - 2.28%
     - window register files, 16.1 mV (VDD), 16.0 mV (VSS)

Trial 2 went into the flow. In trial 2 only the two register files'
terminals read over 2%; every other point read at most 12.1 mV (1.73%), the
channel between the two register files 12.1 mV on VSS at most (9.1 mV on
average). The analysis gives each macro's current to one terminal at its
centre, so the register files' figure includes the path from that point
through their M4 stripes and the 1.5 um M5 straps up to M6.

Trial 3 cut the core's M7 strap that crossed each register file at its west
edge (the register file's grid replaced the core's over the macro), which is
why VDD read worse. It was not taken.
