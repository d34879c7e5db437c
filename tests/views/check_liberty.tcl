# Timing model against flat timing of its block

proc check_fail { message } {
  puts "Liberty check: FAIL $message"
  exit 1
}

proc check_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    check_fail "$name is not set"
  }
  return $::env($name)
}

# Run a command and stop on any warning or error it reports
proc check_quiet { command } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    check_fail "$command: $message\n$text"
  }
  if { [regexp -line {^(Warning|Error).*$} $text line] } {
    check_fail "$command: $line"
  }
}

set block_name [check_env VIEWS_CHECK_BLOCK]
set side [check_env VIEWS_CHECK_SIDE]
set mode [check_env SIGNOFF_MODE]
set work [check_env VIEWS_CHECK_WORK]
set model_file [check_env VIEWS_CHECK_MODEL]
file mkdir $work
puts "Liberty check: $block_name [file tail $model_file], $side side, mode $mode"

# Every clock gets the same waveform, so a path between two of them is timed
# over one whole period and every margin reads as the model's own number.
set period 10000.0

# Both sides read the same constraints: clocks at their ports, input and output
# delays of zero, the sign-off load, no driver, derate or uncertainty. The model
# holds no derate and no driver, and its arcs are then compared as written.
proc write_check_sdc { path clocks inputs outputs has_scan_en } {
  set stream [open $path w]
  foreach clock $clocks {
    puts $stream "create_clock -name $clock -period $::period \[get_ports $clock\]"
  }
  puts $stream "set_propagated_clock \[all_clocks\]"
  if { $has_scan_en } {
    puts $stream "set_case_analysis [expr { $::mode eq "shift" ? 1 : 0 }] \[get_ports scan_en\]"
  }
  set reference [lindex $clocks 0]
  foreach port $inputs {
    puts $stream "set_input_delay 0 -clock $reference \[get_ports {$port}\]"
  }
  foreach port $outputs {
    puts $stream "set_output_delay 0 -clock $reference \[get_ports {$port}\]"
  }
  puts $stream "set_load 5 \[all_outputs\]"
  close $stream
}

# Read the model's ports and clocks
set stream [open $model_file]
set model_text [read $stream]
close $stream
set clocks {}
set ports {}
foreach {match name direction} [regexp -all -inline {\n    pin\("([^"]+)"\) \{\s*direction : (\w+);} $model_text] {
  lappend ports [list $name $direction]
}
foreach {match name} [regexp -all -inline {\n    pin\("([^"]+)"\) \{\s*direction : input;\s*clock : true;} $model_text] {
  lappend clocks $name
}
if { [llength $clocks] == 0 || [llength $ports] == 0 } {
  check_fail "no clock or no pins in $model_file"
}

# Pick a few ports of each interface
# An interface is the name up to its first underscore (hdr, cfg, rx0, apb).
# Raw resets are left out: their model arcs follow the SDC's bound with clock
# latency ignored and no hold check, so they are not register timing.
set samples [check_env VIEWS_CHECK_SAMPLES]
set groups {}
foreach entry $ports {
  lassign $entry name direction
  if { $name in $clocks || [string match *rst_n* $name] } {
    continue
  }
  regexp {^([^_\[]+)} $name -> interface
  dict lappend groups "$interface $direction" $name
}
set picked {}
dict for {key names} $groups {
  set names [lsort -dictionary $names]
  set count [llength $names]
  set chosen {}
  for {set i 0} {$i < $samples} {incr i} {
    set index [expr { $samples == 1 ? 0 : round($i * ($count - 1) / double($samples - 1)) }]
    lappend chosen [lindex $names $index]
  }
  foreach name [lsort -unique $chosen] {
    lappend picked [list [lindex $key 0] [lindex $key 1] $name]
  }
}
set inputs {}
set outputs {}
foreach entry $ports {
  lassign $entry name direction
  if { $direction eq "input" && $name ni $clocks } {
    lappend inputs $name
  } elseif { $direction eq "output" } {
    lappend outputs $name
  }
}
set has_scan_en [expr { "scan_en" in $inputs }]
set sdc_file $work/check_$mode.sdc
write_check_sdc $sdc_file $clocks $inputs $outputs $has_scan_en

# Margins of one port
# Inputs give the setup and hold margin to each capturing clock, outputs the
# late and early clock-to-output from each launching clock, all in ps.
proc worst_by_clock { property delay args } {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set clock [get_property [get_property $path_end $property] name]
    set slack [get_property $path_end slack]
    if { ![dict exists $found $clock] || $slack < [dict get $found $clock] } {
      dict set found $clock $slack
    }
  }
  return $found
}

