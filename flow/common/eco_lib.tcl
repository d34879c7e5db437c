# Shared ECO procedures

# The caller sets ::start_time, ::setup_margin, ::hold_margin, ::slew_margin
# and ::grt_incremental, and must provide the stock global_route command.
proc eco_note {text} {
  puts "eco: \[[expr {[clock seconds] - $::start_time}] s\] $text"
}

# A setting counts where it is given and not empty
proc eco_setting {name} {
  expr {[info exists ::env($name)] && $::env($name) ne ""}
}

proc in_ns {value} {
  format %.4f [expr {[sta::time_ui_sta $value] * 1e9}]
}

proc eco_report {label} {
  set setup [in_ns [sta::worst_slack -corner slow -max]]
  set hold [in_ns [sta::worst_slack -corner fast -min]]
  set total [format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  eco_note "$label: setup $setup ns at slow (total $total), hold $hold ns at fast,\
    $slew slew and $cap capacitance misses"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_record {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc pin_record {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# Delay cells on the hold misses that repair_timing leaves
# repair_timing -hold can stop with a few endpoints left (RSZ-0064), so
# ECO_HOLD_DELAY_CELL goes straight ahead of each endpoint pin still under
# the hold margin, one cell at a time and three at most, while the pin keeps
# ECO_HOLD_SETUP_KEEP ps of setup slack. At most 50 endpoints are taken.
proc eco_hold_cells {label} {
  if {![info exists ::env(ECO_HOLD_DELAY_CELL)] || $::env(ECO_HOLD_DELAY_CELL) eq ""} {
    return
  }
  # Slacks and margins are in the constraints' time unit (ps)
  set keep $::env(ECO_HOLD_SETUP_KEEP)
  set margin $::hold_margin
  set block [ord::get_db_block]
  set added 0
  set pins [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -slack_max $margin] {
    set pin [get_property $path endpoint]
    # A port has no instance, and so no slash in its name
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    dict set pins [get_full_name $pin] $pin
  }
  dict for {name pin} $pins {
    set before [get_property $pin slack_min]
    set cells 0
    while {$cells < 3 && [get_property $pin slack_min] < $margin
           && [get_property $pin slack_max] > $keep} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {[$block findInst eco_hold_[incr added]] ne "NULL"} {}
      insert_buffer -buffer_cell $::env(ECO_HOLD_DELAY_CELL) -net [$net getName] \
        -load_pins $pin -buffer_name eco_hold_$added
      incr cells
    }
    eco_note [format "%s: %s hold %.1f ps, %d delay cells, now %.1f ps (setup %.1f ps)" $label $name \
      $before $cells [get_property $pin slack_min] [get_property $pin slack_max]]
  }
  eco_report "$label: after the delay cells on hold misses"
}

# Delay cells at the start of hold misses
# A hold miss whose endpoint has little setup slack to give can still be
# padded further up its path, where every path through the pin has room.
# repair_timing pads only at the endpoint and stops there (RSZ-0064). A
# delay cell goes ahead of the first load pin on the worst hold path whose
# setup slack exceeds the cell's slow-corner delay by ECO_HOLD_UPSTREAM_KEEP
# ps, one cell a pin in each pass, in up to ECO_HOLD_UPSTREAM_PASSES passes.
# ECO_HOLD_UPSTREAM_CELLS lists cells with their fast and slow delays (ps),
# largest first. The first whose fast delay is at most the hold lack serves,
# or else the last, because the largest cell on every small miss costs setup.
proc eco_hold_upstream {label} {
  if {![eco_setting ECO_HOLD_UPSTREAM_CELLS]} {
    return
  }
  set cells $::env(ECO_HOLD_UPSTREAM_CELLS)
  set keep $::env(ECO_HOLD_UPSTREAM_KEEP)
  set passes 4
  if {[eco_setting ECO_HOLD_UPSTREAM_PASSES]} {
    set passes $::env(ECO_HOLD_UPSTREAM_PASSES)
  }
  set margin $::hold_margin
  set block [ord::get_db_block]
  set added 0
  set unplaced 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $margin]
    if {![llength $paths]} {
      break
    }
    # Read the paths before any other query, which would search again and
    # free them (a crash in get_property otherwise)
    set found {}
    foreach path $paths {
      set names {}
      foreach point [get_property $path points] {
        lappend names [get_full_name [get_property $point pin]]
      }
      lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $names]
    }
    set padded [dict create]
    set pass_added 0
    foreach entry $found {
      lassign $entry end_name slack names
      set lack [expr {$margin - $slack}]
      if {$lack <= 0} {
        continue
      }
      # The cell for this lack
      foreach {cell fast_delay slow_delay} $cells {
        if {$fast_delay <= $lack} {
          break
        }
      }
      set chosen ""
      foreach name $names {
        # Ports and output pins are not load pins
        if {[string first / $name] < 0} {
          continue
        }
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        if {[get_property $pin slack_max] > $slow_delay + $keep} {
          set chosen $pin
          break
        }
      }
      if {$chosen eq ""} {
        incr unplaced
        continue
      }
      set chosen_name [get_full_name $chosen]
      if {[dict exists $padded $chosen_name]} {
        continue
      }
      # The slack can have changed with an earlier cell of this pass
      if {[string first / $end_name] >= 0 && [get_property [get_pins $end_name] slack_min] >= $margin} {
        continue
      }
      set net [[sta::sta_to_db_pin $chosen] getNet]
      while {[$block findInst eco_hold_up_[incr added]] ne "NULL"} {}
      insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $chosen \
        -buffer_name eco_hold_up_$added
      dict set padded $chosen_name 1
      incr pass_added
    }
    eco_note "$label: pass $pass of the delay cells up the hold paths:\
      $pass_added cells on [llength $paths] paths under the margin"
    if {!$pass_added} {
      break
    }
  }
  eco_report "$label: after the delay cells up the hold paths ($unplaced path ends with no pin\
    that has the setup slack)"
}

