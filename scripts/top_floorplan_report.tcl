# Block top floorplan report

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Die
set die [$block getDieArea]
set die_area [expr { [um [$die dx]] * [um [$die dy]] }]
puts [format "die %.3f x %.3f um, ratio %.3f" [um [$die dx]] [um [$die dy]] \
  [expr { double([$die dx]) / [$die dy] }]]

# Utilization as the project defines it
#
# The top's own standard cells and SRAMs over the die area outside the lane
# outlines. Taps, endcaps and buffers count as the top's own cells.
set lane_area 0.0
set sram_area 0.0
set cell_area 0.0
set lanes {}
set srams {}
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr { [um [$box getDX]] * [um [$box getDY]] }]
  set master [[$inst getMaster] getName]
  if { [string match fh_lane* $master] } {
    set lane_area [expr { $lane_area + $area }]
    lappend lanes $inst
    lappend macros $inst
  } elseif { [[$inst getMaster] getType] == "BLOCK" } {
    set sram_area [expr { $sram_area + $area }]
    lappend srams $inst
    lappend macros $inst
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $sram_area) / ($die_area - $lane_area) }]
puts [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, free die %.0f um2)" \
  $utilization $cell_area $sram_area [expr { $die_area - $lane_area }]]

# Macros
foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } \
  $macros] {
  set box [$inst getBBox]
  puts [format "macro %-32s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Channels between neighbouring lanes
set lanes [lsort -command { apply { { a b } {
  expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $lanes]
for { set i 0 } { $i < [llength $lanes] - 1 } { incr i } {
  set west [[lindex $lanes $i] getBBox]
  set east [[lindex $lanes [expr { $i + 1 }]] getBBox]
  puts [format "lane channel %d-%d %.3f um" $i [expr { $i + 1 }] \
    [um [expr { [$east xMin] - [$west xMax] }]]]
}

# Channels between SRAMs that face each other
set srams [lsort -command { apply { { a b } {
  expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $srams]
for { set i 0 } { $i < [llength $srams] - 1 } { incr i } {
  set west [lindex $srams $i]
  set east [lindex $srams [expr { $i + 1 }]]
  if { [$west getOrient] == "MY" && [$east getOrient] == "R0" } {
    puts [format "SRAM channel %s | %s %.3f um" [$west getName] [$east getName] \
      [um [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]]]
  }
}

# Pins by side
set sides [dict create north 0 south 0 east 0 west 0]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if { [$box yMax] >= [$die yMax] } {
      dict incr sides north
    } elseif { [$box yMin] <= [$die yMin] } {
      dict incr sides south
    } elseif { [$box xMax] >= [$die xMax] } {
      dict incr sides east
    } else {
      dict incr sides west
    }
  }
}
puts "pins by side: $sides"

# Regional clock gates
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [string match *u_cg_* [$inst getName]] } {
    lassign [$inst getLocation] x y
    puts [format "clock gate %-20s %9.3f %9.3f %s" [$inst getName] [um $x] [um $y] \
      [$inst getPlacementStatus]]
  }
}
