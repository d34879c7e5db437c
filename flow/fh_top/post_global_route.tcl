# Clock balance and repair at global route

source $::env(SCRIPTS_DIR)/util.tcl

# Restore the stock global_route
# The global route step wraps global_route to skip incremental routes, and
# every repair here needs them.
if { [info commands ::fh_global_route_stock] ne "" } {
  rename ::global_route {}
  rename ::fh_global_route_stock ::global_route
}

set ::start_time [clock seconds]
set ::setup_margin $::env(ECO_SETUP_MARGIN)
set ::hold_margin $::env(ECO_HOLD_MARGIN)
set ::slew_margin $::env(ECO_SLEW_MARGIN)
set ::grt_incremental 0
source $::env(FH_ROOT)/flow/common/eco_lib.tcl

# Read the constraints as the tree stands
# Port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FH_SDC_FILE)
set_propagated_clock [all_clocks]
if { [info exists ::env(FH_HOLD_CELLS)] } {
  unset_dont_use $::env(FH_HOLD_CELLS)
}
estimate_parasitics -global_routing
eco_report "global route, before the clock balance"

# Apply the trunk's own routes
# FH_TRUNK_ROUTE = 1 puts the project's trunk routes in place of the global
# router's for the trunk's H and drops, so that the clock balance and the
# repairs below read them, and makes them the detailed router's guides.
if { [info exists ::env(FH_TRUNK_ROUTE)] && $::env(FH_TRUNK_ROUTE) } {
  source $::env(FH_ROOT)/scripts/top_util.tcl
  source $::env(FH_ROOT)/flow/fh_top/trunk_route.tcl
  set ::trunk_routes [trunk_route_apply $::env(RESULTS_DIR)]
  estimate_parasitics -global_routing
  eco_report "global route, with the trunk's own routes"
}

source $::env(FH_ROOT)/scripts/top_util.tcl
set block [ord::get_db_block]
set ::env(FH_CLOCK_PARASITICS) global_routing

# Split the leaves whose sinks see too much clock slew
# FH_GRT_CLOCK_SLEW (ps, at the slow corner) splits a clock net with slow
# register pins into groups of sinks, each on a copy of its buffer driven
# from the same net (eco_split_leaves), so the level count stays and the
# balance below counts the copies. Sign-off holds clock slew to 60 ps at the
# typical corner.
#
# FH_GRT_CLOCK_NET_SLEW (ps, at the slow corner) first puts repeaters on the
# long nets of the region trees (eco_clock_repeaters), with
# FH_GRT_CLOCK_REPEATER_REACH and FH_GRT_CLOCK_REPEATER_CELL. A region-tree
# net that spans well over 100 um reads about 180 ps of slew at its far end,
# and its late groups would set the balance target. Because a wire's delay
# hardly changes between the corners while a cell's halves, the registers
# below such a net would also sit early at SS and late at FF against the
# port mean, and evt_axis_tready would miss hold into the event output.
if { [info exists ::env(FH_GRT_CLOCK_SLEW)] && $::env(FH_GRT_CLOCK_SLEW) ne "" } {
  set saved [array get ::env ECO_*]
  array unset ::env ECO_PORT_SKEW
  set ::env(ECO_CLOCK_SLEW) $::env(FH_GRT_CLOCK_SLEW)
  if { [info exists ::env(FH_GRT_CLOCK_NET_SLEW)] && $::env(FH_GRT_CLOCK_NET_SLEW) ne "" } {
    set ::env(ECO_CLOCK_NET_SLEW) $::env(FH_GRT_CLOCK_NET_SLEW)
    set ::env(ECO_CLOCK_REPEATER_REACH) $::env(FH_GRT_CLOCK_REPEATER_REACH)
    set ::env(ECO_CLOCK_REPEATER_CELL) $::env(FH_GRT_CLOCK_REPEATER_CELL)
  }
  top_clock_begin
  eco_clock_fixes $block
  top_clock_end
  array unset ::env ECO_*
  array set ::env $saved
  estimate_parasitics -global_routing
  eco_report "global route, after the leaf splits"
}

# Balance the regions, the trunk's registers and the lanes again
# The balance after the tree works on placement estimates, against which
# the routed clocks arrive 70 to 178 ps later and unevenly.
if { [info exists ::env(FH_GRT_CLOCK_TCL)] } {
  foreach script $::env(FH_GRT_CLOCK_TCL) {
    eco_note "clock: [file tail $script]"
    source $script
  }
  estimate_parasitics -global_routing
  eco_report "global route, after the clock balance"
  write_db $::env(RESULTS_DIR)/5_1_grt_balanced.odb
}

# Repair on the global-route parasitics
# One round covers slew and capacitance, setup with scan_en held low, hold
# at the fast corner, legalization of new and resized cells with the rest
# locked, and a global route of the nets that changed.
unset ::env(FH_CLOCK_PARASITICS)

# Clear the nets that the clock scripts' edits left marked
# A global-route estimate keeps them marked, and repair_design then stops
# with EST-0104 (inconsistent parasitics state). A placement estimate clears
# them, and the global-route estimate then replaces its values.
estimate_parasitics -placement
estimate_parasitics -global_routing
eco_round $block "global route" after
estimate_parasitics -global_routing
eco_report "global route, after the repairs"
eco_check_guides $block "global route"

# Write the guides for the detailed router again
# The flow sources this script after it has written the guides.
if { [info exists ::trunk_routes] } {
  trunk_route_guides $::trunk_routes
}
write_guides $::env(RESULTS_DIR)/route.guide
