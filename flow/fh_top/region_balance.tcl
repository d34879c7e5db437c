# Region tree balance

# The tree builder balances each clock net's own tree, but not the subtrees
# below the fine gates of a region against each other or against the other
# region. This step pads the early subtrees at their roots, so that every
# register and SRAM clock pin of the sequencer and packet-buffer regions
# arrives within TOP_REGION_TOLERANCE_PS of one target. The target is
# TOP_REGION_TARGET_PS when it is set, else the latest subtree's mean. The
# trunk's own registers are delayed to the same target. Subtrees later than
# the target are left as they are and reported.
#
# The script runs twice: after the tree on placement parasitics, and after
# global route on its parasitics (FH_CLOCK_PARASITICS, scripts/top_util.tcl),
# since routed clock nets arrived 70 to 178 ps later than the placement
# estimates that the first pass balanced (run record "Top, clock structure by
# the project's scripts").

source $::env(FH_ROOT)/scripts/top_util.tcl

set ::block [ord::get_db_block]
set ::pad_master [[ord::get_db] findMaster $::env(TOP_REGION_PAD_BUFFER)]
if { $::pad_master == "NULL" } {
  utl::error FLW 780 "No pad buffer $::env(TOP_REGION_PAD_BUFFER)"
}
set ::leaf_pad_master [[ord::get_db] findMaster $::env(TOP_REGION_LEAF_PAD_BUFFER)]
if { $::leaf_pad_master == "NULL" } {
  utl::error FLW 783 "No leaf pad buffer $::env(TOP_REGION_LEAF_PAD_BUFFER)"
}
set ::tolerance $::env(TOP_REGION_TOLERANCE_PS)

set_propagated_clock [all_clocks]
top_clock_begin

# Clock pins that the balance leaves early, by a set amount
# TOP_REGION_EARLY_PINS lists pairs of a clock pin and the ps by which it
# stays ahead of the target: its arrival counts that much later while the
# regions are padded, so that its chain is that much shorter. The target is
# chosen on the true arrivals.
set ::early_pins [dict create]
if { [info exists ::env(TOP_REGION_EARLY_PINS)] } {
  foreach {name offset} $::env(TOP_REGION_EARLY_PINS) {
    if { [$::block findITerm $name] == "NULL" } {
      utl::error FLW 784 "No clock pin $name of TOP_REGION_EARLY_PINS"
    }
    dict set ::early_pins $name $offset
  }
}
set ::early_active 0

# Read a clock pin's late arrival at the slow corner in ps
proc balance_arrival { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    utl::error FLW 781 "No timing pin for [[$iterm getInst] getName]"
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $::early_active && [dict exists $::early_pins $name] } {
    set arrival [expr { $arrival + [dict get $::early_pins $name] }]
  }
  return $arrival
}

# Build one node of a region's tree
#
# A node is a clock buffer or a fine gate, with its input pin, the clock
# pins it drives directly and its child nodes.
proc balance_node { input } {
  set inst [$input getInst]
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    set output [$inst findITerm GCLK]
  } else {
    set output [$inst findITerm Y]
  }
  set node [dict create input $input sinks {} children {}]
  set net [$output getNet]
  if { $net == "NULL" } {
    return $node
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set load [[[$iterm getInst] getMaster] getName]
    if { [string match ICG* $load] || [string match BUF* $load] || [string match HB* $load] } {
      dict lappend node children [balance_node $iterm]
    } else {
      dict lappend node sinks $iterm
    }
  }
  return $node
}

# Read the arrivals below a node once
#
# Each node keeps its own sinks' mean and the latest and earliest group mean
# below it, read before any pad of the pass is added.
proc balance_measure { node } {
  set own ""
  set sinks [dict get $node sinks]
  if { [llength $sinks] } {
    set total 0.0
    foreach iterm $sinks {
      set total [expr { $total + [balance_arrival $iterm] }]
    }
    set own [expr { $total / [llength $sinks] }]
  }
  set means {}
  if { $own ne "" } {
    lappend means $own
  }
  set children {}
  foreach child [dict get $node children] {
    set child [balance_measure $child]
    lappend children $child
    if { [dict get $child latest] ne "" } {
      lappend means [dict get $child latest] [dict get $child earliest]
    }
  }
  dict set node children $children
  dict set node own $own
  if { [llength $means] } {
    dict set node latest [tcl::mathfunc::max {*}$means]
    dict set node earliest [tcl::mathfunc::min {*}$means]
  } else {
    dict set node latest ""
    dict set node earliest ""
  }
  return $node
}

