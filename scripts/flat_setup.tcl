# Flat block timing setup

# Stop the session on anything that cannot be read
proc flat_fail { message } {
  puts stderr "Flat setup: FAIL $message"
  exit 1
}

proc flat_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    flat_fail "$name is not set"
  }
  return $::env($name)
}

proc flat_file { name } {
  set path [flat_env $name]
  if { ![file readable $path] } {
    flat_fail "$name: cannot read $path"
  }
  return $path
}

# Run a command and keep its report, warnings included
proc flat_capture { command } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } message]
  set text [sta::redirect_string_end]
  if { $failed } {
    flat_fail "$command: $message\n$text"
  }
  return $text
}

set flat_mode [flat_env SIGNOFF_MODE]
set flat_corner [flat_env FLAT_CORNER]
set flat_lanes {u_lane0 u_lane1 u_lane2 u_lane3}
if { [info exists ::env(FLAT_THREADS)] } {
  sta::set_thread_count $::env(FLAT_THREADS)
}
puts "Flat setup: mode $flat_mode, corner $flat_corner"

# Read the standard cells and SRAMs
# The lane is linked from its netlist, so a Liberty view of it would stand in
# for the netlist and hide every path inside it.
foreach lib [flat_env FLAT_LIBS] {
  if { [string match *fh_lane* [file tail $lib]] } {
    flat_fail "$lib is a view of the lane, which is read as a netlist"
  }
  if { ![file readable $lib] } {
    flat_fail "cannot read $lib"
  }
  flat_capture [list read_liberty $lib]
}

# Read both netlists and link the top flat
set top_verilog [flat_file FLAT_TOP_VERILOG]
set lane_verilog [flat_file FLAT_LANE_VERILOG]
flat_capture [list read_verilog $top_verilog]
flat_capture [list read_verilog $lane_verilog]
set link_report [flat_capture {link_design -no_black_boxes fh_top}]
if { [regexp -line {^(Warning|Error).*$} $link_report line] } {
  flat_fail "link: $line"
}
foreach lane $flat_lanes {
  set instance [get_cells -quiet $lane]
  if { [llength $instance] != 1 || [get_property $instance ref_name] ne "fh_lane" } {
    flat_fail "$lane is not an instance of fh_lane"
  }
  if { ![get_property $instance is_hierarchical] } {
    flat_fail "$lane is a leaf cell, not the lane's netlist"
  }
}
set leaf_count [llength [get_cells -hierarchical * -filter "is_hierarchical==0"]]
puts "Flat setup: linked fh_top with $leaf_count leaf cells"

# Free the clock gate pins that are held at 1
# OpenSTA passes no rising edge through an ICG whose ENA or SE is constant 1,
# which leaves every register behind it unclocked. The lane and sequencer gates
# have ENA tied high, and shift holds SE at 1 from scan_en, so those pins are
# disconnected here. Their own checks are against a constant and time nothing.
set freed_pins {}
foreach gate [get_cells -hierarchical * -filter "ref_name=~ICG*"] {
  foreach name {ENA SE} {
    set pin [get_pins -quiet [get_full_name $gate]/$name]
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || $net eq "NULL" } {
      continue
    }
    set tied 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      if { [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]] } {
        set tied 1
      }
    }
    if { $tied || ($name eq "SE" && $flat_mode eq "shift") } {
      disconnect_pin $net $pin
      lappend freed_pins "[get_full_name $gate] [get_full_name $net]"
    }
  }
}
puts "Flat setup: freed [llength $freed_pins] clock gate pins held at 1"

# Read the constraints with the tree in place
# They come before the parasitics, so that the SDC's port loads are in place
# when the delays are first calculated.
set ::clock_tree_built 1
set sdc_file [flat_file FLAT_SDC]
set sdc_report [flat_capture [list read_sdc $sdc_file]]
if { [regexp -line {^(Warning|Error).*$} $sdc_report line] } {
  flat_fail "SDC: $line"
}
set_propagated_clock [all_clocks]
puts "Flat setup: read [file tail $sdc_file] in mode $flat_mode"

