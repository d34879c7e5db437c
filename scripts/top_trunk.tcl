# Core clock trunk

source $::env(FH_ROOT)/scripts/top_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master_name $::env(TOP_TRUNK_BUFFER)
set trunk_master [[ord::get_db] findMaster $trunk_master_name]
if { $trunk_master == "NULL" } {
  utl::error FLW 760 "No trunk buffer $trunk_master_name"
}

# Find the nearest free row span within a box around (x, y) in microns
#
# Rows are searched in order of their distance from y, and each row outward
# from x, so a trunk point that falls on a macro moves to the nearest channel.
proc trunk_place { inst x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $distance < 20 * $dbu } {
      lappend rows [list $distance $row]
    }
  }
  set best ""
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry distance row
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr { max([$box xMin], min($x, [$box xMax] - $width)) }]
    set start [expr { [$box xMin] + (($start - [$box xMin]) / $site) * $site }]
    for { set step 0 } { $step < 400 } { incr step } {
      foreach candidate [list [expr { $start + $step * $site }] [expr { $start - $step * $site }]] {
        if { $candidate < [$box xMin] || $candidate + $width > [$box xMax] } {
          continue
        }
        set cost [expr { abs($candidate - $x) + $distance }]
        if { $best != "" && $cost >= [lindex $best 0] } {
          continue
        }
        if { [trunk_span_free $inst $candidate [$box yMin] $width [expr { [$box yMax] - [$box yMin] }]] } {
          set best [list $cost $candidate [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 761 "No free site for [$inst getName] near [expr { $x / $dbu }] [expr { $y / $dbu }]"
  }
  lassign $best cost left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
}

# Tell whether a row span is clear of fixed cells and macros
#
# Movable cells are left to the detailed placer, which moves them aside.
proc trunk_span_free { inst left bottom width height } {
  foreach other [[ord::get_db_block] getInsts] {
    if { $other == $inst || ![$other isPlaced] } {
      continue
    }
    set status [$other getPlacementStatus]
    if { $status ne "FIRM" && $status ne "LOCKED" && $status ne "COVER" && ![[$other getMaster] isBlock] } {
      continue
    }
    set used [$other getBBox]
    if {
      [$used xMax] > $left && [$used xMin] < $left + $width
      && [$used yMax] > $bottom && [$used yMin] < $bottom + $height
    } {
      return 0
    }
  }
  return 1
}

# Add one trunk buffer driven by a net, and return its output net
proc trunk_buffer { name master input_net x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setSourceType TIMING
  trunk_place $inst $x $y
  return $output_net
}

# Move the sinks of one net to another
proc trunk_move_loads { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Trunk points
#
# The trunk leaves the southwest pin along the south edge, where the SRAM
# channels hold its buffers, to the centre of the band. There it branches to
# the sequencer and packet-buffer gates in the band's middle, and north to the
# strip under the lanes, where an H feeds the four lane gates.
set pin [$block findBTerm core_clk]
set root_net [$pin getNet]
set core [$block getCoreArea]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2.0 / $dbu }]
set lanes [top_find_insts fh_lane*]
if { [llength $lanes] != 4 } {
  utl::error FLW 762 "Expected 4 lanes, found [llength $lanes]"
}
set lane_pin_x {}
foreach lane $lanes {
  set box [[$lane findITerm core_clk] getBBox]
  lappend lane_pin_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
}
set lane_bottom [expr { double([[[lindex $lanes 0] getBBox] yMin]) / $dbu }]
# The H runs 2 um under the lane row. At 1 um its buffers stood in the
# global-route row of the M6 supply straps under the lane edge, which leaves
# M6 no track there, and the router took the H's legs through the band and
# over lane 2 instead (east leg 3,690 ohm against 1,956 on the west, trunk
# arrivals at the lane gates 342 west and 434 to 465 ps east at the slow
# corner, first ECO database of Top, routed).
set strip_y [expr { $lane_bottom - 2.0 }]
set west_x [expr { ([lindex $lane_pin_x 0] + [lindex $lane_pin_x 1]) / 2.0 }]
set east_x [expr { ([lindex $lane_pin_x 2] + [lindex $lane_pin_x 3]) / 2.0 }]
set seq_gate [top_gate seq]
set pbuf_gate [top_gate pbuf]
set gate_y [expr { double([lindex [$seq_gate getLocation] 1]) / $dbu }]

# Size the regional gates
# Synthesis maps every gate to the smallest ICG. The sequencer and
# packet-buffer gates each drive a region's tree, so they get a strong cell;
# the lane gates drive one lane pin each.
foreach region {lane0 lane1 lane2 lane3 seq pbuf} {
  set inst [top_gate $region]
  if { [string match lane* $region] } {
    set master_name $::env(TOP_LANE_GATE)
  } else {
    set master_name $::env(TOP_REGION_GATE)
  }
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 764 "No gate cell $master_name"
  }
  $inst swapMaster $master
}

# Give each gate its own enable logic
#
# Synthesis merges the equal enable terms of the gates into one cell, whose
# output then crosses the die through a chain of small buffers, and lane 3's
# enable missed setup by 18 ps in tree trial 2. Each gate gets a copy of
# that cell beside it, fed from the same input nets, so only the enable
# register outputs cross the die, where the repair can buffer them.
proc trunk_enable_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 12 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    lappend ::trunk_enable_cells $inst
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set ::trunk_enable_cells {}
set enable_copies 0
foreach region {lane0 lane1 lane2 lane3 seq pbuf} {
  set gate [top_gate $region]
  set enable [$gate findITerm ENA]
  set source [trunk_enable_source $enable]
  if { $source eq "" } {
    utl::error FLW 766 "No enable logic found for [$gate getName]"
  }
  set copy [odb::dbInst_create $block [$source getMaster] gate_enable_$region]
  foreach iterm [$source getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set enable_net [odb::dbNet_create $block gate_enable_${region}_net]
  $enable disconnect
  $enable connect $enable_net
  foreach iterm [$copy getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $enable_net
    }
  }
  lassign [$gate getLocation] x y
  $copy setLocation [expr { $x - [[$copy getMaster] getWidth] }] $y
  $copy setPlacementStatus PLACED
  incr enable_copies
}

# Remove the old enable cells that the copies left without loads
set removed_total 0
set removed 1
while { $removed } {
  set removed 0
  foreach inst [lsort -unique $::trunk_enable_cells] {
    if { [$block findInst [$inst getName]] == "NULL" } {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
        incr loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
      }
    }
    if { $loads == 0 } {
      set nets {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          lappend nets [$iterm getNet]
        }
        $iterm disconnect
      }
      set ::trunk_enable_cells [lsearch -all -inline -not -exact $::trunk_enable_cells $inst]
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr removed
      incr removed_total
    }
  }
}
puts "Trunk: $enable_copies enable copies beside the gates, $removed_total cells without loads removed"

