# Turned SRAM access and grid trial

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(TRIAL_DIR)
set threads 4
if { [info exists ::env(TRIAL_THREADS)] } {
  set threads $::env(TRIAL_THREADS)
}
set_thread_count $threads
file mkdir $out

source scripts/top_util.tcl

# Read the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

# Write the trial netlist
#
# Every write-side pin is driven by a flop of one shift chain and every
# read pin is captured by a flop, so each of the 267 signal pins has a
# net to a standard cell in the channel below the macro.
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set write_pins {}
set read_pins {}
foreach mterm [$ram_master getMTerms] {
  set type [$mterm getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  set name [$mterm getName]
  if { $name == "clk" } {
    continue
  }
  if { [$mterm getIoType] == "OUTPUT" } {
    lappend read_pins $name
  } else {
    lappend write_pins $name
  }
}
set netlist [open $out/macro_trial.v w]
puts $netlist "module macro_trial (clk, chain_in);"
puts $netlist "  input clk;"
puts $netlist "  input chain_in;"
set previous chain_in
set connections [list ".clk(clk)"]
set index 0
foreach pin $write_pins {
  puts $netlist "  wire w$index;"
  puts $netlist "  DFFHQNx1_ASAP7_75t_R u_write$index (.CLK(clk), .D($previous), .QN(w$index));"
  lappend connections ".$pin\(w$index\)"
  set previous w$index
  incr index
}
set index 0
foreach pin $read_pins {
  puts $netlist "  wire r$index;"
  puts $netlist "  wire q$index;"
  puts $netlist "  DFFHQNx1_ASAP7_75t_R u_read$index (.CLK(clk), .D(r$index), .QN(q$index));"
  lappend connections ".$pin\(r$index\)"
  incr index
}
puts $netlist "  fakeram_256x128 u_ram ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
puts "Trial netlist: [llength $write_pins] write pins, [llength $read_pins] read pins"

read_verilog $out/macro_trial.v
link_design macro_trial

# Size the die
#
# Turned to R90 or R270 the macro is 84 x 16.72 um with its pins on a
# long horizontal edge, which faces a channel of standard cells as in the
# block's bank groups. At R0 (the control) its pins face west.
set orient R90
if { [info exists ::env(TRIAL_ORIENT)] } {
  set orient $::env(TRIAL_ORIENT)
}
switch $orient {
  R90 {
    set die {0 0 108 45.36}
    set macro_origin {12.0 24.0}
  }
  R270 {
    set die {0 0 108 45.36}
    set macro_origin {12.0 4.0}
  }
  R0 {
    set die {0 0 45.36 108}
    set macro_origin {24.0 12.0}
  }
  default {
    utl::error FLW 710 "Unknown trial orientation $orient"
  }
}
lassign $die die_x0 die_y0 die_x1 die_y1
initialize_floorplan -die_area $die \
  -core_area [list 1.08 1.08 [expr { $die_x1 - 1.08 }] [expr { $die_y1 - 1.08 }]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the macro
set ram [lindex [top_find_insts fakeram_256x128] 0]
top_place_macro $ram {*}$macro_origin $orient
set ram_box [$ram getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "Macro at %.3f %.3f, orientation %s" \
  [expr { double([$ram_box xMin]) / $dbu }] [expr { double([$ram_box yMin]) / $dbu }] \
  [$ram getOrient]]

# Insert taps and cut rows under the macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# Build the power grid
source scripts/top_pdn.tcl
pdngen

# Check that no M5 supply shape covers a signal pin
#
# A pin whose column lies under an M5 strap within 1 um of the pin edge
# has lost its only access.
proc trial_blocked_pins { inst } {
  set blocked 0
  set margin 1000
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] != "M5" } {
          continue
        }
        foreach iterm [$inst getITerms] {
          set type [[$iterm getMTerm] getSigType]
          if { $type == "POWER" || $type == "GROUND" } {
            continue
          }
          set pin [$iterm getBBox]
          if {
            [$box xMax] > [$pin xMin] && [$box xMin] < [$pin xMax]
            && [$box yMax] > [$pin yMin] - $margin && [$box yMin] < [$pin yMax] + $margin
          } {
            incr blocked
          }
        }
      }
    }
  }
  return $blocked
}
set blocked [trial_blocked_pins $ram]
puts "Pins under an M5 supply strap: $blocked"

# Count the V4 via arrays that join the macro's stripes to its straps
set v4_arrays 0
foreach net [list [[ord::get_db_block] findNet VDD] [[ord::get_db_block] findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] || [$box getBlockVia] == "NULL" } {
        continue
      }
      if { ![string match VIA45_* [[$box getBlockVia] getName]] } {
        continue
      }
      if {
        [$box xMin] >= [$ram_box xMin] && [$box xMax] <= [$ram_box xMax]
        && [$box yMin] >= [$ram_box yMin] && [$box yMax] <= [$ram_box yMax]
      } {
        incr v4_arrays
      }
    }
  }
}
puts "V4 supply via arrays on the macro: $v4_arrays"

# Place the pins and cells
set_io_pin_constraint -pin_names {clk chain_in} -region bottom:*
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6
detailed_placement
check_placement -verbose

# Route
#
# A pin without any access point stops the router (DRT-0073), which is
# itself the trial's answer, so the error is caught and reported.
set_routing_layers -signal M2-M7
global_route -congestion_report_file $out/congestion.rpt
write_def $out/macro_trial.def
if { [catch { detailed_route -output_drc $out/route_drc.rpt -verbose 0 } message] } {
  puts "Router stopped: $message"
  puts "Router violations: not counted"
} else {
  puts "Router violations: [detailed_route_num_drvs]"
  write_def $out/macro_trial.def
}
write_db $out/macro_trial.odb
