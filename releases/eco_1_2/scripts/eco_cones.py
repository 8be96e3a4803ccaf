#!/usr/bin/env python3
"""Writes the Tcl edits that bring the changed cones of a resynthesized level
into its routed database (flow/scripts/functional_eco.tcl applies them).

Register, clock gate, macro and port names are shared by both syntheses and
the layout, and gate and net names are not. An endpoint changed where the
new netlist gives it other values than the old one from the same values of
those sources. Its cone is copied gate by gate from the new netlist until a
net of the layout is proved to carry the same function, and that net is used.
"""

import argparse
import gzip
import hashlib
import re
import sys

import numpy

CELL_FAMILY = re.compile(r"^([A-Z][A-Z0-9]*?)x(?:\d|p)")
TRANSPARENT = ("BUF", "HB1", "HB2", "HB3", "HB4")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
WIDTH = 4096
EXHAUSTIVE_LIMIT = 20


def family(master):
    match = CELL_FAMILY.match(master)
    return match.group(1) if match else None


def is_boundary(master):
    name = family(master)
    return name is None or name.startswith(SEQUENTIAL)


def is_tie(master):
    return (family(master) or "").startswith("TIE")


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat gate-level module: ports, and cells with their pin nets."""

    TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|1'b[01]|[{}(),.;]|\S")

    def __init__(self, path, directions):
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
        self.directions = directions
        self.ports = {}
        self.cells = {}
        self.ranges = {}
        for statement in text.split(";"):
            self._statement(statement.strip())
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        for inst, (master, pins) in self.cells.items():
            pin_directions = directions.get(master)
            if pin_directions is None:
                sys.exit(f"eco_cones: no LEF view of {master} ({inst})")
            for pin, net in pins.items():
                direction = pin_directions.get(pin, "INPUT")
                if direction == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def inputs(self, inst):
        master, pins = self.cells[inst]
        pin_directions = self.directions[master]
        return {pin: net for pin, net in pins.items() if pin_directions.get(pin, "INPUT") == "INPUT"}

    def _statement(self, statement):
        if not statement or statement.startswith(("module", "endmodule", "assign")):
            if statement.startswith("assign"):
                sys.exit("eco_cones: assign statements are not handled")
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if statement:
                    self._statement(statement)
            return
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            kind, span, high, low, names = match.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                name = unescape(name)
                bits = [name]
                if span:
                    step = -1 if int(high) >= int(low) else 1
                    indices = range(int(high), int(low) + step, step)
                    bits = [f"{name}[{index}]" for index in indices]
                    self.ranges[name] = list(indices)
                if kind != "wire":
                    for bit in bits:
                        self.ports[bit] = kind
            return
        tokens = [token.strip() for token in self.TOKEN.findall(statement)]
        master, inst = tokens[0], unescape(tokens[1])
        pins = {}
        position = tokens.index("(", 2) + 1
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            nets = []
            concatenated = False
            while tokens[position] != ")":
                if tokens[position] == "{":
                    concatenated = True
                elif tokens[position] not in ("}", ","):
                    nets.append(self._net(tokens[position]))
                position += 1
            position += 1
            if len(nets) == 1 and nets[0] in self.ranges:
                nets = [f"{nets[0]}[{index}]" for index in self.ranges[nets[0]]]
                concatenated = True
            if concatenated:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            elif nets:
                pins[pin] = nets[0]
        self.cells[inst] = (master, pins)

    @staticmethod
    def _net(token):
        token = unescape(token)
        return re.sub(r"\s+", "", token) if not token.startswith("1'b") else token


class Library:
    """Logic functions of the standard cells' outputs, from Liberty."""

    def __init__(self, paths):
        self.functions = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            cell = pin = None
            with opener(path, "rt") as liberty:
                for line in liberty:
                    line = line.strip()
                    if line.startswith("cell ("):
                        cell = line[6:line.index(")")].strip().strip('"')
                    elif line.startswith("pin (") and cell:
                        pin = line[5:line.index(")")].strip().strip('"')
                    elif line.startswith("function :") and cell and pin:
                        text = line.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
                        self.functions.setdefault(cell, {})[pin] = self._compile(text)

    @staticmethod
    def _compile(text):
        code = []
        for token in re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]", text):
            if token == "!":
                code.append("mask ^")
            elif token in ("*", "&"):
                code.append("&")
            elif token in ("+", "|"):
                code.append("|")
            elif token == "^":
                code.append("^")
            elif token in "()":
                code.append(token)
            elif token == "0":
                code.append("0")
            elif token == "1":
                code.append("mask")
            else:
                code.append(f"value[{token!r}]")
        # ! binds to the operand after it, which is a name or a bracket here
        expression = " ".join(code)
        expression = re.sub(r"mask \^ (value\[[^]]*\])", r"(mask ^ \1)", expression)
        return eval(f"lambda value, mask: {expression}")


