#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Start utilization may land this many points either side of the target.
UTILIZATION_TOLERANCE = 2.0

# Facts are read from the database by OpenROAD and printed one per line.
FACTS_TCL = r"""
source $::env(FH_ROOT)/scripts/scan_common.tcl

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc box {shape} {
  return "[um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
}

# Standard cell area, without taps and other physical cells
proc cell_area {block} {
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set cells [expr {$cells + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $cells
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$::env(CHECK_PART) eq "start"} {
  puts "FACT start_area [cell_area $block]"
  exit
}

puts "FACT placed_area [cell_area $block]"
puts "FACT die [box [$block getDieArea]]"
puts "FACT core [box [$block getCoreArea]]"

# Instances
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] row_x row_y
set off_grid 0
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    puts "FACT macro [$inst getName] $cell [$inst getOrient] [box [$inst getBBox]]"
  } elseif {[$master getType] eq "CORE"} {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      puts "FACT unplaced [$inst getName]"
    }
    set bbox [$inst getBBox]
    set core [$block getCoreArea]
    if {[$bbox xMin] < [$core xMin] || [$bbox yMin] < [$core yMin] || [$bbox xMax] > [$core xMax] || [$bbox yMax] > [$core yMax]} {
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      set centre_out [expr {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]}]
      puts "FACT outside_core [$inst getName] $centre_out"
    }
    incr standard_cells
    if {([$bbox xMin] - $row_x) % $site_width || ([$bbox yMin] - $row_y) % $row_height} {
      incr off_grid
    }
    if {[$master isSequential] && ![string match ICG* $cell] && ![string match SDFH* $cell]} {
      puts "FACT unscanned [$inst getName] $cell"
    }
  }
}

puts "FACT off_grid $off_grid $standard_cells"

# Pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts "FACT pin [$bterm getName] [$bterm getSigType] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
  if {![llength [$bterm getBPins]]} {
    puts "FACT pin [$bterm getName] [$bterm getSigType] none 0 0 0 0"
  }
}

# Supply shapes
set layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
puts "FACT supply_layers [dict keys $layers]"

# Signal wires, once routed
set layers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia]} {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
}
puts "FACT signal_layers [dict keys $layers]"

# Scan flops and their domains
foreach inst [scan_flops $block] {
  puts "FACT flop [$inst getName] [scan_clock_port $inst] [scan_is_first_stage $inst]"
}

# Trace each chain from scan_in through SI pins, buffers and inverters
foreach {index clock} $::env(SCAN_CHAINS) {
  set in_bterm [$block findBTerm "scan_in\[$index\]"]
  if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
    puts "FACT chain $index broken no_scan_in"
    continue
  }
  set net [$in_bterm getNet]
  set members {}
  set ending broken
  for {set step 0} {$step < 100000} {incr step} {
    set frontier [list $net]
    set loads {}
    set reached_out 0
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
      set next {}
      foreach hop $frontier {
        foreach bterm [$hop getBTerms] {
          if {[$bterm getName] eq "scan_out\[$index\]"} {
            set reached_out 1
          }
        }
        foreach iterm [$hop getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          set cell [[$load getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[string match SDFH* $cell] && $pin eq "SI"} {
            lappend loads $load
          } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
            set output [[$load findITerm Y] getNet]
            if {$output ne "NULL"} {
              lappend next $output
            }
          }
        }
      }
      set frontier $next
    }
    if {[llength $loads] == 1} {
      set flop [lindex $loads 0]
      lappend members [$flop getName]
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    } elseif {![llength $loads] && $reached_out} {
      set ending scan_out
      break
    } else {
      set ending "fork_[llength $loads]"
      break
    }
  }
  puts "FACT chain $index $ending [llength $members]"
  foreach name $members {
    puts "FACT member $index $name"
  }
}
"""


def read_settings(config):
    """Read the plain assignments of a flow configuration."""
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$")
    for line in Path(config).read_text().splitlines():
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_facts(odb, part, settings):
    """Run OpenROAD on a database and collect its FACT lines."""
    environment = dict(os.environ)
    environment.update(FH_ROOT=str(ROOT), CHECK_ODB=str(odb), CHECK_PART=part,
                       SCAN_CHAINS=settings.get("SCAN_CHAINS", ""))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(FACTS_TCL)
    try:
        result = subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", script.name],
            env=environment, capture_output=True, text=True, check=False)
    finally:
        os.unlink(script.name)
    facts = [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("FACT ")]
    if result.returncode != 0 or not facts:
        sys.stdout.write(result.stdout[-3000:])
        sys.stdout.write(result.stderr[-3000:])
        raise SystemExit(f"check_floorplan: could not read {odb}")
    return facts


