# Timing repair after the clock tree

# Run the level's own clean-up of the tree
if { [info exists ::env(FH_POST_TREE_TCL)] } {
  foreach script $::env(FH_POST_TREE_TCL) {
    source $script
  }
}

# Read the constraints again with the tree in place
# Port delays count from the registers' mean clock arrival, which exists only
# once the tree is built, so the flow's own repair step is skipped and run here.
set ::clock_tree_built 1
source $::env(FH_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold against the propagated clocks
#
# The top's flow constraints leave scan_en free so that hold repair covers
# the shift paths. Its setup paths into a hardened lane's receive side have
# no fix at that level and would stall the setup repair, so the ports named
# in FH_SETUP_HELD_LOW are held low while setup is repaired. A trial route
# of a netlist whose setup misses are left to the RTL sets
# FH_HOLD_REPAIR_ONLY, since setup repair then only grinds.
# Free the kit's hold buffers for hold repair
# The platform bars every *xp* cell, the HB delay cells among them, and the
# repair then strings two or three plain buffers where one HB cell serves.
if { [info exists ::env(FH_HOLD_CELLS)] } {
  unset_dont_use $::env(FH_HOLD_CELLS)
}

set held_ports {}
if { [info exists ::env(FH_SETUP_HELD_LOW)] } {
  set held_ports [get_ports $::env(FH_SETUP_HELD_LOW)]
}
if { [info exists ::env(FH_HOLD_REPAIR_ONLY)] && $::env(FH_HOLD_REPAIR_ONLY) } {
  repair_timing_helper -hold -max_buffer_percent 30
} elseif { [llength $held_ports] } {
  set_case_analysis 0 $held_ports
  repair_timing_helper -setup
  unset_case_analysis $held_ports
  repair_timing_helper -hold -max_buffer_percent 30
} else {
  repair_timing_helper
}
# Legalize, letting hold buffers move further than the flow's default
# The top's hold buffers gather at the SRAMs' input pins, whose channels are
# full, and some of them find a free site only a few rows away.
if { [info exists ::env(FH_DPL_MAX_DISPLACEMENT)] } {
  detailed_placement -max_displacement $::env(FH_DPL_MAX_DISPLACEMENT)
} else {
  detailed_placement
}
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
