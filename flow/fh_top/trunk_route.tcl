# Straight global routes for the core clock trunk's H and its drops
#
# Left to the global router, the H under the lanes went a long way round:
# the release top's net from the H's centre buffer to the east leg's buffer
# ran about 220 um of wire for 91 um between the cells (south to the band at
# y 38 um, north over lane 2 at y 111 um and back), and reached the leg
# buffers' inputs with 268 to 329 ps of slew at SS. The gcell rows under
# the lane edge carry the lanes' pin nets on M4 and M6, while M6 over the
# lanes, whose abstract blocks M1 to M5 only, is nearly empty. Moving the
# H's cells did not give the router a straight way (run record *Top, trunk
# routes*).
#
# These procedures give the H net (trunk_h_clk) and the two drop nets
# (trunk_west_clk, trunk_east_clk) routes of their own: each pin rises on
# M7 (the nearest gcell column free of M7 supply straps) to one M6 row over
# the lanes, which runs from the westmost to the eastmost rise, a row of
# its own for the H and one for the drops. The H's branch to the band
# buffer runs down on M7 from the centre buffer's rise to an M6 row chosen
# so that its wire equals the longer leg's, west on that row, and up or
# down to the band buffer. The routes replace the global router's for the
# clock balance's and the repairs' parasitics (read back as global-route
# segments) and become the detailed router's guides.
#
# Settings: FH_TRUNK_ROUTE (1 to use), FH_TRUNK_ROUTE_H_ROWS and
# FH_TRUNK_ROUTE_DROP_ROWS (gcell rows above the lane row's lowest gcell row
# wholly over the lanes, for the H and for the drops).

# Tile size and the gcell centre that holds a coordinate (database units)
proc trunk_route_tile {} {
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  return [expr { [lindex $xs 1] - [lindex $xs 0] }]
}

proc trunk_route_centre { value tile } {
  return [expr { ($value / $tile) * $tile + $tile / 2 }]
}

