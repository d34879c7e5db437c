# Scan flop replacement
# The kit's scan_replace fails on ASAP7, so each DFFHQN is swapped for the SDFH
# of the same drive and flavor here. The instance keeps its name, and SI stays
# open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_port $::env(SCAN_ENABLE_PORT)
set enable_bterm [$block findBTerm $enable_port]
if {$enable_bterm eq "NULL"} {
  error "scan_replace: no port $enable_port"
}
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable_port]
  $enable_bterm connect $enable_net
}

# Swap the flops
# SRAMs and hardened lanes are sequential too, and carry their own scan or
# none. They are passed over by their LEF class.
set replaced 0
set macros 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $cell -> drive flavor]} {
    if {[$master isSequential] && ![string match ICG* $cell] && ![string match SDFH* $cell]} {
      dict incr others $cell
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no SDFHx${drive}_ASAP7_75t_${flavor} for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr replaced
}

# Report
puts "scan_replace: $replaced flops replaced by SDFH, $macros macros passed over"
dict for {cell count} $others {
  puts "scan_replace: $count $cell left without scan"
}
if {[dict size $others]} {
  error "scan_replace: sequential cells without a scan twin remain"
}
