# Timing ECO on a routed block

source $::env(SCRIPTS_DIR)/util.tcl

set source_db $::env(ECO_SOURCE_ODB)
set source_spef $::env(ECO_SOURCE_SPEF)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
set repair_max_iterations ""
if {[info exists ::env(ECO_MAX_ITERATIONS)]} {
  set repair_max_iterations $::env(ECO_MAX_ITERATIONS)
}
set start_time [clock seconds]

# Load the shared ECO procedures
source $::env(FH_ROOT)/flow/common/eco_lib.tcl

# Load the routed block with its parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_db
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_spef
}
eco_note "read [file tail $source_db] and [file tail $source_spef] for corners $::env(CORNERS)"

# Read the constraints as the tree stands
# Port delays count from the registers' mean clock arrival, so the SDC is
# sourced with the tree built and the extracted parasitics in place.
set ::clock_tree_built 1
source $::env(FH_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
if {[info exists ::env(FH_ECO_LAYER_ADJUSTMENTS)]} {
  foreach {layers adjustment} $::env(FH_ECO_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}
# New clock nets route on the clock layers of the flow's global route
if {[eco_setting FH_CLOCK_ROUTING_LAYERS]} {
  set_routing_layers -clock $::env(FH_CLOCK_ROUTING_LAYERS)
}
set_dont_use $::env(DONT_USE_CELLS)
eco_report "before"

# Estimate the nets whose pins changed and read the extraction for the rest
proc eco_clock_estimate {block old_pins source_spef} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
      lappend changed $name
    }
  }
  estimate_parasitics -placement
  set changed_file $::env(RESULTS_DIR)/eco_clock_changed_nets.txt
  set stream [open $changed_file w]
  puts $stream [join $changed "\n"]
  close $stream
  set kept_spef $::env(RESULTS_DIR)/eco_clock_unchanged.spef
  eco_note [exec python3 $::env(FH_ROOT)/flow/common/spef_filter.py $source_spef $changed_file $kept_spef]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $kept_spef
  }
  eco_report "extraction for the unchanged nets, placement estimates for the [llength $changed] changed ones"
}

# Remove the fillers
set block [ord::get_db_block]
remove_fillers

# Build the power grid again from ECO_PDN_TCL
proc eco_rebuild_grid {} {
  source $::env(ECO_PDN_TCL)
  pdngen -ripup
  pdngen
  eco_note "power grid built again from [file tail $::env(ECO_PDN_TCL)]"
}

set grt_rounds 0
if {[info exists ::env(ECO_GRT_ROUNDS)]} {
  set grt_rounds $::env(ECO_GRT_ROUNDS)
}

# Record cells and net pins
set start_cells [cell_record $block]
set start_pins [pin_record $block]
set grt_incremental 0
# ECO_FIRST_ROUTE = full ends the first round in a global route of every net
# instead of an incremental route begun ahead of its repairs. With clock
# repeaters in and the incremental route open, repair_timing can stop with
# GRT-0703 (a route with no segment at a pin). The detailed route then
# follows the new guides with every data wire cleared (ECO_KEEP_WIRES = 0).
set first_full [expr {[eco_setting ECO_FIRST_ROUTE] && $::env(ECO_FIRST_ROUTE) eq "full"}]
if {[eco_setting ECO_CLOCK_SLEW] || [eco_setting ECO_PORT_SKEW] || [eco_setting ECO_CLOCK_NET_SLEW]
    || [eco_setting ECO_CLOCK_DRIVER_SLEW]} {
  # Without further rounds the incremental global route begins here, so that
  # it knows the nets that the clock repairs make. With them, the global
  # route of every net after the first round routes those nets.
  if {$grt_rounds == 0 && !$first_full} {
    global_route -start_incremental
    set grt_incremental 1
  }
  eco_clock_fixes $block
  eco_report "after the clock repairs"

  # Estimate the clock nets that the repairs changed
  # The extraction holds no wire of a new net and only the old wires of a
  # changed one, so the data repairs would time the moved sinks' clocks
  # without wire. With ECO_CLOCK_ESTIMATE = 1 those nets take placement
  # estimates (clock wires at ECO_CLOCK_ESTIMATE_LAYER's resistance, where
  # given) and every other net its extraction again. Both the platform's
  # clock wire estimate and an M5 estimate read the long clock nets' wire
  # delay below the extraction.
  if {[eco_setting ECO_CLOCK_ESTIMATE] && $::env(ECO_CLOCK_ESTIMATE)} {
    if {[eco_setting ECO_CLOCK_ESTIMATE_LAYER]} {
      set_wire_rc -clock -layer $::env(ECO_CLOCK_ESTIMATE_LAYER)
    }
    eco_legalize_new $block $start_cells "clock repairs"
    eco_clock_estimate $block $start_pins $source_spef
    # Pad the repeated groups back to their slow-corner arrival
    if {[eco_setting ECO_CLOCK_PAD_CELL] && [info exists ::eco_repeaters] && [llength $::eco_repeaters]} {
      set pads [eco_clock_repeater_pads $block]
      eco_note "clock: $pads pads ahead of the repeaters"
      if {$pads > 0} {
        eco_legalize_new $block $start_cells "clock pads"
        eco_clock_estimate $block $start_pins $source_spef
      }
    }
  }
}

