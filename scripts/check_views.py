#!/usr/bin/env python3
"""Holds the hand-off views of the top against its routed layout."""

import argparse
import re
import sys
from pathlib import Path

# port groups, in the order printed
# The resets are bounded by set_max_delay -ignore_clock_latency. A timing model
# carries the clock tree delay inside its recovery arcs, where no exception can
# take it out, so its reset slack exceeds the flat one by about that delay.
# Those figures are printed and not judged.
GROUPS = (
    ("ingress", re.compile(r"s_axis_"), None),
    ("egress", re.compile(r"m_axis_"), None),
    ("apb", re.compile(r"apb_"), None),
    ("power handshake", re.compile(r"pm_"), None),
    ("scan", re.compile(r"scan_(in|out|en)\b"), None),
    ("test mode", re.compile(r"test_mode$"), None),
    ("resets", re.compile(r"(rst_core_n|presetn)$"), "the bound ignores clock latency, which the model holds"),
)
CLOCK_PORTS = ("clk_core", "pclk", "scan_clk")
SUPPLIES = ("VDD_AO", "VDD_SW", "VSS")
TIMING_COLUMNS = ("port", "direction", "setup_slack_ps", "hold_slack_ps")
UNTIMED = "untimed"
LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN", "CLASS",
                "SIZE", "PIN", "DIRECTION", "USE", "PORT", "LAYER", "RECT", "OBS"}


class ViewError(Exception):
    pass


def port_group(port):
    for name, pattern, _ in GROUPS:
        if pattern.match(port):
            return name
    return None


# wrapper

def write_wrapper(netlist, module, output):
    text = netlist.read_text()
    header = re.search(rf"^module {module} \((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise ViewError(f"{netlist}: no module {module}")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);", header.group(2), re.M)
    declared = {name for _, _, name in declarations}
    if set(ports) != declared:
        raise ViewError(f"{netlist}: ports {sorted(set(ports) ^ declared)} are not declared")
    lines = [f"module {module}_boundary ({', '.join(ports)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines += [f"  {module} u_block (", f"    {connections});", "endmodule", ""]
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines))
    print(f"check_views: wrapper of {len(ports)} ports in {output}")


# timing

def read_timing(path):
    if not path.is_file():
        raise ViewError(f"missing {path}")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != TIMING_COLUMNS:
        raise ViewError(f"{path}: no header {' '.join(TIMING_COLUMNS)}")
    if lines[-1] != "end":
        raise ViewError(f"{path}: the session did not finish its table")
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(TIMING_COLUMNS) or fields[1] not in ("input", "output"):
            raise ViewError(f"{path}:{number}: unparsed line '{line}'")
        values = []
        for field in fields[2:]:
            if field == UNTIMED:
                values.append(None)
                continue
            try:
                values.append(float(field))
            except ValueError:
                raise ViewError(f"{path}:{number}: unparsed value '{field}'")
        rows[fields[0]] = (fields[1], values[0], values[1])
    if not rows:
        raise ViewError(f"{path}: no ports")
    return rows


