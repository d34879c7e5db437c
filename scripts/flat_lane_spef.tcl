# Lane SPEF for flat timing

set source_path $::env(FLAT_LANE_SPEF)
set target_path $::env(FLAT_LANE_FLAT_SPEF)
puts "Flat lane SPEF: reading $source_path"
set handle [open $source_path r]
set text [read $handle]
close $handle

# Find the capacitance unit in fF
if { ![regexp -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $text -> scale unit] } {
  puts stderr "Flat lane SPEF: FAIL no *C_UNIT in PF or FF in $source_path"
  exit 1
}
set femtofarads [expr { $scale * ($unit eq "PF" ? 1000.0 : 1.0) }]

# Find the net sections that reach a port
set sections [dict create]
foreach {line name} [regexp -all -inline -indices -line {^\*P (\S+) } $text] {
  set begin [string last "\n*D_NET " $text [lindex $line 0]]
  set end [string first "\n*END" $text [lindex $line 0]]
  if { $begin < 0 || $end < 0 } {
    puts stderr "Flat lane SPEF: FAIL port line at offset [lindex $line 0] is outside a net section"
    exit 1
  }
  dict lappend sections [expr { $begin + 1 }] [list $end [string range $text {*}$name]]
}
if { [dict size $sections] == 0 } {
  puts stderr "Flat lane SPEF: FAIL no net section reaches a port in $source_path"
  exit 1
}

# Ground the coupling capacitors on port nodes
# read_spef -path keeps a coupling capacitor only on nodes of the section's own
# net, and a port node is the lane's pin, whose net is the top net outside. So
# each coupling capacitor on a port node is written as a capacitor to ground on
# that node, which is how a read of the lane alone counts it.
set pieces {}
set start 0
set moved 0
set moved_cap 0.0
foreach begin [lsort -integer [dict keys $sections]] {
  set entries [dict get $sections $begin]
  set end [lindex $entries 0 0]
  set ports {}
  foreach entry $entries {
    lappend ports [lindex $entry 1]
  }
  set lines {}
  set in_caps 0
  foreach line [split [string range $text $begin $end] "\n"] {
    if { [string match "\\**" $line] } {
      set in_caps [string match "\\*CAP*" $line]
    } elseif { $in_caps && [regexp {^(\d+) (\S+) (\S+) (\S+)\s*$} $line -> id first second value] } {
      set node ""
      if { $first in $ports && $second ni $ports } {
        set node $first
      } elseif { $second in $ports && $first ni $ports } {
        set node $second
      }
      if { $node ne "" } {
        set line "$id $node $value"
        incr moved
        set moved_cap [expr { $moved_cap + $value }]
      }
    }
    lappend lines $line
  }
  lappend pieces [string range $text $start [expr { $begin - 1 }]] [join $lines "\n"]
  set start [expr { $end + 1 }]
}
lappend pieces [string range $text $start end]

# Write the copy
file mkdir [file dirname $target_path]
set handle [open $target_path w]
puts -nonewline $handle [join $pieces ""]
close $handle
puts [format "Flat lane SPEF: grounded %d coupling capacitors (%.1f fF) on the ports of %d nets, wrote %s" \
  $moved [expr { $moved_cap * $femtofarads }] [dict size $sections] $target_path]
