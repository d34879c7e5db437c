"""Largest table difference between two timing models"""

import re
import sys


def values(path):
    with open(path) as stream:
        text = stream.read()
    text = text[text.index("cell ("):]
    arcs = re.findall(r'(?:related_pin : "[^"]+";\s*)?timing_type : (\w+);', text)
    numbers = [float(value) for table in re.findall(r'values\("([^"]*)"\)', text) for value in table.split(",")]
    return arcs, numbers


first, second = sys.argv[1:3]
first_arcs, first_values = values(first)
second_arcs, second_values = values(second)
if first_arcs != second_arcs or len(first_values) != len(second_values):
    print(f"Views: {second} has other arcs than {first}")
else:
    largest = max(abs(a - b) for a, b in zip(first_values, second_values))
    print(f"Views: {second} differs from {first} by at most {largest:.3f} ps in {len(first_arcs)} arcs")
