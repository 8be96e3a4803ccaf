#!/usr/bin/env python3
"""Holds a placed level to the floorplan and scan targets of the plan."""
import argparse
import re
import sys

TARGET_UTILIZATION = 54.0
# The die's core is rounded up to whole rows, so the die may sit up to two
# points off the requirements' figure.
UTILIZATION_TOLERANCE = 2.0
# The partition takes the width that the context SRAM bank and the east strip
# leave, so its own starting utilization lies above the die's; above 65% the
# flow has no room for the tree, the repairs and the engines' padding.
PARTITION_UTILIZATION_MAX = 65.0

PIN_SIDES = {
    "naiad_sw": [(r"m_axis_", "east"), (r"", "west")],
    "naiad_qpe": [(r"s_axis_", "west"), (r"m_axis_", "east"), (r"(scan_|test_mode)", "south"),
                  (r"(apb_|pm_|clk_core|rst_core_n|pclk|presetn)", "north")],
}
CHAINS = {"naiad_sw": range(0, 12), "naiad_qpe": range(12, 16)}
TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def settings(paths):
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if match and master:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
                master = None
    return sizes


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    design["units"] = units
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+", text, re.M)
    design["rows"] = [(float(x) / units, float(y) / units, int(n) * float(step) / units) for x, y, n, step in rows]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", rest)
        position = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)) if place else None
        components[name.replace("\\", "")] = (master, position)
    design["components"] = components
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        name, net, rest = match.groups()
        layer = re.search(r"LAYER (\S+)", rest)
        place = re.search(r"(PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        pins[name.replace("\\", "")] = (layer.group(1) if layer else None,
                                        (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
                                        use.group(1) if use else "SIGNAL")
    design["pins"] = pins
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        name, rest = match.groups()
        nets[name.replace("\\", "")] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
        if re.search(r"\b(M8|M9)\b", rest):
            fail("signal net %s has wiring on M8 or M9" % name)
    design["nets"] = nets
    design["pin_net"] = {terminal: net for net, terminals in nets.items() for terminal in terminals}
    special = {}
    special_pins = {}
    start = text.find("\nSPECIALNETS")
    if start >= 0:
        section = text[start:text.index("END SPECIALNETS")]
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
            name, rest = match.groups()
            special_pins[name] = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
            shapes = []
            for layer, width, coordinates in re.findall(r"(?:NEW|ROUTED|FIXED)\s+(M\d)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+((?:\(\s*\S+\s+\S+(?:\s+\S+)?\s*\)\s*)+)", rest):
                points = re.findall(r"\(\s*(\S+)\s+(\S+)", coordinates)
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                previous_x, previous_y = xs[0], ys[0]
                resolved = []
                for x, y in zip(xs, ys):
                    x = previous_x if x == "*" else x
                    y = previous_y if y == "*" else y
                    resolved.append((float(x) / units, float(y) / units))
                    previous_x, previous_y = x, y
                shapes.append((layer, resolved))
            special[name] = shapes
    design["special"] = special
    design["special_pins"] = special_pins
    return design


def bbox(design, sizes, name):
    master, position = design["components"][name]
    width, height = sizes[master]
    x, y, orientation = position
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(design, sizes, name):
    master, (x, y, orientation) = design["components"][name]
    width, height = sizes[master]
    corners = [TRANSFORMS[orientation](cx, cy) for cx, cy in ((0, 0), (width, 0), (0, height), (width, height))]
    low_x = min(c[0] for c in corners)
    low_y = min(c[1] for c in corners)
    px, py = TRANSFORMS[orientation](0, height / 2)
    px, py = px - low_x, py - low_y
    box = bbox(design, sizes, name)
    span_x, span_y = box[2] - box[0], box[3] - box[1]
    distances = {"west": px, "east": span_x - px, "south": py, "north": span_y - py}
    return min(distances, key=distances.get)


def check_utilization(level, design, sizes, floorplan, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if level == "naiad_sw":
        percent = 100.0 * (floorplan["sw_cells"] + floorplan["sw_macros"]) / core_area
        print("utilization of the partition at the start: %.1f%%" % percent)
        if percent > PARTITION_UTILIZATION_MAX:
            fail("utilization of the partition is %.1f%%, above %.0f%%" % (percent, PARTITION_UTILIZATION_MAX))
        if abs(percent - 100.0 * floorplan["sw_utilization"]) > 0.1:
            fail("the partition's core is not the one that the floorplan sizing gave")
        return
    partition = [n for n, (m, p) in design["components"].items() if m == "naiad_sw"]
    partition_area = 0.0
    for name in partition:
        box = bbox(design, sizes, name)
        partition_area = (box[2] - box[0]) * (box[3] - box[1])
    die = 100.0 * (floorplan["sw_cells"] + floorplan["sw_macros"] + floorplan["top_cells"] + floorplan["top_macros"]) / core_area
    top = 100.0 * (floorplan["top_cells"] + floorplan["top_macros"]) / (core_area - partition_area)
    print("utilization of the die at the start: %.1f%%" % die)
    print("utilization of the top level at the start: %.1f%% (not a target)" % top)
    if abs(die - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail("utilization of the die is %.1f%%, outside %.0f +- %.0f%%" % (die, TARGET_UTILIZATION, UTILIZATION_TOLERANCE))


def check_keepouts(design, sizes, macros, halo_x, halo_y):
    boxes = [bbox(design, sizes, name) for name in macros]
    for name, box in zip(macros, boxes):
        low_x, low_y, high_x, high_y = box[0] - halo_x + 0.001, box[1] - halo_y + 0.001, box[2] + halo_x - 0.001, box[3] + halo_y - 0.001
        for row_x, row_y, row_width in design["rows"]:
            if row_y + 0.27 > low_y and row_y < high_y and row_x + row_width > low_x and row_x < high_x:
                fail("a row enters the keep-out of %s" % name)
                break
    intruders = 0
    for cell, (master, position) in design["components"].items():
        if position is None or master not in sizes or cell in macros:
            continue
        if sizes[master][1] > 1.0:
            continue
        x, y = position[0], position[1]
        for box in boxes:
            if box[0] - halo_x < x < box[2] + halo_x - 0.01 and box[1] - halo_y < y < box[3] + halo_y - 0.01:
                intruders += 1
    if intruders:
        fail("%d cells lie within a macro's keep-out" % intruders)
    else:
        print("keep-outs: %d macros, no row or cell within %.2f x %.2f um" % (len(macros), halo_x, halo_y))


def check_orientation(level, design, sizes, macros, halo_x, halo_y):
    paired = [name for name in macros if design["components"][name][0] != "fakeram_256x64"]
    for name in paired:
        edge = pin_edge(design, sizes, name)
        box = bbox(design, sizes, name)
        partner = None
        for other in paired:
            if other == name:
                continue
            other_box = bbox(design, sizes, other)
            other_edge = pin_edge(design, sizes, other)
            facing = {"west": "east", "east": "west", "south": "north", "north": "south"}[edge]
            if other_edge != facing:
                continue
            if edge in ("west", "east"):
                gap = box[0] - other_box[2] if edge == "west" else other_box[0] - box[2]
                overlap = min(box[3], other_box[3]) - max(box[1], other_box[1])
                limit = 2 * halo_x
            else:
                gap = box[1] - other_box[3] if edge == "south" else other_box[1] - box[3]
                overlap = min(box[2], other_box[2]) - max(box[0], other_box[0])
                limit = 2 * halo_y + 2 * halo_x
            if 0 <= gap <= limit + 0.01 and overlap > 0:
                partner = other
        if partner is None:
            fail("%s (%s) shares its pin channel with no mirrored partner" % (name, design["components"][name][1][2]))
    for name in macros:
        if design["components"][name][0] == "fakeram_256x64":
            edge = pin_edge(design, sizes, name)
            box = bbox(design, sizes, name)
            die = design["die"]
            if (edge == "west" and box[0] - die[0] < 10) or (edge == "east" and die[2] - box[2] < 10):
                fail("%s has its pins against the die edge" % name)
    print("macro orientation: %d macros in mirrored pairs" % len(paired))


def check_pins(level, design):
    die = design["die"]
    count = 0
    for name, (layer, position, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            if layer not in ("M7", "M9"):
                fail("supply pin %s on %s" % (name, layer))
            continue
        if position is None:
            fail("pin %s is not placed" % name)
            continue
        if layer not in ("M2", "M3", "M4", "M5", "M6", "M7"):
            fail("pin %s on %s, outside the signal layers" % (name, layer))
        x, y = position
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        for pattern, wanted in PIN_SIDES[level]:
            if re.match(pattern, name):
                if side != wanted:
                    fail("pin %s on the %s edge, planned %s" % (name, side, wanted))
                break
        count += 1
    print("pins: %d signal pins checked against their planned edges" % count)


def trace_chain(design, chain, exclude):
    loads = design["nets"]
    pin_net = design["pin_net"]
    components = design["components"]

    # Follows a net through buffers and inverters, which repair may have put on the chain,
    # to the scan input of the next flop or to a port.
    def reach(net, port):
        frontier = [net]
        for _ in range(40):
            following = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    if pin == "SI" or (inst == "PIN" and pin == port):
                        return inst, current
                    if pin == "A" and inst in components and components[inst][0].startswith(("BUF", "INV", "CKINV")):
                        following.append(pin_net.get((inst, "Y")))
            frontier = [n for n in following if n is not None]
            if not frontier:
                break
        return None, net

    net = pin_net.get(("PIN", "scan_in[%d]" % chain))
    port = "scan_out[%d]" % chain
    flops = []
    ends_at_port = False
    while net is not None and len(flops) <= len(components):
        inst, net = reach(net, port)
        if inst is None:
            break
        if inst == "PIN":
            ends_at_port = True
            break
        flops.append(inst)
        net = pin_net.get((inst, "QN"))
    return flops, ends_at_port


def check_scan(level, design, exclude):
    for chain in CHAINS[level]:
        flops, ends_at_port = trace_chain(design, chain, exclude)
        if len(flops) < 2 or not ends_at_port:
            fail("scan chain %d: %d flops, %s" % (chain, len(flops), "ends at scan_out" if ends_at_port else "does not reach scan_out"))
            continue
        for flop in flops:
            master = design["components"][flop][0]
            if master == "naiad_sw":
                fail("scan chain %d crosses into the partition" % chain)
            if any(re.fullmatch(pattern.replace("*", ".*"), flop) for pattern in exclude):
                fail("scan chain %d holds the synchronizer flop %s" % (chain, flop))
        print("scan chain %d: %d flops" % (chain, len(flops)))
    if level == "naiad_qpe":
        partition = [n for n, (m, p) in design["components"].items() if m == "naiad_sw"]
        pin_net = design["pin_net"]
        for chain in range(0, 12):
            # the port may be buffered on its way to the partition; after
            # hold repair a routed top has 18 buffers there
            frontier = [pin_net.get(("PIN", "scan_in[%d]" % chain))]
            reached = False
            for _ in range(64):
                following = []
                for net in frontier:
                    for inst, pin in design["nets"].get(net, []):
                        if partition and inst == partition[0] and pin == "scan_in[%d]" % chain:
                            reached = True
                        elif pin == "A" and inst in design["components"] and design["components"][inst][0].startswith(("BUF", "INV", "CKINV")):
                            following.append(pin_net.get((inst, "Y")))
                frontier = [n for n in following if n is not None]
            if not reached:
                fail("scan_in[%d] does not reach the partition's chain" % chain)
        print("scan chains 0 to 11 enter the partition")


def check_layers(level, values, design, sizes):
    if values.get("MAX_ROUTING_LAYER") != "M7" or values.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        fail("signal layers are %s to %s, planned M1 to M7" % (values.get("MIN_ROUTING_LAYER"), values.get("MAX_ROUTING_LAYER")))
    partition = [n for n, (m, p) in design["components"].items() if m == "naiad_sw"]
    box = bbox(design, sizes, partition[0]) if partition else None
    supply_layers = set()
    for net, shapes in design["special"].items():
        for layer, points in shapes:
            supply_layers.add(layer)
            if level != "naiad_qpe" or layer not in ("M8", "M9") or box is None:
                continue
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            inside = min(xs) >= box[0] - 0.5 and max(xs) <= box[2] + 0.5 and min(ys) >= box[1] - 0.5 and max(ys) <= box[3] + 0.5
            crosses = min(xs) < box[2] and max(xs) > box[0] and min(ys) < box[3] and max(ys) > box[1]
            if net == "VDD_SW" and not inside:
                fail("a VDD_SW strap on %s leaves the partition" % layer)
            if net == "VDD_AO" and crosses:
                fail("a VDD_AO strap on %s crosses the partition" % layer)
    if level == "naiad_sw" and supply_layers & {"M8", "M9"}:
        fail("the partition's grid reaches M8 or M9")
    if level == "naiad_qpe" and not {"M8", "M9"} <= supply_layers:
        fail("the top's grid has no M8 and M9 straps")
    print("layers: signals %s to %s, supply layers %s" % (values.get("MIN_ROUTING_LAYER"), values.get("MAX_ROUTING_LAYER"), " ".join(sorted(supply_layers))))


def spare_settings(path, level):
    """The spare cell settings of one level, from the flow's make include."""
    text = open(path).read().replace("\\\n", " ")
    values = {}
    active = [True]
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r"ifeq \(\$\(DESIGN_NAME\),(\w+)\)", line)
        if match:
            active.append(match.group(1) == level)
            continue
        if line == "else":
            active[-1] = not active[-1]
            continue
        if line == "endif":
            active.pop()
            continue
        match = re.match(r"export\s+(\w+)\s*=\s*(.*)$", line)
        if match and all(active):
            values[match.group(1)] = match.group(2).strip()
    return values


def lef_pins(paths):
    pins = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
                pins[master] = {}
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match and master:
                pin = match.group(1)
            match = re.match(r"\s*DIRECTION\s+(\S+)", line)
            if match and master and pin:
                pins[master][pin] = match.group(1)
            match = re.match(r"\s*USE\s+(POWER|GROUND)", line)
            if match and master and pin:
                pins[master].pop(pin, None)
            match = re.match(r"\s*END\s+(\S+)", line)
            if match and match.group(1) == pin:
                pin = None
    return pins


SPARE_RAIL = {"naiad_sw": "VDD_SW", "naiad_qpe": "VDD_AO"}
# groups and share of the standard-cell area that the plan derives (Spare cells)
SPARE_PLAN = {"naiad_sw": {"groups": (26, 36), "share": (0.6, 1.2)},
              "naiad_qpe": {"groups": (26, 38), "share": (3.0, 5.5)}}
NOT_LOGIC = ("FILLER", "TAPCELL", "DECAP")


def spare_groups(design):
    groups = {}
    for name, (master, position) in design["components"].items():
        match = re.fullmatch(r"(spare_\d+)_(tie|\d+)", name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    return groups


def write_spare_list(level, design, path):
    with open(path, "w") as out:
        out.write("instance,cell,x_um,y_um,orientation,supply,group\n")
        for name, (master, position) in sorted(design["components"].items()):
            match = re.fullmatch(r"(spare_\d+)_(tie|\d+)", name)
            if match and position:
                out.write("%s,%s,%.3f,%.3f,%s,%s,%s\n" % (name, master, position[0], position[1], position[2],
                                                          SPARE_RAIL[level], match.group(1)))


def check_spares(level, design, sizes, pins, settings, reference, halo_x):
    groups = spare_groups(design)
    expected = sorted(settings.get("SPARE_GROUP", "").split())
    tie_master = settings.get("SPARE_TIE")
    reach = float(settings.get("SPARE_REACH", "0"))
    if not expected or not tie_master or reach <= 0:
        fail("spares: no group, tie cell or reach in the settings")
        return
    if not groups:
        fail("spares: no spare group in the layout")
        return

    # complete groups and their centres
    centres = []
    spare_area = 0.0
    for group, members in sorted(groups.items()):
        masters = sorted(design["components"][m][0] for m in members if not m.endswith("_tie"))
        ties = [m for m in members if m.endswith("_tie")]
        if masters != expected or len(ties) != 1 or design["components"][ties[0]][0] != tie_master:
            fail("spares: %s is not a complete group (%d cells, %d tie cells)" % (group, len(masters), len(ties)))
            continue
        boxes = []
        for member in members:
            master, position = design["components"][member]
            if position is None:
                fail("spares: %s is not placed" % member)
                break
            boxes.append(bbox(design, sizes, member))
            spare_area += sizes[master][0] * sizes[master][1]
        else:
            centres.append((group, (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2,
                            (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))))

    # count and area share
    cell_area = 0.0
    cells = []
    for name, (master, position) in design["components"].items():
        if position is None or master not in sizes or sizes[master][1] > 1.0 or master.startswith(NOT_LOGIC):
            continue
        if name.startswith("spare_"):
            continue
        cell_area += sizes[master][0] * sizes[master][1]
        cells.append((name, position[0] + sizes[master][0] / 2, position[1] + sizes[master][1] / 2))
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    low, high = SPARE_PLAN[level]["groups"]
    print("spares: %d complete groups of %d cells, %.1f um2, %.2f%% of %.0f um2 of standard cells" %
          (len(centres), len(expected) + 1, spare_area, share, cell_area))
    if not low <= len(centres) <= high:
        fail("spares: %d complete groups, the plan derives %d to %d" % (len(centres), low, high))
    low, high = SPARE_PLAN[level]["share"]
    if not low <= share <= high:
        fail("spares: %.2f%% of the standard-cell area, the plan derives %.1f to %.1f%%" % (share, low, high))

    # reach, along rows and columns from each cell's centre to a group's centre
    size = reach
    buckets = {}
    for group, x, y, box in centres:
        buckets.setdefault((int(x // size), int(y // size)), []).append((x, y))
    far = []
    worst = 0.0
    for name, x, y in cells:
        best = None
        for bx in range(int(x // size) - 1, int(x // size) + 2):
            for by in range(int(y // size) - 1, int(y // size) + 2):
                for gx, gy in buckets.get((bx, by), []):
                    distance = abs(gx - x) + abs(gy - y)
                    best = distance if best is None else min(best, distance)
        if best is None or best > reach:
            far.append(name)
        else:
            worst = max(worst, best)
    if far:
        fail("spares: %d standard cells lie farther than %.0f um from a complete group, %s first" % (len(far), reach, far[0]))
    else:
        print("spares: every one of %d standard cells within %.0f um of a complete group (farthest %.1f um)" % (len(cells), reach, worst))

    # supply
    rail = None
    for net, shapes in design["special_pins"].items():
        if ("*", "VDD") in shapes:
            rail = net
    supply_failures = len(failures)
    if rail != SPARE_RAIL[level]:
        fail("spares: the level's standard cells are on %s, planned %s" % (rail, SPARE_RAIL[level]))
    for net, shapes in design["special_pins"].items():
        for inst, pin in shapes:
            if inst.startswith("spare_") and net != SPARE_RAIL[level] and pin != "VSS":
                fail("spares: %s %s is on %s" % (inst, pin, net))
    partition = [n for n, (m, p) in design["components"].items() if m == "naiad_sw"]
    if partition:
        box = bbox(design, sizes, partition[0])
        for group, x, y, group_box in centres:
            if group_box[0] < box[2] + halo_x and group_box[2] > box[0] - halo_x and group_box[1] < box[3] and group_box[3] > box[1]:
                fail("spares: %s stands over the partition's VDD_SW region" % group)
    if len(failures) == supply_failures:
        print("spares: every group on %s" % SPARE_RAIL[level])

    # tie-off and unconnected outputs
    pin_net = design["pin_net"]
    tie_failures = len(failures)
    tied = 0
    for group, members in sorted(groups.items()):
        tie_net = pin_net.get((group + "_tie", next(iter(p for p, d in pins.get(tie_master, {}).items() if d == "OUTPUT"), "")))
        if tie_net is None:
            fail("spares: the tie cell of %s drives nothing" % group)
            continue
        for inst, pin in design["nets"].get(tie_net, []):
            if not inst.startswith(group + "_"):
                fail("spares: the tie net of %s reaches %s %s" % (group, inst, pin))
        for member in members:
            if member.endswith("_tie"):
                continue
            master = design["components"][member][0]
            for pin, direction in pins.get(master, {}).items():
                net = pin_net.get((member, pin))
                if direction == "OUTPUT":
                    if net is not None:
                        fail("spares: the output %s of %s is connected (%s)" % (pin, member, net))
                elif pin == "CLK":
                    if net is None or net.startswith("spare_"):
                        fail("spares: the clock of %s is not on a clock net" % member)
                elif net != tie_net:
                    fail("spares: input %s of %s is not held by its group's tie cell" % (pin, member))
                else:
                    tied += 1
    if len(failures) == tie_failures:
        print("spares: %d inputs held by their group's own tie cell, no spare output connected" % tied)

    # places against the spare stage's
    if reference:
        units = design["units"]
        place_failures = len(failures)
        moved = 0
        for line in open(reference):
            name, master, x, y, orientation = line.split()
            entry = design["components"].get(name)
            if entry is None or entry[0] != master:
                fail("spares: %s (%s) of the spare stage is missing or changed" % (name, master))
                continue
            position = entry[1]
            wanted = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}.get(orientation, orientation)
            if position is None or abs(position[0] - float(x) / units) > 1e-6 or abs(position[1] - float(y) / units) > 1e-6 \
                    or position[2] != wanted:
                moved += 1
        if moved:
            fail("spares: %d spare cells moved since the spare stage" % moved)
        elif len(failures) == place_failures:
            print("spares: every spare cell where the spare stage placed it")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--sizes", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="the flow's spare cell settings")
    parser.add_argument("--spare-places", help="the spare stage's list of places")
    parser.add_argument("--spares-only", action="store_true", help="check only the spare cells, as on a final layout")
    parser.add_argument("--list", help="write the spare cells to this CSV file")
    args = parser.parse_args()

    values = settings(args.settings)
    floorplan = {}
    for line in open(args.sizes):
        match = re.match(r"set ::floorplan\((\w+)\) (\S+)", line)
        if match:
            floorplan[match.group(1)] = float(match.group(2))
    sizes = lef_sizes(args.lef)
    pins = lef_pins(args.lef)
    design = read_def(args.def_file)
    spares = spare_settings(args.spares, args.level)
    core = [float(v) for v in values["CORE_AREA"].split()] if "CORE_AREA" in values else None
    if core is None:
        fail("no CORE_AREA in the settings")
        return 1
    halo_x = float(values["MACRO_ROWS_HALO_X"])
    halo_y = float(values["MACRO_ROWS_HALO_Y"])
    macros = sorted(n for n, (m, p) in design["components"].items() if m.startswith("fake"))
    if not macros:
        fail("no SRAM macros found in the DEF")

    if args.spares_only:
        check_spares(args.level, design, sizes, pins, spares, args.spare_places, halo_x)
        if args.list:
            write_spare_list(args.level, design, args.list)
        print("%s spares: %s" % (args.level, "FAIL, %d findings" % len(failures) if failures else "PASS"))
        return 1 if failures else 0

    check_utilization(args.level, design, sizes, floorplan, core)
    check_keepouts(design, sizes, macros, halo_x, halo_y)
    check_orientation(args.level, design, sizes, macros, halo_x, halo_y)
    check_pins(args.level, design)
    check_scan(args.level, design, values.get("SCAN_EXCLUDE", "").split())
    check_layers(args.level, values, design, sizes)
    check_spares(args.level, design, sizes, pins, spares, args.spare_places, halo_x)
    print("%s: %s" % (args.level, "FAIL, %d findings" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
