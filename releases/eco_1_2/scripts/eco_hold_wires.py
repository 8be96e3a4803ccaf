#!/usr/bin/env python3
"""Holds the wires of a routed DEF on some layers while the nets of an ECO
are routed.

hold: every routed net that the ECO leaves alone and that has a wire or via on
one of the held layers becomes a special net with its wiring as special wires,
which the router neither moves nor rips up. Nets on the other layers alone
stay nets, and the router may move them on those layers.
splice: the routing of every net that the routed copy changed is written as
a list of wire steps, which replace the nets' wires in the database.
"""

import argparse
import os
import re
import sys


def read_names(path):
    if path is None:
        return set()
    with open(path) as source:
        return {line.strip() for line in source if line.strip()}


def read_technology(path):
    """Layer order and default widths, and the layers of each via, in DEF units."""
    layers = []
    widths = {}
    vias = {}
    layer = via = None
    with open(path) as lef:
        text = lef.read()
    units = int(float(re.search(r"DATABASE MICRONS\s+(\d+)", text).group(1)))
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
            layers.append(layer)
        elif words[0] == "WIDTH" and layer and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            layer = None
        elif words[0] == "LAYER" and via is not None:
            vias[via].append(words[1].rstrip(";"))
        elif words[0] == "END" and len(words) > 1 and words[1] in (via, layer):
            via = layer = None
    return layers, widths, vias


def sections(text):
    """Start and end offsets of each top-level DEF section."""
    found = {}
    for name in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n", text, re.M)
        if match:
            end = text.index(f"\nEND {name}", match.end())
            found[name] = (match.start(), match.end(), end + 1)
    return found


def statements(body):
    return [item.strip() for item in body.split(";") if item.strip().startswith("-")]


def via_layers(text, technology_vias, layer_order):
    """Metal layers of every via, from the DEF's own vias and the LEF's."""
    result = {}
    for name, layers in technology_vias.items():
        metals = [layer for layer in layers if layer.startswith("M") or layer == "Pad"]
        result[name] = sorted(metals, key=layer_order.index)
    found = sections(text)
    if "VIAS" in found:
        start, body, end = found["VIAS"]
        for item in statements(text[body:end]):
            name = item.split()[1]
            match = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", item)
            metals = [match.group(1), match.group(2)] if match else sorted(
                {layer for layer in re.findall(r"\+ RECT (\S+)", item) if not layer.startswith("V")},
                key=layer_order.index)
            result[name] = sorted(metals, key=layer_order.index)
    return result


def rule_widths(text):
    rules = {}
    found = sections(text)
    if "NONDEFAULTRULES" in found:
        start, body, end = found["NONDEFAULTRULES"]
        for item in statements(text[body:end]):
            name = item.split()[1]
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", item)}
    return rules


TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)"
                   r"|VIRTUAL\s*\(\s*([-\d*]+)\s+([-\d*]+)\s*\)|MASK\s+\d+|(\S+)")


