# Hand-off views of one block at one corner and mode

proc views_fail { message } {
  puts stderr "Views: FAIL $message"
  exit 1
}

proc views_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    views_fail "$name is not set"
  }
  return $::env($name)
}

set block_name [views_env VIEW_BLOCK]
set corner [views_env VIEW_CORNER]
set mode [views_env SIGNOFF_MODE]
set view_dir [views_env VIEW_DIR]
set source_db [views_env VIEW_ODB]
set spef_file [views_env VIEW_SPEF]
set extras [views_env VIEW_EXTRAS]
puts "Views: $block_name, corner $corner, mode $mode, from $source_db"

# Load this corner only
# A hardened block inside comes as its late model for setup and its early
# model for hold.
foreach {option names} {{} VIEW_LIBS -max VIEW_MAX_LIBS -min VIEW_MIN_LIBS} {
  if { ![info exists ::env($names)] } {
    continue
  }
  foreach file $::env($names) {
    if { ![file readable $file] } {
      views_fail "cannot read $file"
    }
    read_liberty {*}$option $file
  }
}
read_db $source_db
set block [ord::get_db_block]
if { [$block getName] ne $block_name } {
  views_fail "$source_db holds [$block getName], not $block_name"
}

# Write the gate netlists before anything is disconnected
# The logical netlist leaves out fill, decap and tap cells, which have no
# timing view. The netlist with supplies keeps them for LVS.
if { $extras && $mode eq "func" } {
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]] } {
      lappend physical [$master getName]
    }
  }
  set physical [lsort -unique $physical]
  write_verilog -remove_cells $physical $view_dir/$block_name.v
  write_verilog -include_pwr_gnd $view_dir/${block_name}_pg.v
  puts "Views: wrote $view_dir/$block_name.v without [llength $physical] physical cell types, and ${block_name}_pg.v"
}

# Extract this corner's parasitics, or read those of the corner's first mode
# The platform's rules hold a single process corner, so the SPEF is the same
# at every corner. Each corner still gets its own file from its own session.
if { [views_env VIEW_EXTRACT] } {
  extract_parasitics -ext_model_file [views_env VIEW_RCX_RULES]
  write_spef $spef_file
  puts "Views: wrote $spef_file"
}

# Free the clock gate pins that are held at 1
# OpenSTA passes no rising edge through an ICG whose ENA or SE is constant 1,
# and the registers behind it would drop out of the model. The top's lane and
# region gates have ENA tied high, and shift holds every SE at 1.
set freed 0
foreach gate [get_cells -quiet * -filter "ref_name=~ICG*"] {
  foreach name {ENA SE} {
    set pin [get_pins -quiet [get_full_name $gate]/$name]
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set tied [expr { $name eq "SE" && $mode eq "shift" }]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      if { [string match TIEHI* [get_property [get_cells -of_objects $driver] ref_name]] } {
        set tied 1
      }
    }
    if { $tied } {
      disconnect_pin $net $pin
      incr freed
    }
  }
}
puts "Views: freed $freed clock gate pins held at 1"

# Read the parasitics and the constraints with the tree in place
read_spef $spef_file
set ::clock_tree_built 1
read_sdc [views_env VIEW_SDC]
set_propagated_clock [all_clocks]

# Write the constraints as signed off
# write_sdc resolves the reference pins that the mean clock arrival picked at
# this corner. The input driver and output load that the model leaves out are
# appended as the block's constraints give them.
if { $extras } {
  set sdc_file $view_dir/${block_name}_$mode.sdc
  write_sdc -no_timestamp $sdc_file
  set boundary [open [views_env VIEW_BOUNDARY_SDC]]
  set boundary_lines [read $boundary]
  close $boundary
  set stream [open $sdc_file a]
  puts $stream "\n# Input driver and output load"
  puts -nonewline $stream $boundary_lines
  close $stream
  puts "Views: wrote $sdc_file"
}

# Write the timing model
set lib_file $view_dir/${block_name}_${corner}_$mode.lib
write_timing_model -library_name ${block_name}_${corner}_$mode -cell_name $block_name $lib_file.tmp

# Turn the supply ports into supply pins
set model [open $lib_file.tmp]
set text [read $model]
close $model
file delete $lib_file.tmp
if { ![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]
     || ![regexp {nom_temperature\s*:\s*([-0-9.]+)\s*;} $text -> temperature] } {
  views_fail "no nominal voltage or temperature in the timing model"
}
set voltage_maps ""
set supplies 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER {
      set pg_type primary_power
      set level $voltage
    }
    GROUND {
      set pg_type primary_ground
      set level 0
    }
    default {
      continue
    }
  }
  set pg_pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if { [regsub "pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}" $text $pg_pin text] != 1 } {
    views_fail "no plain pin $name in the timing model"
  }
  append voltage_maps "  voltage_map($name, $level);\n"
  incr supplies
}
if { $supplies < 2 } {
  views_fail "$block_name has $supplies supply ports"
}
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text

set stream [open $lib_file w]
puts $stream "/* $block_name timing model, $corner corner ($voltage V, $temperature C), mode $mode."
puts $stream "   Written by write_timing_model from [file tail $source_db],"
puts $stream "   with propagated clocks and extracted parasitics. */"
puts -nonewline $stream $text
close $stream
puts "Views: wrote $lib_file"

# Record each output's late and early arrival from each clock
# The model gives one clock-to-output, the late one, which a hold check at the
# integrating level would then read. The early model takes its tables moved by
# the difference found here, without derates, as the model itself is written.
unset_timing_derate
set arrival_file $view_dir/logs/${block_name}_${corner}_${mode}_arrivals.txt
set stream [open $arrival_file w]
foreach port [all_outputs] {
  foreach rf {rise fall} {
    foreach side {max min} {
      set found {}
      foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 20 -${rf}_to $port] {
        set start [get_property $path_end startpoint]
        set clock [get_property $path_end startpoint_clock]
        if { $clock eq "" || [get_ports -quiet [get_full_name $start]] ne "" } {
          continue
        }
        set name [get_property $clock name]
        set arrival [get_property [lindex [get_property $path_end points] end] arrival]
        if { ![dict exists $found $name] || ($side eq "max" ? $arrival > [dict get $found $name] : $arrival < [dict get $found $name]) } {
          dict set found $name $arrival
        }
      }
      dict for {name arrival} $found {
        puts $stream [list [get_full_name $port] $name $rf $side $arrival]
      }
    }
  }
}
close $stream
puts "Views: wrote $arrival_file"

# Write the abstract once
# Every layer up to VIEW_BLOCKED is blocked over the whole block, core
# margins included. Layers above it keep only their own shapes.
if { !$extras || $mode ne "func" } {
  exit 0
}
set tech [ord::get_db_tech]
set die [$block getDieArea]
foreach name [views_env VIEW_BLOCKED] {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" } {
    views_fail "no layer $name"
  }
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# Block the implant layers whole too, or the plain abstract lists every
# cell's threshold implant as an obstruction of its own
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "IMPLANT" } {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}
set lef_file $view_dir/$block_name.lef
if { [views_env VIEW_LEF_BLOAT] eq "occupied" } {
  write_abstract_lef -bloat_occupied_layers $lef_file
} else {
  write_abstract_lef $lef_file
}
puts "Views: wrote $lef_file"