# Larger drivers for the slew misses that repair_design leaves
# repair_design judges a net on its own placement estimate, which reads long
# resistive nets short, so slew misses can remain at the far ends of long
# nets, some of them driven by scan flops. With ECO_SLEW_DRIVERS = 1 each
# miss in the timing report on the parasitics in place takes the next larger
# cell of its driver's family (the same function and threshold voltage), up
# to three steps, a step a pass. Only the driver's master changes, so the
# net keeps its wires' parasitics. The round then legalizes the cell and
# routes its nets again. Clock nets, ports and dont_touch cells are left
# alone.
proc eco_slew_driver_next {master_name} {
  if {![regexp {^(.+)x(\d+)(f?)_(ASAP7_75t_\w+)$} $master_name -> base drive fast suffix]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp "^${base}x(\\d+)(f?)_${suffix}\$" $name -> other_drive other_fast]} {
        continue
      }
      if {$other_drive <= $drive} {
        continue
      }
      # The flow bars the scan flops (SDF*) so that its repairs make none;
      # ECO_SLEW_DRIVER_ALLOW names those that may replace a scan flop of
      # the same family here.
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {[eco_setting ECO_SLEW_DRIVER_ALLOW]} {
        foreach pattern $::env(ECO_SLEW_DRIVER_ALLOW) {
          if {[string match $pattern $name]} {
            set barred 0
          }
        }
      }
      if {$barred} {
        continue
      }
      if {$best eq "" || $other_drive < [lindex $best 0]} {
        set best [list $other_drive $name]
      }
    }
  }
  return [lindex $best 1]
}

proc eco_slew_drivers {label} {
  if {![eco_setting ECO_SLEW_DRIVERS] || !$::env(ECO_SLEW_DRIVERS)} {
    return
  }
  set db [ord::get_db]
  set swapped 0
  set skipped {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -format end
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        error "eco: no pin $pin_name of the slew report"
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver ""
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
      if {$driver eq "" || [$driver isDoNotTouch]} {
        lappend skipped $pin_name
        continue
      }
      dict set drivers [$driver getName] $driver
    }
    set pass_swapped 0
    dict for {name inst} $drivers {
      set old [[$inst getMaster] getName]
      set next [eco_slew_driver_next $old]
      if {$next eq ""} {
        lappend skipped $name
        continue
      }
      $inst swapMaster [$db findMaster $next]
      eco_note "$label: slew driver $name from $old to $next"
      incr pass_swapped
    }
    incr swapped $pass_swapped
    if {!$pass_swapped} {
      break
    }
  }
  eco_report "$label: after $swapped larger slew drivers ([llength [lsort -unique $skipped]] left alone)"
}

