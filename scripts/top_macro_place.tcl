# Block top macro placement

source $::env(FH_ROOT)/scripts/top_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]

# Find the macros
set lanes [top_find_insts fh_lane*]
set banks {}
foreach inst [top_find_insts fakeram_256x128 *pbuf_bank*] {
  regexp {pbuf_bank([0-9]+)} [$inst getName] -> index
  dict set banks $index $inst
}
set descriptor [lindex [top_find_insts fakeram_256x128 *u_desc*] 0]
set window_seq [lindex [top_find_insts fakeregfile_64x64 *u_window_seq*] 0]
set window_state [lindex [top_find_insts fakeregfile_64x64 *u_window_state*] 0]
if { [llength $lanes] != 4 || [dict size $banks] != 8 } {
  utl::error FLW 730 "Expected 4 lanes and 8 bank SRAMs"
}
if { $descriptor == "" || $window_seq == "" || $window_state == "" } {
  utl::error FLW 731 "Descriptor or window SRAM missing"
}

# Place the lane row along the north edge
#
# Lanes 0 and 1 stand at R0 and lanes 2 and 3 at MY, so every lane's south
# pins lie on the half of its edge nearer the centre. The row is centred,
# with channels of at most TOP_LANE_CHANNEL between lanes, and stands
# below a strip of rows that holds the receive ports' input buffers.
set lane_width [expr { double([[[lindex $lanes 0] getMaster] getWidth]) / $dbu }]
set lane_height [expr { double([[[lindex $lanes 0] getMaster] getHeight]) / $dbu }]
set core_width [expr { $core_x1 - $core_x0 }]
# One M5 pitch comes off the limit, so the snap to tracks cannot widen a
# channel past it.
lassign [top_track_grid M5 x] track_origin track_step
set channel_limit [expr { $::env(TOP_LANE_CHANNEL) - double($track_step) / $dbu }]
set channel [expr { min($channel_limit, ($core_width - 4 * $lane_width) / 3.0) }]
set row_start [expr { $core_x0 + ($core_width - 4 * $lane_width - 3 * $channel) / 2.0 }]
set lane_y [expr { $core_y1 - $::env(TOP_NORTH_STRIP) - $lane_height }]
foreach inst $lanes orient $::env(TOP_LANE_ORIENT) {
  regexp {u_lane([0-9])} [$inst getName] -> index
  set x [expr { $row_start + $index * ($lane_width + $channel) }]
  top_place_macro $inst $x $lane_y $orient
  puts [format "Lane %s at %.3f %.3f %s" [$inst getName] $x $lane_y $orient]
}

# Place the bank groups in the south band
#
# Each group holds two facing pairs. A pair is an SRAM at MY (pins east)
# and one at R0 (pins west) across a channel that carries their bank
# logic. The pairs stand back to back, and each group is flush with the
# core's south edge, with banks 0 to 3 west of the centre and 4 to 7 east.
set sram_width [expr { double([[$descriptor getMaster] getWidth]) / $dbu }]
set sram_channel $::env(TOP_SRAM_CHANNEL)
set back_gap $::env(TOP_SRAM_BACK_GAP)
set pair_width [expr { 2 * $sram_width + $sram_channel }]
set group_width [expr { 2 * $pair_width + $back_gap }]
set west_group [expr { $core_x0 + $::env(TOP_WEST_STRIP) }]
set east_group [expr { $core_x1 - $::env(TOP_EAST_STRIP) - $group_width }]
foreach group_x [list $west_group $east_group] first {0 4} {
  for { set pair 0 } { $pair < 2 } { incr pair } {
    set x [expr { $group_x + $pair * ($pair_width + $back_gap) }]
    set bank [expr { $first + 2 * $pair }]
    top_place_macro [dict get $banks $bank] $x $core_y0 MY
    top_place_macro [dict get $banks [expr { $bank + 1 }]] \
      [expr { $x + $sram_width + $sram_channel }] $core_y0 R0
  }
}
puts [format "Bank groups at x %.3f and %.3f, %.3f um wide, channels %.1f um" \
  $west_group $east_group $group_width $sram_channel]

# Place the descriptor and window SRAMs in the centre
#
# The descriptor SRAM stands back to back with the east group, its pins
# facing the sequencer. The two window register files face each other
# across the centre line, at the top of the band under the point where
# the lanes' buses meet.
set centre_x [expr { ($core_x0 + $core_x1) / 2.0 }]
top_place_macro $descriptor [expr { $east_group - $back_gap - $sram_width }] $core_y0 R0
set file_width [expr { double([[$window_seq getMaster] getWidth]) / $dbu }]
set file_height [expr { double([[$window_seq getMaster] getHeight]) / $dbu }]
set sram_height [expr { double([[$descriptor getMaster] getHeight]) / $dbu }]
set file_y [expr { $core_y0 + $sram_height - $file_height }]
top_place_macro $window_seq \
  [expr { $centre_x - $sram_channel / 2.0 - $file_width }] $file_y MY
top_place_macro $window_state [expr { $centre_x + $sram_channel / 2.0 }] $file_y R0

# Report
foreach inst [concat $lanes [dict values $banks] [list $descriptor $window_seq $window_state]] {
  set box [$inst getBBox]
  puts [format "Macro %-28s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}
