# Delay the lane clocks to the top regions' insertion

# The top's region trees below the sequencer and packet-buffer gates are far
# deeper than a lane's own tree, which reaches its registers TOP_LANE_TREE_PS
# after the lane's clock pin at SS. Buffers are added between each lane gate
# and its lane until the lane's registers are clocked with the top's, so the
# paths between the lanes and the sequencer need no hold repair.
source $::env(FH_ROOT)/scripts/top_util.tcl
set block [ord::get_db_block]
set lane_tree $::env(TOP_LANE_TREE_PS)
set delay_master [[ord::get_db] findMaster $::env(TOP_LANE_DELAY_BUFFER)]

proc lane_delay_arrival { pin_name } {
  sta::redirect_string_begin
  report_arrival -scene slow $pin_name
  set text [sta::redirect_string_end]
  if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 770 "No core_clk arrival at $pin_name"
  }
  return $late
}

# Find the mean register arrival of the sequencer and packet-buffer regions
set_propagated_clock [all_clocks]
top_clock_begin
set total 0.0
set count 0
foreach pin [all_registers -clock_pins -clock core_clk] {
  set name [get_full_name $pin]
  sta::redirect_string_begin
  report_arrival -scene slow $name
  set text [sta::redirect_string_end]
  if { [regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    set total [expr { $total + $late }]
    incr count
  }
}
if { $count < 1000 } {
  utl::error FLW 771 "Only $count core_clk registers timed"
}
set target [expr { $total / $count }]
puts [format "Lane clocks: top registers' mean arrival %.1f ps over %d registers" $target $count]

# Find the lane's clock pin behind its gate
# A pass after global route finds the delay buffers of the first pass
# between the gate and the lane.
proc lane_delay_pin { gate } {
  set net [[$gate findITerm GCLK] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        return $iterm
      }
      if { [string match BUF* [[$inst getMaster] getName]] } {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if { $next eq "" } {
      break
    }
    set net $next
  }
  utl::error FLW 772 "No lane clock pin behind [$gate getName]"
}

# Add delay buffers after each lane gate
# On global-route parasitics, after the first buffer, the buffers that the
# remaining gap needs go in together at the first buffer's delay, so that a
# lane's chain is legalized and routed in a few steps and not one a buffer.
foreach region {lane0 lane1 lane2 lane3} {
  set gate [top_gate $region]
  set lane_pin [lane_delay_pin $gate]
  set pin_name "[[$lane_pin getInst] getName]/core_clk"
  lassign [$gate getLocation] x y
  set added 0
  set step ""
  while { $added < 16 } {
    set arrival [expr { [lane_delay_arrival $pin_name] + $lane_tree }]
    if { $arrival >= $target - 10.0 } {
      break
    }
    set count 1
    if { $step ne "" && $step > 1.0 && [top_clock_parasitics_mode] eq "global_routing" } {
      set count [expr { max(1, min(16 - $added, int(floor(($target - $arrival) / $step)))) }]
    }
    for { set index 0 } { $index < $count } { incr index } {
      set net [$lane_pin getNet]
      set name [top_clock_prefix]lane_delay_${region}_$added
      set inst [odb::dbInst_create $block $delay_master $name]
      set output [odb::dbNet_create $block ${name}_clk]
      $output setSigType CLOCK
      $lane_pin disconnect
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      $lane_pin connect $output
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr added
    }
    top_clock_update
    if { $step eq "" } {
      set step [expr { [lane_delay_arrival $pin_name] + $lane_tree - $arrival }]
    }
  }
  puts [format "Lane clocks: %s %d delay buffers, registers at %.1f ps against %.1f" \
    $region $added [expr { [lane_delay_arrival $pin_name] + $lane_tree }] $target]
}

# Close the incremental global route and connect the delay buffers' supply pins
top_clock_end
global_connect
