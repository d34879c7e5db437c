#!/usr/bin/env python3
# Request vector of a free engine trace

import sys

columns = [
    ("rst", "free_engine_formal.rst"),
    ("lane_free", "u_core.free_pending"),
    ("standby", "u_core.standby_free"),
    ("lane_taken", "u_core.free_taken"),
    ("standby_taken", "u_core.standby_taken"),
    ("engine", "u_core.u_pbuf.u_cells.engine_active"),
    ("remaining", "u_core.u_pbuf.u_cells.engine_remaining"),
    ("reader_free", "u_core.u_pbuf.u_cells.reader_free"),
    ("op_kind", "u_core.u_seq.op_kind"),
    ("op_lane", "u_core.u_seq.op_lane"),
    ("end_free", "u_core.u_seq.end_free"),
    ("standby_go", "u_core.u_seq.standby_go"),
]


def read_vcd(path):
    codes = {}
    scope = []
    steps = []
    values = {}
    time = None
    with open(path) as vcd:
        for line in vcd:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var":
                codes.setdefault(fields[3], []).append(".".join(scope + [fields[4]]))
            elif fields[0].startswith("#"):
                if time is not None:
                    steps.append((time, dict(values)))
                time = int(fields[0][1:])
            elif fields[0][0] in "bB":
                for name in codes.get(fields[1], []):
                    values[name] = fields[0][1:]
            elif fields[0][0] in "01xz":
                for name in codes.get(fields[0][1:], []):
                    values[name] = fields[0][0]
    if time is not None:
        steps.append((time, dict(values)))
    return steps


def main():
    steps = read_vcd(sys.argv[1])
    names = steps[-1][1].keys()
    chosen = []
    for label, suffix in columns:
        found = sorted((name for name in names if name.endswith(suffix)), key=len)
        if not found:
            sys.exit(f"request table: no signal ending in {suffix} in {sys.argv[1]}")
        chosen.append((label, found[0]))

    # Keep one row a step, taken at the step's own time stamp
    period = min(later - earlier for (earlier, _), (later, _) in zip(steps, steps[1:]) if later > earlier) * 2
    print("step " + " ".join(f"{label:>13}" for label, _ in chosen))
    for time, values in steps:
        if time % period:
            continue
        row = []
        for label, name in chosen:
            value = values.get(name, "?")
            if label in ("lane_free", "lane_taken"):
                value = value.zfill(4)
            elif set(value) <= set("01") and len(value) > 1:
                value = str(int(value, 2))
            row.append(f"{value:>13}")
        print(f"{time // period:4d} " + " ".join(row))


main()
