# Placed design checks

set misses {}

# Load the slow corner and the database
foreach file $::env(CHECK_LIBS) {
  read_liberty $file
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
puts "checks: [$block getName] from [file tail $::env(CHECK_ODB)]"

# Count object queries that match nothing while the constraints are read
# The timer only warns about them, so each query is wrapped for the read.
# This is why the checks run in a session of their own.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND [lindex $args end]"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "checks: the constraints stop with: $message"
  lappend misses "constraints unreadable"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
foreach query $unmatched {
  puts "checks: matches nothing: $query"
}
puts "checks: [llength $unmatched] constraint queries match nothing"
if {[llength $unmatched]} {
  lappend misses "constraints naming nothing"
}

# Look for unconstrained endpoints and other gaps in the constraints
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
if {![check_setup -verbose]} {
  lappend misses "check_setup"
} else {
  puts "checks: check_setup is clean"
}

# Hold every macro to its plan, its core and its neighbours
set allowed $::env(CHECK_MACROS)
set orients $::env(CHECK_MACRO_ORIENTS)
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set box [$inst getBBox]
  set faults {}
  set planned 0
  foreach pattern $allowed {
    if {[string match $pattern $cell]} {
      set planned 1
    }
  }
  if {!$planned} {
    lappend faults "no macro $cell is planned here"
  }
  if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni $orients} {
    lappend faults "orientation [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "origin off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    incr illegal
    puts "checks: illegal macro $name ($cell): [join $faults {, }]"
  }
}
puts "checks: [llength $macros] macros, $illegal illegal"
if {$illegal} {
  lappend misses "illegal macros"
}

# Find supply pins left off their nets
# Placement adds buffers after the grid was connected, so the database's own
# connection rules are applied first. A pin that they miss stays open.
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts "checks: $unconnected supply pins unconnected"
if {$unconnected} {
  lappend misses "unconnected supply pins"
}

# Check that each supply's grid is one piece and reaches its pins
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set error_file [file join $::env(CHECK_REPORTS) grid_[$net getName].rpt]
  if {[catch {check_power_grid -net [$net getName] -floorplanning -error_file $error_file} message]} {
    puts "checks: grid of [$net getName]: $message"
    lappend misses "grid of [$net getName]"
  } else {
    puts "checks: grid of [$net getName] is connected"
  }
}

# Stop on any miss
if {[llength $misses]} {
  error "checks: FAIL: [join $misses {; }]"
}
puts "checks: PASS"
