#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list.

Usage: spef_filter.py IN.spef NETS.txt OUT.spef

The timing ECO reads the routed block's extraction again after a repair
round, without the nets that the round changed, so that those keep the
parasitics of their new global route. NETS.txt holds one net name a line,
as the database writes it. Names are compared without SPEF's escapes. The
script stops with an error where the file has no name map or no net, or
where a net section is not closed.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main(argv):
    if len(argv) != 4:
        sys.exit("usage: spef_filter.py IN.spef NETS.txt OUT.spef")
    source, names_file, target = argv[1:]
    with open(names_file) as stream:
        dropped = {plain(line.strip()) for line in stream if line.strip()}

    name_map = {}
    kept = 0
    removed = 0
    in_map = False
    skipping = False
    in_net = False
    with open(source) as src, open(target, "w") as out:
        for line in src:
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    name_map[fields[0]] = plain(fields[1])
                    out.write(line)
                    continue
                if line.strip() == "":
                    out.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                if in_net:
                    sys.exit(f"spef_filter: net section not closed before: {line.strip()}")
                fields = line.split()
                if len(fields) < 2:
                    sys.exit(f"spef_filter: unparsed net line: {line.strip()}")
                key = fields[1]
                name = name_map.get(key, plain(key)) if key.startswith("*") else plain(key)
                in_net = True
                skipping = name in dropped
                if skipping:
                    removed += 1
                else:
                    kept += 1
                    out.write(line)
                continue
            if in_net and line.startswith("*END"):
                in_net = False
                if not skipping:
                    out.write(line)
                skipping = False
                continue
            if not skipping:
                out.write(line)
    if not name_map:
        sys.exit(f"spef_filter: no name map in {source}")
    if kept == 0:
        sys.exit(f"spef_filter: no net kept from {source}")
    if in_net:
        sys.exit(f"spef_filter: the last net section of {source} is not closed")
    print(f"spef_filter: kept {kept} nets, left out {removed} of {len(dropped)} named")


if __name__ == "__main__":
    main(sys.argv)