def special_wiring(routing, widths, rule, vias):
    """Special wiring statements for the regular routing of one net."""
    shapes = []
    for path in re.split(r"\bNEW\b", routing):
        words = path.split(None, 1)
        if not words:
            continue
        layer = words[0]
        rest = words[1] if len(words) > 1 else ""
        tapered = False
        if rest.startswith("TAPERRULE"):
            rest = rest.split(None, 2)[2]
            tapered = True
        elif rest.startswith("TAPER"):
            rest = rest[len("TAPER"):]
            tapered = True
        point = None
        for match in TOKEN.finditer(rest):
            width = widths[layer] if tapered or layer not in rule else rule[layer]
            if match.group(1) is not None:
                x = point[0] if match.group(1) == "*" else int(match.group(1))
                y = point[1] if match.group(2) == "*" else int(match.group(2))
                extension = int(match.group(3)) if match.group(3) else width // 2
                if point is not None:
                    shapes.append(f"NEW {layer} {width} ( {point[0]} {point[1]} {point[2]} ) ( {x} {y} {extension} )")
                point = (x, y, extension)
            elif match.group(4) is not None:
                x1, y1, x2, y2 = (int(match.group(index)) for index in range(4, 8))
                shapes.append(f"RECT {layer} ( {point[0] + x1} {point[1] + y1} ) ( {point[0] + x2} {point[1] + y2} )")
            elif match.group(8) is not None:
                point = (int(match.group(8)), int(match.group(9)), 0)
            elif match.group(10) is not None and not match.group(0).startswith("MASK"):
                name = match.group(10)
                if name not in vias:
                    sys.exit(f"eco_hold_wires: unknown via {name}")
                shapes.append(f"NEW {layer} 0 ( {point[0]} {point[1]} ) {name}")
                bottom, top = vias[name][0], vias[name][-1]
                layer = top if layer == bottom else bottom
                point = (point[0], point[1], widths[layer] // 2)
    routed = [shape for shape in shapes if shape.startswith("NEW")]
    rects = [shape for shape in shapes if shape.startswith("RECT")]
    text = ""
    if routed:
        text += "\n      + ROUTED " + "\n      ".join(routed)[len("NEW "):]
    for rect in rects:
        text += f"\n      + {rect}"
    return text


def hold(arguments):
    with open(arguments.definition) as source:
        text = source.read()
    touched = read_names(arguments.nets) | read_names(arguments.release)
    layer_order, widths, technology_vias = read_technology(arguments.technology)
    vias = via_layers(text, technology_vias, layer_order)
    rules = rule_widths(text)
    found = sections(text)
    start, body, end = found["NETS"]
    kept = []
    held = []
    held_layers = set(arguments.layers)
    for item in statements(text[body:end]):
        name = item.split()[1]
        if name in touched or "+ ROUTED" not in item:
            kept.append(item)
            continue
        head, routing = item.split("+ ROUTED", 1)
        layers = set(re.findall(r"(?:^|\bNEW)\s+(\S+)", routing))
        for word in set(routing.split()) & set(vias):
            layers.update(vias[word])
        if not layers & held_layers:
            kept.append(item)
            continue
        connections = " ".join(re.findall(r"\(\s*\S+\s+\S+\s*\)", head.split("+", 1)[0]))
        use = re.search(r"\+ USE (\S+)", head)
        rule_name = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule = rules[rule_name.group(1)] if rule_name else {}
        statement = f"- {name} {connections}"
        statement += special_wiring(routing, widths, rule, vias)
        if use:
            statement += f"\n      + USE {use.group(1)}"
        held.append(statement)
    nets = f"NETS {len(kept)} ;\n" + "".join(f"    {item}\n    ;\n" for item in kept)
    special_start, special_body, special_end = found["SPECIALNETS"]
    specials = statements(text[special_body:special_end])
    specials_text = f"SPECIALNETS {len(specials) + len(held)} ;\n" + "".join(
        f"    {item}\n    ;\n" for item in specials + held)
    output = text[:special_start] + specials_text + text[special_end:start] + nets + text[end:]
    with open(arguments.output, "w") as target:
        target.write(output)
    print(f"eco_hold_wires: {len(held)} nets held as special wires, {len(kept)} left as nets")


def wire_edits(routing):
    """The steps of one net's regular routing, for flow/scripts/eco_route_splice.tcl."""
    edits = []
    for path in re.split(r"\bNEW\b", routing):
        words = path.split(None, 1)
        if not words:
            continue
        layer = words[0]
        rest = words[1] if len(words) > 1 else ""
        tapered = rest.startswith("TAPER")
        if rest.startswith("TAPERRULE"):
            rest = rest.split(None, 2)[2]
        elif tapered:
            rest = rest[len("TAPER"):]
        edits.append(f"path {layer} {'taper' if tapered else 'rule'}")
        point = None
        for match in TOKEN.finditer(rest):
            if match.group(1) is not None:
                x = point[0] if match.group(1) == "*" else int(match.group(1))
                y = point[1] if match.group(2) == "*" else int(match.group(2))
                point = (x, y)
                edits.append(f"point {x} {y}" + (f" {match.group(3)}" if match.group(3) else ""))
            elif match.group(4) is not None:
                edits.append("rect " + " ".join(match.group(index) for index in range(4, 8)))
            elif match.group(8) is not None:
                sys.exit("eco_hold_wires: virtual wires are not handled")
            elif match.group(10) is not None and not match.group(0).startswith("MASK"):
                edits.append(f"via {match.group(10)}")
    return edits


def splice(arguments):
    with open(arguments.definition) as source:
        text = source.read()
    with open(arguments.before) as source:
        before_text = source.read()
    touched = read_names(arguments.nets)
    start, body, end = sections(before_text)["NETS"]
    before = {item.split()[1]: item for item in statements(before_text[body:end])}
    start, body, end = sections(text)["NETS"]
    chosen = {item.split()[1]: item for item in statements(text[body:end])
              if item.split()[1] in touched or before.get(item.split()[1]) != item}
    moved = sorted(name for name in chosen if name not in touched)
    with open(arguments.output, "w") as target:
        for name, item in sorted(chosen.items()):
            routing = item.split("+ ROUTED", 1)[1] if "+ ROUTED" in item else ""
            routing = re.split(r"\n\s*\+ (?!ROUTED)", routing)[0]
            steps = " ".join("{" + step + "}" for step in wire_edits(routing))
            target.write(f"eco_wire {{{name}}} {{{steps}}}\n")
    with open(arguments.moved, "w") as target:
        target.write("".join(f"{name}\n" for name in moved))
    print(f"eco_hold_wires: routing of {len(chosen)} nets taken, {len(moved)} of them moved by the router")


def conflicts(arguments):
    """Held nets that the router found in its way, to be routed again too."""
    with open(arguments.held) as source:
        text = source.read()
    found = sections(text)
    start, body, end = found["SPECIALNETS"]
    held = {item.split()[1] for item in statements(text[body:end])}
    released = read_names(arguments.release) if os.path.exists(arguments.release) else set()
    with open(arguments.drc) as report:
        named = set(re.findall(r"net:(\S+)", report.read()))
    new = sorted((named & held) - released - {"VDD", "VSS", "VDD_SW", "VDD_AO"})
    with open(arguments.release, "a") as target:
        target.write("".join(f"{name}\n" for name in new))
    print(f"eco_hold_wires: {len(new)} held nets in the router's way: {' '.join(new)}")
    sys.exit(1 if new else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("--technology", required=True, help="technology LEF")
    held.add_argument("--layers", nargs="+", required=True, help="metal layers whose wires stay as they are")
    held.add_argument("--release", help="file of other nets that are routed again")
    conflict = commands.add_parser("conflicts")
    conflict.add_argument("--held", required=True, help="DEF given to the router")
    conflict.add_argument("--drc", required=True, help="the router's report of violations")
    conflict.add_argument("--release", required=True, help="file of nets routed again, to which they are added")
    spliced = commands.add_parser("splice")
    spliced.add_argument("--before", required=True, help="DEF given to the router")
    spliced.add_argument("--moved", required=True, help="file for the names of other nets that the router moved")
    for command in (held, spliced):
        command.add_argument("--def", dest="definition", required=True)
        command.add_argument("--nets", required=True, help="file of the ECO's nets, one a line")
        command.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice, "conflicts": conflicts}[arguments.command](arguments)


if __name__ == "__main__":
    main()
