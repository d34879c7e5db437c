# Netlist read back against its block

proc check_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "Netlist check: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc check_fail { message } {
  puts "Netlist check: FAIL $message"
  exit 1
}

set block_name [check_env VIEWS_CHECK_BLOCK]
set netlist [check_env VIEWS_CHECK_NETLIST]
set with_supplies [check_env VIEWS_CHECK_SUPPLIES]

# Read the kit and the netlist, and link it
foreach file [concat [check_env VIEWS_CHECK_LEFS] [check_env VIEWS_CHECK_LIBS] [list $netlist]] {
  if { ![file readable $file] } {
    check_fail "cannot read $file"
  }
}
foreach file [check_env VIEWS_CHECK_LEFS] {
  read_lef $file
}
foreach file [check_env VIEWS_CHECK_LIBS] {
  read_liberty $file
}
read_verilog $netlist
if { [catch { link_design $block_name } message] } {
  check_fail "link_design $block_name: $message"
}
set linked [ord::get_db_block]
foreach inst [$linked getInsts] {
  dict incr netlist_masters [[$inst getMaster] getName]
}
set netlist_ports [llength [$linked getBTerms]]
set netlist_insts [llength [$linked getInsts]]
puts "Netlist check: linked $block_name from $netlist, $netlist_insts instances, $netlist_ports ports"

# Count the database's instances and ports that the netlist must hold
# Without supplies the netlist has neither the supply ports nor the fill,
# decap and tap cells.
set block_db [odb::dbDatabase_create]
odb::read_db $block_db [check_env VIEWS_CHECK_ODB]
set block [[$block_db getChip] getBlock]
set database_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { !$with_supplies && ([$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]) } {
    continue
  }
  dict incr database_masters [$master getName]
}
set database_ports 0
foreach bterm [$block getBTerms] {
  if { $with_supplies || [$bterm getSigType] ni {POWER GROUND} } {
    incr database_ports
  }
}
set database_insts [tcl::mathop::+ 0 {*}[dict values $database_masters]]
puts "Netlist check: database holds $database_insts such instances and $database_ports such ports"

# Compare the counts, in total and by cell
set misses 0
if { $netlist_insts != $database_insts } {
  puts "Netlist check: miss: $netlist_insts instances in the netlist, $database_insts in the database"
  incr misses
}
if { $netlist_ports != $database_ports } {
  puts "Netlist check: miss: $netlist_ports ports in the netlist, $database_ports in the database"
  incr misses
}
foreach master [lsort -unique [concat [dict keys $netlist_masters] [dict keys $database_masters]]] {
  set in_netlist [expr { [dict exists $netlist_masters $master] ? [dict get $netlist_masters $master] : 0 }]
  set in_database [expr { [dict exists $database_masters $master] ? [dict get $database_masters $master] : 0 }]
  if { $in_netlist != $in_database } {
    puts "Netlist check: miss: $master $in_netlist in the netlist, $in_database in the database"
    incr misses
  }
}
if { $misses > 0 } {
  check_fail "$block_name, $misses misses in [file tail $netlist]"
}
puts "Netlist check: PASS $block_name [file tail $netlist], $netlist_insts instances of [dict size $netlist_masters] cells and $netlist_ports ports, equal to the database"