# Run the first round on the extracted parasitics
# The extraction holds no wire of a net that a repair creates (EST-0027), so
# the new buffers' nets count as wireless in this round. With further
# global-route rounds this round only legalizes its cells, since every wire
# is removed and every net routed again right after it.
set first_route [expr {$grt_rounds > 0 ? "none" : "ahead"}]
if {$first_full} {
  if {$grt_rounds > 0} {
    error "eco: ECO_FIRST_ROUTE = full and ECO_GRT_ROUNDS exclude each other"
  }
  set first_route full
}
set mixed_rounds 0
if {[eco_setting ECO_MIXED_ROUNDS]} {
  set mixed_rounds $::env(ECO_MIXED_ROUNDS)
}
if {$mixed_rounds > 0 && $grt_rounds > 0} {
  error "eco: ECO_MIXED_ROUNDS and ECO_GRT_ROUNDS exclude each other"
}
set ::eco_touched [dict create]
set ::eco_round_hold [expr {$mixed_rounds == 0}]
eco_round $block "round 1" $first_route $start_cells $start_pins
set ::eco_round_hold 1

# Run further rounds on mixed parasitics
# The first round's new nets have no wires. After its global route every net
# takes estimated parasitics (ECO_MIXED_SOURCE, placement or global_routing),
# and every net that no round changed then takes its extraction again, since
# the global route alone reads setup and slew more optimistic than the
# extraction. The SPEF filter leaves the changed nets out.
# Placement is the default because repair_design on global-route parasitics
# loaded from the database's guides can stop with RSZ-0074 (a net's route
# reaches one of its two pins).
set mixed_source placement
if {[eco_setting ECO_MIXED_SOURCE]} {
  set mixed_source $::env(ECO_MIXED_SOURCE)
}
if {$mixed_rounds > 0} {
  estimate_parasitics -$mixed_source
  set changed_file $::env(RESULTS_DIR)/eco_changed_nets.txt
  set stream [open $changed_file w]
  puts $stream [join [dict keys $::eco_touched] "\n"]
  close $stream
  set kept_spef $::env(RESULTS_DIR)/eco_unchanged.spef
  eco_note [exec python3 $::env(FH_ROOT)/flow/common/spef_filter.py $source_spef $changed_file $kept_spef]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $kept_spef
  }
  eco_report "extraction for the unchanged nets, $mixed_source estimates for the [dict size $::eco_touched] changed ones"
  if {[eco_setting ECO_MIXED_SETUP_MARGIN]} {
    set ::setup_margin $::env(ECO_MIXED_SETUP_MARGIN)
  }
  if {[eco_setting ECO_MIXED_SLEW_MARGIN]} {
    set ::slew_margin $::env(ECO_MIXED_SLEW_MARGIN)
  }
}
# With global-route parasitics the repairs route their changes themselves.
# With placement estimates the round ends in a global route of every net,
# because an incremental route begun ahead of the repairs can stop
# repair_timing with GRT-0703 (no route segment at a pin).
set mixed_route [expr {$mixed_source eq "placement" ? "full" : "after"}]
for {set round 1} {$round <= $mixed_rounds} {incr round} {
  eco_round $block "round [expr {$round + 1}]" $mixed_route
}

# Run further rounds on global-route parasitics
# After the first round every net, new ones too, has a global route. Its
# parasitics replace the extraction, and each repair then routes the nets it
# changes again, so the buffers of the first round are judged with wires.
set rebuild_grid [expr {[info exists ::env(ECO_PDN_TCL)] && $::env(ECO_PDN_TCL) ne ""}]
if {$grt_rounds > 0} {
  # Route every net again in one piece, from no wires
  # Global-route parasitics over the detailed wires make the repairs stop
  # with RSZ-0074 (a route that reaches one of a net's two pins). Those wires
  # are cleared before detailed routing anyway.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Rebuild the power grid from the grid script
  # With the signal wires gone, a change to the grid reaches the routed
  # database without a new placement. An unchanged script gives the
  # floorplan's grid.
  if {$rebuild_grid} {
    eco_rebuild_grid
  }

  global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_full.rpt
  eco_note "global route of every net done"
  eco_check_guides $block "the global route of every net"
}
for {set round 1} {$round <= $grt_rounds} {incr round} {
  estimate_parasitics -global_routing
  eco_report "global-route parasitics, before round [expr {$round + 1}]"
  eco_round $block "round [expr {$round + 1}]" after
}
if {$grt_rounds > 0} {
  eco_report "global-route parasitics, after the last round"
}

