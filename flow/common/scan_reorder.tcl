# Scan chain reordering by clock leaf
# Chains stitched by location before the tree hop between leaf nets of
# different arrival at almost every step, and each such hop needs hold
# buffers on its shift path. Once the tree is built, each clock domain is
# stitched again so that the flops of one leaf net follow each other, and
# the leaf nets follow one another along the same U through the core.

source $::env(FH_ROOT)/scripts/scan_common.tcl

set block [ord::get_db_block]

# Nearest-neighbour walk through a list of flops from a start point
proc reorder_walk {flops x y} {
  set left $flops
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered $inst
    lassign [$inst getLocation] x y
  }
  return $ordered
}

# Remove a buffer or inverter whose output net has lost every load
proc reorder_remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    reorder_remove_dead $input
  }
}

# The buffer that the stitch put behind a scan input or ahead of a scan output
#
# Placement's repairs can add buffers or hold cells between the port and the
# stitch's buffer, so the walk follows single-load buffer cells from the port
# and returns the one furthest from it: its output feeds the first SI, or
# its input takes the last flop's output.
proc reorder_port_buffer {block name side} {
  set net [[$block findBTerm $name] getNet]
  set last {}
  for {set step 0} {$step < 16} {incr step} {
    set found {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set buffer [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
      if {$side eq "input" && [$iterm isInputSignal]} {
        if {$buffer} { lappend found $inst } else { incr others }
      } elseif {$side eq "output" && [$iterm isOutputSignal]} {
        if {$buffer} { lappend found $inst } else { incr others }
      } elseif {$side eq "output" && [$iterm isInputSignal] && $inst ne $last} {
        incr others
      }
    }
    if {[llength $found] != 1 || $others > 0} {
      break
    }
    set last [lindex $found 0]
    if {$side eq "input"} {
      set net [[$last findITerm Y] getNet]
    } else {
      set net [[$last findITerm A] getNet]
    }
  }
  if {$last eq ""} {
    error "scan_reorder: no single port buffer on $name"
  }
  return $last
}

# Read the chain list
set chains {}
foreach {index clock} $::env(SCAN_CHAINS) {
  dict lappend chains $clock $index
}

# Sort the flops by clock domain and leaf net
set leaves [dict create]
foreach inst [scan_flops $block] {
  set clock [scan_clock_port $inst]
  if {![dict exists $chains $clock]} {
    error "scan_reorder: [$inst getName] on clock '$clock' belongs to no chain"
  }
  set leaf [[[$inst findITerm CLK] getNet] getName]
  if {![dict exists $leaves $clock $leaf]} {
    dict set leaves $clock $leaf {}
  }
  set flops [dict get $leaves $clock $leaf]
  lappend flops $inst
  dict set leaves $clock $leaf $flops
}

set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set dead_nets {}

dict for {clock groups} $leaves {
  # Order the leaf nets by their centre along the U of the first stitch
  set keyed {}
  set seconds [dict create]
  dict for {leaf flops} $groups {
    foreach inst $flops {
      if {[scan_is_first_stage $inst]} {
        set partner [scan_second_stage $block $inst]
        if {$partner ne "NULL"} {
          dict set seconds [$partner getName] [$inst getName]
        }
      }
    }
  }
  dict for {leaf flops} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $flops]}]
    set y [expr {$sum_y / [llength $flops]}]
    set row [expr {($y - [$core yMin]) / $band}]
    if {$x < $middle} {
      set major $row
      set minor [expr {$row % 2 ? -$x : $x}]
    } else {
      set major [expr {1000000 - $row}]
      set minor [expr {$row % 2 ? $x : -$x}]
    }
    lappend keyed [list $major $minor $leaf]
  }

  # Walk each leaf net's flops, keeping a second stage behind its first
  set sequence {}
  set x [$core xMin]
  set y [$core yMin]
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    set flops {}
    foreach inst [dict get $groups [lindex $entry 2]] {
      if {![dict exists $seconds [$inst getName]]} {
        lappend flops $inst
      }
    }
    foreach inst [reorder_walk $flops $x $y] {
      lappend sequence $inst
      if {[scan_is_first_stage $inst]} {
        set partner [scan_second_stage $block $inst]
        if {$partner ne "NULL"} {
          lappend sequence $partner
        }
      }
      lassign [$inst getLocation] x y
    }
  }

  # Cut the sequence into this clock's chains, never right after a first stage
  set indices [dict get $chains $clock]
  set count [llength $indices]
  set total [llength $sequence]
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set index [lindex $indices $part]
    set end [expr {($part + 1) * $total / $count - 1}]
    if {$part == $count - 1} {
      set end [expr {$total - 1}]
    }
    while {$end < $total - 1 && [scan_is_first_stage [lindex $sequence $end]]} {
      incr end
    }
    set chain [lrange $sequence $start $end]
    set start [expr {$end + 1}]
    if {![llength $chain] || [scan_is_first_stage [lindex $chain end]]} {
      error "scan_reorder: chain $index on $clock cannot be cut"
    }

    # Connect the scan_in buffer, each QN to the next SI, and the scan_out buffer
    set in_buffer [reorder_port_buffer $block "scan_in\[$index\]" input]
    set out_buffer [reorder_port_buffer $block "scan_out\[$index\]" output]
    set previous [[$in_buffer findITerm Y] getNet]
    set hops 0
    set last_leaf ""
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      set old [$scan_input getNet]
      if {$old ne $previous} {
        if {$old ne "NULL"} {
          $scan_input disconnect
          lappend dead_nets [$old getName]
        }
        $scan_input connect $previous
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $last_leaf} {
        incr hops
        set last_leaf $leaf
      }
      set previous [scan_output_net $block [$inst findITerm QN]]
    }
    set out_input [$out_buffer findITerm A]
    set old [$out_input getNet]
    if {$old ne $previous} {
      $out_input disconnect
      lappend dead_nets [$old getName]
      $out_input connect $previous
    }
    puts "scan_reorder: chain $index on $clock holds [llength $chain] flops over $hops leaf nets"
  }
}

# Remove the buffers that fed the old shift paths
set removed [llength [$block getInsts]]
foreach name [lsort -unique $dead_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    reorder_remove_dead $net
  }
}
set removed [expr {$removed - [llength [$block getInsts]]}]
puts "scan_reorder: $removed buffers of the old shift paths removed"