def compare_timing(folder, modes, corners, allowed):
    """Returns (lines, failed)."""
    lines = []
    failed = False
    for mode in modes:
        for corner in corners:
            model = read_timing(folder / f"model.{mode}.{corner}.tsv")
            flat = read_timing(folder / f"flat.{mode}.{corner}.tsv")
            if set(model) != set(flat):
                missing = sorted(set(model) ^ set(flat))
                lines.append(f"timing {mode} {corner}: FAIL: ports {' '.join(missing[:8])} are in one session only")
                failed = True
                continue
            groups = {}
            for port in sorted(flat):
                group = port_group(port)
                if group is None:
                    raise ViewError(f"port {port} belongs to no group")
                direction, flat_setup, flat_hold = flat[port]
                if model[port][0] != direction:
                    raise ViewError(f"{port} is an {direction} in the flat design, not in the model")
                kinds = ("setup", "hold") if direction == "input" else ("clock-to-output max", "clock-to-output min")
                for kind, flat_value, model_value in zip(kinds, (flat_setup, flat_hold), model[port][1:]):
                    entry = groups.setdefault((group, kind), {"ports": 0, "untimed": 0, "worst": None, "bad": []})
                    if flat_value is None and model_value is None:
                        entry["untimed"] += 1
                        continue
                    if flat_value is None or model_value is None:
                        side = "model" if model_value is None else "flat design"
                        entry["bad"].append(f"{port} untimed in the {side}")
                        continue
                    entry["ports"] += 1
                    difference = model_value - flat_value
                    if entry["worst"] is None or abs(difference) > abs(entry["worst"][1]):
                        entry["worst"] = (port, difference, flat_value, model_value)
                    if abs(difference) > allowed:
                        entry["bad"].append(f"{port} {difference:+.1f} ps")
            for group, _, unjudged in GROUPS:
                figures = []
                bad = []
                for kind in ("setup", "hold", "clock-to-output max", "clock-to-output min"):
                    entry = groups.get((group, kind))
                    if entry is None:
                        continue
                    if entry["worst"]:
                        port, difference, flat_value, model_value = entry["worst"]
                        figure = f"{kind} {entry['ports']} ports, worst {difference:+.1f} ps at {port}"
                    else:
                        figure = f"{kind} none timed"
                    if entry["untimed"]:
                        figure += f" ({entry['untimed']} untimed on both sides)"
                    figures.append(figure)
                    bad += [f"{kind} {item}" for item in entry["bad"]]
                if not figures:
                    continue
                if unjudged:
                    verdict = f"not judged, {unjudged}"
                elif bad:
                    verdict = "FAIL: " + ", ".join(bad[:6])
                    failed = True
                else:
                    verdict = "PASS"
                lines.append(f"timing {mode} {corner} {group}: {'; '.join(figures)}: {verdict}")
    return lines, failed


# LEF and DEF

def read_lef(path):
    if not path.is_file():
        raise ViewError(f"missing {path}")
    size = None
    pins = {}
    blocked = {}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in LEF_KEYWORDS:
            raise ViewError(f"{path}:{number}: unparsed line '{line.strip()}'")
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
            pin = None
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            try:
                box = tuple(round(float(value), 3) for value in words[1:5])
            except ValueError:
                raise ViewError(f"{path}:{number}: unparsed rectangle '{line.strip()}'")
            if in_obs:
                blocked.setdefault(layer, []).append(box)
            elif pin:
                pins[pin]["shapes"].append((layer, box))
            else:
                raise ViewError(f"{path}:{number}: rectangle outside a pin or obstruction")
    if size is None:
        raise ViewError(f"{path}: no SIZE")
    return size, pins, blocked


