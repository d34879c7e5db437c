"""Early timing model from the late one"""

import re
import sys


def fail(message):
    print(f"Early model: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: early_model.py LATE_LIB ARRIVALS EARLY_LIB")
    late_path, arrival_path, early_path = sys.argv[1:]
    with open(late_path) as stream:
        text = stream.read()

    # Read the late and early arrival of each output, clock and edge
    arrivals = {}
    with open(arrival_path) as stream:
        for line in stream:
            fields = line.replace("{", "").replace("}", "").split()
            if len(fields) != 5:
                fail(f"unparsed line in {arrival_path}: {line.strip()}")
            port, clock, edge, side, value = fields
            arrivals[(port, clock, edge, side)] = float(value)

    # Move each clock-to-output table by its early minus late arrival
    moved = []
    largest = 0.0

    def move_pin(pin_match):
        nonlocal largest
        port = pin_match.group(1)

        def move_arc(arc_match):
            nonlocal largest
            clock = arc_match.group(1)
            body = arc_match.group(0)
            for edge in ("rise", "fall"):
                late = arrivals.get((port, clock, edge, "max"))
                early = arrivals.get((port, clock, edge, "min"))
                if late is None or early is None:
                    fail(f"no {edge} arrival of {port} from {clock}")
                shift = early - late
                largest = min(largest, shift)

                def move_table(table):
                    values = [float(value) + shift for value in table.group(2).split(",")]
                    return table.group(1) + ",".join(f"{value:.5f}" for value in values) + '")'

                body = re.sub(rf'(cell_{edge}\([^)]*\) \{{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)"\)',
                              move_table, body, count=1)
            moved.append((port, clock))
            return body

        return re.sub(r'timing\(\) \{\s*related_pin : "([^"]+)";\s*timing_type : rising_edge;.*?\n      \}',
                      move_arc, pin_match.group(0), flags=re.S)

    text = re.sub(r'\n    pin\("([^"]+)"\) \{\s*direction : output;.*?(?=\n    (?:pin|bus|pg_pin)\(|\n  \})',
                  move_pin, text, flags=re.S)
    outputs = {port for (port, clock, edge, side) in arrivals}
    if not moved or {port for port, clock in moved} != outputs:
        fail(f"moved {len(moved)} arcs on {len({port for port, clock in moved})} of {len(outputs)} outputs")

    # Rename the library and say what it is
    text, count = re.subn(r"library \((\w+)\)", r"library (\1_early)", text, count=1)
    if count != 1:
        fail(f"no library name in {late_path}")
    text = text.replace(" timing model,", " early timing model,", 1)
    text = text.replace(" */", "\n   Clock-to-output moved to the early arrival, for hold (read_liberty -min). */", 1)
    with open(early_path, "w") as stream:
        stream.write(text)
    print(f"Early model: wrote {early_path}, {len(moved)} clock-to-output arcs moved by up to {largest:.1f} ps")


main()
