# Block top after global placement

# Stitch the scan chains
#
# The flow drops MIN_BUF_CELL_AND_PORTS before this stage, and the shared
# stitching script needs it, so it is restored from the design's own copy.
set ::env(MIN_BUF_CELL_AND_PORTS) $::env(TOP_SCAN_BUFFER)
source $::env(FH_ROOT)/flow/common/scan_stitch.tcl
