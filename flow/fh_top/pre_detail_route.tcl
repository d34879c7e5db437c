# SRAM edge routing blockages

# Find the blockage layer
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set height [expr { round($::env(FH_SRAM_EDGE_BLOCKAGE_UM) * $dbu) }]
set layers {}
foreach name {M2} {
  set layer [$tech findLayer $name]
  if { $layer == "NULL" } {
    utl::error FLW 791 "No layer $name for the SRAM edge blockages"
  }
  lappend layers $layer
}

# Collect the blockages already present, so that a second run adds none
set present [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict set present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}

# Add a strip above and below each SRAM
# The SRAMs' abstracts block M1 to M4 over their whole outline. The row halo
# above the SRAM band leaves the first M2 track above their top edge free of
# cells, and the detailed router runs signal wires along it. A via from that
# track to M3 then stands 7 nm from the SRAM's M3 blockage, against 18 nm of
# spacing, and the router cannot clear those violations in its iterations.
# A strip of FH_SRAM_EDGE_BLOCKAGE_UM on M2 along the top and bottom edge of
# each SRAM keeps that track free, so that the first via to M3 stands one
# pitch further off. A strip on M3 as well only moves the violations to its
# own edge. The blockages stay in the database, so the ECO's routes keep
# them too.
set srams 0
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match fakeram* [$master getName]] && ![string match fakeregfile* [$master getName]] } {
    continue
  }
  incr srams
  set box [$inst getBBox]
  foreach {y0 y1} [list [$box yMax] [expr { [$box yMax] + $height }] \
                        [expr { [$box yMin] - $height }] [$box yMin]] {
    foreach layer $layers {
      set key [list [$layer getName] [$box xMin] $y0 [$box xMax] $y1]
      if { [dict exists $present $key] } {
        continue
      }
      odb::dbObstruction_create $block $layer [$box xMin] $y0 [$box xMax] $y1
      incr added
    }
  }
}
if { $srams == 0 } {
  utl::error FLW 792 "No SRAM found for the edge blockages"
}
puts "SRAM edge blockages: $added on M2 along $srams SRAMs"