class Report:
    """Counts misses and prints each finding as it is made."""

    def __init__(self):
        self.misses = 0

    def figure(self, text):
        print(f"  {text}")

    def expect(self, condition, text):
        print(f"  {'ok  ' if condition else 'MISS'} {text}")
        if not condition:
            self.misses += 1


def layer_number(name):
    match = re.fullmatch(r"M(\d+)|V(\d+)", name)
    if not match:
        return 0
    return int(match.group(1) or match.group(2))


def check_lane(facts, settings, report):
    by_kind = {}
    for fact in facts:
        by_kind.setdefault(fact[0], []).append(fact[1:])

    die = [float(value) for value in by_kind["die"][0]]
    core = [float(value) for value in by_kind["core"][0]]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Outline
    print("outline")
    report.figure(f"die {die_width:.3f} x {die_height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    planned_die = [float(value) for value in settings["DIE_AREA"].split()]
    planned_core = [float(value) for value in settings["CORE_AREA"].split()]
    report.expect(all(abs(a - b) < 0.001 for a, b in zip(die, planned_die)), f"die matches DIE_AREA {settings['DIE_AREA']}")
    report.expect(all(abs(a - b) < 0.001 for a, b in zip(core, planned_core)), f"core matches CORE_AREA {settings['CORE_AREA']}")

    # Utilization
    print("utilization")
    target = float(settings["LANE_START_UTILIZATION"])
    start_cells = float(by_kind["start_area"][0][0])
    placed_cells = float(by_kind["placed_area"][0][0])
    start = 100.0 * start_cells / core_area
    placed = 100.0 * placed_cells / core_area
    report.figure(f"core area {core_area:.1f} um2")
    report.figure(f"cells at floorplan {start_cells:.1f} um2, placed {placed_cells:.1f} um2")
    report.expect(abs(start - target) <= UTILIZATION_TOLERANCE,
                  f"start utilization {start:.1f}% within {UTILIZATION_TOLERANCE:.0f} points of {target:.0f}%")
    report.figure(f"placed utilization {placed:.1f}%")

    # Placement and macros
    print("placement")
    report.expect(not by_kind.get("unplaced"), f"{len(by_kind.get('unplaced', []))} cells unplaced")
    # Before legalization a cell may still hang over the core's edge, so only
    # its centre is held to the core then.
    off_grid, standard_cells = (int(value) for value in by_kind["off_grid"][0])
    legalized = off_grid == 0
    report.figure(f"{off_grid} of {standard_cells} cells off the row grid, "
                  f"{'legalized' if legalized else 'taken as globally placed'}")
    outside = [name for name, centre_out in by_kind.get("outside_core", []) if legalized or centre_out == "1"]
    rule = "cells" if legalized else "cell centres"
    report.expect(not outside, f"{len(outside)} {rule} outside the core")
    report.expect(not by_kind.get("macro"), f"{len(by_kind.get('macro', []))} macros, none planned in a lane")

    # Pins by side, with the east and west edges and the corners kept clear
    print("pins")
    north_patterns = settings["LANE_NORTH_PINS"].split()
    south_span = [float(value) * die_width for value in settings["LANE_SOUTH_PIN_SPAN"].split()]
    north_span = [float(value) * die_width for value in settings["LANE_NORTH_PIN_SPAN"].split()]
    corner = 0.0
    match = re.search(r"-corner_avoidance\s+([\d.]+)", settings.get("PLACE_PINS_ARGS", ""))
    if match:
        corner = float(match.group(1))
    signal_layer_limit = layer_number(settings["MAX_ROUTING_LAYER"])
    counts = {"north": 0, "south": 0}
    wrong = []
    for name, sig_type, layer, *shape in by_kind.get("pin", []):
        x0, y0, x1, y1 = (float(value) for value in shape)
        if sig_type in ("POWER", "GROUND"):
            if layer != settings["MAX_ROUTING_LAYER"]:
                wrong.append(f"{name} supply pin on {layer}")
            continue
        if layer == "none":
            wrong.append(f"{name} not placed")
            continue
        centre = (x0 + x1) / 2
        if y1 >= die[3] - 0.001:
            side = "north"
        elif y0 <= die[1] + 0.001:
            side = "south"
        else:
            side = "east or west"
        wanted = "north" if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in north_patterns) else "south"
        if side != wanted:
            wrong.append(f"{name} on the {side} edge, wanted {wanted}")
            continue
        counts[side] += 1
        span = north_span if side == "north" else south_span
        is_clock = name in ("core_clk", "rx_clk")
        if is_clock:
            if abs(centre - die_width / 2) > 1.0:
                wrong.append(f"{name} at x {centre:.2f}, wanted the middle of the edge")
        elif not (span[0] - 0.001 <= centre <= span[1] + 0.001):
            wrong.append(f"{name} at x {centre:.2f}, outside {span[0]:.2f} to {span[1]:.2f}")
        if centre < die[0] + corner or centre > die[2] - corner:
            wrong.append(f"{name} within {corner} um of a corner")
        if layer_number(layer) > signal_layer_limit:
            wrong.append(f"{name} on {layer}, above {settings['MAX_ROUTING_LAYER']}")
    report.figure(f"{counts['north']} signal pins north, {counts['south']} south")
    for line in wrong[:20]:
        print(f"    {line}")
    report.expect(not wrong, f"{len(wrong)} pins off their side, span or layer")

    # Routing layers
    print("layers")
    report.expect(settings["MAX_ROUTING_LAYER"] == "M5", f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, wanted M5")
    supply = by_kind["supply_layers"][0]
    signal = by_kind["signal_layers"][0]
    report.figure(f"supply shapes on {' '.join(sorted(supply, key=layer_number)) or 'nothing'}")
    report.figure(f"signal wires on {' '.join(sorted(signal, key=layer_number)) or 'nothing yet'}")
    report.expect("M5" in supply, "supply straps on M5")
    report.expect(all(layer_number(layer) <= 5 for layer in supply + signal), "nothing above M5")

    # Scan chains
    print("scan")
    chain_clocks = dict(zip(settings["SCAN_CHAINS"].split()[0::2], settings["SCAN_CHAINS"].split()[1::2]))
    flops = {name: (clock, first == "1") for name, clock, first in by_kind.get("flop", [])}
    chains = {index: (ending, int(length)) for index, ending, length in by_kind.get("chain", [])}
    members = {}
    for index, name in by_kind.get("member", []):
        members.setdefault(index, []).append(name)
    report.figure(f"{len(flops)} scan flops, {len(by_kind.get('unscanned', []))} flops without scan")
    report.expect(not by_kind.get("unscanned"), "every flop is a scan flop")
    report.expect(len(chains) == len(chain_clocks), f"{len(chains)} chains traced, {len(chain_clocks)} planned")
    seen = set()
    for index, clock in chain_clocks.items():
        ending, length = chains.get(index, ("missing", 0))
        names = members.get(index, [])
        domains = {flops.get(name, ("unknown", False))[0] for name in names}
        report.figure(f"chain {index}: {length} flops, domains {' '.join(sorted(domains)) or 'none'}")
        report.expect(ending == "scan_out", f"chain {index} runs from scan_in[{index}] to scan_out[{index}] ({ending})")
        report.expect(domains == {clock}, f"chain {index} holds {clock} flops only")
        report.expect(bool(names) and not flops.get(names[-1], ("", False))[1],
                      f"chain {index} does not end on a synchronizer's first stage")
        seen.update(names)
    report.expect(seen == set(flops), f"{len(set(flops) - seen)} scan flops outside every chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan-odb", help="floorplan database, by default 2_floorplan.odb beside --odb")
    parser.add_argument("--config", help="flow settings, by default flow/LEVEL/config.mk")
    arguments = parser.parse_args()

    if arguments.level != "fh_lane":
        raise SystemExit(f"check_floorplan: no floorplan rules for {arguments.level}")
    odb = Path(arguments.odb)
    floorplan_odb = Path(arguments.floorplan_odb) if arguments.floorplan_odb else odb.parent / "2_floorplan.odb"
    config = Path(arguments.config) if arguments.config else ROOT / "flow" / arguments.level / "config.mk"
    for path in (odb, floorplan_odb, config):
        if not path.exists():
            raise SystemExit(f"check_floorplan: {path} does not exist")

    print(f"check_floorplan: {arguments.level}, {odb}")
    settings = read_settings(config)
    print(f"reading {floorplan_odb.name} and {odb.name}")
    facts = read_facts(floorplan_odb, "start", settings) + read_facts(odb, "placed", settings)
    report = Report()
    check_lane(facts, settings, report)
    if report.misses:
        print(f"check_floorplan: FAIL, {report.misses} misses")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
