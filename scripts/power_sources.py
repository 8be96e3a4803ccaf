#!/usr/bin/env python3
"""Writes the supply sources of both sign-off configurations from the top's floorplan.

The top's floorplan stage (flow/scripts/bumps.tcl) places the bumps and writes them, and the points where the top's
M8 straps cross the partition's M7 pins, as TOML lines. This script replaces the sources.NET arrays in the [power]
table of each configuration by those lines, so that the sign-off's drop analysis is fed where the layout is. It fails
when a file, a net or the [power] table is missing. With --check it changes nothing and fails where a configuration's
sources are not those of the floorplan, as after a change of the outline.

Usage: power_sources.py [--check] BUMPS_TOML FEEDS_TOML TOP_CONFIG PARTITION_CONFIG
"""
import re
import sys
import tomllib

MARK = "# sources written by scripts/power_sources.py from the top's floorplan"


def read_sources(path):
    sources = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"sources\.(\w+)\s*=\s*(\[.*\])\s*$", line.strip())
            if match:
                points = re.findall(r'\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', match.group(2))
                if not points:
                    sys.exit("power_sources: no points for %s in %s" % (match.group(1), path))
                sources[match.group(1)] = points
            elif line.strip():
                sys.exit("power_sources: unparsed line in %s: %s" % (path, line.strip()))
    if not sources:
        sys.exit("power_sources: no sources in %s" % path)
    return sources


def format_sources(sources):
    lines = [MARK]
    for net in sorted(sources):
        points = ['["%s", %s, %s]' % point for point in sources[net]]
        lines.append("sources.%s = [" % net)
        for start in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[start:start + 4]) + ",")
        lines[-1] = lines[-1].rstrip(",")
        lines.append("]")
    return lines


def rewrite(config, sources, nets):
    missing = [net for net in nets if net not in sources]
    if missing:
        sys.exit("power_sources: no sources for %s for %s" % (", ".join(missing), config))
    with open(config) as handle:
        lines = handle.read().split("\n")
    try:
        start = lines.index("[power]")
    except ValueError:
        sys.exit("power_sources: %s has no [power] table" % config)
    end = start + 1
    while end < len(lines) and not lines[end].startswith("["):
        end += 1
    body = lines[start + 1:end]
    kept = []
    skipping = False
    for line in body:
        if line == MARK:
            continue
        if re.match(r"sources\.\w+\s*=", line):
            skipping = not line.rstrip().endswith("]") or line.rstrip().endswith("= [")
            if line.rstrip().endswith("]") and not line.rstrip().endswith("= ["):
                skipping = False
            continue
        if skipping:
            if line.strip() == "]" or line.rstrip().endswith("]]"):
                skipping = False
            continue
        kept.append(line)
    while kept and not kept[-1].strip():
        kept.pop()
    new_body = kept + format_sources({net: sources[net] for net in nets}) + [""]
    with open(config, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + new_body + lines[end:]))


def differs(config, sources, nets):
    with open(config, "rb") as handle:
        given = tomllib.load(handle).get("power", {}).get("sources", {})
    stale = []
    for net in nets:
        wanted = sorted((layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in sources.get(net, []))
        found = sorted((layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in given.get(net, []))
        if wanted != found:
            stale.append(net)
    return stale


def main():
    check = "--check" in sys.argv[1:]
    paths = [arg for arg in sys.argv[1:] if arg != "--check"]
    if len(paths) != 4:
        sys.exit(__doc__)
    bumps = read_sources(paths[0])
    feeds = read_sources(paths[1])
    levels = [(paths[2], bumps, ["VDD_AO", "VDD_SW", "VSS"]), (paths[3], feeds, ["VDD_SW", "VSS"])]
    if check:
        failed = False
        for config, sources, nets in levels:
            stale = differs(config, sources, nets)
            if stale:
                failed = True
                print("power_sources: FAIL: the sources of %s in %s are not the floorplan's; run scripts/power_sources.py"
                      % (", ".join(stale), config))
        if failed:
            sys.exit(1)
        print("power_sources: both configurations have the floorplan's sources")
        return
    for config, sources, nets in levels:
        rewrite(config, sources, nets)
    print("power_sources: %s and %s rewritten" % (paths[2], paths[3]))


if __name__ == "__main__":
    main()