# Source bits are drawn in blocks of different densities of ones, so that
# wide decoders (an address compared with a constant) also see a match.
DENSITIES = (0.5, 0.5, 0.25, 0.75, 0.05, 0.95, 0.01, 0.99)


def source_value(key, width):
    digest = numpy.frombuffer(hashlib.shake_256(repr(key).encode()).digest(2 * width), dtype=numpy.uint16)
    block = width // len(DENSITIES)
    limits = numpy.repeat(numpy.array(DENSITIES) * 65536, block)[:width]
    bits = numpy.packbits(digest[:width] < limits, bitorder="little")
    return int.from_bytes(bits.tobytes(), "little")


def evaluate(netlist, library, targets, value_of, width, known=None):
    """Values of the target nets, from the values of the cone's sources."""
    mask = (1 << width) - 1
    values = {} if known is None else known
    stack = list(targets)
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        driver = netlist.driver.get(net)
        if net.startswith("1'b"):
            values[net] = mask if net.endswith("1") else 0
        elif driver is None:
            values[net] = value_of(("undriven", net))
        elif driver[0] == "port":
            values[net] = value_of(("port", driver[1]))
        else:
            inst, pin = driver
            master = netlist.cells[inst][0]
            if is_boundary(master):
                values[net] = value_of(("cell", inst, pin))
            else:
                inputs = netlist.inputs(inst)
                waiting = [input_net for input_net in inputs.values() if input_net not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                function = library.functions.get(master, {}).get(pin)
                if function is None:
                    sys.exit(f"eco_cones: no function for {master} {pin}")
                values[net] = function({name: values[input_net] for name, input_net in inputs.items()}, mask) & mask
        stack.pop()
    return values


def support(netlist, net, memo):
    """Source keys of a net's cone, or None past the limit."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if current.startswith("1'b"):
            memo[current] = frozenset()
        elif driver is None:
            memo[current] = frozenset([("undriven", current)])
        elif driver[0] == "port":
            memo[current] = frozenset([("port", driver[1])])
        elif is_boundary(netlist.cells[driver[0]][0]):
            memo[current] = frozenset([("cell", driver[0], driver[1])])
        elif is_tie(netlist.cells[driver[0]][0]):
            memo[current] = frozenset()
        else:
            inputs = list(netlist.inputs(driver[0]).values())
            waiting = [item for item in inputs if item not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            keys = frozenset()
            for item in inputs:
                if memo[item] is None:
                    keys = None
                    break
                keys = keys | memo[item]
                if len(keys) > EXHAUSTIVE_LIMIT:
                    keys = None
                    break
            memo[current] = keys
        stack.pop()
    return memo[net]


def same_function(first, first_net, second, second_net, library, memos):
    """Exhaustive comparison of two cones over their common sources."""
    keys = support(first, first_net, memos[0])
    if keys is None or keys != support(second, second_net, memos[1]):
        return False
    order = sorted(keys)
    width = 1 << len(order)
    mask = (1 << width) - 1
    patterns = {}
    for index, key in enumerate(order):
        period = 1 << index
        block = ((1 << period) - 1) << period
        pattern = 0
        for start in range(0, width, 2 * period):
            pattern |= block << start
        patterns[key] = pattern & mask
    first_value = evaluate(first, library, [first_net], patterns.__getitem__, width)[first_net]
    second_value = evaluate(second, library, [second_net], patterns.__getitem__, width)[second_net]
    return first_value == second_value


def endpoints(netlist):
    """Input pins of boundary cells, and output ports, with their nets."""
    points = {}
    for net, loads in netlist.loads.items():
        for inst, pin in loads:
            if inst == "port":
                points[("port", pin)] = net
            elif is_boundary(netlist.cells[inst][0]):
                points[(inst, pin)] = net
    return points


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def new_name(name):
    return "eco_" + re.sub(r"[\[\]]", "_", name)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell and macro")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the standard cells")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--report", required=True, help="summary of the changed cones")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    library = Library(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)

    def random_value(key):
        return source_value(key, WIDTH)

    # changed and new endpoints
    # Endpoints are compared on random values of the cones' sources, and the
    # final netlist is proved against the new one by the equivalence check.
    old_points = endpoints(old)
    new_points = endpoints(new)
    old_values = evaluate(old, library, old_points.values(), random_value, WIDTH)
    new_values = evaluate(new, library, new_points.values(), random_value, WIDTH)
    changed = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            changed.append((key, "new"))
        elif new_values[net] != old_values[old_points[key]]:
            changed.append((key, "changed"))
    new_registers = sorted(inst for inst, (master, _) in new.cells.items()
                           if is_boundary(master) and inst not in old.cells)
    removed_registers = sorted(inst for inst, (master, _) in old.cells.items()
                               if is_boundary(master) and inst not in new.cells)
    for inst in new_registers:
        if family(new.cells[inst][0]) != "DFFHQN":
            sys.exit(f"eco_cones: new register {inst} is a {new.cells[inst][0]}, only DFFHQN is handled")
    if removed_registers:
        sys.exit("eco_cones: registers removed, which this script does not handle: " + " ".join(removed_registers))

    # nets of the routed database by value
    # A candidate is taken only once an exhaustive comparison over its sources
    # has proved it, since random values can agree on a rare condition.
    # Constants come only from tie cells.
    layout_values = evaluate(layout, library, list(layout.driver), random_value, WIDTH)
    candidates = {}
    for net, value in layout_values.items():
        driver = layout.driver[net]
        if net.startswith("clknet") or value in (0, (1 << WIDTH) - 1) and not (
                driver[0] != "port" and is_tie(layout.cells[driver[0]][0])):
            continue
        candidates.setdefault(value, []).append(net)
    memos = ({}, {})

    def ranking(net):
        driver = layout.driver[net]
        if driver[0] == "port":
            return (2, 0)
        buffered = family(layout.cells[driver[0]][0]) in TRANSPARENT
        return (1 if buffered else 0, len(layout.loads.get(net, [])))

    def reusable(net):
        value = evaluate(new, library, [net], random_value, WIDTH, new_values)[net]
        for candidate in sorted(candidates.get(value, []), key=ranking):
            if value in (0, (1 << WIDTH) - 1) or same_function(new, net, layout, candidate, library, memos):
                return candidate
        return None

    edits = []
    copied = {}
    reused = {}

    def resolve(net):
        """The database net that carries the new netlist's net, copying gates where needed."""
        driver = new.driver.get(net)
        if driver is not None and driver[0] != "port" and driver[0] in new_registers:
            return ("flop", db_name(driver[0]))
        if net in copied:
            return ("new", copied[net])
        match = reusable(net)
        if match is not None:
            reused[net] = match
            return ("net", match)
        if driver is None or driver[0] == "port":
            sys.exit(f"eco_cones: {net} has no counterpart in the database")
        inst, out_pin = driver
        master, pins = new.cells[inst]
        if is_boundary(master):
            sys.exit(f"eco_cones: boundary cell {inst} is missing in the database")
        cell = new_name(inst)
        output = new_name(net)
        copied[net] = output
        edits.append(f"eco_cell {tcl_word(cell)} {master}")
        edits.append(f"eco_connect {tcl_word(cell)} {out_pin} new {tcl_word(output)}")
        for pin, input_net in sorted(new.inputs(inst).items()):
            kind, name = resolve(input_net)
            edits.append(f"eco_connect {tcl_word(cell)} {pin} {kind} {tcl_word(name)}")
        return ("new", output)

    # added flops, each with the clock gate or clock port that drives it
    for inst in new_registers:
        master, pins = new.cells[inst]
        clock = pins["CLK"]
        source = new.driver.get(clock)
        while source and source[0] != "port" and family(new.cells[source[0]][0]) in TRANSPARENT:
            clock = new.cells[source[0]][1]["A"]
            source = new.driver.get(clock)
        if source is None:
            sys.exit(f"eco_cones: clock of {inst} is undriven")
        gate = ("port", source[1]) if source[0] == "port" else ("gate", db_name(source[0]))
        edits.append(f"eco_flop {tcl_word(db_name(inst))} {master} {gate[0]} {tcl_word(gate[1])}")

    # changed cones
    summary = []
    for (inst, pin), how in changed:
        if inst == "port":
            kind, name = resolve(pin)
            edits.append(f"eco_output {tcl_word(pin)} {kind} {tcl_word(name)}")
            summary.append(f"output {pin}: {how}")
            continue
        if pin in ("CLK", "SE", "SI") and inst in new_registers:
            continue
        if pin == "CLK":
            sys.exit(f"eco_cones: clock of {inst} changed, which this script does not handle")
        kind, name = resolve(new_points[(inst, pin)])
        edits.append(f"eco_endpoint {tcl_word(db_name(inst))} {pin} {kind} {tcl_word(name)}")
        summary.append(f"register {inst} {pin}: {how}")

    with open(args.edits, "w") as out:
        out.write("\n".join(edits) + "\n")
    with open(args.report, "w") as out:
        out.write(f"endpoints compared: {len(new_points)}\n")
        out.write(f"endpoints changed or new: {len(changed)}\n")
        for line in summary:
            out.write(f"  {line}\n")
        out.write(f"registers added: {len(new_registers)}\n")
        for inst in new_registers:
            out.write(f"  {inst}\n")
        out.write(f"gates copied from the new netlist: {len(copied)}\n")
        for net, name in sorted(copied.items()):
            out.write(f"  {new.driver[net][0]} -> {name}\n")
        out.write(f"nets reused from the database: {len(reused)}\n")
        for net, name in sorted(reused.items()):
            out.write(f"  {net} -> {name}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