# Record the loads before the trunk splits them
set gate_terms {}
foreach region {lane0 lane1 lane2 lane3 seq pbuf} {
  dict set gate_terms $region [[top_gate $region] findITerm CLK]
}
set root_loads {}
foreach iterm [$root_net getITerms] {
  if { [lsearch -exact [dict values $gate_terms] $iterm] < 0 } {
    lappend root_loads $iterm
  }
}

# Return the master a setting names, or the trunk buffer
proc trunk_master { setting } {
  set name $::env(TOP_TRUNK_BUFFER)
  if { [info exists ::env($setting)] && $::env($setting) ne "" } {
    set name $::env($setting)
  }
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 767 "No trunk buffer $name for $setting"
  }
  return $master
}

# Build the south run and the centre riser
set sram_channel_x [expr { [lindex $lane_pin_x 0] + 37.5 }]
set net [trunk_buffer trunk_root $trunk_master $root_net [expr { [$core xMin] / double($dbu) + 3.0 }] 3.0]
set net [trunk_buffer trunk_south $trunk_master $net $sram_channel_x 3.0]
set net [trunk_buffer trunk_foot $trunk_master $net $centre_x 3.0]
set branch_net [trunk_buffer trunk_branch $trunk_master $net $centre_x $gate_y]

# Build the H under the lanes
set net [trunk_buffer trunk_riser $trunk_master $branch_net $centre_x [expr { ($gate_y + $strip_y) / 2.0 }]]
set h_net [trunk_buffer trunk_h $trunk_master $net $centre_x $strip_y]
set west_net [trunk_buffer trunk_west [trunk_master TOP_TRUNK_WEST_BUFFER] $h_net $west_x $strip_y]
set east_net [trunk_buffer trunk_east [trunk_master TOP_TRUNK_EAST_BUFFER] $h_net $east_x $strip_y]
trunk_move_loads [list [dict get $gate_terms lane0] [dict get $gate_terms lane1]] $west_net
trunk_move_loads [list [dict get $gate_terms lane2] [dict get $gate_terms lane3]] $east_net

