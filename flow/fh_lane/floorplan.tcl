# Lane floorplan

source $::env(FH_ROOT)/flow/common/scan_replace.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Fix the clock pins at the middle of their edges
# The regional gate for core_clk sits below the lane's south edge and the MAC
# clock arrives above its north edge, so both trees start from the centre.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] \
  -pin_size {0.024 0.216} -force_to_die_boundary
place_pin -pin_name rx_clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] \
  -pin_size {0.024 0.216} -force_to_die_boundary
