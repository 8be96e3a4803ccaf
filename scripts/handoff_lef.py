#!/usr/bin/env python3
"""Turns the router's abstract of the top into the hand-off LEF."""

import argparse
import csv
import sys
from pathlib import Path

SUPPLY_USE = {"VDD_AO": "POWER", "VDD_SW": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ("M9", "M8")
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


class LefError(Exception):
    pass


# The supply pins become the M8 and M9 straps of each supply, and the
# obstructions on those layers are dropped, so that the chip's grid and bumps
# can meet the straps there.
def supply_shapes(path):
    shapes = {net: {layer: [] for layer in SUPPLY_LAYERS} for net in SUPPLY_USE}
    with path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["net"] not in shapes or row["layer"] not in SUPPLY_LAYERS:
                raise LefError(f"{path}: unexpected shape {row}")
            box = tuple(float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
            shapes[row["net"]][row["layer"]].append(box)
    for net, layers in shapes.items():
        for layer, boxes in layers.items():
            if not boxes:
                raise LefError(f"{path}: {net} has no shape on {layer}")
    return shapes


def supply_pin(net, layers):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {SUPPLY_USE[net]} ;", "    PORT"]
    for layer in SUPPLY_LAYERS:
        lines.append(f"      LAYER {layer} ;")
        for box in sorted(layers[layer]):
            lines.append("        RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box))
    lines += ["    END", f"  END {net}"]
    return lines


def rewrite(raw_lines, shapes, title):
    lines = []
    written = set()
    index = 0
    if raw_lines and raw_lines[0].startswith("# generated-by"):
        index = 1
    lines.append(title)
    in_obs = False
    skip_layer = False
    while index < len(raw_lines):
        line = raw_lines[index]
        words = line.split()

        if len(words) == 2 and words[0] == "PIN" and words[1] in SUPPLY_USE:
            net = words[1]
            end = index
            while end < len(raw_lines) and raw_lines[end].split() != ["END", net]:
                end += 1
            if end == len(raw_lines):
                raise LefError(f"PIN {net} has no END")
            lines.extend(supply_pin(net, shapes[net]))
            written.add(net)
            index = end + 1
            continue

        if words[:1] == ["OBS"]:
            # supplies the writer left out go in ahead of the obstructions
            for net in SUPPLY_USE:
                if net not in written:
                    lines.extend(supply_pin(net, shapes[net]))
                    written.add(net)
                    print(f"handoff_lef: {net} had no pin from the writer and was added from its straps")
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
            skip_layer = False
        elif in_obs and words[:1] == ["LAYER"]:
            skip_layer = words[1] in SUPPLY_LAYERS
            if skip_layer:
                index += 1
                continue
        elif in_obs and skip_layer:
            index += 1
            continue
        lines.append(line)
        index += 1

    missing = [net for net in SUPPLY_USE if net not in written]
    if missing:
        raise LefError(f"no obstruction section, so {', '.join(missing)} could not be placed")
    return lines


def blocked_layers(lines):
    layers = set()
    in_obs = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layers.add(words[1])
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--abstract", type=Path, required=True)
    parser.add_argument("--supplies", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    title = ("# naiad_qpe abstract, written by make handoff (flow/scripts/handoff_abstract.tcl and "
             "scripts/handoff_lef.py) from the routed top")
    try:
        shapes = supply_shapes(arguments.supplies)
        lines = rewrite(arguments.abstract.read_text().splitlines(), shapes, title)
    except (OSError, KeyError, ValueError, LefError) as error:
        print(f"handoff_lef: FAIL: {error}")
        return 1
    layers = blocked_layers(lines)
    missing = [layer for layer in BLOCKED_LAYERS if layer not in layers]
    if missing or layers & set(SUPPLY_LAYERS):
        print(f"handoff_lef: FAIL: obstructions on {sorted(layers)}")
        return 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    count = sum(len(boxes) for layers in shapes.values() for boxes in layers.values())
    print(f"handoff_lef: {count} supply shapes, obstructions on {' '.join(sorted(layers))}, {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
