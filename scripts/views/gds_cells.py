"""GDS top cell and merged blocks"""

import sys

import klayout.db as kdb


def fail(message):
    print(f"GDS: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 3:
        fail("usage: gds_cells.py GDS TOP [CELL=COUNT ...]")
    path, top_name = sys.argv[1], sys.argv[2]
    layout = kdb.Layout()
    layout.read(path)

    # Check the top cell and its shapes
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{path} has top cells {tops}, not {top_name}")
    top = layout.cell(top_name)
    box = top.dbbox()
    if box.empty():
        fail(f"{top_name} is empty")
    print(f"GDS: {top_name} is {box.width():.3f} x {box.height():.3f} um in {path}")

    # Check each merged block: placed as often as expected, and not a stub
    for expected in sys.argv[3:]:
        name, count = expected.split("=")
        index = layout.cell_by_name(name) if layout.has_cell(name) else None
        if index is None:
            fail(f"no cell {name} in {path}")
        cell = layout.cell(index)
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == index)
        shapes = sum(cell.begin_shapes_rec(layer).at_end() is False for layer in layout.layer_indexes())
        if placed != int(count):
            fail(f"{name} is placed {placed} times in {top_name}, expected {count}")
        if cell.dbbox().empty() or shapes == 0:
            fail(f"{name} holds no shapes, so its layout was not merged")
        print(f"GDS: {name} placed {placed} times, {cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um, "
              f"shapes on {shapes} layers")


main()
