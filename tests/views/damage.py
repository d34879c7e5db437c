"""Damaged copies of hand-off views"""

import re
import sys


def fail(message):
    print(f"Damage: FAIL {message}")
    sys.exit(1)


def read(path):
    with open(path) as stream:
        return stream.read()


def write(path, text):
    with open(path, "w") as stream:
        stream.write(text)


# Drop one pin from an abstract
def lef_drop_pin(source, target, name):
    text, count = re.subn(rf"\n  PIN {re.escape(name)}\n.*?\n  END {re.escape(name)}\n", "\n", read(source), flags=re.S)
    if count != 1:
        fail(f"no pin {name} in {source}")
    write(target, text)
    print(f"Damage: dropped pin {name} from {target}")


# Add a delay to every check of one type in a timing model
def lib_shift_check(source, target, check, delay):
    shifted = 0

    def shift_group(match):
        nonlocal shifted

        def shift_value(value):
            nonlocal shifted
            shifted += 1
            return f'values("{float(value.group(1)) + float(delay):.5f}")'

        return re.sub(r'values\("([-0-9.]+)"\)', shift_value, match.group(0))

    text = re.sub(rf"timing_type : {check};.*?\n      \}}", shift_group, read(source), flags=re.S)
    if shifted == 0:
        fail(f"no {check} check in {source}")
    write(target, text)
    print(f"Damage: moved {shifted} {check} values by {delay} ps in {target}")


# Drop the first standard cell instance from a netlist
def verilog_drop_instance(source, target):
    text, count = re.subn(r"\n [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ \S+ \(.*?\);\n", "\n", read(source), count=1, flags=re.S)
    if count != 1:
        fail(f"no cell instance in {source}")
    write(target, text)
    print(f"Damage: dropped one instance from {target}")


# Empty a merged cell in a layout, and drop the cells that only it used
def gds_clear_cell(source, target, name):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    if not layout.has_cell(name):
        fail(f"no cell {name} in {source}")
    tops = {cell.name for cell in layout.top_cells()}
    cell = layout.cell(name)
    cell.clear_insts()
    cell.clear_shapes()
    for orphan in [other.cell_index() for other in layout.top_cells() if other.name not in tops]:
        layout.prune_cell(orphan, -1)
    layout.write(target)
    print(f"Damage: emptied {name} in {target}")


actions = {
    "lef-drop-pin": lef_drop_pin,
    "lib-shift-check": lib_shift_check,
    "verilog-drop-instance": verilog_drop_instance,
    "gds-clear-cell": gds_clear_cell,
}
if len(sys.argv) < 4 or sys.argv[1] not in actions:
    fail(f"usage: damage.py {'|'.join(actions)} SOURCE TARGET [ARGUMENT]")
actions[sys.argv[1]](*sys.argv[2:])
