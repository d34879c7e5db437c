# Hang the SRAMs' clock pins on the register trees

# The tree builder gives the SRAMs of a region a tree of their own. In the
# packet-buffer region it arrived up to 170 ps after the region's registers,
# which cost hold buffers at every SRAM input. Each SRAM clock pin of the
# regions named in FH_SRAM_LEAF_ROOTS is moved to a copy of the nearest leaf
# buffer of that region's register tree, and the buffers of the SRAM tree
# that are left without loads are removed. The sequencer's window SRAMs join their
# region's tree too, so that insertion and skew count them with the flops.
set block [ord::get_db_block]

proc sram_clock_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Collect the leaf buffers of each register tree
set leaves {}
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_leaf_[0-9]+_(.+)_regs$} [$inst getName] -> root] } {
    dict lappend leaves $root $inst
  }
}

set moved 0
set orphans {}
foreach inst [$block getInsts] {
  if { ![regexp {^fake(ram|regfile)_} [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ne "CLOCK" && ![regexp {^(clk|rclk|wclk)$} [$mterm getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }

    # Find the root this pin hangs from
    set driver [$net getFirstOutput]
    set root ""
    set walk $net
    for { set depth 0 } { $depth < 20 && $root eq "" } { incr depth } {
      set out [$walk getFirstOutput]
      if { $out == "NULL" } {
        break
      }
      set name [[$out getInst] getName]
      if { [regexp {^clkbuf_[0-9_]+_(.+)$} $name -> candidate] && [dict exists $leaves $candidate] } {
        set root $candidate
        break
      }
      if { [string match ICG* [[[$out getInst] getMaster] getName]] } {
        set root [[[$out getInst] findITerm GCLK] getNet]
        set root [$root getName]
        break
      }
      set input [[$out getInst] findITerm A]
      if { $input == "NULL" } {
        break
      }
      set walk [$input getNet]
    }
    if { [lsearch -exact $::env(FH_SRAM_LEAF_ROOTS) $root] < 0 } {
      continue
    }
    if { ![dict exists $leaves $root] } {
      puts "SRAM clocks: [$inst getName]/[$mterm getName] left on [$net getName], no register tree found"
      continue
    }

    # Give the pin a leaf of its own beside the nearest leaf
    # Joined to the nearest leaf's net, an SRAM clock pin up to 40 um away
    # arrived up to 155 ps after the leaf's flops (tree trial 1). A copy of
    # that leaf buffer, fed from the same net and placed at the pin, keeps
    # the pin at the leaf level.
    lassign [sram_clock_centre $iterm] x y
    set best ""
    foreach leaf [dict get $leaves $root] {
      lassign [$leaf getLocation] lx ly
      set distance [expr { abs($lx - $x) + abs($ly - $y) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $leaf]
      }
    }
    set leaf [lindex $best 1]
    set old_driver [[$net getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$leaf getMaster] sram_leaf_$moved]
    set output [odb::dbNet_create $block sram_leaf_${moved}_clk]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend orphans $old_driver
    incr moved
  }
}

# Remove the SRAM tree's buffers that now drive nothing
set removed 0
set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    if { $output == "NULL" } {
      continue
    }
    set net [$output getNet]
    if { $net != "NULL" && [llength [$net getITerms]] > 1 } {
      continue
    }
    if { $net != "NULL" && [llength [$net getBTerms]] > 0 } {
      continue
    }
    foreach term [$inst getITerms] {
      $term disconnect
    }
    odb::dbInst_destroy $inst
    if { $net != "NULL" } {
      odb::dbNet_destroy $net
    }
    incr removed
    set changed 1
  }
}
global_connect
puts "SRAM clocks: $moved pins moved to leaves of the register trees, $removed buffers removed"