# Accept only the SPEF's notes on the freed clock gate pins
proc flat_spef_check { text } {
  foreach line [split $text "\n"] {
    if { [regexp {^Warning 1651: .* (\S+) not connected to net (\S+)\.$} $line -> inst net]
         && "[string map {\\ {}} $inst] [string map {\\ {}} $net]" in $::freed_pins } {
      continue
    }
    if { [regexp {^(Warning|Error)} $line] } {
      flat_fail "SPEF: $line"
    }
  }
}

# Read the top's parasitics and one copy of the lane's in each lane
# read_spef -path adds the D_NET of a lane's port net to the network of the
# top net outside that port, which joins the two parts at the lane's pin. A
# later read of the top's SPEF rebuilds every top net from its own D_NET alone
# and drops the lane parts, so the top is read exactly once and first.
set top_spef [flat_file FLAT_TOP_SPEF]
set lane_spef [flat_file FLAT_LANE_SPEF]
set spef_reports [list [flat_capture [list read_spef $top_spef]]]
foreach lane $flat_lanes {
  lappend spef_reports [flat_capture [list read_spef -path $lane $lane_spef]]
}
foreach text $spef_reports {
  flat_spef_check $text
}
puts "Flat setup: read [file tail $top_spef] and [llength $flat_lanes] copies of [file tail $lane_spef]"

# List the drivers without parasitics on all or part of their net
set annotation [flat_capture {report_parasitic_annotation -report_unannotated}]
if { ![regexp {Found\s+(\d+)\s+unannotated drivers\.\n(.*)Found\s+(\d+)\s+partially unannotated drivers\.(.*)$} \
        $annotation -> unannotated listed partial partial_listed] } {
  flat_fail "cannot parse the annotation report\n$annotation"
}

# Read the driver names from a list of the report
# A driver is indented by one space and each of its unannotated loads by two.
proc flat_annotation_drivers { text } {
  set names {}
  foreach line [split $text "\n"] {
    if { [string trim $line] eq "" || [regexp {^  \S+$} $line] } {
      continue
    }
    if { ![regexp {^ (\S+)$} $line -> name] } {
      flat_fail "unparsed line in the annotation report: $line"
    }
    lappend names $name
  }
  return $names
}
set unannotated_names [flat_annotation_drivers $listed]
set partial_names [flat_annotation_drivers $partial_listed]
if { [llength $unannotated_names] != $unannotated || [llength $partial_names] != $partial } {
  flat_fail "annotation report lists [llength $unannotated_names] of $unannotated and [llength $partial_names] of $partial drivers"
}

# Find the driver and loads of each net across the hierarchy
proc flat_net_pins { net } {
  set drivers {}
  set loads {}
  set pins [$net connected_pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [$pin is_hierarchical] } {
      continue
    }
    if { [$pin is_driver] } {
      lappend drivers [get_full_name $pin]
    }
    if { [$pin is_load] } {
      lappend loads [get_full_name $pin]
    }
  }
  $pins finish
  return [list $drivers $loads]
}