# Stop here to judge the repairs at global route
# ECO_DRY_RUN = 1 ends the run before detailed routing and writes nothing.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  eco_note "dry run: stopped before detailed routing"
  exit 0
}

# Remove the other signal wires too
# With only the changed nets cleared, detailed_route can stop with DRT-1231
# on an untouched pin beside new cells, so the whole block is routed again
# on its guides, which the changed nets update. With ECO_KEEP_CLOCK_WIRES = 1
# the clock nets that the round left alone keep their wires, so the clock
# arrivals balanced before routing stay as they are. A trunk leg routed
# again can arrive about 30 ps late.
proc eco_clear_wires {block keep_clock} {
  set cleared 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {$keep_clock && [$net getSigType] eq "CLOCK"} {
      incr kept
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  eco_note "cleared $cleared more wires and kept $kept clock nets' wires"
}
set keep_clock [expr {[eco_setting ECO_KEEP_CLOCK_WIRES] && $::env(ECO_KEEP_CLOCK_WIRES)}]

# Keep every untouched net's wires where ECO_KEEP_WIRES = 1
# The repairs are judged on those wires' extraction. If the router stops on
# them (DRT-1231), the other data wires are cleared and the route runs again.
set keep_wires [expr {[eco_setting ECO_KEEP_WIRES] && $::env(ECO_KEEP_WIRES)}]
if {!$keep_wires} {
  eco_clear_wires $block $keep_clock
}

# Rebuild the grid on the last global route's guides
# Without a global route of every net the grid is built again here, so a
# pass that changes the grid (ECO_GRT_ROUNDS = 0) keeps every untouched net's
# global route and repairs on the extraction of those routes. Repairs on the
# estimates of a global route of every net from no wires read setup about
# 25 ps better than sign-off. The detailed router keeps the wires off the
# new supply shapes.
if {$rebuild_grid && $grt_rounds == 0} {
  eco_rebuild_grid
}

# Save the repaired database, so that the detailed route can be run again
# from it
write_db $::env(RESULTS_DIR)/6_0_eco_preroute.odb
eco_note "wrote $::env(RESULTS_DIR)/6_0_eco_preroute.odb"

# Route in detail
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
# Retry the route on the kept wires
# A pin with no access point (DRT-1231) on the kept wires first loses its own
# net's wires, twice at most, before every data wire goes. The pin's name is
# read from this run's log. Such a retry can still leave the route stuck at
# hundreds of violations or more, so the top's first pass routes every data
# net again instead (ECO_KEEP_WIRES = 0).
set routed 0
if {$keep_wires} {
  set log_stem 6_0_eco
  if {[eco_setting RUN_LOG_NAME_STEM]} {
    set log_stem $::env(RUN_LOG_NAME_STEM)
  }
  set run_log [file join $::env(LOG_DIR) $log_stem.log]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      set routed 1
      break
    }
    eco_note "detailed route on the kept wires stopped: $message"
    if {$attempt == 3 || ![file exists $run_log]} {
      break
    }
    set stream [open $run_log]
    set text [read $stream]
    close $stream
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      break
    }
    # Look the pin up as the log writes it, then without escapes
    # The database keeps the escapes of the log's name, as in
    # u_core.u_seq.op_seq\[16\]$_DFF_P_/SI, so the plain name can find no pin.
    set pin_name [lindex $pins end]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set pin_name [string map {\\ ""} $pin_name]
      set iterm [$block findITerm $pin_name]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      break
    }
    odb::dbWire_destroy [[$iterm getNet] getWire]
    eco_note "cleared the wires of [[$iterm getNet] getName], the net of $pin_name"
  }
}
if {$keep_wires && !$routed} {
  eco_clear_wires $block $keep_clock
  detailed_route {*}$route_args
} elseif {!$keep_wires} {
  detailed_route {*}$route_args
}
eco_note "detailed route done"

# Repair antennas on the rerouted nets
set antenna_round 0
while {[check_antennas] && $antenna_round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  incr antenna_round
  eco_note "antenna repair, round $antenna_round"
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(FH_ROOT)/scripts/connect_supplies.tcl

# Write the result as the fill stage of this variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file rootname $source_db].sdc $::env(RESULTS_DIR)/6_1_fill.sdc
eco_note "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