# Split the loads of nets whose slew reads high on the parasitics in place
# ECO_SPLIT_SLEW (ps at the slow corner) names the slew above which a data
# net's loads are divided into groups of at most ECO_SPLIT_LOADS by repeated
# halving along the longer side of their spread, each group behind one
# ECO_SPLIT_CELL placed at its centre. repair_design builds its buffers on a
# wire estimate, which reads a spread net short, so the far loads of a buffer
# that it places can exceed the slew limit once routed. Clock nets, nets
# driven by a port or a dont_touch cell, and nets of one load are left alone
# and counted.
proc eco_split_groups {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($first_count) / $count))}]
  set cut [expr {max(1, min([llength $sorted] - 1, $cut))}]
  return [concat [eco_split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [eco_split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc eco_split_slew {block label} {
  if {![eco_setting ECO_SPLIT_SLEW]} {
    return
  }
  set threshold $::env(ECO_SPLIT_SLEW)
  set group_size $::env(ECO_SPLIT_LOADS)
  set cell $::env(ECO_SPLIT_CELL)
  set nets {}
  set worst 0
  set left 0
  foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set net_worst 0
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      set slew [get_property $pin slew_max]
      if {$slew > $net_worst} {
        set net_worst $slew
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$net_worst > $worst} {
      set worst $net_worst
    }
    if {$net_worst <= $threshold} {
      continue
    }
    if {$driver eq "" || [$driver isDoNotTouch] || [llength [$net getBTerms]] || [llength $loads] < 2} {
      incr left
      eco_note "$label: net [$net getName] at [format %.1f $net_worst] ps left alone"
      continue
    }
    lappend nets [list $net $loads $net_worst $sta_net]
  }
  eco_note "$label: worst slew [format %.1f $worst] ps; [llength $nets] nets over $threshold ps to split, $left left alone"
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  foreach entry $nets {
    lassign $entry net loads net_worst sta_net
    set count [expr {max(2, int(ceil([llength $loads] / double($group_size))))}]
    set groups [eco_split_groups $loads $count]
    foreach group $groups {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lappend pins [lindex $load 0]
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set x [expr {$sum_x / double([llength $group]) / $dbu}]
      set y [expr {$sum_y / double([llength $group]) / $dbu}]
      while {[$block findInst eco_split_[incr added]] ne "NULL"} {}
      insert_buffer -buffer_cell $cell -net $sta_net -load_pins $pins \
        -location [list $x $y] -buffer_name eco_split_$added -net_name eco_split_net_$added
    }
    eco_note "$label: net [$net getName] at [format %.1f $net_worst] ps: [llength $loads] loads in [llength $groups] groups"
  }
  eco_report "$label: after $added split buffers"
}

# Cap on each repair_timing call's iterations, where the caller sets
# ::repair_max_iterations
proc eco_iteration_cap {} {
  if {[info exists ::repair_max_iterations] && $::repair_max_iterations ne ""} {
    return [list -max_iterations $::repair_max_iterations]
  }
  return {}
}

# One round of repairs
# Slew and capacitance first, then setup with the held ports at their
# sign-off values, then hold at the fast corner, then legalization of the
# new and resized cells and a global route of the nets they changed. The
# route argument says when that route begins: "ahead" of the repairs,
# "after" them, "none" where a global route of every net follows the round,
# or "full" for a global route of every net at the end of the round.
proc eco_round {block label route {old_cells ""} {old_pins ""}} {
  # Compare with the state before the round, or with the one given, so that
  # cells added ahead of the round move too
  if {$old_cells eq ""} {
    set old_cells [cell_record $block]
    set old_pins [pin_record $block]
  }

  # Begin the incremental route ahead of the repairs
  # The route can already be open from before the round, so that it also
  # routes the nets that the clock repairs made.
  if {$route eq "ahead" && !$::grt_incremental} {
    global_route -start_incremental
    set ::grt_incremental 1
  }

  # Repair slew and capacitance
  # ECO_MAX_WIRE_LENGTH (um) buffers long nets whatever their estimated
  # slew, since repair_design's placement estimate reads long resistive nets
  # short and can leave them slow at sign-off.
  set wire_args {}
  set wire_text ""
  if {[eco_setting ECO_MAX_WIRE_LENGTH]} {
    set wire_args [list -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)]
    set wire_text " and nets of at most $::env(ECO_MAX_WIRE_LENGTH) um"
  }
  # ECO_REPAIRS = 0 leaves out repair_design and the setup and hold repairs,
  # for a pass that only splits nets (ECO_SPLIT_SLEW).
  set repairs [expr {![eco_setting ECO_REPAIRS] || $::env(ECO_REPAIRS)}]
  if {$repairs} {
    eco_note "$label: repair_design with a $::slew_margin% slew margin$wire_text"
    repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin {*}$wire_args -verbose
    eco_report "$label: after repair_design"
  }
  eco_slew_drivers $label
  eco_split_slew $block $label

  # Hold the ports that no sign-off mode leaves free
  # The top's flow constraints leave scan_en free for the tree's hold repair.
  # Sign-off holds it at 0 or 1 in every mode, so here it is held low, which
  # keeps the shift paths' SI checks and drops the scan enable's own paths.
  set held_ports {}
  if {[info exists ::env(FH_SETUP_HELD_LOW)]} {
    set held_ports [get_ports $::env(FH_SETUP_HELD_LOW)]
    set_case_analysis 0 $held_ports
    eco_report "$label: with $::env(FH_SETUP_HELD_LOW) held low"
  }

  # Repair setup
  if {$repairs} {
    eco_note "$label: repair_timing -setup with a $::setup_margin ps margin"
    repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -verbose {*}[eco_iteration_cap]
    eco_report "$label: after setup repair"
  }

  # Repair hold at the fast corner
  # repair_timing keeps setup slack while it pads hold. A round whose new
  # nets have no parasitics yet (::eco_round_hold = 0) leaves hold to the
  # next round, since its setup slack counts those nets as wireless and hold
  # buffers placed on that slack can cost far more setup once routed.
  if {!$repairs} {
    eco_note "$label: no setup or hold repair (ECO_REPAIRS = 0)"
  } elseif {![info exists ::eco_round_hold] || $::eco_round_hold} {
    eco_hold_upstream $label
    set hold_slack [sta::worst_slack -corner fast -min]
    eco_note "$label: hold [in_ns $hold_slack] ns at fast before its repair"
    # ECO_HOLD_REPAIR = 0 leaves out repair_timing -hold, which after the
    # delay cells up the hold paths gains no hold and costs total setup.
    if {$hold_slack < $::hold_margin && (![eco_setting ECO_HOLD_REPAIR] || $::env(ECO_HOLD_REPAIR))} {
      repair_timing -hold -hold_margin $::hold_margin -setup_margin 0 -verbose {*}[eco_iteration_cap]
    }
    eco_report "$label: after hold repair"
  } else {
    eco_note "$label: hold left to the next round"
  }

  # Begin the incremental route after the repairs on global-route parasitics
  # Those repairs reroute the nets they change through an observer of their
  # own. A route begun ahead of them adds a second observer, and
  # repair_timing then stops with GRT-0229 (an edge usage of 65535).
  if {$route eq "after"} {
    global_route -start_incremental
    set ::grt_incremental 1
  }
  if {$repairs && (![info exists ::eco_round_hold] || $::eco_round_hold)} {
    eco_hold_cells $label
    # Repair slew and capacitance again after the hold cells
    # ECO_REPAIR_AFTER_HOLD = 1 covers delay cells that the hold repair puts
    # on a long net that repair_design left, whose inputs then miss slew.
    if {[eco_setting ECO_REPAIR_AFTER_HOLD] && $::env(ECO_REPAIR_AFTER_HOLD)} {
      eco_note "$label: repair_design again after the hold cells"
      repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin {*}$wire_args -verbose
      eco_report "$label: after repair_design following the hold cells"
    }
  }
  if {[llength $held_ports]} {
    unset_case_analysis $held_ports
  }

  # Legalize new, resized and moved cells
  # Every unchanged cell is locked, so only new, resized and moved cells
  # move.
  set held 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name]
        && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]
        && [lindex [dict get $old_cells $name] 1] eq [$inst getLocation]
        && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
      incr held
    }
  }
  eco_note "$label: legalizing with $held unchanged cells locked"
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $old_cells $name] 3]
    }
  }
  check_placement -verbose
  if {$route eq "none"} {
    return
  }

  # Collect the nets whose pins changed or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $old_cells $name] || [lrange [dict get $old_cells $name] 0 2] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }

  # Remove their wires
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  eco_note "$label: [dict size $touched] nets changed, $destroyed of them had wires that were removed"
  # The changed nets of every round so far, whose extraction no longer holds
  dict for {name net} $touched {
    dict set ::eco_touched $name 1
  }

  # Route the changed nets globally
  # With the route argument "full" no incremental route is open, and every net
  # is routed globally again. Only the changed nets lost their wires, so the
  # detailed router keeps every other net as it is.
  if {$route eq "full"} {
    global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  } else {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
    set ::grt_incremental 0
  }
  eco_note "$label: global route done"
  eco_check_guides $block $label
}

