# Lane pins by side
# Ports matching LANE_NORTH_PINS face the MAC on the north edge. Every other
# signal goes to the top through the south edge, over the sequencer.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# Sort the free ports by edge
set north {}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {FIXED LOCKED FIRM}} {
    continue
  }
  set name [$bterm getName]
  set side south
  foreach pattern $::env(LANE_NORTH_PINS) {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  lappend $side $name
}

# Constrain each group to its span
lassign $::env(LANE_SOUTH_PIN_SPAN) south_from south_to
lassign $::env(LANE_NORTH_PIN_SPAN) north_from north_to
set_io_pin_constraint -pin_names $south \
  -region bottom:[expr {$south_from * $die_width}]-[expr {$south_to * $die_width}]
set_io_pin_constraint -pin_names $north \
  -region top:[expr {$north_from * $die_width}]-[expr {$north_to * $die_width}]
puts "pins: [llength $south] on the south edge, [llength $north] on the north edge"
