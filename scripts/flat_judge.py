#!/usr/bin/env python3
"""Flat timing judgement"""

import re
import sys

KEY = "flat_timing"
LINE = re.compile(
    r"^(?P<mode>\S+)\s+(?P<corner>\S+)\s+setup WNS\s+(?P<setup>-?[0-9.]+) ps TNS\s+(?P<setup_tns>-?[0-9.]+) ns"
    r"\s+hold WNS\s+(?P<hold>-?[0-9.]+) ps TNS\s+(?P<hold_tns>-?[0-9.]+) ns(\s+crossing WNS.*)?$")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: flat_judge.py SUMMARY PENDING MODES CORNERS SOURCE")
    summary_file, pending_file, modes, corners, source = sys.argv[1:]
    expected = {(mode, corner) for mode in modes.split() for corner in corners.split()}

    # Read every summary line, refusing anything unparsed
    try:
        text = open(summary_file).read()
    except OSError as error:
        print(f"Flat judge: FAIL, cannot read {summary_file}: {error}")
        return 1
    results = {}
    for line in text.splitlines():
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            print(f"Flat judge: FAIL, unparsed line: {line}")
            return 1
        results[(match["mode"], match["corner"])] = match
    missing = sorted(expected - set(results))
    if missing:
        print(f"Flat judge: FAIL, no summary for {', '.join(m + ' ' + c for m, c in missing)}")
        return 1

    # Collect the misses
    misses = []
    for mode, corner in sorted(expected):
        result = results[(mode, corner)]
        name = CORNER_NAMES.get(corner, corner)
        for check in ("setup", "hold"):
            slack = float(result[check])
            if slack < 0:
                total = float(result[check + "_tns"])
                misses.append(f"{mode} {check} {slack:.1f} ps at {name} (TNS {total:.3f} ns)")
                print(f"Flat judge: MISS {mode} {name} {check} WNS {slack:.1f} ps")
            else:
                print(f"Flat judge: met  {mode} {name} {check} WNS {slack:.1f} ps")

    # Rewrite the pending row
    try:
        rows = open(pending_file).read().splitlines()
    except FileNotFoundError:
        rows = []
    rows = [row for row in rows if row.split(maxsplit=1)[:1] != [KEY]]
    if misses:
        rows.append(f"{KEY}  {'; '.join(misses)}, on {source}")
        print(f"Flat judge: writing pending row {KEY}")
    else:
        print(f"Flat judge: removing pending row {KEY}")
    with open(pending_file, "w") as handle:
        handle.write("".join(row + "\n" for row in rows))
    print(f"Flat judge: {'FAIL, ' + str(len(misses)) + ' misses' if misses else 'PASS'}")
    return 2 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