proc measure { interface direction port } {
  set rows {}
  if { $direction eq "input" } {
    dict for {clock slack} [worst_by_clock endpoint_clock max -from [get_ports $port]] {
      lappend rows [list $interface $port $clock setup [expr { $::period - $slack }]]
    }
    dict for {clock slack} [worst_by_clock endpoint_clock min -from [get_ports $port]] {
      lappend rows [list $interface $port $clock hold [expr { -$slack }]]
    }
  } else {
    foreach clock $::clocks {
      dict for {launch slack} [worst_by_clock startpoint_clock max -from [get_clocks $clock] -to [get_ports $port]] {
        lappend rows [list $interface $port $clock late [expr { $::period - $slack }]]
      }
      dict for {launch slack} [worst_by_clock startpoint_clock min -from [get_clocks $clock] -to [get_ports $port]] {
        lappend rows [list $interface $port $clock early $slack]
      }
    }
  }
  return $rows
}

# Time the late model for setup and the early one for hold, alone
if { $side eq "model" } {
  foreach file [check_env VIEWS_CHECK_LIBS] {
    read_liberty $file
  }
  check_quiet [list read_liberty -max $model_file]
  check_quiet [list read_liberty -min [check_env VIEWS_CHECK_EARLY_MODEL]]

  # Wrap the model cell in a netlist with the same ports
  set widths {}
  foreach entry $ports {
    lassign $entry name direction
    if { [regexp {^(.+)\[(\d+)\]$} $name -> base bit] } {
      dict lappend widths $base $bit
      dict set directions $base $direction
    } else {
      dict set widths $name {}
      dict set directions $name $direction
    }
  }
  set wrapper $work/${block_name}_model.v
  set stream [open $wrapper w]
  puts $stream "module ${block_name}_model ([join [dict keys $widths] {, }]);"
  dict for {base bits} $widths {
    set range [expr { [llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : "" }]
    puts $stream "  [dict get $directions $base] $range$base;"
  }
  puts $stream "  $block_name u_model ([join [lmap base [dict keys $widths] { format ".%s(%s)" $base $base }] {, }]);"
  puts $stream "endmodule"
  close $stream
  check_quiet [list read_verilog $wrapper]
  check_quiet [list link_design ${block_name}_model]
  check_quiet [list read_sdc $sdc_file]
  puts "Liberty check: linked the model in [file tail $wrapper], [llength $clocks] clocks, [llength $picked] ports picked"

  set stream [open $work/model_$mode.txt w]
  foreach entry $picked {
    foreach row [measure {*}$entry] {
      puts $stream $row
    }
  }
  close $stream
  puts "Liberty check: wrote the model's margins to $work/model_$mode.txt"
  exit 0
}

# Time the block flat
if { $block_name eq "fh_top" } {
  # The top's netlist with the lanes' netlists and parasitics
  set ::env(FLAT_SDC) $sdc_file
  source [file join [check_env FH_ROOT] scripts flat_setup.tcl]
} else {
  foreach file [check_env VIEWS_CHECK_LIBS] {
    read_liberty $file
  }
  check_quiet [list read_verilog [check_env VIEWS_CHECK_NETLIST]]
  check_quiet [list link_design $block_name]
  check_quiet [list read_spef [check_env VIEWS_CHECK_SPEF]]
  set ::clock_tree_built 1
  check_quiet [list read_sdc $sdc_file]
  check_quiet [list read_spef [check_env VIEWS_CHECK_SPEF]]
}
puts "Liberty check: linked $block_name flat, [llength [get_cells -hierarchical * -filter is_hierarchical==0]] leaf cells"

# Compare each margin with the model's
# The model is written by the same timer from the same netlist and parasitics,
# so input margins differ only where the model's scalar checks drop the port's
# slew, and clock-to-output where its load table lumps the port wire into the
# load. At the top, paths through a lane also carry the lane model's own error.
# The tolerance of 5 ps is a third of the 15 ps hold margin that both flows keep
# (HOLD_SLACK_MARGIN), so a model within it cannot hide a hold miss that the
# flow's margin would have covered, and it is half a percent of the core period.
set tolerance [check_env VIEWS_CHECK_TOLERANCE]
set stream [open $work/model_$mode.txt]
set model_rows [split [string trim [read $stream]] "\n"]
close $stream
set model {}
foreach row $model_rows {
  lassign $row interface port clock kind value
  dict set model "$port $clock $kind" $value
}
set flat {}
set rows {}
foreach entry $picked {
  foreach row [measure {*}$entry] {
    lassign $row interface port clock kind value
    dict set flat "$port $clock $kind" $value
    lappend rows $row
  }
}
foreach row $model_rows {
  lassign $row interface port clock kind value
  if { ![dict exists $flat "$port $clock $kind"] } {
    lappend rows [list $interface $port $clock $kind ""]
  }
}

set misses 0
set worst {}
set report [open $work/liberty_$mode.txt w]
puts $report [format "%-6s %-24s %-9s %-6s %9s %9s %8s" interface port clock check model flat diff]
foreach row [lsort -index 1 -dictionary $rows] {
  lassign $row interface port clock kind flat_value
  set key "$port $clock $kind"
  set model_value [expr { [dict exists $model $key] ? [dict get $model $key] : "" }]
  if { $model_value eq "" || $flat_value eq "" } {
    set text [format "%-6s %-24s %-9s %-6s %9s %9s %8s" $interface $port $clock $kind \
      [expr { $model_value eq "" ? "none" : [format %.1f $model_value] }] \
      [expr { $flat_value eq "" ? "none" : [format %.1f $flat_value] }] missing]
    incr misses
    puts "Liberty check: miss: $text"
  } else {
    set diff [expr { $model_value - $flat_value }]
    set text [format "%-6s %-24s %-9s %-6s %9.1f %9.1f %8.1f" $interface $port $clock $kind $model_value $flat_value $diff]
    if { abs($diff) > $tolerance } {
      incr misses
      puts "Liberty check: miss: $text"
    }
    set group "$interface $kind"
    if { ![dict exists $worst $group] || abs($diff) > abs([dict get $worst $group]) } {
      dict set worst $group $diff
    }
  }
  puts $report $text
}
close $report

# Report the worst difference of each interface and check
set summary {}
dict for {group diff} $worst {
  lassign $group interface kind
  dict lappend summary $interface [format "%s %.1f" $kind $diff]
}
dict for {interface figures} $summary {
  puts "Liberty check: $interface worst model - flat (ps): [join $figures {, }]"
}
set corner [check_env VIEWS_CHECK_CORNER]
if { $misses > 0 } {
  check_fail "$block_name $corner $mode, $misses of [llength $rows] margins off by more than $tolerance ps or missing ($work/liberty_$mode.txt)"
}
puts "Liberty check: PASS $block_name $corner $mode, [llength $rows] margins on [llength $picked] ports within $tolerance ps ($work/liberty_$mode.txt)"