def transform(box, origin, orientation):
    x0, y0, x1, y1 = box
    if orientation == "N":
        corners = ((x0, y0), (x1, y1))
    elif orientation == "S":
        corners = ((-x0, -y0), (-x1, -y1))
    elif orientation == "FN":
        corners = ((-x0, y0), (-x1, y1))
    elif orientation == "FS":
        corners = ((x0, -y0), (x1, -y1))
    else:
        raise ViewError(f"pin orientation {orientation} is not handled")
    xs = sorted(point[0] + origin[0] for point in corners)
    ys = sorted(point[1] + origin[1] for point in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def_pins(path):
    """Returns (die box in um, {pin: {direction, use, shapes}}, {net: {layer: [boxes]}} of special wires on M8 and M9)."""
    if not path.is_file():
        raise ViewError(f"missing {path}")
    units = None
    die = None
    pins = {}
    special = {}
    section = None
    statement = []
    with path.open() as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = tuple(value / units for value in numbers[:4])
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "PINS":
                parse_def_pin(statement, units, pins)
            else:
                parse_def_special(statement, units, special)
            statement = []
    if units is None or die is None:
        raise ViewError(f"{path}: no UNITS or DIEAREA")
    if not pins:
        raise ViewError(f"{path}: no PINS section")
    return die, pins, special


def parse_def_pin(words, units, pins):
    name = words[1]
    entry = pins.setdefault(name, {"direction": None, "use": None, "shapes": []})
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            entry["direction"] = words[index + 1]
        elif word == "USE":
            entry["use"] = words[index + 1]
        elif word == "PORT":
            ports.append([])
        elif word == "LAYER":
            numbers = [float(value) for value in words[index + 3:index + 11] if re.fullmatch(r"-?\d+", value)]
            if len(numbers) < 4:
                raise ViewError(f"pin {name}: unparsed LAYER statement")
            if not ports:
                ports.append([])
            ports[-1].append([words[index + 1], tuple(value / units for value in numbers[:4]), None])
        elif word in ("PLACED", "FIXED", "COVER"):
            origin = (float(words[index + 2]) / units, float(words[index + 3]) / units)
            orientation = words[index + 5]
            if not ports:
                raise ViewError(f"pin {name}: placed without a shape")
            for shape in ports[-1]:
                shape[2] = (origin, orientation)
        index += 1
    for port in ports:
        for layer, box, place in port:
            if place is None:
                raise ViewError(f"pin {name}: a shape is not placed")
            moved = transform(box, *place)
            entry["shapes"].append((layer, tuple(round(value, 3) for value in moved)))
    if not entry["shapes"]:
        raise ViewError(f"pin {name}: no shape")


def parse_def_special(words, units, special):
    net = words[1]
    layer = None
    width = None
    points = []

    def close_path():
        if layer in ("M8", "M9") and len(points) >= 2 and width is not None:
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width / 2.0
                if y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                elif x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    raise ViewError(f"{net}: a diagonal wire on {layer}")
                special.setdefault(net, {}).setdefault(layer, []).append(
                    tuple(round(value / units, 3) for value in box))

    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            close_path()
            layer = words[index + 1]
            width = float(words[index + 2])
            points = []
            index += 3
            continue
        if word == "(" and layer is not None:
            closing = words.index(")", index)
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
            index = closing + 1
            continue
        index += 1
    close_path()


def side_of(box, die):
    x0, y0, x1, y1 = box
    sides = []
    if abs(x0 - die[0]) < 1e-3:
        sides.append("west")
    if abs(x1 - die[2]) < 1e-3:
        sides.append("east")
    if abs(y0 - die[1]) < 1e-3:
        sides.append("south")
    if abs(y1 - die[3]) < 1e-3:
        sides.append("north")
    return sides


def compare_layout(lef_path, def_path):
    lines = []
    failed = False
    size, lef_pins, blocked = read_lef(lef_path)
    die, def_pins, special = read_def_pins(def_path)

    die_size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    ok = die_size == size
    failed |= not ok
    lines.append(f"lef size: {size[0]} x {size[1]} um, DEF die {die_size[0]} x {die_size[1]} um: "
                 f"{'PASS' if ok else 'FAIL'}")

    # signal pins: name, direction, layer, shape and side
    signals = sorted(name for name in def_pins if name not in SUPPLIES)
    bad = []
    sides = {}
    for name in signals:
        lef_pin = lef_pins.get(name)
        if lef_pin is None:
            bad.append(f"{name} missing")
            continue
        def_pin = def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            bad.append(f"{name} direction {lef_pin['direction']} against {def_pin['direction']}")
        lef_shapes = sorted(lef_pin["shapes"])
        def_shapes = sorted(def_pin["shapes"])
        pin_sides = {side for _, box in def_shapes for side in side_of(box, die)}
        lef_sides = {side for _, box in lef_shapes for side in side_of(box, (0.0, 0.0) + size)}
        if lef_shapes != def_shapes:
            bad.append(f"{name} {lef_shapes} on {'/'.join(sorted(lef_sides)) or 'no side'} against "
                       f"{def_shapes} on {'/'.join(sorted(pin_sides)) or 'no side'}")
            continue
        if len(pin_sides) != 1 or pin_sides != lef_sides:
            bad.append(f"{name} on sides {sorted(lef_sides)} against {sorted(pin_sides)}")
            continue
        side = pin_sides.pop()
        group = port_group(name) or ("clocks" if name in CLOCK_PORTS else "other")
        sides.setdefault(group, {}).setdefault(side, 0)
        sides[group][side] += 1
    extra = sorted(name for name in lef_pins if name not in def_pins)
    if extra:
        bad.append(f"pins only in the LEF: {' '.join(extra[:8])}")
    failed |= bool(bad)
    summary = "; ".join(f"{group} " + ", ".join(f"{count} {side}" for side, count in sorted(by_side.items()))
                        for group, by_side in sorted(sides.items()))
    lines.append(f"lef signal pins: {len(signals)} in the DEF, {len(signals) - len(bad)} equal in name, direction, "
                 f"layer, shape and side ({summary}): {'FAIL: ' + '; '.join(bad[:6]) if bad else 'PASS'}")

    # supply pins: the M9 pins of the DEF and the M8 and M9 straps
    bad = []
    counts = []
    for net in SUPPLIES:
        lef_pin = lef_pins.get(net)
        if lef_pin is None:
            bad.append(f"{net} missing")
            continue
        if lef_pin["use"] not in ("POWER", "GROUND"):
            bad.append(f"{net} use {lef_pin['use']}")
        lef_shapes = {}
        for layer, box in lef_pin["shapes"]:
            lef_shapes.setdefault(layer, set()).add(box)
        if set(lef_shapes) != {"M8", "M9"}:
            bad.append(f"{net} on layers {sorted(lef_shapes)}")
            continue
        def_pin_shapes = {box for layer, box in def_pins.get(net, {"shapes": []})["shapes"] if layer == "M9"}
        if not def_pin_shapes:
            bad.append(f"{net} has no M9 pin in the DEF")
        if not def_pin_shapes <= lef_shapes["M9"]:
            bad.append(f"{net}: {len(def_pin_shapes - lef_shapes['M9'])} DEF pin shapes not in the LEF")
        for layer in ("M8", "M9"):
            straps = set(special.get(net, {}).get(layer, []))
            if straps != lef_shapes[layer]:
                bad.append(f"{net} {layer}: {len(lef_shapes[layer] - straps)} LEF shapes not in the DEF, "
                           f"{len(straps - lef_shapes[layer])} DEF straps not in the LEF")
        counts.append(f"{net} {len(lef_shapes['M9'])} on M9, {len(lef_shapes['M8'])} on M8")
    failed |= bool(bad)
    lines.append(f"lef supply pins: {'; '.join(counts)}: {'FAIL: ' + '; '.join(bad[:6]) if bad else 'PASS'}")

    # obstructions cover the outline on M1 to M7 and leave M8 and M9 open
    outline = (0.0, 0.0) + size
    bad = [f"M{index}" for index in range(1, 8) if outline not in blocked.get(f"M{index}", [])]
    open_layers = [layer for layer in ("M8", "M9") if layer in blocked]
    ok = not bad and not open_layers
    failed |= not ok
    detail = "" if ok else f": not covered {' '.join(bad)}, blocked {' '.join(open_layers)}"
    lines.append(f"lef obstructions: outline on M1 to M7, none on M8 and M9: {'PASS' if ok else 'FAIL'}{detail}")
    return lines, failed


# corners of the partition's views
# A view written with several corners loaded takes the slow corner's delays at
# the fast one too, which hides hold misses at the top. Each output's
# clock-to-output and each clock's tree latency must fall from the slow view
# to the fast one.

def read_liberty_arcs(path):
    """Earliest and latest delay of each output's clock arcs and each clock's tree."""
    arcs = {}
    pin = None
    kind = None
    depth = 0
    pin_depth = timing_depth = table_depth = None
    collecting = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        opened, closed = text.count("{"), text.count("}")
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        if match:
            pin, pin_depth, kind = match.group(1), depth, None
        elif pin is not None and re.match(r"timing\s*\(\s*\)\s*\{", text):
            timing_depth, kind = depth, None
        elif timing_depth is not None and text.startswith("timing_type"):
            value = text.split(":", 1)[1].strip(" ;")
            if value in ("rising_edge", "falling_edge"):
                kind = "clock_to_output"
            elif value in ("min_clock_tree_path", "max_clock_tree_path"):
                kind = "clock_tree"
        elif kind and re.match(r"cell_(rise|fall)\s*\(", text):
            table_depth = depth
        elif table_depth is not None and text.startswith("values"):
            collecting = True
        if collecting:
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text.split("values", 1)[-1])]
            if numbers:
                low, high = arcs.get((pin, kind), (float("inf"), float("-inf")))
                arcs[(pin, kind)] = (min(low, *numbers), max(high, *numbers))
            if ");" in text:
                collecting = False
        depth += opened - closed
        if depth < 0:
            raise ViewError(f"{path}:{number}: unbalanced braces")
        if table_depth is not None and depth <= table_depth:
            table_depth = None
        if timing_depth is not None and depth <= timing_depth:
            timing_depth, kind = None, None
        if pin_depth is not None and depth <= pin_depth:
            pin, pin_depth = None, None
    if depth != 0:
        raise ViewError(f"{path}: unbalanced braces")
    if not any(kind == "clock_to_output" for _, kind in arcs):
        raise ViewError(f"{path}: no clock-to-output arc")
    if not any(kind == "clock_tree" for _, kind in arcs):
        raise ViewError(f"{path}: no clock tree arc")
    return arcs


