# Block top power grid

# Find the lowest free VDD strap position on a turned SRAM
#
# The turned SRAM's M4 supply stripes run vertically at 0.384 um pitch,
# VSS and VDD alternating, and every third stripe lies in line with a
# signal pin square on the pin edge. An M5 strap on such a stripe would
# cover the pin's only access (V4 from M5), so the straps go on the
# first VDD stripe whose own column and whose VSS neighbour to the east
# are clear of pins. The strap is centred on the stripe, so the V4 cut
# has the stripe's M4 on both sides. The result is the strap offset from
# the macro's west edge and the VDD-VSS spacing, in microns.
proc top_pdn_sram_offset { inst pitch width } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west [[$inst getBBox] xMin]
  set pins {}
  set stripes {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box xMax]]
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if { [$layer getName] != "M4" || [$rect dx] > [$rect dy] } {
        continue
      }
      lappend stripes [list [$rect xMin] [$rect xMax] $type]
    }
  }
  set stripes [lsort -integer -index 0 $stripes]

  # Walk the stripes from west to east
  for { set i 0 } { $i < [llength $stripes] - 1 } { incr i } {
    lassign [lindex $stripes $i] power_min power_max power_type
    lassign [lindex $stripes [expr { $i + 1 }]] ground_min ground_max ground_type
    if { $power_type != "POWER" || $ground_type != "GROUND" } {
      continue
    }
    set blocked 0
    foreach pin $pins {
      lassign $pin pin_min pin_max
      if {
        ($pin_max > $power_min && $pin_min < $power_max)
        || ($pin_max > $ground_min && $pin_min < $ground_max)
      } {
        set blocked 1
        break
      }
    }
    if { !$blocked } {
      set centre [expr { ($power_min + $power_max) / 2.0 }]
      set offset [expr { ($centre - $west) / $dbu - $width / 2.0 }]
      set offset [expr { fmod($offset, $pitch) }]
      set spacing [expr { double($ground_min - $power_min) / $dbu - $width }]
      return [list $offset $spacing]
    }
  }
  utl::error FLW 701 "No pin-free supply stripe pair on [$inst getName]"
}

# Turn instance names into anchored patterns, since pdngen reads them as
# regular expressions
proc top_pdn_patterns { names } {
  return [lmap name $names { string cat ^ [regsub -all {[\[\].\\]} $name {\\&}] $ }]
}

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the M8-M9 mesh
#
# M8 and M9 carry power only, so every bump on the 50 um grid lands on
# several straps of its own net.
set top_supply_layer M9
if { [[ord::get_db_tech] findLayer $top_supply_layer] == "NULL" } {
  utl::error FLW 702 "Layer $top_supply_layer missing"
}
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 straps are kept narrow, since over the SRAM band M6 is the only layer
# that runs east and west. They only carry current between M7 straps 10.88
# um apart.
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.88 -offset 1.6
# M8 is the only east-west layer above M7, and no VSS bump lies over
# u_core.u_window_seq.u_macro, so M8 carries its current about 17 um sideways
# to the M9 straps under the bumps. With M8 and M9 straps 1.6 um wide and M8
# at a 12.8 um pitch a rail, that register file read 2.57% of drop on VSS and
# VDD read 2.37% (sign-off of top route 7). With both 1.8 um wide and M8 at
# 6.4 um, the same routed database read 2.07% on VSS and 1.98% on VDD. The
# widths stay under the 1.805 um at which the kit wants two cuts a via. The
# offset keeps the upper edge of the top VDD strap where it was, since pdngen
# ends each M7 strap at its last via, so no shape on M1 to M7 moves.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.4 -pitch 6.4 -offset 5.1
# The M9 straps follow the bump grid (scripts/top_bumps.tcl: a bump every
# 50 um a rail, VSS half a pitch from VDD, the grid centred on the die, 16 um
# pads). At a 10 um pitch a rail, every pad covers two straps of its own net,
# 5 um either side of its centre. At the 12.8 um pitch of the first grid,
# the pads covered one or two straps, and the sequencer's window
# register files, between two VSS bumps that fed one strap each, read 2.9% of
# drop on VSS (sign-off run top sign-off 2).
set bump_pitch 50.0
set m9_pitch 10.0
set m9_width 1.8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { double([[$block getDieArea] dx]) / $dbu }]
set core_x [expr { double([[$block getCoreArea] xMin]) / $dbu }]
set bump_columns [expr { int(floor($die_width / $bump_pitch)) }]
set bump_x0 [expr { ($die_width - ($bump_columns - 1) * $bump_pitch - $bump_pitch / 2.0) / 2.0 }]
# pdngen puts the centre of the first strap, a VSS strap, at the offset from
# the core's west edge, and the VDD strap half a pitch east of it.
set m9_offset [expr { fmod($bump_x0 + $bump_pitch / 2.0 - $m9_pitch / 2.0 - $core_x, $m9_pitch) }]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr { $m9_pitch / 2.0 - $m9_width }] \
  -pitch $m9_pitch -offset $m9_offset

