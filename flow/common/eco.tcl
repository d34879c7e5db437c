# Timing ECO on a routed block

source $::env(SCRIPTS_DIR)/util.tcl

set source_db $::env(ECO_SOURCE_ODB)
set source_spef $::env(ECO_SOURCE_SPEF)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set slew_margin $::env(ECO_SLEW_MARGIN)
set start_time [clock seconds]

proc eco_note {text} {
  puts "eco: \[[expr {[clock seconds] - $::start_time}] s\] $text"
}

proc in_ns {value} {
  format %.4f [expr {[sta::time_ui_sta $value] * 1e9}]
}

proc eco_report {label} {
  set setup [in_ns [sta::worst_slack -corner slow -max]]
  set hold [in_ns [sta::worst_slack -corner fast -min]]
  set total [format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  eco_note "$label: setup $setup ns at slow (total $total), hold $hold ns at fast,\
    $slew slew and $cap capacitance misses"
}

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
set_dont_use $::env(DONT_USE_CELLS)
eco_report "before"

# Record cells and net pins
set block [ord::get_db_block]
remove_fillers
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set old_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}

# Repair slew and capacitance
global_route -start_incremental
eco_note "repair_design with a $slew_margin% slew margin"
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
eco_report "after repair_design"

# Hold the ports that no sign-off mode leaves free
# The top's flow constraints leave scan_en free for the tree's hold repair.
# Sign-off holds it at 0 or 1 in every mode, so here it is held low, which
# keeps the shift paths' SI checks and drops the scan enable's own paths.
set held_ports {}
if {[info exists ::env(FH_SETUP_HELD_LOW)]} {
  set held_ports [get_ports $::env(FH_SETUP_HELD_LOW)]
  set_case_analysis 0 $held_ports
  eco_report "with $::env(FH_SETUP_HELD_LOW) held low"
}

# Repair setup
eco_note "repair_timing -setup with a $setup_margin ps margin"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
eco_report "after setup repair"

# Repair hold at the fast corner
# repair_timing keeps setup slack while it pads hold.
set hold_slack [sta::worst_slack -corner fast -min]
eco_note "hold [in_ns $hold_slack] ns at fast before its repair"
if {$hold_slack < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
}
eco_report "after hold repair"
if {[llength $held_ports]} {
  unset_case_analysis $held_ports
}

# Legalize new and resized cells
# Every unchanged cell is locked, so only new and resized cells move.
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name]
      && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]
      && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
    incr held
  }
}
eco_note "legalizing with $held unchanged cells locked"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $old_cells $name] 3]
  }
}
check_placement -verbose

# Collect the nets whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $old_cells $name] || [lrange [dict get $old_cells $name] 0 2] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

# Remove their wires
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
eco_note "[dict size $touched] nets changed, $destroyed of them had wires that were removed"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
eco_note "global route done"

# Remove the other signal wires too
# With only the changed nets cleared, detailed_route stopped in its second
# pass with DRT-1231 on an untouched scan enable pin. The whole block is
# therefore routed again on its guides, which the changed nets now update.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
eco_note "cleared $cleared more wires, detailed routing"

# Route in detail
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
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
