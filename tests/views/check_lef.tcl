# Abstract against its block

proc check_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "LEF check: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set block_name [check_env VIEWS_CHECK_BLOCK]
set lef_file [check_env VIEWS_CHECK_LEF]
set odb_file [check_env VIEWS_CHECK_ODB]
set misses {}

proc miss { text } {
  lappend ::misses $text
  puts "LEF check: miss: $text"
}

# Give each shape as a layer and a rectangle in nanometres
proc shape_key { box dbu } {
  set scale [expr { 1000.0 / $dbu }]
  return [format "%s %d %d %d %d" [[$box getTechLayer] getName] \
    [expr { round([$box xMin] * $scale) }] [expr { round([$box yMin] * $scale) }] \
    [expr { round([$box xMax] * $scale) }] [expr { round([$box yMax] * $scale) }]]
}

# Read the abstract into the empty database
foreach file [list [check_env VIEWS_CHECK_TECH_LEF] $lef_file] {
  if { ![file readable $file] } {
    puts "LEF check: FAIL cannot read $file"
    exit 1
  }
}
read_lef [check_env VIEWS_CHECK_TECH_LEF]
read_lef $lef_file
set master [[ord::get_db] findMaster $block_name]
if { $master eq "NULL" } {
  puts "LEF check: FAIL $lef_file defines no macro $block_name"
  exit 1
}
set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "LEF check: read $block_name from $lef_file with [llength [$master getMTerms]] pins"

# Collect the abstract's pins
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape_key $box $lef_dbu]
    }
  }
  dict set abstract [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

# Read the block into a database of its own
set block_db [odb::dbDatabase_create]
odb::read_db $block_db $odb_file
set block [[$block_db getChip] getBlock]
set block_dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [shape_key $box $block_dbu]
    }
  }
  dict set database [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
puts "LEF check: read $block_name from $odb_file with [dict size $database] ports"

# Compare the size
set die [$block getDieArea]
set lef_size [format "%.3f x %.3f" [expr { [$master getWidth] / double($lef_dbu) }] [expr { [$master getHeight] / double($lef_dbu) }]]
set die_size [format "%.3f x %.3f" [expr { [$die dx] / double($block_dbu) }] [expr { [$die dy] / double($block_dbu) }]]
if { $lef_size ne $die_size } {
  miss "size $lef_size um in the abstract, $die_size um in the database"
}

# Compare the pins: names, directions, use, layers and shapes
if { [dict size $abstract] != [dict size $database] } {
  miss "[dict size $abstract] pins in the abstract, [dict size $database] in the database"
}
dict for {name entry} $database {
  if { ![dict exists $abstract $name] } {
    miss "$name is missing from the abstract"
    continue
  }
  lassign $entry io_type sig_type shapes
  lassign [dict get $abstract $name] lef_io lef_sig lef_shapes
  if { $io_type ne $lef_io || $sig_type ne $lef_sig } {
    miss "$name is $lef_io $lef_sig in the abstract, $io_type $sig_type in the database"
  }
  set layers [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
  set lef_layers [lsort -unique [lmap shape $lef_shapes { lindex $shape 0 }]]
  if { $layers ne $lef_layers } {
    miss "$name is on $lef_layers in the abstract, on $layers in the database"
  } elseif { $shapes ne $lef_shapes } {
    miss "$name has [llength $lef_shapes] shapes in the abstract and [llength $shapes] in the database, or they differ"
  }
}
foreach name [dict keys $abstract] {
  if { ![dict exists $database $name] } {
    miss "$name is in the abstract only"
  }
}

# Check the obstructions
# Layers that the block routes are blocked over the whole die, and layers
# above keep some shapes of their own.
set whole {}
set partial {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if { [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight] } {
    lappend whole $layer
  } else {
    lappend partial $layer
  }
}
foreach layer [check_env VIEWS_CHECK_BLOCKED] {
  if { $layer ni $whole } {
    miss "$layer is not blocked over the whole block"
  }
}
if { [info exists ::env(VIEWS_CHECK_SHAPED)] } {
  foreach layer $::env(VIEWS_CHECK_SHAPED) {
    if { $layer ni $partial && $layer ni $whole } {
      miss "$layer has no obstruction"
    }
  }
}
puts "LEF check: blocked whole on [lsort -unique $whole], shapes on [lsort -unique $partial]"

# Report
set pin_layers [lsort -unique [lmap {name entry} $abstract { lindex [lindex $entry 2] 0 0 }]]
if { [llength $misses] > 0 } {
  puts "LEF check: FAIL $block_name, [llength $misses] misses"
  exit 1
}
puts "LEF check: PASS $block_name, $lef_size um, [dict size $abstract] pins on $pin_layers, equal to the database"