# Stop where a net of two pins or more has no global route
# A net made before the incremental route began gets none, and the detailed
# router then leaves it open, which shows only after a full detailed route.
proc eco_check_guides {block label} {
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "eco: $label left [llength $unguided] nets without a global route: [lrange $unguided 0 19]"
  }
  eco_note "$label: every net of two pins or more has a global route"
}

# Clock repairs ahead of the data repairs
#
# ECO_CLOCK_SLEW splits the clock nets whose register clock pins are slow
# (eco_split_leaves below), and ECO_CLOCK_DRIVER_SLEW gives such nets larger
# drivers (eco_clock_slew_drivers below).
# ECO_PORT_SKEW (ps, at the slow corner) delays the clock of registers on
# port paths that arrive earlier than the mean less that much, with one
# delay cell ahead of the register's clock pin.
proc eco_clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow $pin
  set text [sta::redirect_string_end]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock $late]
  }
  return ""
}

# Registers on port paths: those that an input port reaches, or that reach
# an output port, through logic without another register
proc eco_port_registers {block} {
  # Ports that every sign-off mode holds, such as the scan enable, start no
  # port path.
  set held {}
  if {[info exists ::env(FH_SETUP_HELD_LOW)]} {
    set held $::env(FH_SETUP_HELD_LOW)
  }
  set registers [dict create]
  foreach direction {INPUT OUTPUT} {
    set frontier {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] eq $direction && $net ne "NULL" && [$net getSigType] ne "CLOCK"
          && [lsearch -exact $held [$bterm getName]] < 0} {
        lappend frontier $net
      }
    }
    set seen [dict create]
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          set forward [expr {$direction eq "INPUT"}]
          if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
            continue
          }
          if {[regexp {^(SDF|DFF)} [$master getName]]} {
            dict set registers [$inst getName] $inst
            continue
          }
          if {[regexp {^ICG} [$master getName]]} {
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net isSpecial]} {
              continue
            }
            if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
              lappend next $other_net
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $registers
}

