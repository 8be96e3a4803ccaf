#!/usr/bin/env python3
"""Lists the cells of the merged GDS that have no layout of their own."""

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--top", default="naiad_qpe")
    parser.add_argument("--partition", default="naiad_sw")
    parser.add_argument("--output", type=Path, required=True, help="tab-separated list of the empty cells")
    arguments = parser.parse_args()

    if not arguments.gds.is_file():
        print(f"handoff_gds: FAIL: no {arguments.gds}")
        return 1
    layout = db.Layout()
    layout.read(str(arguments.gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        print(f"handoff_gds: FAIL: top cells {tops}, expected {arguments.top}")
        return 1

    def own_shapes(cell):
        return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

    partition = layout.cell(arguments.partition)
    if partition is None or own_shapes(partition) == 0:
        print(f"handoff_gds: FAIL: {arguments.partition} has no layout in {arguments.gds}")
        return 1

    # instances of the empty cells, counted through the hierarchy
    empty = {cell.cell_index(): cell.name for cell in layout.each_cell()
             if own_shapes(cell) == 0 and cell.child_cells() == 0}
    placed = {}
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            if instance.cell_index in empty:
                key = (empty[instance.cell_index], cell.name)
                placed[key] = placed.get(key, 0) + instance.size()
    empty_placed = sorted(placed.items())
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with arguments.output.open("w") as stream:
        stream.write("cell\tparent\tinstances\n")
        for (name, parent), count in empty_placed:
            stream.write(f"{name}\t{parent}\t{count}\n")
    summary = ", ".join(f"{count} {name} in {parent}" for (name, parent), count in empty_placed) or "none"
    print(f"handoff_gds: {arguments.partition} has {own_shapes(partition)} shapes; cells without layout: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
