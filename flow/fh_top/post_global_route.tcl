# Clock balance and timing repair on global-route parasitics
#
# After the tree, the region balance pads the subtrees against placement
# estimates. Routed and extracted, the registers' clocks then arrived 70 to
# 178 ps later than those estimates, unevenly (top route 7), and the ECO that
# repaired timing after detailed routing routed every net again, the clock's
# too, so that what sign-off read was neither what the balance nor what the
# repairs had judged. Here, once every net has a global route with its
# layers, the regions and the lanes are balanced again and timing is
# repaired on the same parasitics, and the detailed router then routes the
# result once.
#
# The flow sources this script at the end of its global route step, after it
# has written the guides, so the guides are written again at the end.

source $::env(SCRIPTS_DIR)/util.tcl

# The global route step's wrapper skips incremental routes (pre_global_route.tcl).
# Every repair here needs them: give the stock command back.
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

# Constraints as the tree stands
# Port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FH_SDC_FILE)
set_propagated_clock [all_clocks]
if { [info exists ::env(FH_HOLD_CELLS)] } {
  unset_dont_use $::env(FH_HOLD_CELLS)
}
estimate_parasitics -global_routing
eco_report "global route, before the clock balance"

# The trunk's own routes
# FH_TRUNK_ROUTE = 1 puts the routes of flow/fh_top/trunk_route.tcl in place
# of the global router's for the trunk's H and drops, so that the clock
# balance and the repairs below read them, and makes them the detailed
# router's guides at the end.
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
# typical corner. Top route 8 was built with the earlier rule, which moved
# only the slow sinks of a net that also had fast ones.
#
# FH_GRT_CLOCK_NET_SLEW (ps, at the slow corner) first puts repeaters on the
# long nets of the region trees (eco_clock_repeaters), with
# FH_GRT_CLOCK_REPEATER_REACH and FH_GRT_CLOCK_REPEATER_CELL. On the window
# read clock trial's ECO a level-4 buffer of the sequencer's register tree
# drove six leaf buffers 100 to 125 um away (136.5 um span, 178.8 ps of
# slew at SS at its far end) and the capture gate's level-3 net of stream 4
# spanned 139.6 um (182.6 ps). Their groups came out late on the global
# route's parasitics and set the balance target; and since a wire's delay
# hardly changes between the corners while a cell's halves, the event
# output's registers below the first net were clocked 25 ps ahead of the
# port mean at SS and 58 ps behind it at FF, and evt_axis_tready missed
# hold into them by 20.3 ps at FF with 48 ps of setup to give.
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
# One round: slew and capacitance, setup with scan_en held low, hold at the
# fast corner, legalization of new and resized cells with the rest locked,
# and a global route of the nets that changed.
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

# Guides for the detailed router
if { [info exists ::trunk_routes] } {
  trunk_route_guides $::trunk_routes
}
write_guides $::env(RESULTS_DIR)/route.guide
