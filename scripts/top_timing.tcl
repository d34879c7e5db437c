# Block top placed timing

# Read the slow views, the placed database and the committed constraints
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TOP_TIMING_ODB)
read_sdc $::env(FH_ROOT)/constraints/fh_top.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report_file $::env(TOP_TIMING_REPORT)
set path_limit 10
set search_limit 20000

# Count the cells of a path, buffers and inverters apart
proc top_path_stages { path } {
  set logic 0
  set buffers 0
  set first 1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] != "output" } {
      continue
    }
    # Skip the launching register
    if { $first } {
      set first 0
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [regexp {^(BUF|INV|HB)} $cell] } {
      incr buffers
    } else {
      incr logic
    }
  }
  return [list $logic $buffers]
}

# Drop bit indices, so the bits of one register count as one path
proc top_register_group { name } {
  regsub {/[A-Z0-9]+$} $name {} name
  regsub {\$_[A-Z0-9_]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Summarize each clock
set out [open $report_file w]
puts $out "Placed timing of [file tail $::env(TOP_TIMING_ODB)]"
puts $out "Corner slow (SS), mode $::env(SIGNOFF_MODE) of fh_top.sdc, ideal clocks, placement parasitics"
puts $out ""
puts $out [format "%-10s %10s %10s %12s" clock "WNS (ps)" "TNS (ns)" "violations"]
foreach clock { core_clk apb_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 } {
  set paths [find_timing_paths -path_delay max -path_group $clock -sort_by_slack \
    -group_path_count $search_limit -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst == "" } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  if { $worst == "" } {
    puts $out [format "%-10s %10s %10s %12s" $clock - - -]
    continue
  }
  puts $out [format "%-10s %10.1f %10.2f %12d" $clock $worst [expr { $total / 1000.0 }] $failing]
  puts [format "Top timing: %s WNS %.1f ps, TNS %.2f ns, %d endpoints failing" \
    $clock $worst [expr { $total / 1000.0 }] $failing]
}

# Check every path group and the constraints
set worst_all [expr { [sta::worst_slack_cmd max] * 1e12 }]
puts $out [format "%-10s %10.1f" "all groups" $worst_all]
puts [format "Top timing: worst setup slack of every group %.1f ps" $worst_all]
check_setup -verbose

# List the worst distinct register-to-register groups of core_clk
set paths [find_timing_paths -path_delay max -path_group core_clk -sort_by_slack \
  -group_path_count $search_limit -endpoint_path_count 1]
set seen [dict create]
set rank 0
puts $out ""
puts $out "Worst $path_limit distinct paths of core_clk (stages: logic cells + buffers and inverters)"
puts $out [format "%4s %9s %6s %8s  %s" rank "slack" logic buffers "start -> end"]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[top_register_group $start] [top_register_group $end]"
  if { [dict exists $seen $key] } {
    dict incr seen $key
    continue
  }
  dict set seen $key 1
  incr rank
  lassign [top_path_stages $path] logic buffers
  set slack [get_property $path slack]
  puts $out [format "%4d %9.1f %6d %8d  %s -> %s" $rank $slack $logic $buffers $start $end]
  puts [format "Top timing: %2d %8.1f ps %2d + %2d stages %s -> %s" $rank $slack $logic \
    $buffers $start $end]
  if { $rank >= $path_limit } {
    break
  }
}

# List the worst path from each distinct start group
set seen [dict create]
set rank 0
puts $out ""
puts $out "Worst $path_limit distinct start groups of core_clk"
puts $out [format "%4s %9s %6s %8s  %s" rank "slack" logic buffers "start -> end"]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set key [top_register_group $start]
  if { [dict exists $seen $key] } {
    continue
  }
  dict set seen $key 1
  incr rank
  lassign [top_path_stages $path] logic buffers
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%4d %9.1f %6d %8d  %s -> %s" $rank [get_property $path slack] $logic \
    $buffers $start $end]
  if { $rank >= $path_limit } {
    break
  }
}

# Count the threshold-voltage flavors of the standard cells
set flavors [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor] } {
    dict incr flavors $flavor
  }
}
set cells [expr { [dict get $flavors L] + [dict get $flavors R] + [dict get $flavors SL] }]
puts $out ""
puts $out [format "Vt mix of %d cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr { 100.0 * [dict get $flavors L] / $cells }] [expr { 100.0 * [dict get $flavors R] / $cells }] \
  [expr { 100.0 * [dict get $flavors SL] / $cells }]]
puts [format "Top timing: SLVT on %.1f%% of %d cells" \
  [expr { 100.0 * [dict get $flavors SL] / $cells }] $cells]

# Give the full worst path
puts $out ""
close $out
report_checks -path_delay max -path_group core_clk -fields { fanout cap slew } -digits 1 \
  >> $report_file
puts "Top timing: written to $report_file"