proc eco_clock_fixes {block} {
  # Port registers first, while every net still has its extracted wires
  if {[eco_setting ECO_PORT_SKEW]} {
    set limit $::env(ECO_PORT_SKEW)
    set registers [eco_port_registers $block]
    set arrivals [dict create]
    dict for {name inst} $registers {
      set arrival [eco_clock_arrival [get_pins -quiet "$name/CLK"]]
      if {$arrival ne ""} {
        dict lappend arrivals [lindex $arrival 0] [list $inst [lindex $arrival 1]]
      }
    }
    if {![dict size $arrivals]} {
      error "eco: no clock arrival at any port register"
    }
    set delayed 0
    dict for {clock entries} $arrivals {
      set sum 0.0
      foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 1]}]
      }
      set mean [expr {$sum / [llength $entries]}]
      foreach entry $entries {
        lassign $entry inst late
        set net [[$inst findITerm CLK] getNet]
        if {$late < $mean - $limit && [$net isDoNotTouch]} {
          eco_note [format "clock: %s at %.1f ps against a %s mean of %.1f ps, left alone on the trunk" \
            [$inst getName] $late $clock $mean]
        } elseif {$late < $mean - $limit} {
          # Delay cells go in one at a time until the register is within the
          # limit less 10 ps, three at most.
          set name [$inst getName]
          set before $late
          for {set cells 0} {$cells < 3 && $late < $mean - $limit + 10} {incr cells} {
            set net [[$inst findITerm CLK] getNet]
            insert_buffer -buffer_cell $::env(ECO_PORT_DELAY_CELL) -net [$net getName] \
              -load_pins [get_pins "$name/CLK"] -buffer_name eco_port_delay_[incr delayed]
            set late [lindex [eco_clock_arrival [get_pins "$name/CLK"]] 1]
          }
          eco_note [format "clock: %s at %.1f ps against a %s mean of %.1f ps, %d delay cells, now %.1f ps" \
            $name $before $clock $mean $cells $late]
        }
      }
      eco_note [format "clock: %s, %d port registers, mean %.1f ps" $clock [llength $entries] $mean]
    }
    eco_note "clock: $delayed delay cells added"
  }

  # Repeaters on long clock nets first, on the extraction; the leaf splits
  # then leave the nets that the repeaters changed, whose slews the
  # extraction no longer holds.
  set repeated {}
  if {[eco_setting ECO_CLOCK_NET_SLEW]} {
    set repeated [eco_clock_repeaters $block]
  }
  if {[eco_setting ECO_CLOCK_SLEW]} {
    eco_split_leaves $block $::env(ECO_CLOCK_SLEW) $repeated
  }
  if {[eco_setting ECO_CLOCK_DRIVER_SLEW]} {
    eco_clock_slew_drivers "clock"
  }
  if {[eco_setting ECO_CLOCK_DRIVER_MOVE] && $::env(ECO_CLOCK_DRIVER_MOVE)} {
    eco_clock_move_drivers "clock"
  }
}

# Larger drivers for clock nets with slow pins
# ECO_CLOCK_DRIVER_SLEW (ps) is the slew above which an input pin of a clock
# net counts as slow in the scene ECO_CLOCK_DRIVER_SCENE (the typical
# corner, where sign-off judges the slew at registers' clock pins). The
# driver of each such net takes the next larger cell of its family (the
# same function and threshold voltage), up to three steps, a step a pass.
# Only the driver's master changes, so the net keeps its wires' parasitics
# until the round legalizes the cell and routes its nets again. Nets driven
# by a port or a dont_touch cell, and dont_touch nets (the trunk), are left
# alone and named. The slew is read pin by pin (report_slews), since
# report_check_types ignores a clock-path limit from set_max_transition.
proc eco_clock_slow_pins {limit scene} {
  set slow {}
  foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      sta::redirect_string_begin
      report_slews -scenes $scene $pin
      set text [sta::redirect_string_end]
      set worst ""
      foreach {match late} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
        if {$worst eq "" || $late > $worst} {
          set worst $late
        }
      }
      if {$worst eq ""} {
        error "eco: no slew read for [get_full_name $pin] in $scene: $text"
      }
      if {$worst > $limit} {
        lappend slow [list $pin $net $worst]
      }
    }
  }
  return $slow
}

proc eco_clock_slew_drivers {label} {
  set limit $::env(ECO_CLOCK_DRIVER_SLEW)
  set scene $::env(ECO_CLOCK_DRIVER_SCENE)
  set db [ord::get_db]
  set swapped 0
  set left {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set slow [eco_clock_slow_pins $limit $scene]
    set drivers [dict create]
    set worst 0
    foreach entry $slow {
      lassign $entry pin net slew
      set worst [expr {max($worst, $slew)}]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [$driver isDoNotTouch] || [$net isDoNotTouch]} {
        lappend left "[get_full_name $pin] ([format %.1f $slew] ps)"
        continue
      }
      dict set drivers [$driver getName] $driver
    }
    eco_note "$label: pass $pass of the clock drivers: [llength $slow] clock pins over $limit ps in\
      $scene (worst [format %.1f $worst] ps), [dict size $drivers] drivers"
    set pass_swapped 0
    dict for {name inst} $drivers {
      set old [[$inst getMaster] getName]
      set next [eco_slew_driver_next $old]
      if {$next eq ""} {
        lappend left $name
        continue
      }
      $inst swapMaster [$db findMaster $next]
      eco_note "$label: clock driver $name from $old to $next"
      incr pass_swapped
    }
    incr swapped $pass_swapped
    if {!$pass_swapped} {
      break
    }
  }
  set left [lsort -unique $left]
  if {[llength $left]} {
    eco_note "$label: left alone: [join $left {, }]"
  }
  eco_report "$label: after $swapped larger clock drivers ([llength $left] left alone)"
}