# Build the band tap
#
# The band gates take the same stages as the lane gates: the H's centre
# drives a band buffer through as much wire as it drives each leg, and the
# band buffer drives the two gates through as much wire as a leg's buffer
# drives its lane gates. The band buffer stands that far east or west of
# the gates on their row, whichever side leaves the smaller mismatch.
proc trunk_distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { (abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}
set west_inst [$block findInst trunk_west]
set h_inst [$block findInst trunk_h]
set leg_wire [trunk_distance $h_inst $west_inst]
set drop_wire [expr { ([trunk_distance $west_inst [top_gate lane0]] + [trunk_distance $west_inst [top_gate lane1]]) / 2.0 }]
set band_x [expr { ([lindex [$seq_gate getLocation] 0] + [lindex [$pbuf_gate getLocation] 0]) / 2.0 / $dbu }]
lassign [$h_inst getLocation] h_x h_y
set h_x [expr { $h_x / double($dbu) }]
set h_y [expr { $h_y / double($dbu) }]
set best ""
foreach side {1 -1} {
  set x [expr { $band_x + $side * $drop_wire }]
  set mismatch [expr { abs(abs($h_x - $x) + abs($h_y - $gate_y) - $leg_wire) }]
  if { $best eq "" || $mismatch < [lindex $best 0] } {
    set best [list $mismatch $x]
  }
}
set band_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BAND_BUFFER)]
if { $band_master == "NULL" } {
  utl::error FLW 765 "No band buffer $::env(TOP_TRUNK_BAND_BUFFER)"
}
set band_net [trunk_buffer trunk_band $band_master $h_net [lindex $best 1] $gate_y]
trunk_move_loads [list [dict get $gate_terms seq] [dict get $gate_terms pbuf]] $band_net
puts [format "Trunk: legs %.1f um and drops %.1f um, band buffer %s %.1f um from the H and %.1f um from the gates" \
  $leg_wire $drop_wire $::env(TOP_TRUNK_BAND_BUFFER) [trunk_distance $h_inst [$block findInst trunk_band]] \
  [trunk_distance [$block findInst trunk_band] $seq_gate]]

# Hang the trunk's own flops on the band tap
#
# The reset synchronizer and the gates' enable register run on the ungated
# clock, so they stand beside the band gates on a net of their own. The tree
# script later delays that net to the regions' insertion.
set sync_net [odb::dbNet_create $block trunk_sync_clk]
$sync_net setSigType CLOCK
set sync_buffer [odb::dbInst_create $block $band_master trunk_sync]
[$sync_buffer findITerm A] connect $band_net
[$sync_buffer findITerm Y] connect $sync_net
$sync_buffer setSourceType TIMING
trunk_place $sync_buffer [expr { $band_x + 4.0 }] $gate_y
foreach iterm $root_loads {
  set inst [$iterm getInst]
  trunk_move_loads [list $iterm] $sync_net
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setLocation [expr { round(($band_x + 6.0) * $dbu) }] [expr { round($gate_y * $dbu) }]
  }
  puts "Trunk: [$inst getName] on trunk_sync_clk"
}

# Read the trunk arrival at each gate in ps, at one corner
proc trunk_gate_arrivals { corner } {
  set arrivals {}
  foreach region {lane0 lane1 lane2 lane3 seq pbuf} {
    set pin_name "[[top_gate $region] getName]/CLK"
    sta::redirect_string_begin
    report_arrival -scene $corner $pin_name
    set text [sta::redirect_string_end]
    if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      utl::error FLW 763 "No core_clk arrival at $pin_name"
    }
    dict set arrivals $region $late
  }
  return $arrivals
}

proc trunk_spread { arrivals } {
  set values [lsort -real [dict values $arrivals]]
  return [expr { [lindex $values end] - [lindex $values 0] }]
}

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Connect the new buffers' supply pins
# global_connect skips instances marked do not touch, so it runs first.
global_connect

# Keep the trunk nets on their own rule
# Clock nets are routed on M4 to M7, so the rule doubles width and spacing
# on all four. The synchronizers' net is left free for the tree script.
create_ndr -name trunk_rule -width {M4:0.048 M5:0.048 M6:0.064 M7:0.064} \
  -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064}
foreach net [$block getNets] {
  if { [string match trunk_* [$net getName]] && [$net getName] ne "trunk_sync_clk" } {
    assign_ndr -ndr trunk_rule -net [$net getName]
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if { [string match trunk_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# Report the arrivals at the six gates
foreach corner {slow fast} {
  set arrivals [trunk_gate_arrivals $corner]
  dict for {region arrival} $arrivals {
    puts [format "Trunk arrival %-5s %-6s %7.1f ps" $corner $region $arrival]
  }
  puts [format "Trunk spread %-5s %.1f ps" $corner [trunk_spread $arrivals]]
}
