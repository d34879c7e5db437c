# Block top outline

source $::env(FH_ROOT)/scripts/top_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist
set lanes [top_find_insts fh_lane*]
if { [llength $lanes] != 4 } {
  utl::error FLW 720 "Expected 4 lane instances, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr { double([$lane_master getWidth]) / $dbu }]
set lane_height [expr { double([$lane_master getHeight]) / $dbu }]

set cell_area 0.0
set sram_area 0.0
set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] == "BLOCK" } {
    if { [regexp {^fake(ram|regfile)_} [$master getName]] } {
      set sram_area [expr { $sram_area + $area }]
      set sram_height [expr { max($sram_height, double([$master getHeight]) / $dbu) }]
    }
  } else {
    # Count each flop at the size of its scan twin, which replaces it next
    if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor] } {
      set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
      if { $twin != "NULL" } {
        set area [expr { double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu }]
      }
    }
    set cell_area [expr { $cell_area + $area }]
  }
}

# Size the die
#
# The height is the largest of three figures: the one that gives the start
# utilization, the stack of core margin, the strip for the receive port
# buffers, lane row, the strip for the lane gates, the SRAM band at R0 and
# the core margin, and half the width of the lane row with its narrowest
# channels. The outline stays twice as wide as tall, and every edge lands
# on the row grid.
set margin 1.08
set row_height 0.27
set gate_strip $::env(TOP_GATE_STRIP)
set channel_minimum $::env(TOP_LANE_CHANNEL_MIN)
set target [expr { $::env(TOP_START_UTILIZATION) / 100.0 }]
set height_util [expr { sqrt(($cell_area + $sram_area) / $target / 2.0 \
  + 2.0 * $lane_width * $lane_height) }]
set north_strip $::env(TOP_NORTH_STRIP)
set height_stack [expr { 2 * $margin + $north_strip + $lane_height + $gate_strip + $sram_height }]
set height_row [expr { (4 * $lane_width + 3 * $channel_minimum + 2 * $margin) / 2.0 }]
set height [expr { max($height_util, $height_stack, $height_row) }]
set rows [expr { int(ceil(($height - 2 * $margin) / $row_height)) }]
set height [expr { 2 * $margin + $rows * $row_height }]

# Keep the outline fixed at RTL freeze
# The die area is a goal of the top's limits from the freeze on, so a later
# RTL change moves the start utilization and not the outline. The frozen
# height must still hold the stack and the lane row.
if { [info exists ::env(TOP_DIE_HEIGHT)] && $::env(TOP_DIE_HEIGHT) ne "" } {
  if { $::env(TOP_DIE_HEIGHT) < max($height_stack, $height_row) } {
    utl::error FLW 740 "Frozen die height $::env(TOP_DIE_HEIGHT) um is below the stack or the lane row"
  }
  puts [format "Top outline: frozen height %.2f um, %.2f um would give the start utilization" \
    $::env(TOP_DIE_HEIGHT) $height]
  set height $::env(TOP_DIE_HEIGHT)
}
set width [expr { 2 * $height }]

set free_area [expr { $width * $height - 4 * $lane_width * $lane_height }]
set utilization [expr { 100.0 * ($cell_area + $sram_area) / $free_area }]
puts [format "Top outline: lane %.3f x %.3f um, cells %.0f um2, SRAMs %.0f um2" \
  $lane_width $lane_height $cell_area $sram_area]
puts [format "Top outline: height %.2f um for utilization, %.2f um for the stack, %.2f um for the row" \
  $height_util $height_stack $height_row]
puts [format "Top outline: die %.3f x %.3f um, start utilization %.1f%% (target %.0f%%)" \
  $width $height $utilization [expr { 100 * $target }]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $width - $margin }] [expr { $height - $margin }]]
