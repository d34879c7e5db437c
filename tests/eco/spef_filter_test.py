#!/usr/bin/env python3
"""Test of flow/common/spef_filter.py on a small SPEF.

It must leave out exactly the named nets, keep the name map and every other
net whole, and stop with an error on a file that ends inside a net section
and on one with no name map. Exits non-zero on any miss.
"""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FILTER = os.path.join(ROOT, "flow", "common", "spef_filter.py")

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "t"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []

*NAME_MAP
*1 net_a
*2 u_x.bus\\[3\\]
*3 net_c
*4 inst_1

*D_NET *1 0.001
*CONN
*I *4:A I
*END

*D_NET *2 0.002
*CONN
*I *4:B I
*CAP
1 *2 0.002
*END

*D_NET *3 0.003
*CONN
*I *4:C I
*END
"""


def run(args):
    return subprocess.run([sys.executable, FILTER] + args, capture_output=True, text=True)


def main():
    failures = []
    with tempfile.TemporaryDirectory() as work:
        source = os.path.join(work, "in.spef")
        names = os.path.join(work, "nets.txt")
        target = os.path.join(work, "out.spef")
        with open(source, "w") as stream:
            stream.write(SPEF)
        with open(names, "w") as stream:
            stream.write("u_x.bus[3]\nnot_in_file\n")

        result = run([source, names, target])
        if result.returncode != 0:
            failures.append(f"filter failed on a good file: {result.stderr.strip()}")
        else:
            text = open(target).read()
            if "*D_NET *2 " in text or "*I *4:B I" in text:
                failures.append("the named net u_x.bus[3] is still in the output")
            for kept in ("*D_NET *1 0.001", "*D_NET *3 0.003", "*I *4:C I", "*4 inst_1"):
                if kept not in text:
                    failures.append(f"missing from the output: {kept}")
            if text.count("*END") != 2:
                failures.append(f"expected 2 net sections, found {text.count('*END')}")

        # A file cut inside a net section must fail
        cut = os.path.join(work, "cut.spef")
        with open(cut, "w") as stream:
            stream.write(SPEF[: SPEF.index("*D_NET *3")] + "*D_NET *3 0.003\n*CONN\n")
        if run([cut, names, target]).returncode == 0:
            failures.append("a file cut inside a net section passed")

        # A file with no name map must fail
        bare = os.path.join(work, "bare.spef")
        with open(bare, "w") as stream:
            stream.write(SPEF.replace("*NAME_MAP", "*NO_MAP"))
        if run([bare, names, target]).returncode == 0:
            failures.append("a file with no name map passed")

    for failure in failures:
        print(f"spef_filter_test: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("spef_filter_test: PASS (named net left out, others kept, cut and unmapped files refused)")


if __name__ == "__main__":
    main()