# Move the drivers of clock nets whose register clock pins stay slow
# A larger driver does little where the slew comes from a long wire, as on
# a repeater placed short of its sinks beside a lane. Each such driver
# moves to the centre of its loads, so that the long wire lies ahead of it,
# where only a buffer input sees its slew, and the round then legalizes it
# and routes both nets again. A point between the driver's own driver and
# its loads can fall inside a lane, from where legalizing brings the cell
# back. Only register clock pins (CLK) over ECO_CLOCK_DRIVER_SLEW count,
# and drivers that are dont_touch, not PLACED, or driven by a port stay
# where they are.
proc eco_clock_move_drivers {label} {
  set limit $::env(ECO_CLOCK_DRIVER_SLEW)
  set scene $::env(ECO_CLOCK_DRIVER_SCENE)
  set drivers [dict create]
  foreach entry [eco_clock_slow_pins $limit $scene] {
    lassign $entry pin net slew
    if {[[[sta::sta_to_db_pin $pin] getMTerm] getName] ne "CLK" || [$net isDoNotTouch]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        dict set drivers [[$other getInst] getName] [list [$other getInst] [get_full_name $pin] $slew]
      }
    }
  }
  set moved 0
  dict for {name entry} $drivers {
    lassign $entry inst pin slew
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    set source ""
    if {$input ne ""} {
      foreach other [$input getITerms] {
        if {[$other isOutputSignal]} {
          set source [$other getInst]
        }
      }
    }
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED" || $source eq ""} {
      eco_note "$label: clock driver $name left in place ($pin at [format %.1f $slew] ps)"
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
      }
    }
    lassign [$inst getLocation] old_x old_y
    set x [expr {int($sum_x / $loads)}]
    set y [expr {int($sum_y / $loads)}]
    $inst setLocation $x $y
    incr moved
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    eco_note [format "%s: clock driver %s moved from (%.1f, %.1f) to (%.1f, %.1f) um (%s at %.1f ps)" \
      $label $name [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin $slew]
  }
  eco_note "$label: $moved clock drivers moved"
}

# Sinks in groups of at most a span across
# The sinks are cut in two at the median along the wider side of their box
# until each group spans at most span (database units, half-perimeter).
proc eco_sink_groups {sinks span} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $span} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $entry 1]
  }
  foreach entry [lrange $keyed $half end] {
    lappend high [lindex $entry 1]
  }
  return [concat [eco_sink_groups $low $span] [eco_sink_groups $high $span]]
}

