# Block top after global placement

# Stitch the scan chains
source $::env(FH_ROOT)/flow/common/scan_stitch.tcl
