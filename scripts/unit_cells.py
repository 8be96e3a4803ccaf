#!/usr/bin/env python3
"""Cells and flops of a flat synthesized netlist, by top-level instance prefix."""
import re
import sys
from collections import Counter, OrderedDict

cell_pattern = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[LRS]L?|fakeram\w+|fakeregfile\w+)\s+(\\\S+|\S+)\s*\(")


def unit_of(name):
    name = name.lstrip("\\")
    head = re.split(r"[./]", name)[0] if re.search(r"[./]", name) else "(top level)"
    return re.sub(r"\[\d+\]$", "[*]", head)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py NETLIST")
    cells = Counter()
    flops = Counter()
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = cell_pattern.match(line)
            if not match:
                continue
            unit = unit_of(match.group(2))
            cells[unit] += 1
            if match.group(1).startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
                flops[unit] += 1
    if not cells:
        sys.exit(f"unit_cells: no cells read from {sys.argv[1]}")
    print(f"{'unit':<24}{'cells':>9}{'flops':>9}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:<24}{count:>9}{flops[unit]:>9}")
    print(f"{'total':<24}{sum(cells.values()):>9}{sum(flops.values()):>9}")


if __name__ == "__main__":
    main()