def compare_corners(views):
    """views: (corner, path) from the slowest corner to the fastest."""
    lines = []
    failed = False
    tables = [(corner, read_liberty_arcs(path)) for corner, path in views]
    keys = set(tables[0][1])
    for corner, arcs in tables[1:]:
        if set(arcs) != keys:
            raise ViewError(f"the {corner} view's arcs differ from the {tables[0][0]} view's: "
                            f"{len(set(arcs) ^ keys)} not in both")
    for kind in ("clock_to_output", "clock_tree"):
        names = sorted(key for key in keys if key[1] == kind)
        for (slow, slow_arcs), (fast, fast_arcs) in zip(tables, tables[1:]):
            for bound, label in ((0, "earliest"), (1, "latest")):
                bad = [key[0] for key in names if not fast_arcs[key][bound] < slow_arcs[key][bound]]
                ratios = [fast_arcs[key][bound] / slow_arcs[key][bound] for key in names if slow_arcs[key][bound] > 0]
                ok = not bad
                failed |= not ok
                detail = f"{len(names)} pins, {fast}/{slow} from {min(ratios):.2f} to {max(ratios):.2f}" if ratios \
                    else f"{len(names)} pins"
                if bad:
                    detail += f"; not faster at {fast}: {' '.join(bad[:5])}{' and more' if len(bad) > 5 else ''}"
                lines.append(f"corners {kind.replace('_', ' ')} {label} {slow} > {fast}: "
                             f"{'PASS' if ok else 'FAIL'}: {detail}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", type=Path, required=True)
    wrapper.add_argument("--module", default="naiad_qpe")
    wrapper.add_argument("--output", type=Path, required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--timing", type=Path, required=True, help="folder of the sessions' tables")
    compare.add_argument("--modes", nargs="+", required=True)
    compare.add_argument("--corners", nargs="+", required=True)
    compare.add_argument("--tolerance-ps", type=float, required=True)
    compare.add_argument("--lef", type=Path, required=True)
    compare.add_argument("--def", dest="def_file", type=Path, required=True)
    corners = commands.add_parser("corners", help="the partition's views fall from the slow corner to the fast one")
    corners.add_argument("--view", nargs=2, action="append", metavar=("CORNER", "LIB"), required=True,
                         help="one for each corner, slowest first")
    arguments = parser.parse_args()

    if arguments.command == "corners":
        try:
            if len(arguments.view) < 2:
                raise ViewError("at least two corners are needed")
            lines, failed = compare_corners([(corner, Path(path)) for corner, path in arguments.view])
        except (OSError, ValueError, ViewError) as error:
            print(f"check_views: {error}")
            print("view corners: FAIL")
            return 1
        for line in lines:
            print(line)
        print(f"view corners: {'FAIL' if failed else 'PASS'}")
        return 1 if failed else 0

    if arguments.command == "wrapper":
        try:
            write_wrapper(arguments.netlist, arguments.module, arguments.output)
        except (OSError, ViewError) as error:
            print(f"check_views: FAIL: {error}")
            return 1
        return 0

    try:
        timing_lines, timing_failed = compare_timing(arguments.timing, arguments.modes, arguments.corners,
                                                     arguments.tolerance_ps)
        layout_lines, layout_failed = compare_layout(arguments.lef, arguments.def_file)
    except (OSError, ValueError, IndexError, ViewError) as error:
        print(f"check_views: {error}")
        print("views: FAIL")
        return 1
    print(f"check_views: model against flat timing within {arguments.tolerance_ps:.1f} ps")
    for line in timing_lines + layout_lines:
        print(line)
    failed = timing_failed or layout_failed
    print(f"views: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
