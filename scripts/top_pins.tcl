# Block top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]

# Place one pin on the die edge
proc top_edge_pin { name layer x y } {
  if { $layer == "M4" } {
    set size {0.216 0.024}
  } else {
    set size {0.024 0.216}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Spread ports evenly over a stretch of one edge
proc top_pin_row { names side from to } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [expr { double([$die dx]) / [$block getDbUnitsPerMicron] }]
  set die_height [expr { double([$die dy]) / [$block getDbUnitsPerMicron] }]
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($to - $from) / double($count) }]
  set position [expr { $from + $step / 2.0 }]

  # Snap each pin onto a track and inside the edge
  # A west pin off its M4 track left the detailed router with access vias
  # that it could not join to the pin (DRT-0206).
  foreach name $names {
    switch $side {
      north { top_edge_pin $name M5 $position $die_height }
      south { top_edge_pin $name M5 $position 0 }
      west  { top_edge_pin $name M4 0 $position }
      east  { top_edge_pin $name M4 $die_width $position }
    }
    set position [expr { $position + $step }]
  }
}

# List the bits of the ports that match a pattern, in bus order
proc top_ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Place each receive port above its lane pin
#
# A port whose net reaches a pin on a lane's north edge is placed on the
# die's north edge straight above that pin, so the MAC's wires drop onto
# the lane on M5 alone.
set north_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match fh_lane* [[$inst getMaster] getName]] } {
      continue
    }
    set lane_box [$inst getBBox]
    set pin_box [$iterm getBBox]
    if { [$pin_box yMin] < ([$lane_box yMin] + [$lane_box yMax]) / 2 } {
      continue
    }
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
    top_edge_pin [$bterm getName] M5 $x $die_height
    incr north_count
    break
  }
}
puts "Top pins: $north_count receive ports above their lanes"

# Place the core clock at the southwest corner
top_edge_pin core_clk M5 [expr { $core_x0 + 1.0 }] 0

# Find the bottom of the lane row
#
# The lane row spans the core from edge to edge, so the side pins stay
# beside the band below it, where their buffers and registers stand.
set band_top $die_height
foreach inst [$block getInsts] {
  if { [string match fh_lane* [[$inst getMaster] getName]] } {
    set band_top [expr { min($band_top, double([[$inst getBBox] yMin]) / $dbu) }]
  }
}
set band_top [expr { $band_top - 1.0 }]

# Place APB, time count and resets on the west edge
#
# The time count sits low, beside the time register at the west end of
# the band, and APB above it, toward the bridge.
set west_low [concat [list core_rst_n] [top_ports time_count*]]
set west_high [concat [list apb_clk apb_rst_n] [top_ports apb_p*] \
  [list {scan_in[11]} {scan_out[11]}]]
set west_split [expr { $core_y0 + 2.0 + ($band_top - $core_y0 - 2.0) * [llength $west_low] \
  / ([llength $west_low] + [llength $west_high]) }]
top_pin_row $west_low west [expr { $core_y0 + 2.0 }] $west_split
top_pin_row $west_high west $west_split $band_top

# Place the event stream on the east edge, beside the band
top_pin_row [top_ports evt_axis_*] east [expr { $core_y0 + 2.0 }] $band_top

# Place the scan ports on the south edge, west of the centre
set scan_south {}
foreach name [concat [list scan_en] [top_ports scan_in*] [top_ports scan_out*]] {
  if { $name != {scan_in[11]} && $name != {scan_out[11]} } {
    lappend scan_south $name
  }
}
top_pin_row $scan_south south [expr { $core_x0 + 4.0 }] [expr { $die_width / 2.0 - 20.0 }]

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { $unplaced != {} } {
  utl::error FLW 740 "Ports without a place: [lrange $unplaced 0 9]"
}
puts "Top pins: [llength [$block getBTerms]] ports placed"