# Split clock nets whose register clock pins are slow
# ECO_CLOCK_SLEW (ps, at the slow corner) is the limit at a register's or a
# macro's clock pin. A net with such a pin has its sinks cut into groups of
# at most ECO_CLOCK_SPAN um (half-perimeter); the group nearest the driver
# stays on it, and each other group gets a copy of the driver at its centre,
# driven from the same net as the driver, so every sink keeps its level
# count. Where the sinks already lie within the span, the slow ones alone
# move to a copy at their centre. The tree builder can cluster registers up
# to 75 um from their leaf buffer, so a net is cut by span and not only by
# its slow sinks.
proc eco_split_leaves {block limit {skip {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {int(30 * $dbu)}]
  if {[eco_setting ECO_CLOCK_SPAN]} {
    set span [expr {int($::env(ECO_CLOCK_SPAN) * $dbu)}]
  }
  set split 0
  set moved 0
  set leaf_index 1
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
      lappend nets $net
    }
  }
  foreach net $nets {
    if {[lsearch -exact $skip [$net getName]] >= 0} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      continue
    }
    set slow {}
    foreach iterm $sinks {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^(SDF|DFF)} [$master getName]]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin slew_max] > $limit} {
        lappend slow $iterm
      }
    }
    if {![llength $slow]} {
      continue
    }
    set groups [eco_sink_groups $sinks $span]
    set replace 0

    # Cut a net only behind a strong enough driver
    # Each copy loads the net ahead of the driver, so a net is cut into
    # groups only where that net's driver is a clock buffer of the driver's
    # size or a clock gate. Copies behind a small pad buffer of the region
    # balance overload that pad.
    #
    # ECO_CLOCK_PAD_UPSIZE = 1 gives such a pad the driver's size first, where
    # the driver is its one load, and the balance that follows pads the group
    # again. Without it those nets stay whole and their clock pins stay slow.
    if {[llength $groups] > 1} {
      set upstream ""
      set upstream_inst ""
      set upstream_net [[$driver findITerm A] getNet]
      set upstream_loads 0
      foreach iterm [$upstream_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set upstream_inst [$iterm getInst]
          set upstream [$upstream_inst getMaster]
        } else {
          incr upstream_loads
        }
      }
      if {$upstream ne "" && [eco_setting ECO_CLOCK_PAD_UPSIZE] && $::env(ECO_CLOCK_PAD_UPSIZE)
          && [string match *balance_* [$upstream_inst getName]] && $upstream_loads == 1
          && [$upstream getName] ne [[$driver getMaster] getName] && ![$upstream_inst isDoNotTouch]} {
        eco_note "clock: pad [$upstream_inst getName] ahead of [$driver getName] from [$upstream getName]\
          to [[$driver getMaster] getName]"
        $upstream_inst swapMaster [$driver getMaster]
        set upstream [$driver getMaster]
        # The global route stage's clock scripts legalize only the cells
        # that they did not find at their start (::top_clock_cells), so the
        # resized pad is taken off that list to be legalized too.
        if {[info exists ::top_clock_cells]} {
          dict unset ::top_clock_cells [$upstream_inst getName]
        }
      }
      if {$upstream eq "" || ([$upstream getName] ne [[$driver getMaster] getName]
                              && ![string match ICG* [$upstream getName]])} {
        eco_note "clock: [$net getName] left whole, its driver [$driver getName] is fed by\
          [expr {$upstream eq "" ? "no cell" : [$upstream getName]}]"
        continue
      }
    }
    if {[llength $groups] == 1} {
      if {[llength $slow] == [llength $sinks]} {
        # Every sink is slow and they lie together: the driver stands away
        # from them, so a copy at their centre takes them all and the
        # driver goes.
        set replace 1
        set groups [list {} $sinks]
      } else {
        set groups [list {} $slow]
      }
    } else {
      # The group nearest the driver stays on it
      lassign [$driver getLocation] driver_x driver_y
      set best 0
      set best_distance ""
      set index 0
      foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set distance [expr {abs($sum_x / [llength $group] - $driver_x) + abs($sum_y / [llength $group] - $driver_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set groups [concat [list [lindex $groups $best]] [lreplace $groups $best $best]]
    }
    incr split
    foreach group [lrange $groups 1 end] {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      # Names already taken by an earlier ECO on the same database are
      # skipped.
      while {[$block findInst eco_leaf_$leaf_index] ne "NULL"} {
        incr leaf_index
      }
      set name eco_leaf_$leaf_index
      incr leaf_index
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      set output [odb::dbNet_create $block ${name}_clk]
      $output setSigType CLOCK
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      [$copy findITerm Y] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
        incr moved
      }
      $copy setSourceType TIMING
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      eco_note "clock: [llength $group] of [llength $sinks] sinks of [$net getName] moved to $name"
    }
    if {$replace} {
      set old_name [$driver getName]
      set net_name [$net getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      eco_note "clock: $old_name and $net_name removed"
    }
  }
  eco_note "clock: $split clock nets split, $moved sinks moved"
}

# Repeaters on long clock nets
# A clock net of the region trees that reaches sinks far from its driver is
# slow at the far end, since ASAP7's wires are resistive. A net spanning
# 150 um reads about 400 ps of slew at SS. Copies of the driver placed at
# their sinks (eco_split_leaves) leave that wire on the net ahead of them,
# and a repeater halves it instead.
# A net is taken where one of its load pins reads more than
# ECO_CLOCK_NET_SLEW ps at the slow corner, or where a register or macro
# clock pin reads more than ECO_CLOCK_SLEW and the net's driver is fed by
# a pad buffer of the region balance, which eco_split_leaves leaves whole.
# Its loads are cut into groups of at most ECO_CLOCK_SPAN um; each group
# whose centre lies more than ECO_CLOCK_REPEATER_REACH um from the driver
# moves to a repeater (ECO_CLOCK_REPEATER_CELL) half way between the two.
# A moved group thus gains one buffer stage and loses half its wire.
# Returns the names of the nets that it changed or made.
proc eco_clock_repeaters {block} {
  set dbu [$block getDbUnitsPerMicron]
  set net_limit $::env(ECO_CLOCK_NET_SLEW)
  set pin_limit ""
  if {[eco_setting ECO_CLOCK_SLEW]} {
    set pin_limit $::env(ECO_CLOCK_SLEW)
  }
  set span [expr {int(30 * $dbu)}]
  if {[eco_setting ECO_CLOCK_SPAN]} {
    set span [expr {int($::env(ECO_CLOCK_SPAN) * $dbu)}]
  }
  set reach [expr {int($::env(ECO_CLOCK_REPEATER_REACH) * $dbu)}]
  set cell $::env(ECO_CLOCK_REPEATER_CELL)
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco: no repeater cell $cell"
  }
  set changed {}
  set ::eco_repeaters {}
  set index 1
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch] && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  set taken 0
  set moved 0
  foreach net $nets {
    set driver ""
    set loads {}
    set block_load 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend loads $iterm
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set block_load 1
        }
      }
    }
    if {$driver eq "" || $block_load || [$driver isDoNotTouch] || [llength $loads] < 1} {
      continue
    }
    set driver_master [[$driver getMaster] getName]
    if {![string match BUF* $driver_master] && ![string match ICG* $driver_master]} {
      continue
    }
    # The worst load pin, and the worst register or macro clock pin
    set worst_load 0.0
    set worst_sink 0.0
    foreach iterm $loads {
      set inst [$iterm getInst]
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst_load} {
        set worst_load $slew
      }
      if {([[$inst getMaster] getType] eq "BLOCK" || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]])
          && $slew > $worst_sink} {
        set worst_sink $slew
      }
    }
    set padded 0
    if {[string match BUF* $driver_master]} {
      foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set upstream [[[$iterm getInst] getMaster] getName]
          set padded [expr {$upstream ne $driver_master && ![string match ICG* $upstream]}]
        }
      }
    }
    set reason ""
    if {$worst_load > $net_limit} {
      set reason [format "a load pin at %.1f ps" $worst_load]
    } elseif {$pin_limit ne "" && $padded && $worst_sink > $pin_limit} {
      set reason [format "a clock pin at %.1f ps behind a pad buffer" $worst_sink]
    } else {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set repeated 0
    foreach group [eco_sink_groups $loads $span] {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre_x [expr {$sum_x / [llength $group]}]
      set centre_y [expr {$sum_y / [llength $group]}]
      if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $reach} {
        continue
      }
      # The group's mean clock arrival at the slow corner before the change
      set arrivals {}
      foreach iterm $group {
        set arrival [eco_clock_arrival [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        if {$arrival ne ""} {
          lappend arrivals [lindex $arrival 1]
        }
      }
      while {[$block findInst eco_repeater_$index] ne "NULL"} {
        incr index
      }
      set name eco_repeater_$index
      incr index
      set repeater [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_clk]
      $output setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
        incr moved
      }
      $repeater setSourceType TIMING
      $repeater setLocation [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]
      $repeater setPlacementStatus PLACED
      lappend changed [$output getName]
      if {[llength $arrivals]} {
        lappend ::eco_repeaters [list $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
      }
      incr repeated
    }
    if {$repeated} {
      incr taken
      lappend changed [$net getName]
      eco_note "clock: [$net getName] ($reason, [llength $loads] loads from $driver_master\
        [$driver getName]): $repeated repeaters"
    }
  }
  eco_note "clock: $taken clock nets repeated, $moved loads moved"
  return $changed
}

