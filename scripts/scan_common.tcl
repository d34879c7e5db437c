# Scan helpers shared by the flow and its checks

# Name of the clock port behind a flop, traced back through clock gates,
# buffers and inverters. Empty when the trace ends anywhere else.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage is the register stage1 of an fh_sync instance.
proc scan_is_first_stage {inst} {
  return [regexp {(^|\.)stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]
}

# The second stage behind a first stage: the one flop whose D the first
# stage's QN reaches, directly or through buffers and inverters. NULL if
# there is none or more than one.
proc scan_second_stage {block inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set cell [[$load getMaster] getName]
        if {[string match SDFH* $cell] && $pin eq "D"} {
          lappend found $load
        } elseif {[regexp {^(BUF|INV|HB)} $cell] && [$iterm isInputSignal]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    return "NULL"
  }
  return [lindex $found 0]
}

# Every scan flop of the block
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The net on an output iterm, created when the pin drives nothing yet.
proc scan_output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# The net on a port, created when the port has none.
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The timer's pin of a port, found by the port's name in the database.
proc scan_port_pin {block name} {
  if {[$block findBTerm $name] eq "NULL"} {
    error "scan: no port $name"
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "scan: the timer has no pin for port $name"
  }
  return $pin
}

# The timer's net for a database net.
proc scan_timing_net {net} {
  set found [sta::find_net [$net getName]]
  if {$found eq "NULL"} {
    error "scan: the timer has no net [$net getName]"
  }
  return $found
}