# Return every group mean below a measured node
proc balance_means { node } {
  set means {}
  if { [dict get $node own] ne "" } {
    lappend means [dict get $node own]
  }
  foreach child [dict get $node children] {
    lappend means {*}[balance_means $child]
  }
  return $means
}

# Put delay buffers between a net and some of its loads
#
# The chain stands at its loads, so the net's driver still drives the wire
# and each pad drives only a short one. A chain ahead of a group of sinks
# ends in the stronger leaf pad buffer.
proc balance_pad { loads count name } {
  set net [[lindex $loads 0] getNet]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr { $x / [llength $loads] }]
  set y [expr { $y / [llength $loads] }]
  for { set index 0 } { $index < $count } { incr index } {
    set master $::pad_master
    if { $index == $count - 1 && [llength $loads] > 1 } {
      set master $::leaf_pad_master
    }
    set inst [odb::dbInst_create $::block $master ${name}_$index]
    set output [odb::dbNet_create $::block ${name}_${index}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $output
  }
}

# Pad a node and its children top down
#
# A node takes the delay that its latest group still needs, so one chain
# serves every group below it, and its children take the rest.
proc balance_walk { node need_above region } {
  if { [dict get $node latest] eq "" } {
    return
  }
  set need [expr { $::target - [dict get $node latest] - $need_above }]
  set count 0
  if { $need > $::tolerance / 2.0 } {
    set count [expr { int(floor($::pad_share * $need / $::pad_delay + 0.5)) }]
  }
  if { $count > 0 } {
    incr ::pad_count $count
    balance_pad [list [dict get $node input]] $count [top_clock_prefix]balance_${region}_$::pad_count
  }
  set below [expr { $need_above + $count * $::pad_delay }]

  # Pad the node's own sinks apart from its children
  set sinks [dict get $node sinks]
  if { [llength [dict get $node children]] && [llength $sinks] } {
    set sink_need [expr { $::target - [dict get $node own] - $below }]
    if { $sink_need > $::tolerance / 2.0 } {
      set sink_count [expr { int(floor($::pad_share * $sink_need / $::pad_delay + 0.5)) }]
      if { $sink_count > 0 } {
        incr ::pad_count $sink_count
        balance_pad $sinks $sink_count [top_clock_prefix]balance_${region}_$::pad_count
      }
    }
  }
  foreach child [dict get $node children] {
    balance_walk $child $below $region
  }
}

# Collect each region's tree below its gate
proc balance_regions {} {
  set roots {}
  foreach region {seq pbuf} {
    set gate [top_gate $region]
    set node [dict create input [$gate findITerm CLK] sinks {} children {}]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if { ![$iterm isOutputSignal] } {
        set load [[[$iterm getInst] getMaster] getName]
        if { [string match ICG* $load] || [string match BUF* $load] || [string match HB* $load] } {
          dict lappend node children [balance_node $iterm]
        } else {
          dict lappend node sinks $iterm
        }
      }
    }
    dict set roots $region [balance_measure $node]
  }
  return $roots
}

# Return each group below a measured node as its mean, the instance that
# drives it and its number of clock pins
proc balance_groups { node } {
  set groups {}
  set driver [[[dict get $node input] getInst] getName]
  if { [dict get $node own] ne "" } {
    lappend groups [list [dict get $node own] $driver [llength [dict get $node sinks]]]
  }
  foreach child [dict get $node children] {
    lappend groups {*}[balance_groups $child]
  }
  return $groups
}

# Report the spread of each region's groups
proc balance_report { label } {
  foreach {region node} [balance_regions] {
    set means [lsort -real [balance_means $node]]
    puts [format "Region balance: %s %s, %d groups, means %.1f to %.1f ps" $label $region \
      [llength $means] [lindex $means 0] [lindex $means end]]
  }
}

# Choose the target
set roots [balance_regions]
set all_means {}
foreach {region node} $roots {
  lappend all_means {*}[balance_means $node]
}
set latest [tcl::mathfunc::max {*}$all_means]
if { [info exists ::env(TOP_REGION_TARGET_PS)] && $::env(TOP_REGION_TARGET_PS) ne "" } {
  set ::target $::env(TOP_REGION_TARGET_PS)
} else {
  set ::target $latest
}
puts [format "Region balance: target %.1f ps, latest group %.1f ps" $::target $latest]
balance_report before