# Routing level of a layer name and back
proc trunk_route_level { name } {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc trunk_route_layer { level } {
  return [[[ord::get_db_tech] findRoutingLayer $level] getName]
}

# Intervals (x, database units) of the supply straps on a vertical layer
proc trunk_route_straps { layer_name } {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name } {
          continue
        }
        if { [$sbox getDY] > [$sbox getDX] } {
          lappend spans [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }
  return $spans
}

# The nearest gcell column centre to x whose column no strap overlaps
proc trunk_route_free_column { x tile straps } {
  set centre [trunk_route_centre $x $tile]
  for { set step 0 } { $step < 20 } { incr step } {
    foreach candidate [list [expr { $centre + $step * $tile }] [expr { $centre - $step * $tile }]] {
      set low [expr { $candidate - $tile / 2 }]
      set high [expr { $candidate + $tile / 2 }]
      set free 1
      foreach span $straps {
        lassign $span strap_low strap_high
        if { $strap_high > $low && $strap_low < $high } {
          set free 0
          break
        }
      }
      if { $free } {
        return $candidate
      }
    }
  }
  error "trunk route: no gcell column free of straps near $x"
}

# Segments of a via stack, a line and a pin's rise
proc trunk_route_stack { x y from to } {
  set segments {}
  for { set level $from } { $level < $to } { incr level } {
    lappend segments [list $x $y $level $x $y [expr { $level + 1 }]]
  }
  return $segments
}

proc trunk_route_line { x1 y1 x2 y2 level } {
  if { $x1 == $x2 && $y1 == $y2 } {
    return {}
  }
  return [list [list $x1 $y1 $level $x2 $y2 $level]]
}

# A pin at gcell (x, y) on M1 up to the rise layer at the column nearest it,
# with a jog on the run layer where its own column holds a strap. Returns the
# segments and the rise column.
proc trunk_route_pin { x y column run rise } {
  set segments [trunk_route_stack $x $y 1 $run]
  if { $column != $x } {
    lappend segments {*}[trunk_route_line $x $y $column $y $run]
  }
  lappend segments {*}[trunk_route_stack $column $y $run $rise]
  return $segments
}

# The pins of a net on the gcell grid, from the global router's own
# segments (the points where a route leaves M1), each with its instance
proc trunk_route_pins { net segments tile } {
  set points {}
  foreach segment $segments {
    lassign $segment x1 y1 l1 x2 y2 l2
    if { $l1 == 1 || $l2 == 1 } {
      if { [lsearch -exact $points [list $x1 $y1]] < 0 } {
        lappend points [list $x1 $y1]
      }
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best ""
    foreach point $points {
      lassign $point px py
      set distance [expr { abs($px - $cx) + abs($py - $cy) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $px $py]
      }
    }
    if { $best eq "" || [lindex $best 0] > 2 * $tile } {
      error "trunk route: no M1 access of the global route near [[$iterm getInst] getName] on [$net getName]"
    }
    dict set pins [[$iterm getInst] getName] [list [lindex $best 1] [lindex $best 2] [$iterm isOutputSignal]]
  }
  return $pins
}

# The route of one net: every pin but the band buffer's rises to the run
# row; the band buffer's branch leaves the driver's rise downward.
proc trunk_route_net { net old_segments run_row band_name straps } {
  set tile [trunk_route_tile]
  set run [trunk_route_level M6]
  set rise [trunk_route_level M7]
  set pins [trunk_route_pins $net $old_segments $tile]
  set segments {}
  set columns {}
  set driver ""
  dict for {name pin} $pins {
    lassign $pin x y output
    if { $name eq $band_name } {
      continue
    }
    set column [trunk_route_free_column $x $tile $straps]
    lappend segments {*}[trunk_route_pin $x $y $column $run $rise]
    lappend segments {*}[trunk_route_line $column $y $column $run_row $rise]
    lappend segments {*}[trunk_route_stack $column $run_row $run $rise]
    lappend columns $column
    if { $output } {
      set driver [list $column $y]
    }
  }
  # The run, in pieces between the rises: the router's parasitics join
  # segments at their ends only
  set columns [lsort -integer -unique $columns]
  set west [lindex $columns 0]
  set east [lindex $columns end]
  for { set index 1 } { $index < [llength $columns] } { incr index } {
    lappend segments {*}[trunk_route_line [lindex $columns [expr { $index - 1 }]] $run_row \
      [lindex $columns $index] $run_row $run]
  }
  set report [format "%s: M6 row at %.3f um from %.3f to %.3f um" [$net getName] \
    [expr { $run_row / 1000.0 }] [expr { $west / 1000.0 }] [expr { $east / 1000.0 }]]

  # The band branch, as long as the longer leg
  if { $band_name ne "" } {
    if { $driver eq "" } {
      error "trunk route: no driver on [$net getName]"
    }
    lassign $driver dx dy
    lassign [dict get $pins $band_name] bx by
    set band_column [trunk_route_free_column $bx $tile $straps]
    set leg [expr { 2 * ($run_row - $dy) + max($dx - $west, $east - $dx) }]
    set across [expr { abs($dx - $band_column) }]
    set low [expr { ($dy + $by + $across - $leg) / 2 }]
    set band_row [trunk_route_centre [expr { min($low, $by) }] $tile]
    lappend segments {*}[trunk_route_line $dx $dy $dx $band_row $rise]
    lappend segments {*}[trunk_route_stack $dx $band_row $run $rise]
    lappend segments {*}[trunk_route_line $dx $band_row $band_column $band_row $run]
    lappend segments {*}[trunk_route_stack $band_column $band_row $run $rise]
    lappend segments {*}[trunk_route_line $band_column $band_row $band_column $by $rise]
    lappend segments {*}[trunk_route_pin $bx $by $band_column $run $rise]
    set band_wire [expr { ($dy - $band_row) + $across + abs($by - $band_row) }]
    append report [format ", band branch on the M6 row at %.3f um, %.1f um of wire against %.1f um a leg" \
      [expr { $band_row / 1000.0 }] [expr { $band_wire / 1000.0 }] [expr { $leg / 1000.0 }]]
  }
  puts "Trunk route: $report"
  return $segments
}

# The text of a global-route segments file
proc trunk_route_read_file { file_name } {
  set stream [open $file_name]
  set text [read $stream]
  close $stream
  return $text
}

# Replace the trunk nets' global routes
# Writes the global router's segments, puts the trunk's routes in place of
# its own and reads them back, so that estimate_parasitics -global_routing
# reads the trunk's routes. Returns a dict of net name to segments.
proc trunk_route_apply { work_dir } {
  set block [ord::get_db_block]
  set tile [trunk_route_tile]
  set lanes [top_find_insts fh_lane*]
  set lane_bottom [[[lindex $lanes 0] getBBox] yMin]
  # Lowest gcell row wholly over the lanes
  set first_row [expr { (($lane_bottom + $tile - 1) / $tile) * $tile + $tile / 2 }]
  set h_row [expr { $first_row + $::env(FH_TRUNK_ROUTE_H_ROWS) * $tile }]
  set drop_row [expr { $first_row + $::env(FH_TRUNK_ROUTE_DROP_ROWS) * $tile }]
  set straps [trunk_route_straps M7]

  set old_file [file join $work_dir trunk_route_before.segments]
  set new_file [file join $work_dir trunk_route.segments]
  write_global_route_segments $old_file
  set text [trunk_route_read_file $old_file]

  # Split the file into nets
  set routes [dict create]
  set order {}
  set name ""
  foreach line [split $text "\n"] {
    if { $line eq "(" || $line eq ")" || $line eq "" } {
      continue
    }
    set tokens [regexp -all -inline {\S+} $line]
    if { [llength $tokens] == 1 } {
      set name [lindex $tokens 0]
      lappend order $name
      dict set routes $name {}
    } elseif { [llength $tokens] == 6 } {
      lassign $tokens x1 y1 l1 x2 y2 l2
      dict lappend routes $name [list $x1 $y1 [trunk_route_level $l1] $x2 $y2 [trunk_route_level $l2]]
    } else {
      error "trunk route: unread line in $old_file: $line"
    }
  }

  set plans [dict create trunk_h_clk [list $h_row trunk_band] trunk_west_clk [list $drop_row ""] \
    trunk_east_clk [list $drop_row ""]]
  set new_routes [dict create]
  dict for {net_name plan} $plans {
    set net [$block findNet $net_name]
    if { $net eq "NULL" || ![dict exists $routes $net_name] } {
      error "trunk route: no global route of $net_name"
    }
    lassign $plan row band
    set segments [trunk_route_net $net [dict get $routes $net_name] $row $band $straps]
    dict set routes $net_name $segments
    dict set new_routes $net_name $segments
  }

  # Write and read back every net's route
  set stream [open $new_file w]
  foreach name $order {
    puts $stream $name
    puts $stream "("
    foreach segment [dict get $routes $name] {
      lassign $segment x1 y1 l1 x2 y2 l2
      puts $stream "$x1 $y1 [trunk_route_layer $l1] $x2 $y2 [trunk_route_layer $l2]"
    }
    puts $stream ")"
  }
  close $stream
  read_global_route_segments $new_file
  return $new_routes
}

# Make a net's guides from its segments, as the global router saves them:
# a line as one box on its layer, a via as the gcell on the lower layer
# with the upper as its via layer, the M1 boxes marked as reaching a pin.
proc trunk_route_guides { routes } {
  set block [ord::get_db_block]
  set tile [trunk_route_tile]
  set half [expr { $tile / 2 }]
  dict for {net_name segments} $routes {
    set net [$block findNet $net_name]
    $net clearGuides
    foreach segment $segments {
      lassign $segment x1 y1 l1 x2 y2 l2
      set box [odb::new_Rect [expr { min($x1, $x2) - $half }] [expr { min($y1, $y2) - $half }] \
        [expr { max($x1, $x2) + $half }] [expr { max($y1, $y2) + $half }]]
      set lower [[ord::get_db_tech] findRoutingLayer [expr { min($l1, $l2) }]]
      set upper [[ord::get_db_tech] findRoutingLayer [expr { max($l1, $l2) }]]
      set guide [odb::dbGuide_create $net $lower $upper $box 0]
      if { $l1 == 1 && $l2 == 2 } {
        $guide setIsConnectedToTerm 1
      }
    }
    puts "Trunk route: [llength $segments] guides on $net_name"
  }
}