# Collect the nets across a lane's boundary
# Such a net is timed as one flat net, from the top's D_NET and the D_NET of
# each lane port on it, joined at the lanes' pins.
set boundary_ports [dict create]
foreach lane $flat_lanes {
  foreach hpin [get_pins $lane/*] {
    set net [get_nets -quiet -of_objects $hpin]
    if { $net ne "" && $net ne "NULL" } {
      dict lappend boundary_ports [get_full_name $net] [get_property $hpin lib_pin_name]
    }
  }
}
set boundary_nets [dict create]
dict for {name ports} $boundary_ports {
  lassign [flat_net_pins [get_nets $name]] drivers loads
  if { [llength $drivers] > 0 && [llength $loads] > 0 } {
    dict set boundary_nets $name $drivers
  }
}
if { [dict size $boundary_nets] == 0 } {
  flat_fail "no driven and loaded net crosses a lane's boundary"
}

# Check that both parts of each boundary net are annotated
# A driver that is unannotated or reaches only part of its loads means that
# one of the two parts is missing.
set missing {}
dict for {name drivers} $boundary_nets {
  foreach driver $drivers {
    if { $driver in $unannotated_names || $driver in $partial_names } {
      lappend missing $name
      break
    }
  }
}
if { [llength $missing] > 0 } {
  flat_fail "[llength $missing] of [dict size $boundary_nets] lane boundary nets lack parasitics on one side: [lrange $missing 0 19]"
}
puts "Flat setup: [dict size $boundary_nets] lane boundary nets, each annotated on both sides"

# Read the total capacitance of each D_NET in fF
# Returns the totals by net name and by port name, with SPEF escapes removed.
proc flat_spef_totals { path } {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  if { ![regexp -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $text -> scale unit] } {
    flat_fail "no *C_UNIT in PF or FF in $path"
  }
  set femtofarads [expr { $scale * ($unit eq "PF" ? 1000.0 : 1.0) }]
  set names [dict create]
  set map_end [string first "\n*D_NET " $text]
  foreach {-> index name} [regexp -all -inline -line {^(\*\d+) (\S+)$} [string range $text 0 $map_end]] {
    dict set names $index $name
  }
  set nets [dict create]
  foreach {-> name total} [regexp -all -inline -line {^\*D_NET (\S+) (\S+)} $text] {
    if { [dict exists $names $name] } {
      set name [dict get $names $name]
    }
    dict set nets [string map {\\ {}} $name] [expr { $total * $femtofarads }]
  }
  set ports [dict create]
  foreach {line name} [regexp -all -inline -indices -line {^\*P (\S+) } $text] {
    set header [string last "\n*D_NET " $text [lindex $line 0]]
    regexp {^\n\*D_NET \S+ (\S+)} [string range $text $header [expr { $header + 1000 }]] -> total
    dict set ports [string map {\\ {}} [string range $text {*}$name]] [expr { $total * $femtofarads }]
  }
  return [list $nets $ports]
}

# Compare each boundary net's wire capacitance with its D_NETs
# The flat net must carry the top's D_NET and every lane port D_NET on it,
# coupling capacitors included, because they are counted as grounded. The lane
# SPEF as extracted fails here, since read_spef -path drops the coupling
# capacitors on its port nodes, and flat_lane_spef.tcl writes the copy to use.
set top_nets [lindex [flat_spef_totals $top_spef] 0]
set lane_ports [lindex [flat_spef_totals $lane_spef] 1]
array set default_scene {}
set scene [sta::parse_scene_or_default default_scene]
set flat_total 0.0
set spef_total 0.0
set differing {}
dict for {name drivers} $boundary_nets {
  set key [string map {\\ {}} $name]
  if { ![dict exists $top_nets $key] } {
    lappend differing "$name (no D_NET in the top)"
    continue
  }
  set expected [dict get $top_nets $key]
  foreach port [dict get $boundary_ports $name] {
    if { [dict exists $lane_ports $port] } {
      set expected [expr { $expected + [dict get $lane_ports $port] }]
    }
  }
  set flat [expr { [[get_nets $name] wire_capacitance $scene max] * 1e15 }]
  set flat_total [expr { $flat_total + $flat }]
  set spef_total [expr { $spef_total + $expected }]
  if { abs($flat - $expected) > 0.01 * $expected + 0.01 } {
    lappend differing [format "%s %.2f fF against %.2f fF" $name $flat $expected]
  }
}
puts [format "Flat setup: lane boundary nets carry %.1f fF of wire, %.1f fF in their D_NETs" $flat_total $spef_total]
if { [llength $differing] > 0 } {
  flat_fail "[llength $differing] of [dict size $boundary_nets] lane boundary nets differ from their D_NETs by more than 1%: [join [lrange $differing 0 9] {, }]"
}

# Check every other driver
# Outputs that drive no net (clock tree dummy loads, unused SRAM bits and
# inputs) have no SPEF entry and are accepted.
set unloaded 0
set loaded {}
foreach name $unannotated_names {
  set driver [get_pins -quiet $name]
  if { $driver eq "" } {
    set driver [get_ports -quiet $name]
  }
  if { $driver eq "" } {
    flat_fail "annotation report names $name, which is no pin or port"
  }
  if { [sta::is_object $driver] && [sta::object_type $driver] eq "Port" } {
    set net [get_nets -quiet [get_full_name $driver]]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  if { $net eq "" || $net eq "NULL" || [llength [lindex [flat_net_pins $net] 1]] == 0 } {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
puts "Flat setup: $unannotated unannotated drivers, $unloaded of them without a load, $partial partially annotated"
if { [llength $loaded] > 0 } {
  flat_fail "[llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 19]"
}
if { $partial > 0 } {
  flat_fail "$partial drivers with parasitics on part of their net: [lrange $partial_names 0 19]"
}
