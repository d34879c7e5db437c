Top, scan order by clock leaf and hold cells
============================================

Hold repair after the first top tree put 9,812 buffers into the design, about
a fifth of its cells, and the route of that database did not converge. The
chains' ends were read back on that database: 3,079 scan inputs took hold
buffers, and for 3,008 of them the flop ahead in the chain hung on another
leaf net of the tree. The chains had been stitched by location before the
tree existed, so nearly every step between neighbours crossed from one leaf
cluster, or one of the RTL's clock gates, to another.

Two changes followed, both in the tree stage:

- ``flow/common/scan_reorder.tcl`` stitches each clock domain again once the
  tree is built. The flops of one leaf net follow each other by a
  nearest-neighbour walk, and the leaf nets follow the U through the core that
  the first stitch used, so a chain crosses between leaf nets only about 180
  times. A synchronizer's second stage stays right behind its first stage,
  and no chain ends on a first stage.
- Hold repair may use the kit's HB delay cells (``FH_HOLD_CELLS``), which
  the platform's ``*xp*`` pattern bars.

The shift simulation of the top (``make top-scan-sim``) passed on the old
tree database with the chains stitched again, through all twelve chains.

.. list-table::
   :header-rows: 1

   * - Tree database
     - Hold endpoints before repair
     - Hold cells added
   * - *Top, clock trunk and region trees*
     - 5,071
     - 9,812 BUFx2
   * - this run (placement of the current netlist)
     - 4,149
     - 3,094 HB4xp67 and 256 BUFx2

The repair ended with RSZ-0064 at -28.1 ps against its 15 ps margin, on the
scan enable pins of ``u_time``. The scan enable is held constant in both
sign-off modes, so those checks exist only in the flow's constraints. The
repair's own summary line counts 117 buffers, while the database holds 3,350
instances named ``hold*``; the table gives the database's count.

Setup repair after the tree took 1,106 s and brought ``core_clk`` from
-147.8 ps to -70.1 ps (propagated clocks, placement parasitics), on the
netlist before the second pipelining pass.