# Name the latest groups, which set the target when none is given
set named {}
foreach {region node} $roots {
  foreach group [balance_groups $node] {
    lappend named [list $region {*}$group]
  }
}
foreach group [lrange [lsort -real -decreasing -index 1 $named] 0 7] {
  lassign $group region mean driver count
  puts [format "Region balance: late group %s %.1f ps, %d clock pins below %s" $region $mean $count $driver]
}
dict for {name offset} $::early_pins {
  puts [format "Region balance: %s kept %.1f ps ahead of the target" $name $offset]
}

# Measure one pad buffer's delay
# A buffer is put ahead of the earliest subtree and kept, and its delay
# serves as the step for every later chain.
set earliest ""
foreach {region node} $roots {
  foreach child [dict get $node children] {
    if { [dict get $child earliest] ne "" && ($earliest eq "" || [dict get $child earliest] < [lindex $earliest 0]) } {
      set earliest [list [dict get $child earliest] $child $region]
    }
  }
}
lassign $earliest before probe probe_region
set ::pad_count 1
balance_pad [list [dict get $probe input]] 1 [top_clock_prefix]balance_${probe_region}_0
top_clock_update
set probe [balance_measure $probe]
set ::pad_delay [expr { [dict get $probe earliest] - $before }]
if { $::pad_delay < 3.0 } {
  utl::error FLW 782 "Pad buffer delay [format %.1f $::pad_delay] ps is too small to balance with"
}
puts [format "Region balance: one %s adds %.1f ps" $::env(TOP_REGION_PAD_BUFFER) $::pad_delay]

# Pad both regions in two passes
# On global-route parasitics two passes left packet-buffer groups up to 73 ps
# past the target, most likely since a chain's links, clock nets routed from
# M4 up, each add more than the probe buffer's delay. There the first pass
# pads three quarters of each need, and two more passes follow.
set passes 2
set ::pad_share 1.0
set ::early_active 1
if { [top_clock_parasitics_mode] eq "global_routing" } {
  set passes 3
}
for { set pass 1 } { $pass <= $passes } { incr pass } {
  if { $pass == 1 && $passes == 3 } {
    set ::pad_share 0.75
  } else {
    set ::pad_share 1.0
  }
  set start $::pad_count
  foreach {region node} [balance_regions] {
    foreach child [dict get $node children] {
      balance_walk $child 0.0 $region
    }
  }
  top_clock_update
  puts "Region balance: pass $pass added [expr { $::pad_count - $start }] pad buffers"
}
set ::early_active 0
balance_report after
dict for {name offset} $::early_pins {
  set iterm [$::block findITerm $name]
  puts [format "Region balance: %s at %.1f ps" $name [balance_arrival $iterm]]
}

# Delay the trunk's own registers to the target
# A chain's delay depends on its end's load, so it is measured and extended
# up to three times. The pass on global-route parasitics leaves them at the
# tree stage's delay: its target rose to 981 ps, and the enable register
# delayed with it put the gate enables 572 ps late (u_cg_pbuf.u_icg/ENA).
set sync_net [$::block findNet trunk_sync_clk]
if { [top_clock_parasitics_mode] eq "global_routing" } {
  set sync_net NULL
  puts "Region balance: trunk registers left at the tree stage's delay"
}
if { $sync_net != "NULL" } {
  set loads [lmap iterm [$sync_net getITerms] {
    if { [$iterm isOutputSignal] } { continue } else { set iterm }
  }]
  set added 0
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    set total 0.0
    foreach iterm $loads {
      set total [expr { $total + [balance_arrival $iterm] }]
    }
    set mean [expr { $total / [llength $loads] }]
    set count [expr { int(floor(($::target - $mean) / $::pad_delay + 0.5)) }]
    if { $count < 1 } {
      break
    }
    balance_pad $loads $count [top_clock_prefix]balance_sync_$pass
    incr added $count
    top_clock_update
  }
  incr ::pad_count $added
  set total 0.0
  foreach iterm $loads {
    set total [expr { $total + [balance_arrival $iterm] }]
  }
  puts [format "Region balance: trunk registers %d pad buffers, mean %.1f ps" $added [expr { $total / [llength $loads] }]]
}

# Close the incremental global route and connect the pad buffers' supply pins
top_clock_end
global_connect
puts "Region balance: $::pad_count pad buffers in all"
