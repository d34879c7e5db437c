Top, first placement
====================

The first run of the top flow placed ``fh_top`` with the real top RTL, the
eleven SRAMs and a stand-in abstract of the lane (its planned outline, with the
lane's pins and no timing arcs), to develop the floorplan and grid.

The turned-SRAM trial had failed (run record *Turned SRAM trial*), so the bank
SRAMs stand at R0 and MY in an 84 um band along the south edge. The die came to
353.16 x 176.58 um. Its height is set by the stack of lanes, the receive-buffer
strip and the SRAM band. The top's utilization, its own cells and SRAMs over the
die outside the lane outlines, was 48.2% as sized, 51.0% at floorplan with taps,
and 49.3% after placement, against the 52% target. The channels between lanes
came to 11.928, 11.976 and 11.928 um. Placement needed a 2.16 um strip north of
the lanes for the receive ports' input buffers; without it 385 cells failed to
legalize.

Placed timing at SS with ideal clocks::

   setup WNS -176 ps, TNS -24.9 ns
   worst path u_core.u_pbuf.u_read.beat[0] -> u_core.u_pbuf.u_cells.engine_cell[5], about 20 stages

The path is the release reader's beat count feeding the cell free engine in one
cycle, so the fix belongs in the RTL. Scan was not stitched in this run, because
the shared stitching script stopped with ``STA-0100 unsupported object type
Port`` at the top.
