#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from scan_in to scan_out.

Usage:
    python3 tests/scan_shift/trace_chains.py NETLIST MODULE FIRST_CHAIN CHAIN_COUNT OUTPUT

The chains are followed through the SI pins of the scan flops and through buffers and inverters. OUTPUT gets
one line a chain, "CHAIN LENGTH INVERTED", for the shift bench. The script fails when a chain forks, stops
before its scan_out, or when a scan flop of the module other than a spare flop lies on no chain.
"""

import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
SPARE = re.compile(r"^spare_\d+_\d+$")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w\[\]$.]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_module(path, module):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        sys.exit(f"trace_chains: module {module} not found in {path}")
    end = text.find("endmodule", start.end())
    return text[start.end():end]


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    path, module, first, count, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]
    body = read_module(path, module)

    loads = defaultdict(list)
    outputs = {}
    scan_flops = set()
    for cell, name, pins in INSTANCE.findall(body):
        if cell == "module":
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if SCAN_FLOP.match(cell):
            scan_flops.add(name)
            if "SI" in connections:
                loads[connections["SI"]].append((name, "flop"))
            outputs[name] = connections.get("QN")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            kind = "buffer" if BUFFER.match(cell) else "inverter"
            if "A" in connections:
                loads[connections["A"]].append((name, kind))
            outputs[name] = connections.get("Y")

    on_chain = set()
    lines = []
    failed = False
    for chain in range(first, first + count):
        end_net = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        length = 0
        inverted = 0
        while True:
            # walk buffers and inverters until the net reaches flops or the port
            frontier = [(net, inverted)]
            reached = []
            port = None
            while frontier:
                current, parity = frontier.pop()
                if current == end_net:
                    port = parity
                for name, kind in loads.get(current, []):
                    if kind == "flop":
                        reached.append((name, parity))
                    else:
                        frontier.append((outputs[name], parity ^ (kind == "inverter")))
            if len(reached) > 1 or (reached and port is not None):
                print(f"trace_chains: chain {chain} forks after {length} flops")
                failed = True
                break
            if reached:
                flop, inverted = reached[0]
                if flop in on_chain:
                    print(f"trace_chains: chain {chain} meets flop {flop} a second time")
                    failed = True
                    break
                on_chain.add(flop)
                length += 1
                inverted ^= 1
                net = outputs[flop]
                continue
            if port is None:
                print(f"trace_chains: chain {chain} stops after {length} flops without reaching {end_net}")
                failed = True
            else:
                inverted = port
            break
        lines.append(f"{chain} {length} {inverted}")
        print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")

    # Spare flops stay off the chains until an ECO joins one, so they are
    # counted apart and need not lie on a chain.
    spares = {flop for flop in scan_flops if SPARE.match(flop)}
    missing = len(scan_flops - spares - on_chain)
    print(f"{len(on_chain)} of {len(scan_flops - spares)} scan flops of {module} on chains {first} to {first + count - 1}, "
          f"and {len(spares & on_chain)} of {len(spares)} spare flops")
    if missing or not scan_flops:
        print(f"trace_chains: {missing} scan flops lie on no chain")
        failed = True
    if failed:
        sys.exit(1)
    with open(output, "w") as out:
        out.writelines(line + "\n" for line in lines)


if __name__ == "__main__":
    main()
