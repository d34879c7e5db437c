# Flat block timing

source [file join [file dirname [info script]] flat_setup.tcl]

set report_dir [flat_env FLAT_REPORT_DIR]
file mkdir $report_dir
set path_count 10

proc flat_ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

# Find the worst slack, total negative slack and failing endpoints of a search
proc flat_slacks { delay args } {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 {*}$args]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $paths]]
}

proc flat_figure { value } {
  if { $value eq "" } {
    return "none"
  }
  return [format "%.1f" $value]
}

# Report the whole block
set setup [list [flat_ps [sta::worst_slack_cmd max]] [expr { [flat_ps [sta::total_negative_slack_cmd max]] / 1000.0 }]]
set hold [list [flat_ps [sta::worst_slack_cmd min]] [expr { [flat_ps [sta::total_negative_slack_cmd min]] / 1000.0 }]]
puts [format "Flat timing: setup WNS %.1f ps, TNS %.3f ns" {*}$setup]
puts [format "Flat timing: hold WNS %.1f ps, TNS %.3f ns" {*}$hold]

# Name the worst path of each check
foreach delay {max min} check {setup hold} {
  set path ""
  foreach candidate [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] {
    if { $path eq "" || [get_property $candidate slack] < [get_property $path slack] } {
      set path $candidate
    }
  }
  if { $path eq "" } {
    flat_fail "no $check path found"
  }
  puts [format "Flat timing: worst %s path %.1f ps from %s to %s" $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Write the worst paths of every group
report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_paths.txt
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $report_dir/setup_groups.txt
report_checks -path_delay min -group_path_count 1 -format end -digits 1 > $report_dir/hold_groups.txt

# Collect the lanes' boundary pins
# Clock pins are left out, so that only data paths count as crossings.
set lane_inputs {}
set lane_outputs {}
foreach lane $flat_lanes {
  foreach pin [get_pins $lane/*] {
    if { [get_property $pin lib_pin_name] in {core_clk rx_clk} } {
      continue
    }
    if { [get_property $pin direction] eq "input" } {
      lappend lane_inputs $pin
    } else {
      lappend lane_outputs $pin
    }
  }
}
if { [llength $lane_inputs] == 0 || [llength $lane_outputs] == 0 } {
  flat_fail "no boundary pins on the lanes"
}
puts "Flat timing: [llength $lane_inputs] lane inputs, [llength $lane_outputs] lane outputs"

# Report the paths that cross a lane's boundary
set crossing_line ""
foreach {side pins} [list into $lane_inputs out_of $lane_outputs] {
  foreach delay {max min} check {setup hold} {
    lassign [flat_slacks $delay -through $pins] worst total failing count
    if { $count == 0 } {
      flat_fail "no $check path runs $side a lane"
    }
    set label [string map {_ " "} $side]
    puts [format "Flat timing: %s paths %s a lane, WNS %s ps, TNS %.3f ns, %d of %d endpoints failing" \
      $check $label [flat_figure $worst] [expr { $total / 1000.0 }] $failing $count]
    append crossing_line [format " %s-%s %s" $check $side [flat_figure $worst]]
    report_checks -path_delay $delay -through $pins -group_path_count $path_count \
      -format full_clock_expanded -digits 1 > $report_dir/${check}_${side}_lane.txt
  }
}

# Report the crossings between each lane's receive clock and core_clk
# fh_top.sdc bounds only the top's own crossings, so these paths are timed
# here as if the clocks were synchronous, unless the top's SDC bounds them.
foreach lane {0 1 2 3} {
  foreach {from to} [list rx_clk$lane core_clk core_clk rx_clk$lane] {
    foreach delay {max min} check {setup hold} {
      lassign [flat_slacks $delay -from [get_clocks $from] -to [get_clocks $to]] worst total failing count
      puts [format "Flat timing: %s from %s to %s, WNS %s ps, %d of %d endpoints failing" \
        $check $from $to [flat_figure $worst] $failing $count]
    }
  }
}

# Report the MAC receive inputs
# Their budget counts from the rx_clkN edge at the block's pin, as the SDC sets it.
foreach lane {0 1 2 3} {
  set rx_ports [get_ports "rx${lane}_axis_*"]
  foreach delay {max min} check {setup hold} {
    lassign [flat_slacks $delay -from $rx_ports] worst total failing count
    if { $count == 0 } {
      flat_fail "no $check path from rx${lane}_axis_*"
    }
    puts [format "Flat timing: %s from rx%d_axis_*, WNS %s ps, %d of %d endpoints failing" \
      $check $lane [flat_figure $worst] $failing $count]
    report_checks -path_delay $delay -from $rx_ports -group_path_count 1 \
      -format full_clock_expanded -digits 1 > $report_dir/${check}_rx${lane}_inputs.txt
  }
}

# Write the summary line
set line [format "%-5s %-4s setup WNS %8.1f ps TNS %9.3f ns  hold WNS %8.1f ps TNS %9.3f ns  crossing WNS (ps)%s" \
  $flat_mode $flat_corner {*}$setup {*}$hold $crossing_line]
set summary [open $report_dir/summary.txt w]
puts $summary $line
close $summary
puts "Flat timing: $line"
