# Scan chain stitching
# SCAN_CHAINS pairs each chain's index with its clock port, for example
# "0 core_clk 1 rx_clk". Chain k runs from scan_in[k] to scan_out[k], and
# chains that share a clock split its flops evenly.

source $::env(FH_ROOT)/scripts/scan_common.tcl

set block [ord::get_db_block]

# Pick the port buffer
# The flow erases MIN_BUF_CELL_AND_PORTS after synthesis, so SCAN_BUFFER_CELL
# names the cell. Its first word is taken, and a level that still carries
# MIN_BUF_CELL_AND_PORTS at this stage may rely on that instead.
set buffer_cell ""
foreach variable {SCAN_BUFFER_CELL MIN_BUF_CELL_AND_PORTS} {
  if {$buffer_cell eq "" && [info exists ::env($variable)]} {
    set buffer_cell [lindex $::env($variable) 0]
  }
}
if {$buffer_cell eq ""} {
  error "scan_stitch: set SCAN_BUFFER_CELL to the buffer for the scan ports"
}
if {[[ord::get_db] findMaster $buffer_cell] eq "NULL"} {
  error "scan_stitch: no buffer cell $buffer_cell"
}

# Order flops along a U through the core: up the west half in bands, back
# down the east half, each band in alternate directions.
proc scan_order {block flops} {
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    if {$x < $middle} {
      set major $row
      set minor [expr {$row % 2 ? -$x : $x}]
    } else {
      set major [expr {1000000 - $row}]
      set minor [expr {$row % 2 ? $x : -$x}]
    }
    lappend keyed [list $major $minor $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Location just inside the core, next to a pin
proc scan_pin_location {block name} {
  set pin [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Remove a net that drives nothing, and the cells left driving nothing
proc scan_remove_dead {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_remove_dead $input
    }
  }
}

# Read the chain list
set chains {}
set clocks {}
foreach {index clock} $::env(SCAN_CHAINS) {
  dict lappend chains $clock $index
  lappend clocks $clock
}

# Sort the flops by clock domain
set members [dict create]
foreach clock [lsort -unique $clocks] {
  dict set members $clock {}
}
set strays 0
foreach inst [scan_flops $block] {
  set clock [scan_clock_port $inst]
  if {![dict exists $members $clock]} {
    puts "scan_stitch: [$inst getName] on clock '$clock' belongs to no chain"
    incr strays
    continue
  }
  dict lappend members $clock $inst
}
if {$strays} {
  error "scan_stitch: $strays flops outside every chain"
}

set stitched {}
dict for {clock flops} $members {
  set ordered [scan_order $block $flops]

  # Keep each second stage right behind its first stage
  set seconds {}
  foreach inst $ordered {
    if {[scan_is_first_stage $inst]} {
      set partner [scan_second_stage $block $inst]
      if {$partner ne "NULL"} {
        dict set seconds [$inst getName] $partner
      } else {
        puts "scan_stitch: no second stage found behind [$inst getName]"
      }
    }
  }
  set skip [dict create]
  dict for {first partner} $seconds {
    dict set skip [$partner getName] 1
  }
  set sequence {}
  foreach inst $ordered {
    if {[dict exists $skip [$inst getName]]} {
      continue
    }
    lappend sequence $inst
    if {[dict exists $seconds [$inst getName]]} {
      lappend sequence [dict get $seconds [$inst getName]]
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
    if {![llength $chain]} {
      error "scan_stitch: chain $index on $clock is empty"
    }
    if {[scan_is_first_stage [lindex $chain end]]} {
      error "scan_stitch: chain $index would end on [[lindex $chain end] getName]"
    }

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set previous [scan_port_net $block "scan_in\[$index\]"]
    foreach inst $chain {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [scan_output_net $block [$inst findITerm QN]]
    }
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    if {$out_bterm eq "NULL"} {
      error "scan_stitch: no port scan_out\[$index\]"
    }
    set tie_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous

    # Remove the tie cell that held scan_out low in the RTL
    if {$tie_net ne "NULL"} {
      scan_remove_dead $tie_net
    }
    lappend stitched $index
    puts "scan_stitch: chain $index on $clock holds [llength $chain] flops"
  }
}

# Buffer both scan ports of every chain next to their pins
# The connections above bypassed the parasitics estimate, so renew it first.
# Ports and nets are handed over by the names that the database gives,
# because some timer queries refuse a port object (STA-0100).
estimate_parasitics -placement
foreach index $stitched {
  set scan_in_net [scan_timing_net [scan_port_net $block "scan_in\[$index\]"]]
  insert_buffer -buffer_cell $buffer_cell -net $scan_in_net \
    -location [scan_pin_location $block "scan_in\[$index\]"] -buffer_name scan_in_buffer_$index
  insert_buffer -buffer_cell $buffer_cell -load_pins [scan_port_pin $block "scan_out\[$index\]"] \
    -location [scan_pin_location $block "scan_out\[$index\]"] -buffer_name scan_out_buffer_$index
}
