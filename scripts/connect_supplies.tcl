# Supply pins of dont_touch cells

# Connect every cell's supply pins, dont_touch ones too
# global_connect skips dont_touch instances, which left the trunk's buffers
# and pad cells with their supply pins on no net.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch false
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch true
}

# Count supply pins left on no net
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open
    }
  }
}
puts "connect_supplies: [llength $held] dont_touch cells, $open supply pins left on no net"
if { $open > 0 } {
  error "connect_supplies: $open supply pins are on no net"
}
