# Block top after floorplan

# Swap flops for their scan twins before the macros and grid go in
#
# The shared script also counts the SRAMs and lanes as flops without a scan
# twin and stops at its end, after every swap is done. Its stop is caught
# here, and the same count is taken again without the macros.
if { [catch { source $::env(FH_ROOT)/flow/common/scan_replace.tcl } message] } {
  set left {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "BLOCK" || ![$master isSequential] } {
      continue
    }
    if { ![string match ICG* [$master getName]] && ![string match SDFH* [$master getName]] } {
      lappend left [$inst getName]
    }
  }
  if { $left != {} } {
    error "scan_replace: [llength $left] flops without scan, first [lindex $left 0]"
  }
  puts "scan_replace: only macros left without scan"
}
