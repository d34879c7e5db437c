# Global routing resources

# Leave M6 and M7 without derating
# The adjustments are set here and not in FASTROUTE_TCL, so that the placer
# keeps the stock derating. Over the SRAM band only M6 runs east and west,
# and the stock 25% derating leaves it one or two tracks short in each gcell
# over the descriptor and packet-buffer SRAMs east of the logic. Pin access,
# which the derating stands for, happens below M5, and M6 and M7 hold no
# pins.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0

# Route clock nets on M4 to M7
# The tree is built against M5 wire estimates, and left free the router puts
# about seven tenths of the leaf nets' wire on M2 and M3, which have twice
# M5's resistance.
if { [info exists ::env(FH_CLOCK_ROUTING_LAYERS)] } {
  set_routing_layers -clock $::env(FH_CLOCK_ROUTING_LAYERS)
  puts "Global route: clock nets on $::env(FH_CLOCK_ROUTING_LAYERS)"
}

# Drop the tree builder's rules from its root nets
# Those roots run along the lane row's south edge, where the router counts
# each of their gcells 200 tracks over. The trunk keeps its own rule.
if { [info exists ::env(FH_GRT_PLAIN_TREE)] && $::env(FH_GRT_PLAIN_TREE) } {
  set plain 0
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && [string match CTS_NDR_* [$rule getName]] } {
      $net setNonDefaultRule NULL
      incr plain
    }
  }
  puts "Global route: tree rule taken off $plain root nets"
}

# Skip the flow's incremental route around its power recovery
# With power recovery off nothing changes between the two calls, and the
# closing call, which drops GLOBAL_ROUTE_ARGS, stops with GRT-0116 on the
# overflow that the first route is allowed to leave.
if { (![info exists ::env(RECOVER_POWER)] || $::env(RECOVER_POWER) == 0)
     && [info commands ::fh_global_route_stock] eq "" } {
  rename ::global_route ::fh_global_route_stock
  proc ::global_route { args } {
    if { [lsearch -exact $args -start_incremental] >= 0 || [lsearch -exact $args -end_incremental] >= 0 } {
      puts "Global route: incremental route skipped, power recovery is off"
      return
    }
    uplevel 1 [list ::fh_global_route_stock {*}$args]
  }
}