# Pads ahead of the repeaters
# A repeater takes resistive wire out of a group's clock path. Wire delay
# hardly changes between the corners while cell delay halves from SS to FF,
# so a repeated group arrives early at SS and late at FF against the port
# registers' mean, and the port paths into it miss hold at FF.
# Each repeated group therefore keeps its slow-corner arrival: the wire
# delay that the repeater saves is given back as pad buffers
# (ECO_CLOCK_PAD_CELL, ECO_CLOCK_PAD_DELAY ps each at the slow corner),
# chained ahead of the repeater, and the fast corner keeps the difference.
# It reads the arrivals on the parasitics in place, so the caller
# estimates the changed nets first. Returns the number of pads.
proc eco_clock_repeater_pads {block} {
  set master [[ord::get_db] findMaster $::env(ECO_CLOCK_PAD_CELL)]
  if {$master eq "NULL"} {
    error "eco: no pad cell $::env(ECO_CLOCK_PAD_CELL)"
  }
  set pad_delay $::env(ECO_CLOCK_PAD_DELAY)
  set pads 0
  set index 1
  foreach entry $::eco_repeaters {
    lassign $entry name before
    set repeater [$block findInst $name]
    set output [[$repeater findITerm Y] getNet]
    set arrivals {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set arrival [eco_clock_arrival [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        if {$arrival ne ""} {
          lappend arrivals [lindex $arrival 1]
        }
      }
    }
    if {![llength $arrivals]} {
      error "eco: no clock arrival behind $name"
    }
    set after [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    # Round down to whole pads
    # A group left early at SS costs setup into it, but one padded late costs
    # hold at FF, and the placement estimates read the repeated nets short.
    set count [expr {int(floor(($before - $after) / $pad_delay))}]
    if {$count > 8} {
      set count 8
    }
    set input [$repeater findITerm A]
    set net [$input getNet]
    lassign [$repeater getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      while {[$block findInst eco_clock_pad_$index] ne "NULL"} {
        incr index
      }
      set pad [odb::dbInst_create $block $master eco_clock_pad_$index]
      set pad_net [odb::dbNet_create $block eco_clock_pad_${index}_clk]
      $pad_net setSigType CLOCK
      incr index
      [$pad findITerm A] connect $net
      [$pad findITerm Y] connect $pad_net
      $pad setSourceType TIMING
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      set net $pad_net
      incr pads
    }
    if {$count > 0} {
      $input disconnect
      $input connect $net
    }
    eco_note [format "clock: %s, group at %.1f ps before and %.1f ps after at the slow corner, %d pads" \
      $name $before $after [expr {max($count, 0)}]]
  }
  return $pads
}

# Legalize the cells added since a record, with every other cell locked
proc eco_legalize_new {block old_cells label} {
  set held 0
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
      incr held
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $old_cells $name] 3]
    }
  }
  eco_note "$label: new cells legalized with $held cells locked"
}