# Connect the layers
#
# V6 to V8 need the cut pitches below, since pdngen's default arrays
# break the via spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Grid over the turned SRAMs
#
# The core's M5 straps stop at these macros. Their own M5 straps sit on
# pin-free M4 supply stripes, 24 nm wide, since the kit's deck wants V4
# exactly as wide as the M5 above it.
set sram_strap_pitch 2.304
set sram_strap_width 0.024
foreach orient {R90 R270} {
  set turned {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    if { ![string match fakeram_* [[$inst getMaster] getName]] } {
      continue
    }
    if { [$inst getOrient] == $orient } {
      lappend turned $inst
    }
  }
  if { $turned == {} } {
    continue
  }
  lassign [top_pdn_sram_offset [lindex $turned 0] $sram_strap_pitch $sram_strap_width] \
    offset spacing
  set instance_names [top_pdn_patterns [lmap inst $turned { $inst getName }]]
  puts "Turned SRAMs at $orient: [llength $turned], M5 strap offset $offset um"
  define_pdn_grid -macro -name sram_$orient -voltage_domains CORE \
    -instances $instance_names -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
  add_pdn_stripe -grid sram_$orient -layer M5 -width $sram_strap_width \
    -spacing $spacing -pitch $sram_strap_pitch -offset $offset \
    -starts_with POWER
  add_pdn_connect -grid sram_$orient -layers {M4 M5}
  add_pdn_connect -grid sram_$orient -layers {M5 M6}
}

# Grid over the unturned SRAMs and register files
set upright {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" || [lsearch {R90 R270} [$inst getOrient]] >= 0 } {
    continue
  }
  if { [regexp {^fake(ram|regfile)_} [$master getName]] } {
    lappend upright [$inst getName]
  }
}
# Their supply stripes run east and west on M4 across the whole macro, and
# their pins are 24 nm squares on the west or east edge. With only the core's
# M5 straps crossing them (5.4 um pitch, one strap a net over a register
# file), each register file's supply came through one M5 strap and a few V5
# cuts, which read 3.4% of drop on VDD and 3.9% on VSS at the sequencer's
# window register files (signoff --only grid,ir on the first ECO database,
# feed points under the whole bump pad). The grid gives them M5 straps of
# their own every 1.5 um, kept 1 um off both edges and so off the pins.
# Above the macros the halo is 0.1 um: with 1 um the core's M5 straps
# stopped short of the first rails above the SRAM band (VDD at 86.13 um, VSS
# at 85.86 um), which then ran without a via and read a drop of 4.16% on VDD
# (sign-off run top sign-off 2).
if { $upright != {} } {
  define_pdn_grid -macro -name sram_upright -voltage_domains CORE \
    -instances [top_pdn_patterns $upright] -halo {1.0 1.0 1.0 0.1}
  add_pdn_stripe -grid sram_upright -layer M5 -width 0.12 -spacing 0.072 -pitch 1.5 \
    -offset 1.0 -starts_with POWER
  add_pdn_connect -grid sram_upright -layers {M4 M5}
  add_pdn_connect -grid sram_upright -layers {M5 M6}
}

# Grid over the lanes, whose supply pins are their M5 straps
#
# The halo above the lanes matches the row halo. A full micron there leaves
# a sliver of core above the lane row too thin for any M5 strap, and pdngen
# then stops with PDN-0179. Below the lanes the halo is 0.1 um: with 0.54 um
# the core's M5 straps stopped at y = 88.194 um, short of the last VDD rail
# (88.29 um) and of both M6 straps under the lane edge, so that rail ran the
# whole die width without a via and read an 11% static drop (sign-off run on
# the first ECO database, Top, routed).
set lane_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" && [string match fh_lane* [$master getName]] } {
    lappend lane_masters [$master getName]
  }
}
set lane_masters [lsort -unique $lane_masters]
if { $lane_masters != {} } {
  define_pdn_grid -macro -name lanes -voltage_domains CORE -cells $lane_masters \
    -halo {1.0 0.1 1.0 0.54} -grid_over_boundary
  add_pdn_connect -grid lanes -layers {M5 M6}
}
