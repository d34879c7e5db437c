# Block top floorplan helpers

# Return the instances whose master name matches a pattern
proc top_find_insts { master_pattern { name_pattern * } } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {
      [string match $master_pattern [[$inst getMaster] getName]]
      && [string match $name_pattern [$inst getName]]
    } {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command top_compare_names $found]
}

proc top_compare_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Return origin and step of a layer's routing tracks along one axis
proc top_track_grid { layer_name axis } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $axis == "x" } {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  return [list [lindex $lines 0] [expr { [lindex $lines 1] - [lindex $lines 0] }]]
}

# Place a macro with its lower-left corner near (x, y) in microns
#
# The origin is then moved up or right by less than one track, so the
# centre of the first signal pin lies on a track of its own layer across
# that layer's direction. A pin on a horizontal layer is also centred on a
# track of the vertical layer above, from which a turned macro's pins are
# reached. Every pin of a fakeram, fakeregfile or lane sits
# a whole number of tracks from the first, so all pins are then on track.
proc top_place_macro { inst x y orient } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]

  # Find the first signal pin
  set pin_box ""
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape pin_layer pin_box
      break
    }
    break
  }

  # Snap its centre onto the tracks
  if { $pin_box != "" } {
    set location [$inst getLocation]
    if { [$pin_layer getDirection] == "HORIZONTAL" } {
      lassign [top_track_grid [$pin_layer getName] y] origin step
      set centre [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
      set shift_y [expr { ($origin - $centre) % $step }]
      set upper [[$pin_layer getUpperLayer] getUpperLayer]
      lassign [top_track_grid [$upper getName] x] origin step
      set centre [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      set shift_x [expr { ($origin - $centre) % $step }]
      $inst setLocation [expr { [lindex $location 0] + $shift_x }] \
        [expr { [lindex $location 1] + $shift_y }]
    } else {
      lassign [top_track_grid [$pin_layer getName] x] origin step
      set centre [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      set shift [expr { ($origin - $centre) % $step }]
      $inst setLocation [expr { [lindex $location 0] + $shift }] [lindex $location 1]
    }
  }
  $inst setPlacementStatus FIRM
  return $inst
}

# Find the gate cell behind each regional gate wrapper
proc top_gate { region } {
  foreach inst [[ord::get_db_block] getInsts] {
    if {
      [string match ICG* [[$inst getMaster] getName]]
      && [string match "*u_cg_${region}*" [$inst getName]]
    } {
      return $inst
    }
  }
  utl::error FLW 751 "No clock gate for region $region"
}

# Parasitics for the clock scripts that run after the tree
#
# FH_CLOCK_PARASITICS chooses them: placement (the default), with clock wires
# estimated on M5, or global_routing, where the scripts run on a globally
# routed database inside an incremental global route that top_clock_update
# closes and opens again.
proc top_clock_parasitics_mode {} {
  if { [info exists ::env(FH_CLOCK_PARASITICS)] && $::env(FH_CLOCK_PARASITICS) ne "" } {
    set mode $::env(FH_CLOCK_PARASITICS)
  } else {
    set mode placement
  }
  if { $mode ni {placement global_routing} } {
    utl::error FLW 790 "Unknown FH_CLOCK_PARASITICS $mode"
  }
  return $mode
}

# Begin: estimate the parasitics once, or open the incremental global route
proc top_clock_begin {} {
  if { [top_clock_parasitics_mode] eq "placement" } {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } else {
    set ::top_clock_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict set ::top_clock_cells [$inst getName] 1
    }
    estimate_parasitics -global_routing
    global_route -start_incremental
  }
}

# Update the parasitics after cells were added
# With global-route parasitics the new cells are legalized with every older
# cell locked, and the incremental route routes the nets they changed before
# the parasitics are read again.
proc top_clock_update {} {
  if { [top_clock_parasitics_mode] eq "placement" } {
    estimate_parasitics -placement
    return
  }
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $::top_clock_cells [$inst getName]] } {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      dict set ::top_clock_cells [$inst getName] 1
    }
  }
  if { [info exists ::env(FH_DPL_MAX_DISPLACEMENT)] } {
    detailed_placement -max_displacement $::env(FH_DPL_MAX_DISPLACEMENT)
  } else {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# End: close the incremental global route
proc top_clock_end {} {
  if { [top_clock_parasitics_mode] eq "global_routing" } {
    top_clock_update
    global_route -end_incremental
  }
}

# Name prefix of the cells that a clock script adds, so that the pass on
# global-route parasitics does not reuse the names of the first pass
proc top_clock_prefix {} {
  if { [top_clock_parasitics_mode] eq "global_routing" } {
    return grt_
  }
  return ""
}
